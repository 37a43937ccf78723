# ----------------------------------------------------------------------------
# si_hold_study.tcl
# Scan input hold at FF and its buffers
# ----------------------------------------------------------------------------

# Usage: BUILD_DIR=<folder of final.odb> [STUDY_SPEF=<spef>]
#        [STUDY_STAGE_MAP=<map of si_hold_stages.py>] [STUDY_ENDPOINTS=<table>]
#        openroad -exit -no_init scripts/si_hold_study.tcl
set stage_input final.odb
set spef $::env(BUILD_DIR)/final.spef
if {[info exists ::env(STUDY_SPEF)] && $::env(STUDY_SPEF) ne ""} {
  set spef $::env(STUDY_SPEF)
}
set stage_map ""
if {[info exists ::env(STUDY_STAGE_MAP)]} {
  set stage_map $::env(STUDY_STAGE_MAP)
}
foreach file [concat [list $::env(BUILD_DIR)/$stage_input $spef] $stage_map] {
  if {![file isfile $file] || ![file readable $file]} {
    puts "FAIL $file is missing"
    exit 1
  }
}

set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
suppress_message STA 1010
set block [ord::get_db_block]

# ---------------------------------------------------------------- parasitics

# The SPEF is read before anything is estimated, so that a net that it
# misses keeps no parasitics and shows in the annotation report.
utl::teeStringBegin
read_spef -corner slow $spef
read_spef -corner fast $spef
utl::teeStringEnd

# Names are matched literally, since bus indices would read as patterns.
proc literal {name} {
  return [string map {[ \\[ ] \\]} $name]
}

utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]

set bare_nets {}
set bare_pins {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> section]} {
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set pin [get_pins -quiet [literal $name]]
  if {$pin eq ""} {
    set net [get_nets -quiet [literal $name]]
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  if {$section eq "" && $net ne "" && $net ne "NULL"} {
    dict set bare_nets [get_full_name $net] 1
  } elseif {$section ne "" && [string match "  *" $line] && $pin ne ""} {
    dict set bare_pins [get_full_name $pin] 1
  }
}

# ---------------------------------------------------------------- hold uncertainty

set uncertainty {}
set constraints [open [lindex $::env(SIGNOFF_SDCS) 0]]
foreach line [split [read $constraints] \n] {
  if {[regexp {^set_clock_uncertainty\s+-hold\s+(\S+)\s+\[get_clocks (\w+)\]} $line -> value clock]} {
    dict set uncertainty $clock $value
  }
}
close $constraints

# ---------------------------------------------------------------- scan inputs

set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] ne "NULL" && [$master findMTerm CLK] ne "NULL"} {
    incr scan_flops
  }
}
set si_pins {}
foreach pin [get_pins -quiet -hierarchical */SI] {
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {[$master findMTerm CLK] ne "NULL"} {
    lappend si_pins $pin
  }
}
if {![llength $si_pins]} {
  puts "FAIL no SI endpoint in $stage_input"
  exit 1
}
if {[llength $si_pins] != $scan_flops} {
  puts "FAIL $scan_flops scan flip-flops in $stage_input but [llength $si_pins] SI pins found by name"
  exit 1
}

proc is_hold_buffer {pin} {
  set inst [$pin instance]
  if {$inst eq "NULL" || ![string match hold* [get_full_name $inst]]} {
    return 0
  }
  return [regexp {^(BUF|HB)} [[[sta::sta_to_db_inst $inst] getMaster] getName]]
}

