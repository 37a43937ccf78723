# ----------------------------------------------------------------------------
# vt_swap.tcl
# Threshold-voltage swaps on the routed, extracted database
# ----------------------------------------------------------------------------

# Setup paths short of the margin after the ECO rounds get faster
# threshold-voltage variants of their data-path cells, one step (RVT to LVT
# to SLVT) a round, for at most ten rounds. A variant has the outline and pins of its cell, so every
# wire stays and the extracted parasitics stay valid, whereas repair_timing
# times each net that it changes on its global route. A swap that brings hold
# at FF below FAST_HOLD_MARGIN is undone.
set build $::env(BUILD_DIR)
set stage_input 5_4_hold.odb
set stage_output 5_5_swap
set ::clock_tree_built 1
source flow/timing.tcl
read_spef -corner slow $build/5_4_hold.spef
read_spef -corner fast $build/5_4_hold.spef
set_propagated_clock [all_clocks]

# Path slacks come in seconds, and -slack_max and pin arrivals take the
# libraries' ps.
set margin      $::env(ECO_SETUP_MARGIN)
set hold_margin [expr {$::env(FAST_HOLD_MARGIN) * 1e-12}]
set dont_use    $::env(REPAIR_DONT_USE)
set faster      {_R _L _L _SL}

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > $build/${stage_output}_before_setup.rpt

# ---------------------------------------------------------------- port budgets as sign-off reads them

# The port budgets refer to the register nearest the mean clock arrival.
# Sign-off times each corner alone and takes that register at the slow
# corner, while this session took it with both corners loaded and before the
# parasitics. A path from an input port is therefore judged later by the
# difference of the two registers' slow arrivals, and a path to an output
# port earlier by it.
lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
set slow_mean [dict get $clock_means slow]
set ranked {}
dict for {pin corners} $clock_pins {
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $rising $clock_name slow]} {
    continue
  }
  set offset [expr {abs([dict get $rising $clock_name slow] - $slow_mean)}]
  lappend ranked [list $offset [get_full_name $pin] $pin]
}
set signoff_reference [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
set flow_reference [lindex [array get ::clock_arrival::chosen clk,*] 1]
set port_shift [expr {([get_property $signoff_reference arrival_max_rise] - [get_property $flow_reference arrival_max_rise]) * 1e-12}]
puts [format "Port budget reference: %s here, %s at sign-off, %.1f ps later" \
  [get_full_name $flow_reference] [get_full_name $signoff_reference] [expr {$port_shift * 1e12}]]

# ---------------------------------------------------------------- helpers

proc starts_at_port {path_end} {
  foreach pin [lrange [[$path_end path] pins] 1 end] {
    if {[$pin is_top_level_port]} {
      return 1
    }
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG|fakeram)} [get_name [[$pin instance] cell]]]} {
      return 0
    }
  }
  return 0
}

proc signoff_slack {path_end} {
  set slack [$path_end slack]
  if {[starts_at_port $path_end]} {
    set slack [expr {$slack - $::port_shift}]
  }
  if {[[$path_end pin] is_top_level_port]} {
    set slack [expr {$slack + $::port_shift}]
  }
  return $slack
}

proc worst_signoff_slack {} {
  set worst [signoff_slack [lindex [find_timing_paths -path_delay max -group_path_count 1 -path_group clk] 0]]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max [expr {$::margin + abs($::port_shift) * 1e12}] -path_group clk] {
    set worst [expr {min($worst, [signoff_slack $path_end])}]
  }
  return $worst
}

# The data-path instances of a path, from its endpoint back to the output of
# the launching register or to the input port
proc data_instances {path_end} {
  set names {}
  set pins [[$path_end path] pins]
  foreach pin [lrange $pins 1 end] {
    if {[$pin is_top_level_port]} {
      break
    }
    set inst [$pin instance]
    set cell [get_name [$inst cell]]
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG|fakeram)} $cell]} {
      break
    }
    lappend names [get_full_name $inst]
  }
  return [lsort -unique $names]
}

proc faster_cell {cell} {
  foreach {from to} $::faster {
    if {[string match *_ASAP7_75t$from $cell]} {
      set candidate [string range $cell 0 end-[string length $from]]$to
      foreach pattern $::dont_use {
        if {[string match $pattern $candidate]} {
          return ""
        }
      }
      if {[get_lib_cells -quiet */$candidate] ne ""} {
        return $candidate
      }
      return ""
    }
  }
  return ""
}

proc worst_hold_through {inst} {
  set worst 1.0
  foreach pin [get_pins -of_objects [get_cells $inst] -filter "direction == output"] {
    set path_end [lindex [find_timing_paths -path_delay min -through $pin -group_path_count 1] 0]
    if {$path_end ne "" && [$path_end slack] < $worst} {
      set worst [$path_end slack]
    }
  }
  return $worst
}

# ---------------------------------------------------------------- rounds

set swapped 0
set undone  0
for {set round 1} {$round <= 10} {incr round} {
  set path_ends {}
  set from_ports 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max [expr {$margin + abs($port_shift) * 1e12}] -path_group clk] {
    if {[signoff_slack $path_end] < $margin * 1e-12} {
      lappend path_ends $path_end
      incr from_ports [starts_at_port $path_end]
    }
  }
  if {[llength $path_ends] == 0} {
    break
  }
  set candidates {}
  foreach path_end $path_ends {
    foreach name [data_instances $path_end] {
      dict set candidates $name 1
    }
  }
  set round_swaps 0
  foreach name [dict keys $candidates] {
    set cell [get_name [get_lib_cells -of_objects [get_cells $name]]]
    set to [faster_cell $cell]
    if {$to eq ""} {
      continue
    }
    set hold_before [worst_hold_through $name]
    replace_cell [get_cells $name] [lindex [get_lib_cells */$to] 0]
    set hold_after [worst_hold_through $name]
    if {$hold_after < $hold_margin && $hold_after < $hold_before} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$cell] 0]
      incr undone
      continue
    }
    incr round_swaps
  }
  puts [format "VT swap round %d: %d endpoints under the margin (%d from input ports), %d swaps, worst setup now %.1f ps" \
          $round [llength $path_ends] $from_ports $round_swaps [expr {[worst_signoff_slack] * 1e12}]]
  incr swapped $round_swaps
  if {$round_swaps == 0} {
    break
  }
}
puts "VT swaps kept: $swapped, undone for hold: $undone"

# ---------------------------------------------------------------- outputs

write_db $build/$stage_output.odb

# The swaps leave every wire in place, so a new extraction only confirms the
# parasitics that the rounds timed with.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/$stage_output.spef
read_spef -corner slow $build/$stage_output.spef
read_spef -corner fast $build/$stage_output.spef

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > $build/${stage_output}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > $build/${stage_output}_hold.rpt

set figures_file $build/${stage_output}_figures.txt
set extra_figures [list vt_swaps $swapped vt_swaps_undone $undone]
source flow/figures.tcl
