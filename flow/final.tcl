# ----------------------------------------------------------------------------
# final.tcl
# Filler cells and the final database, DEF and netlist
# ----------------------------------------------------------------------------

set build $::env(BUILD_DIR)
read_db $build/5_5_swap.odb

# ---------------------------------------------------------------- fill

# Every gap in the rows gets a filler, of the threshold voltage of its
# neighbours, so that the wells and rails run unbroken from tap to tap.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ---------------------------------------------------------------- outputs

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $build/final.v

# ---------------------------------------------------------------- abstract and parasitics

write_abstract_lef -bloat_occupied_layers $build/final.lef

# The abstract's obstructions cover the bounding box of the shapes, which
# ends 0.9 um short of the north edge. Each is widened to the die, so that
# no route of the integrating level can enter the block there.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die_rect [format "RECT 0 0 %.3f %.3f ;" [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set handle [open $build/final.lef]
set lines [split [read $handle] \n]
close $handle
set in_obstruction 0
set widened 0
set result {}
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  } elseif {$in_obstruction && [regexp {^(\s*)RECT\s} $line -> indent]} {
    set line "$indent$die_rect"
    incr widened
  }
  lappend result $line
}
if {!$widened} {
  error "final.tcl: the abstract has no obstruction to widen"
}
set handle [open $build/final.lef w]
puts -nonewline $handle [join $result \n]
close $handle

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final.spef