# The path and point methods give seconds, where get_property gives the
# units of the constraints.
proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Worst hold path into each SI pin at FF. Path objects last only until the
# next search, so everything is read at once: the slack, the launch and
# capture clock arrivals, the hold time of the check, the SI arrival and the
# arrival at the pin that drives the first hold buffer. The launch clock
# arrival is the early arrival on the launching CLK pin, the smallest over
# both corners and so the FF corner's. A scan input port counts as
# launched at its arrival, which its input delay sets from the register
# clock mean.
proc si_paths {pins} {
  set paths {}
  foreach path [find_timing_paths -path_delay min -corner fast -to $pins \
                  -group_path_count 10000000 -endpoint_path_count 1] {
    set end   [get_property $path endpoint]
    set start [get_property $path startpoint]
    set driver_arrival ""
    set holds {}
    set nets {}
    set previous ""
    set start_arrival [ps [[lindex [get_property $path points] 0] arrival]]
    foreach point [get_property $path points] {
      set pin [$point pin]
      if {[is_hold_buffer $pin]} {
        if {$driver_arrival eq ""} {
          set driver_arrival [ps [$previous arrival]]
        }
        lappend holds [get_full_name [$pin instance]]
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && $net ne "NULL"} {
        lappend nets [get_full_name $net]
      }
      lappend nets [get_full_name $pin]
      set previous $point
    }
    set arrival [ps [$previous arrival]]
    if {$driver_arrival eq ""} {
      set driver_arrival $arrival
    }
    set from_port [get_property $start is_port]
    set launch [get_full_name [expr {$from_port ? $start : [$start instance]}]]
    dict set paths [get_full_name $end] [dict create \
      slack    [get_property $path slack] \
      launch   $launch \
      port     $from_port \
      clock    [get_name [get_property $path endpoint_clock]] \
      target   [ps [$path target_clk_delay]] \
      required [ps [$path data_required_time]] \
      hold     [ps [$path margin]] \
      arrival  $arrival \
      start    $start_arrival \
      buffers  [expr {$arrival - $driver_arrival}] \
      holds    [lsort -unique $holds] \
      nets     [lsort -unique $nets]]
  }

  # A pin's arrival is read only after the search, because reading it
  # releases the path objects.
  dict for {name path} $paths {
    if {[dict get $path port]} {
      set source [dict get $path start]
    } else {
      set source [get_property [get_pins [literal [dict get $path launch]/CLK]] arrival_min_rise]
    }
    dict set paths $name source $source
  }
  return $paths
}

set derated [si_paths $si_pins]

# The same paths without the derates give the nominal skew, and the
# difference is what OCV takes on the clock paths after their common point.
unset_timing_derate
set nominal [si_paths $si_pins]

# ---------------------------------------------------------------- clock leaves

proc clock_input {inst} {
  foreach name {CLK A} {
    set term [$inst findITerm $name]
    if {$term ne "NULL"} {
      return [$term getNet]
    }
  }
  return "NULL"
}

proc leaf_of {inst_name} {
  set inst [sta::sta_to_db_inst [get_cells [literal $inst_name]]]
  set net [[$inst findITerm CLK] getNet]
  set parent ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set input [clock_input [$term getInst]]
      if {$input ne "NULL"} {
        set parent [$input getName]
      }
    }
  }
  return [list [$net getName] $parent]
}

# ---------------------------------------------------------------- stage map

set stage_of {}
set stages {}
if {$stage_map ne ""} {
  set map [open $stage_map]
  foreach line [split [read $map] \n] {
    if {[lindex $line 0] eq "stages"} {
      set stages [lrange $line 1 end]
    } elseif {[llength $line] == 3} {
      dict set stage_of [lindex $line 0] [lindex $line 1]
    }
  }
  close $map
}

# ---------------------------------------------------------------- endpoints

