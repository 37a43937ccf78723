# ----------------------------------------------------------------------------
# global_route.tcl
# Global route, congestion and timing on its parasitics
# ----------------------------------------------------------------------------

# The port budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
set stage_input 4_1_cts.odb
source flow/timing.tcl
set build $::env(BUILD_DIR)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- layers

# M1 carries only the cells' pins. Clock nets are kept on M4 and above, near
# the M5 model that the tree was built on.
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)

foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ---------------------------------------------------------------- clock trunks

# Clock nets that drive only buffers and clock gates are routed at double
# spacing on M4 to M7, for less coupling. Double width left 45 router
# markers (rect only on M5) that no iteration cleared. Leaf nets keep the
# default rule, because they reach every register's pin.
create_ndr -name clock_trunk \
  -spacing {M4 *2 M5 *2 M6 *2 M7 *2}

set trunks 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      set leaf 1
    }
  }
  if {!$leaf} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "Clock trunk nets on the double rule: $trunks"

# ---------------------------------------------------------------- route

utl::teeStringBegin
global_route -congestion_iterations 50 -congestion_report_file $build/groute_congestion.rpt -verbose
set route_log [utl::teeStringEnd]

set overflow -1
foreach line [split $route_log \n] {
  if {[regexp {^Total\s} $line]} {
    set overflow [lindex $line end]
  }
}

# ---------------------------------------------------------------- repair

# Setup is repaired at the slow corner and hold at the fast one on the
# global route's parasitics, which the repair keeps up to date for the nets
# that it changes. The cells that it adds or resizes are then legalized, and
# only the nets that legalization moved are routed again.
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > $build/groute_before_setup.rpt

# Setup keeps a margin for what routing and the ECO may take.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::env(GROUTE_SETUP_MARGIN) -repair_tns 100

# Hold is repaired with a margin for each endpoint class: what extraction
# took from the global route's estimate in that class. repair_timing takes
# one margin, so the smallest is given to it, and each class gets the rest
# as hold uncertainty on the clock pins of its capturing cells. A pin's
# uncertainty replaces its clock's for setup too, so the setup figure of the
# constraints is given with it.
set margins $::env(GROUTE_HOLD_MARGINS)
set base_margin [tcl::mathfunc::min {*}[dict values $margins]]
set uncertainty {}
set constraints [open [lindex $::env(SIGNOFF_SDCS) 0]]
foreach line [split [read $constraints] \n] {
  if {[regexp {^set_clock_uncertainty\s+-(setup|hold)\s+(\S+)\s+\[get_clocks (\w+)\]} $line -> check value clock]} {
    dict set uncertainty $clock $check $value
  }
}
close $constraints

# The port class is taken at the registers that capture from an input
# port, on their clock pins, since those paths end there.
set port_registers {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
  set end [get_property $path endpoint]
  if {![get_property $end is_port]} {
    dict set port_registers [get_full_name [$end instance]] 1
  }
}
puts "Registers that capture from an input port: [dict size $port_registers]"

proc class_clock_pins {clock class} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
      set kind sram
    } elseif {[dict exists $::port_registers [get_full_name $inst]]} {
      set kind port
    } else {
      set kind register
    }
    if {$kind eq $class} {
      lappend pins $pin
    }
  }
  return $pins
}

foreach clock [dict keys $uncertainty] {
  foreach class {sram register port} {
    set extra [expr {[dict get $margins $class] - $base_margin}]
    set pins [class_clock_pins $clock $class]
    if {$extra > 0 && [llength $pins]} {
      set_clock_uncertainty -setup [dict get $uncertainty $clock setup] $pins
      set_clock_uncertainty -hold [expr {[dict get $uncertainty $clock hold] + $extra}] $pins
    }
  }
}

# SI pins between flip-flops are repaired in a pass of their own below.
source flow/hold_passes.tcl
set si_pins [chain_si_pins]
puts "Worst SI hold before the repair: [worst_hold $si_pins]"
set_false_path -hold -to $si_pins
puts "Worst SI hold with SI taken out: [worst_hold $si_pins]"

# A hold buffer is put only where the path keeps the setup margin, which is
# held for routing and the ECO. Without it, hold buffers took the weight
# port's paths from +20 to -6 ps at global route. What is left is repaired
# by the ECO on extracted parasitics.
puts "Hold margins at global route: $margins, $base_margin ps given to the repair"
repair_timing -hold -hold_margin $base_margin -setup_margin $::env(GROUTE_SETUP_MARGIN)

unset_path_exceptions -hold -to $si_pins
puts "Worst SI hold with SI restored: [worst_hold $si_pins]"
foreach clock [dict keys $uncertainty] {
  set pins [all_registers -clock $clock -edge_triggered -clock_pins]
  set_clock_uncertainty -setup [dict get $uncertainty $clock setup] $pins
  set_clock_uncertainty -hold [dict get $uncertainty $clock hold] $pins
}

# The SI pass takes every other endpoint out the same way, and repairs SI
# to its own margin on the clocks' own uncertainty.
set other_pins [other_hold_endpoints $si_pins]
set_false_path -hold -to $other_pins
repair_timing -hold -hold_margin $::env(SI_HOLD_MARGIN) -setup_margin $::env(GROUTE_SETUP_MARGIN)
unset_path_exceptions -hold -to $other_pins
puts "Worst SI hold after its own pass: [worst_hold $si_pins]"
puts "Worst hold of the other endpoints: [worst_hold $other_pins]"

global_route -start_incremental
detailed_placement
global_connect
utl::teeStringBegin
global_route -end_incremental -congestion_report_file $build/groute_incremental_congestion.rpt -verbose
foreach line [split [utl::teeStringEnd] \n] {
  if {[regexp {^Total\s} $line]} {
    set overflow [lindex $line end]
  }
}

# ---------------------------------------------------------------- timing

estimate_parasitics -global_routing

report_clock_skew -corner slow > $build/groute_skew.rpt
report_clock_skew -corner fast >> $build/groute_skew.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > $build/groute_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > $build/groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/groute_electrical.rpt

# ---------------------------------------------------------------- figures

set figures_file $build/groute_figures.txt
set extra_figures [list overflow $overflow]
source flow/figures.tcl

write_guides $build/5_1_groute.guide
write_db $build/5_1_groute.odb
