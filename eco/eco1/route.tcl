# ----------------------------------------------------------------------------
# route.tcl
# Detailed routing of the nets that the edit changed
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
set stage_input 6_1_edit.odb
source flow/timing.tcl
set build $::env(BUILD_DIR)
set_propagated_clock [all_clocks]

if {![grt::have_routes]} {
  error "route.tcl: $stage_input holds no global route"
}

# ---------------------------------------------------------------- route

# The edit removed the wires of the changed nets only, so the router keeps
# every other wire and connects the new pins.
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)

proc route_eco {build} {
  detailed_route \
    -via_in_pin_bottom_layer M1 \
    -via_in_pin_top_layer M1 \
    -output_drc $build/6_2_route_drc.rpt \
    -droute_end_iter $::env(DROUTE_ITERATIONS) \
    -or_seed 1 \
    -verbose 1
}

# A kept wire can still end on a pin that has lost its access point beside
# a new cell (DRT-1231). That net loses its wire too, and routing starts
# again, at most three times.
set attempt 0
while 1 {
  utl::teeStringBegin
  set failed [catch {route_eco $build} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  incr attempt
  if {$attempt > 3 || ![regexp {Pin (\S+)/(\S+) does not have access point} $output -> inst_name pin_name]} {
    error "route.tcl: $message"
  }
  set net [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
  set net [$net getNet]
  puts "ECO route attempt $attempt stopped at $inst_name/$pin_name, net [$net getName] routed again"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

if {![design_is_routed]} {
  error "route.tcl: some nets are not routed"
}
check_antennas -report_file $build/6_2_route_antennas.rpt

set markers 0
if {[file exists $build/6_2_route_drc.rpt]} {
  set report [open $build/6_2_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}

write_db $build/6_2_route.odb

# ---------------------------------------------------------------- timing

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_2_route.spef
read_spef -corner slow $build/6_2_route.spef
read_spef -corner fast $build/6_2_route.spef

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > $build/6_2_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > $build/6_2_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/6_2_route_electrical.rpt

set stage_output 6_2_route
set figures_file $build/6_2_route_figures.txt
set extra_figures [list router_markers $markers]
source flow/figures.tcl