set table {}
set unannotated {}
set untimed {}
foreach pin $si_pins {
  set name [get_full_name $pin]
  if {![dict exists $derated $name] || ![dict exists $nominal $name]} {
    lappend untimed $name
    continue
  }
  set path [dict get $derated $name]
  set plain [dict get $nominal $name]
  set capture [get_full_name [$pin instance]]

  foreach item [concat [dict get $path nets] [dict get $path launch]/CLK $capture/CLK] {
    if {[dict exists $bare_nets $item] || [dict exists $bare_pins $item]} {
      lappend unannotated $name
      break
    }
  }
  set flops [list $capture]
  if {![dict get $path port]} {
    lappend flops [dict get $path launch]
  }
  foreach flop $flops {
    set clock_net [get_nets -quiet -of_objects [get_pins [literal $flop/CLK]]]
    if {$clock_net ne "" && $clock_net ne "NULL" && [dict exists $bare_nets [get_full_name $clock_net]]} {
      lappend unannotated $name
    }
  }

  if {[dict get $path port]} {
    set relation port
  } else {
    lassign [leaf_of [dict get $path launch]] launch_leaf launch_parent
    lassign [leaf_of $capture] capture_leaf capture_parent
    if {$launch_leaf eq $capture_leaf} {
      set relation same
    } elseif {$launch_parent ne "" && $launch_parent eq $capture_parent} {
      set relation adjacent
    } else {
      set relation other
    }
  }

  # Hold slack = data - skew - uncertainty - hold time, where the skew is the
  # capture clock arrival (late, derated) less the reconvergence credit and
  # the launch clock arrival (early, derated).
  set clock_uncertainty [dict get $uncertainty [dict get $path clock]]
  set crpr [expr {[dict get $path target] + $clock_uncertainty + [dict get $path hold] - [dict get $path required]}]
  set skew [expr {[dict get $path target] - $crpr - [dict get $path source]}]
  set crpr_nominal [expr {[dict get $plain target] + $clock_uncertainty + [dict get $plain hold] - [dict get $plain required]}]
  set skew_nominal [expr {[dict get $plain target] - $crpr_nominal - [dict get $plain source]}]
  set slack [dict get $path slack]
  set buffers [dict get $path buffers]
  set bypassed [expr {$slack - $buffers}]
  set earliest ""
  foreach hold [dict get $path holds] {
    if {[dict exists $stage_of $hold]} {
      set stage [dict get $stage_of $hold]
      if {$earliest eq "" || [lsearch $stages $stage] < [lsearch $stages $earliest]} {
        set earliest $stage
      }
    }
  }
  dict set table $name [dict create \
    relation  $relation \
    slack     $slack \
    nominal   [dict get $plain slack] \
    count     [llength [dict get $path holds]] \
    buffers   $buffers \
    bypassed  $bypassed \
    skew      $skew_nominal \
    ocv       [expr {$skew - $skew_nominal}] \
    level     [expr {$bypassed + $skew}] \
    stage     $earliest \
    holds     [dict get $path holds]]
}

# ---------------------------------------------------------------- figures

proc percentile {sorted fraction} {
  set index [expr {int(ceil($fraction * [llength $sorted])) - 1}]
  return [lindex $sorted [expr {max($index, 0)}]]
}

