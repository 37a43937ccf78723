# ----------------------------------------------------------------------------
# eco.tcl
# Timing repair on the routed database and reroute of the changed nets
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- rounds

# The first round repairs setup at SS and hold at FF with the flow's
# constraints. The second round repairs hold at FF alone with the functional
# constraints, the parasitics read before them as sign-off reads them, so
# that the port budgets count from the same reference register as sign-off's
# at FF. With both corners loaded the flow chose a register 15 ps later than
# sign-off's, and a scan input missed hold by 1.8 ps at sign-off.
set build $::env(BUILD_DIR)
set round $::env(ECO_ROUND)
set ::clock_tree_built 1
if {$round eq "repair"} {
  set stage_input 5_2_droute.odb
  set stage_output 5_3_eco
  source flow/timing.tcl
  read_spef -corner slow $build/5_2_droute.spef
  read_spef -corner fast $build/5_2_droute.spef
} elseif {$round eq "hold"} {
  set stage_output 5_4_hold
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  suppress_message STA 1111
  foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  read_db $build/5_3_eco.odb
  read_spef $build/5_3_eco.spef
  read_sdc [lindex $::env(SIGNOFF_SDCS) 0]
  source $::env(SET_RC_TCL)
  set_dont_use $::env(REPAIR_DONT_USE)
} else {
  error "eco.tcl: ECO_ROUND is $round, not repair or hold"
}
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > $build/${stage_output}_before_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > $build/${stage_output}_before_hold.rpt

# ---------------------------------------------------------------- state before the edits

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set before_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_nets [$net getName] [net_pins $net]
  }
}

# ---------------------------------------------------------------- unloaded buffers

# Repair can leave a buffer or inverter whose output drives nothing. Such a
# cell serves no function and is removed. The tree builder's dummy loads
# (clkload) stay, since they balance clock branches.
set removed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clkload* $name] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$output eq ""} {
    continue
  }
  set net [$output getNet]
  if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
    continue
  }
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  incr removed
}
puts "ECO unloaded buffers removed: $removed"

# ---------------------------------------------------------------- repair

global_route -start_incremental
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)

# The SI pins between flip-flops keep their own margin from the repairs
# before routing, so this round leaves them to the round at FF.
if {$round eq "repair"} {
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
  source flow/hold_passes.tcl
  set si_pins [chain_si_pins]
  set_false_path -hold -to $si_pins
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN)
  unset_path_exceptions -hold -to $si_pins
  puts "Worst SI hold, left to the round at FF: [worst_hold $si_pins]"
} else {
  repair_timing -hold -hold_margin $::env(FAST_HOLD_MARGIN)
}

# ---------------------------------------------------------------- legalization

# Cells that the repair neither added nor resized are locked, so that only
# the new and resized ones move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name]
      && [lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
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

# A net is routed again when its pins changed, or when one of its cells was
# added, moved or resized. A resized cell has other pin shapes at the same
# place, so its old wires no longer reach an access point (DRT-1231).
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]
      || [dict get $before_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    dict set moved $name 1
  }
}
set changed_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    lappend changed_nets $net
  }
}
set rerouted [llength $changed_nets]
puts "ECO cells added, moved or resized [dict size $moved], nets changed $rerouted"

global_route -end_incremental -congestion_report_file $build/${stage_output}_congestion.rpt

# ---------------------------------------------------------------- route

# Only the changed nets lose their wires. Every other wire stays as detailed
# routing left it.
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

proc route_eco {build} {
  detailed_route \
    -via_in_pin_bottom_layer M1 \
    -via_in_pin_top_layer M1 \
    -output_drc $build/${::stage_output}_drc.rpt \
    -droute_end_iter $::env(DROUTE_ITERATIONS) \
    -or_seed 1 \
    -verbose 1
}

# Should the kept wires still leave a pin without access, every signal
# wire is removed and the whole design routed again on its guides. The log
# then shows the router's message and the fallback.
set full_reroute 0
if {[catch {route_eco $build} message]} {
  puts "ECO incremental route failed: $message"
  puts "ECO falls back to routing every signal net again"
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  route_eco $build
  set full_reroute 1
}

if {![design_is_routed]} {
  error "eco.tcl: some nets are not routed"
}

set markers 0
if {[file exists $build/${stage_output}_drc.rpt]} {
  set report [open $build/${stage_output}_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}

write_db $build/$stage_output.odb

# ---------------------------------------------------------------- timing

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/$stage_output.spef
if {$round eq "repair"} {
  read_spef -corner slow $build/$stage_output.spef
  read_spef -corner fast $build/$stage_output.spef
} else {
  read_spef $build/$stage_output.spef
}

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > $build/${stage_output}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > $build/${stage_output}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/${stage_output}_electrical.rpt

set figures_file $build/${stage_output}_figures.txt
set extra_figures [list router_markers $markers nets_changed $rerouted full_reroute $full_reroute unloaded_removed $removed]
source flow/figures.tcl
