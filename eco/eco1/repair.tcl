# ----------------------------------------------------------------------------
# repair.tcl
# Timing and hold repair on the nets of the ECO
# ----------------------------------------------------------------------------

# The round repairs setup at SS and hold at FF with the flow's constraints,
# as the release's first ECO round does. Release cells are dont_touch and no
# buffer is removed, so that only the nets that the edit changed get buffers
# and only the ECO's own cells are resized.
package require json

set ::clock_tree_built 1
set stage_input 6_2_route.odb
source flow/timing.tcl
set build $::env(BUILD_DIR)
read_spef -corner slow $build/6_2_route.spef
read_spef -corner fast $build/6_2_route.spef
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > $build/6_3_repair_before_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > $build/6_3_repair_before_hold.rpt

# ---------------------------------------------------------------- release cells

set handle [open $build/6_1_edit.json]
set edit [json::json2dict [read $handle]]
close $handle
set new_cells {}
foreach cell [dict get $edit cells_added] {
  dict set new_cells [dict get $cell name] 1
}
set open_nets {}
foreach name [dict get $edit nets_changed] {
  dict set open_nets $name 1
}

set_dont_touch [get_cells *]
set free_cells {}
foreach name [dict keys $new_cells] {
  lappend free_cells [get_cells $name]
}
unset_dont_touch $free_cells

# Clock nets stay as the tree built them.
set_dont_touch [get_nets *]
set free_nets {}
foreach name [dict keys $open_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] ne "CLOCK" && ![$net isSpecial]} {
    lappend free_nets [get_nets $name]
  }
}
unset_dont_touch $free_nets
puts "ECO cells free for repair [llength $free_cells], nets free [llength $free_nets]"

# ---------------------------------------------------------------- state before the repair

set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set before_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set before_nets [$net getName] [lsort $pins]
  }
}

# ---------------------------------------------------------------- setup and hold at SS and FF

global_route -start_incremental
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)

# repair_design is left out: it splits a long net by a buffer ahead of its
# loads, which it refuses where a load is a dont_touch release cell
# (RSZ-3006). The edit gives every long new net a strong driver instead.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -skip_gate_cloning
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal

# ---------------------------------------------------------------- legalization

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

# ---------------------------------------------------------------- changed nets

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before_cells [$inst getName]]} {
    lappend added [$inst getName]
  } elseif {[dict get $before_cells [$inst getName]] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend added [$inst getName]
  }
}
set changed_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [lsort $pins]} {
    lappend changed_nets $net
  }
}
puts "ECO repair cells added or resized [llength $added], nets changed [llength $changed_nets]"

global_route -end_incremental -congestion_report_file $build/6_3_repair_congestion.rpt
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {[llength $changed_nets]} {
  detailed_route \
    -via_in_pin_bottom_layer M1 \
    -via_in_pin_top_layer M1 \
    -output_drc $build/6_3_repair_drc.rpt \
    -droute_end_iter $::env(DROUTE_ITERATIONS) \
    -or_seed 1 \
    -verbose 1
}
if {![design_is_routed]} {
  error "repair.tcl: some nets are not routed"
}
check_antennas -report_file $build/6_3_repair_antennas.rpt

set markers 0
if {[file exists $build/6_3_repair_drc.rpt]} {
  set report [open $build/6_3_repair_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}

# The marks are for this session's repair alone.
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
write_db $build/6_3_repair.odb

# ---------------------------------------------------------------- timing

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_3_repair.spef
read_spef -corner slow $build/6_3_repair.spef
read_spef -corner fast $build/6_3_repair.spef

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > $build/6_3_repair_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > $build/6_3_repair_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/6_3_repair_electrical.rpt

set stage_output 6_3_repair
set figures_file $build/6_3_repair_figures.txt
set extra_figures [list router_markers $markers repair_cells [llength $added] repair_nets [llength $changed_nets]]
source flow/figures.tcl