proc mean {values} {
  if {![llength $values]} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc field {table names key} {
  return [lmap name $names {dict get $table $name $key}]
}

set all [dict keys $table]
set buffered [lmap name $all {expr {[dict get $table $name count] > 0 ? $name : [continue]}}]
set bare [lmap name $all {expr {[dict get $table $name count] == 0 ? $name : [continue]}}]

puts ""
puts [format "%-44s %8d" "SI pins of scan flip-flops" [llength $si_pins]]
puts [format "%-44s %8d" "SI endpoints timed at FF" [llength $all]]
puts [format "%-44s %8d" "SI endpoints with hold buffers" [llength $buffered]]
puts [format "%-44s %8d" "SI endpoints without hold buffers" [llength $bare]]
puts [format "%-44s %8d" "Hold buffers on SI paths" [tcl::mathop::+ 0 {*}[field $table $buffered count]]]
puts [format "%-44s %8d" "SI endpoints without a timed path" [llength $untimed]]
puts [format "%-44s %8d" "SI endpoints on unannotated nets" [llength [lsort -unique $unannotated]]]
puts "STUDY endpoints [llength $all] buffered [llength $buffered] unbuffered [llength $bare] untimed [llength $untimed]"

# ---------------------------------------------------------------- slack distribution

puts ""
puts "SI hold slack at FF (ps)"
puts [format "%-12s %6s %8s %8s %8s %8s %8s" endpoints count min p1 p5 median mean]
foreach {label names} [list all $all buffered $buffered unbuffered $bare] {
  if {![llength $names]} {
    continue
  }
  set values [lsort -real [field $table $names slack]]
  set row [list [lindex $values 0] [percentile $values 0.01] [percentile $values 0.05] [percentile $values 0.5] [mean $values]]
  puts [format "%-12s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $label [llength $values] {*}$row]
  puts [format "FIGURE si_slack %s %d %.1f %.1f %.1f %.1f %.1f" $label [llength $values] {*}$row]
}

# ---------------------------------------------------------------- clock leaves

puts ""
puts "Launch and capture clock leaves of SI endpoints, means in ps"
puts [format "%-10s %6s %9s %7s %6s %9s %9s %9s" relation count buffered buffers skew ocv slack bypassed]
foreach relation {same adjacent other port} {
  set names [lmap name $all {expr {[dict get $table $name relation] eq $relation ? $name : [continue]}}]
  set with [lmap name $names {expr {[dict get $table $name count] > 0 ? $name : [continue]}}]
  set row [list [llength $names] [llength $with] [mean [field $table $names buffers]] [mean [field $table $names skew]] \
             [mean [field $table $names ocv]] [mean [field $table $names slack]] [mean [field $table $names bypassed]]]
  puts [format "%-10s %6d %9d %7.1f %6.1f %9.1f %9.1f %9.1f" $relation {*}$row]
  puts [format "STUDY leaf %s %d buffered %d buffers %.1f skew %.1f ocv %.1f slack %.1f bypassed %.1f" $relation {*}$row]
}

# ---------------------------------------------------------------- need at each margin

# An endpoint needs delay at a margin when its slack with its buffers
# bypassed falls short of it. The need comes from skew and OCV when the
# endpoint would meet the margin with both at zero, as on one leaf, and from
# clock-to-output and wire against hold time, uncertainty and margin when it
# falls short even then.
set levels [lsort -real [lmap name $all {
  expr {[dict get $table $name relation] eq "port" ? [continue] : [dict get $table $name level]}}]]
puts ""
puts [format "Slack with buffers bypassed at zero skew, flip-flop to flip-flop (ps): min %.1f p1 %.1f p5 %.1f median %.1f" \
  [lindex $levels 0] [percentile $levels 0.01] [percentile $levels 0.05] [percentile $levels 0.5]]
puts [format "FIGURE zero_skew_bypassed %d %.1f %.1f %.1f %.1f" [llength $levels] \
  [lindex $levels 0] [percentile $levels 0.01] [percentile $levels 0.05] [percentile $levels 0.5]]
puts ""
set thresholds {0 3 5 10 15}
puts "SI endpoints that need delay at each margin beyond the 10 ps hold uncertainty"
puts [format "%-8s %7s %9s %9s %5s %9s %11s   %s" margin need skew_ocv one_leaf port "free buf" "short unbuf" "skew and OCV need by relation"]
foreach margin $thresholds {
  set skewed {}
  set short 0
  set from_port 0
  set free 0
  set bare_short 0
  foreach name $all {
    set buffered_here [expr {[dict get $table $name count] > 0}]
    if {[dict get $table $name bypassed] >= $margin} {
      incr free $buffered_here
      continue
    }
    incr bare_short [expr {!$buffered_here}]
    if {[dict get $table $name relation] eq "port"} {
      incr from_port
    } elseif {[dict get $table $name level] >= $margin} {
      dict incr skewed [dict get $table $name relation]
    } else {
      incr short
    }
  }
  set skew_count [tcl::mathop::+ 0 {*}[dict values $skewed]]
  set split [join [lmap relation {same adjacent other} {
    format "%s=%d" $relation [expr {[dict exists $skewed $relation] ? [dict get $skewed $relation] : 0}]}]]
  set need [expr {$skew_count + $short + $from_port}]
  puts [format "%-8s %7d %9d %9d %5d %9d %11d   %s" "$margin ps" $need $skew_count $short $from_port $free $bare_short $split]
  puts "SHARE margin $margin need $need skew_ocv $skew_count one_leaf $short port $from_port free_buffered $free short_unbuffered $bare_short $split"
}

# ---------------------------------------------------------------- delay shares

# The buffer delay of each buffered endpoint is taken in this order: what it
# needs at zero skew with no margin, then what skew and OCV add (or, from a
# scan input port, what the port needs), then what the margin adds. The
# rest is more than the margin asks.
set parts {one_leaf skew_ocv port margin excess}
set columns {0 5 15}
set shares {}
foreach margin $columns {
  foreach part $parts {
    dict set shares $margin $part 0.0
  }
  foreach name $buffered {
    set left [dict get $table $name buffers]
    set bypassed [dict get $table $name bypassed]
    set need [expr {max(0.0, -$bypassed)}]
    set own [expr {min(max(0.0, -[dict get $table $name level]), $need)}]
    set port_need 0.0
    if {[dict get $table $name relation] eq "port"} {
      lassign [list 0.0 $need 0.0] own port_need need
    }
    foreach {part amount} [list one_leaf $own skew_ocv [expr {$need - $own}] port $port_need \
                             margin [expr {max(0.0, $margin - $bypassed) - max(0.0, -$bypassed)}]] {
      set taken [expr {min($amount, $left)}]
      dict set shares $margin $part [expr {[dict get $shares $margin $part] + $taken}]
      set left [expr {$left - $taken}]
    }
    dict set shares $margin excess [expr {[dict get $shares $margin excess] + $left}]
  }
}
set total [tcl::mathop::+ {*}[field $table $buffered buffers]]
puts ""
puts [format "Delay of the hold buffers on SI paths, %.0f ps in all, by what it covers at each margin" $total]
puts [format "%-10s %15s %15s %15s" part {*}[lmap margin $columns {format "%d ps" $margin}]]
foreach part $parts {
  set row [format "%-10s" $part]
  set figure "SHARE delay $part"
  foreach margin $columns {
    set value [dict get $shares $margin $part]
    append row [format " %8.0f %5.1f%%" $value [expr {100.0 * $value / max($total, 1e-9)}]]
    append figure [format " margin_%d %.1f" $margin $value]
  }
  puts $row
  puts $figure
}

# ---------------------------------------------------------------- inserting stage

if {[llength $stages]} {
  puts ""
  puts "Buffered SI endpoints by the stage of their earliest hold buffer, means in ps"
  puts [format "%-14s %9s %6s %9s %6s %5s %8s %7s %9s %7s" stage endpoints same adjacent other port buffers delay bypassed slack]
  foreach stage [concat $stages unknown] {
    set names [lmap name $buffered {
      set first [dict get $table $name stage]
      expr {($first eq $stage || ($first eq "" && $stage eq "unknown")) ? $name : [continue]}}]
    set counts [lmap relation {same adjacent other port} {
      llength [lmap name $names {expr {[dict get $table $name relation] eq $relation ? 1 : [continue]}}]}]
    set holds 0
    foreach name $buffered {
      foreach hold [dict get $table $name holds] {
        if {([dict exists $stage_of $hold] && [dict get $stage_of $hold] eq $stage)
            || (![dict exists $stage_of $hold] && $stage eq "unknown")} {
          incr holds
        }
      }
    }
    set means [list [mean [field $table $names buffers]] [mean [field $table $names bypassed]] [mean [field $table $names slack]]]
    puts [format "%-14s %9d %6d %9d %6d %5d %8d %7.1f %9.1f %7.1f" $stage [llength $names] {*}$counts $holds {*}$means]
    puts [format "STUDY stage %s endpoints %d same %d adjacent %d other %d port %d buffers_on_si_paths %d delay %.1f bypassed %.1f slack %.1f" \
      $stage [llength $names] {*}$counts $holds {*}$means]
  }
}

# ---------------------------------------------------------------- derates

set total_derate [mean [lmap name $all {expr {[dict get $table $name nominal] - [dict get $table $name slack]}}]]
set clock_derate [mean [field $table $all ocv]]
puts ""
puts [format "FIGURE derate_mean total %.2f clock %.2f data %.2f" $total_derate $clock_derate [expr {$total_derate - $clock_derate}]]

# ---------------------------------------------------------------- endpoint table

if {[info exists ::env(STUDY_ENDPOINTS)] && $::env(STUDY_ENDPOINTS) ne ""} {
  set output [open $::env(STUDY_ENDPOINTS) w]
  puts $output "endpoint relation slack nominal_slack buffers bypassed skew ocv zero_skew_bypassed hold_buffers stage"
  foreach name $all {
    set row [dict get $table $name]
    puts $output [format "%s %s %.2f %.2f %.2f %.2f %.2f %.2f %.2f %d %s" $name [dict get $row relation] \
      [dict get $row slack] [dict get $row nominal] [dict get $row buffers] [dict get $row bypassed] \
      [dict get $row skew] [dict get $row ocv] [dict get $row level] [dict get $row count] \
      [expr {[dict get $row stage] eq "" ? "-" : [dict get $row stage]}]]
  }
  close $output
}

# ---------------------------------------------------------------- checks

set failed 0
set unannotated [lsort -unique $unannotated]
if {[llength $unannotated]} {
  puts "FAIL $spef leaves [llength $unannotated] SI endpoints unannotated, first [lindex $unannotated 0]"
  incr failed
}
if {![llength $all]} {
  puts "FAIL no SI endpoint has a hold path at FF"
  incr failed
}
if {[llength $untimed]} {
  puts "FAIL [llength $untimed] SI endpoints have no hold path at FF, first [lindex $untimed 0]"
  incr failed
}
if {$failed} {
  puts "SI HOLD STUDY FAIL $failed"
  exit 1
}
puts "SI HOLD STUDY DONE"
