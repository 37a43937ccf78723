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

# Path slacks come in seconds, and -slack_max takes the libraries' ps.
set margin      $::env(ECO_SETUP_MARGIN)
set hold_margin [expr {$::env(FAST_HOLD_MARGIN) * 1e-12}]
set dont_use    $::env(REPAIR_DONT_USE)
set faster      {_R _L _L _SL}

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > $build/${stage_output}_before_setup.rpt

# ---------------------------------------------------------------- helpers

# The data-path instances of a path, from its endpoint back to the output of
# the launching register
proc data_instances {path_end} {
  set names {}
  set pins [[$path_end path] pins]
  foreach pin [lrange $pins 1 end] {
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
  set path_ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                   -slack_max $margin -path_group clk]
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
  set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -path_group clk] 0]
  puts [format "VT swap round %d: %d endpoints under the margin, %d swaps, worst setup now %.1f ps" \
          $round [llength $path_ends] $round_swaps [expr {[$worst slack] * 1e12}]]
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
