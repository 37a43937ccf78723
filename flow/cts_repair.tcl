# ----------------------------------------------------------------------------
# cts_repair.tcl
# Setup and hold repair on the clock tree
# ----------------------------------------------------------------------------

# The port budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
set stage_input 4_2_reorder.odb
source flow/timing.tcl
set build $::env(BUILD_DIR)
set_propagated_clock [all_clocks]

# The tree was built for clock wires on M5, as in the tree stage.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement

# ---------------------------------------------------------------- setup

repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100

# ---------------------------------------------------------------- hold

source flow/hold_passes.tcl
set si_pins [chain_si_pins]
puts "Worst SI hold before the repair: [worst_hold $si_pins]"

set_false_path -hold -to $si_pins
puts "Worst SI hold with SI taken out: [worst_hold $si_pins]"
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
unset_path_exceptions -hold -to $si_pins
puts "Worst SI hold with SI restored: [worst_hold $si_pins]"

set other_pins [other_hold_endpoints $si_pins]

set_false_path -hold -to $other_pins
repair_timing -hold -hold_margin $::env(SI_HOLD_MARGIN)
unset_path_exceptions -hold -to $other_pins
puts "Worst SI hold after its own pass: [worst_hold $si_pins]"
puts "Worst hold of the other endpoints: [worst_hold $other_pins]"

global_connect

# ---------------------------------------------------------------- legalization

detailed_placement
optimize_mirroring
check_placement -verbose

# ---------------------------------------------------------------- timing

estimate_parasitics -placement

report_clock_skew -corner slow > $build/cts_skew.rpt
report_clock_skew -corner fast >> $build/cts_skew.rpt
report_clock_latency -include_internal_latency > $build/cts_latency.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > $build/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > $build/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/cts_electrical.rpt

# ---------------------------------------------------------------- figures

set figures_file $build/cts_figures.txt
set extra_figures {}
source flow/figures.tcl

write_db $build/4_1_cts.odb
