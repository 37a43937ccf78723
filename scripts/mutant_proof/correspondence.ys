# ----------------------------------------------------------------------------
# correspondence.ys
# Shared registers of a unit and its mutated copy
# ----------------------------------------------------------------------------

# Two whole copies of a wide arithmetic tree are beyond the SAT solver. Each
# register is turned into an input that both copies share and an output for
# its next state, so the trees merge and only the mutated logic is left. Only
# register outputs keep their names, or each alias of a register would become
# an input of its own. UNIT stands for the module name.
proc
flatten UNIT UNIT_mutant
dffunmap
opt_clean
rename -hide w:* x:* %d t:$dff %co:+[Q] w:* %i %d
opt_clean
expose -evert-dff UNIT UNIT_mutant
chformal -lower
chformal -assert2assume
miter -equiv -flatten -make_outputs UNIT UNIT_mutant miter
hierarchy -top miter
opt -fast
