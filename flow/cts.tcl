# ----------------------------------------------------------------------------
# cts.tcl
# Clock tree, SRAM clocks, scan chain ends and reset leaves
# ----------------------------------------------------------------------------

set stage_input 3_4_place.odb
source flow/timing.tcl
set build $::env(BUILD_DIR)
set block [ord::get_db_block]

# ---------------------------------------------------------------- root

set dbu [$block getDbUnitsPerMicron]
foreach clock {clk hclk} {
  set box [[$block findBTerm $clock] getBBox]
  puts [format "Clock root %-5s at %8.3f %8.3f um" $clock \
    [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}

# ---------------------------------------------------------------- wire model

# The platform estimates clock wires at 51 ohm/um, the average of the lower
# layers. Clock nets are routed on M4 to M7, so the tree is built for M5
# (19 ohm/um).
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# ---------------------------------------------------------------- SRAM clock pins

# The tree builder puts every macro on a macro tree of its own, which clocks
# the SRAMs well before their registers. Their clock pins are taken off the
# net here and given a branch of their own once the tree is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {![get_property [get_pins [$iterm getName]] is_clock]} {
      continue
    }
    lappend sram_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off the tree: [llength $sram_pins]"

# ---------------------------------------------------------------- clock gates

# Each gate is moved to the centre of its loads, so that the tree below it
# starts where its registers are and the trunk above it carries the length.
# The legalizer then finds the nearest free site.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set loads 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr loads
  }
  if {$loads > 0} {
    $inst setLocation [expr {round($sum_x / $loads)}] [expr {round($sum_y / $loads)}]
  }
}
detailed_placement

# ---------------------------------------------------------------- tree

clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_DIAMETER) \
  -apply_ndr none \
  -repair_clock_nets

# ---------------------------------------------------------------- root buffers at the pins

# The tree builder puts its first buffer at the centre of the sinks, 100 to
# 130 um from the pin, and leaves that wire to the port's driver (149 ps of
# slew). A buffer of the root's cell is placed at each pin to drive it.
set core [$block getCoreArea]
foreach clock {clk hclk} {
  set port [$block findBTerm $clock]
  set net [$port getNet]
  set loads [$net getITerms]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] clkbuf_pin_$clock]
  set trunk [odb::dbNet_create $block clknet_pin_$clock]
  $trunk setSigType CLOCK
  foreach iterm $loads {
    $iterm connect $trunk
  }
  foreach pin [$root getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $net
    } elseif {[$pin isOutputSignal]} {
      $pin connect $trunk
    }
  }
  $root setLocation [[$port getBBox] xCenter] [$core yMin]
  $root setPlacementStatus PLACED
}

# ---------------------------------------------------------------- leaf outliers

# The tree builder puts the registers that no cluster takes into the nearest
# cluster whatever its extent, so a few leaves reach across the core, and
# their wire sets the clock slew and a late arrival. Each register more than
# half the cluster diameter from the median of its leaf moves to the leaf of
# the same clock branch whose median is nearest, when that is nearer, and
# every leaf buffer then moves to the centre of its registers.
proc branch_root {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc leaf_median {net} {
  set xs {}
  set ys {}
  foreach iterm [leaf_sinks $net] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [median $xs] [median $ys]]
}

# Three passes at most, since a moved register shifts the medians.
set radius [expr {$::env(CTS_DIAMETER) * $dbu / 2}]
set limit [expr {$::env(CTS_CLUSTER_SIZE) + 4}]
set moved_sinks 0
set moved_buffers 0
for {set pass 0} {$pass < 3} {incr pass} {
  set moved_before [expr {$moved_sinks + $moved_buffers}]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![llength [leaf_sinks $net]]} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      dict lappend leaves [[branch_root $net] getName] $net
    }
  }

  dict for {root nets} $leaves {
    set centres {}
    foreach net $nets {
      dict set centres [$net getName] [leaf_median $net]
    }
    foreach net $nets {
      lassign [dict get $centres [$net getName]] cx cy
      foreach iterm [leaf_sinks $net] {
        lassign [[$iterm getInst] getLocation] x y
        set own [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$own <= $radius} {
          continue
        }
        set best ""
        set best_distance $own
        foreach other $nets {
          if {$other eq $net || [llength [leaf_sinks $other]] >= $limit} {
            continue
          }
          lassign [dict get $centres [$other getName]] ox oy
          set distance [expr {abs($x - $ox) + abs($y - $oy)}]
          if {$distance < $best_distance} {
            set best $other
            set best_distance $distance
          }
        }
        if {$best ne ""} {
          $iterm disconnect
          $iterm connect $best
          incr moved_sinks
        }
      }
    }
  }

  # A buffer that the tree builder put on a leaf for a long wire, far from
  # the leaf's registers, is fed from the leaf's parent net instead, so that
  # its wire no longer loads the leaf.
  foreach nets [dict values $leaves] {
    foreach net $nets {
      lassign [leaf_median $net] cx cy
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      set parent [[$driver findITerm A] getNet]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] || [string match clkload* [$inst getName]]} {
          continue
        }
        lassign [$inst getLocation] x y
        if {abs($x - $cx) + abs($y - $cy) > $radius} {
          $iterm disconnect
          $iterm connect $parent
          incr moved_buffers
        }
      }
    }
  }
  if {$moved_sinks + $moved_buffers == $moved_before} {
    break
  }
}

# A leaf whose registers still spread over more than one and a half cluster
# diameters is split in two along its longer side, at the middle register,
# or at the widest gap when it holds fewer than four. The second part gets a
# buffer of the same cell, fed from the same parent net.
set split 0
set pending [concat {*}[dict values $leaves]]
while {[llength $pending] && $split < 50} {
  set pending [lassign $pending net]
  set sinks [leaf_sinks $net]
  set points {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $x $y $iterm]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$dx + $dy <= 3 * $radius || [llength $sinks] < 2} {
    continue
  }
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set cut [expr {[llength $sorted] / 2}]
  if {[llength $sorted] < 4} {
    set widest -1
    for {set index 1} {$index < [llength $sorted]} {incr index} {
      set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $index
      }
    }
  }
  set half [lrange $sorted $cut end]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_split_$split]
  set half_net [odb::dbNet_create $block clknet_split_$split]
  $half_net setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $half_net
  foreach point $half {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $half_net
  }
  $buffer setPlacementStatus PLACED
  dict lappend leaves split $half_net
  lappend pending $net $half_net
  incr split
}

foreach nets [dict values $leaves] {
  foreach net $nets {
    lassign [leaf_median $net] x y
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setLocation $x $y
      }
    }
  }
}
detailed_placement
puts "Leaf registers moved to a nearer leaf: $moved_sinks, long-wire buffers moved to the parent net: $moved_buffers, leaves split: $split"

# ---------------------------------------------------------------- clock tree walks

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
    && ![string match ICG* [$master getName]] && ![$master isBlock]}]
}

proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[is_register_clock $iterm]} {
      return 1
    }
  }
  return 0
}

# Register clock pins below a net, through buffers and clock gates
proc registers_below {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_register_clock $iterm]} {
        lappend found "[$inst getName]/CLK"
      } elseif {[string match BUF* $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

proc register_mean {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# ---------------------------------------------------------------- surplus delay buffers

# The tree builder balances each clock gate's subtree against the register
# tree with delay buffers ahead of the gate (CTS-0033). Behind a shared delay
# chain, the grid store's gate and one station gate got a full count of their
# own on top of the chain, and their registers arrived 76 ps after the clk
# register mean at SS. A delay buffer is taken out when every register below
# it arrives later than that mean by more than the buffer's own delay, the
# earliest buffer first, and the arrivals are read again after each removal.
estimate_parasitics -placement
set removed_delay 0
while {$removed_delay < 40} {
  set clk_mean [register_mean clk]
  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match delaybuf* [$inst getName]]} {
      continue
    }
    set input [$inst getName]/A
    set output [$inst getName]/Y
    set delay [expr {[pin_arrival $output] - [pin_arrival $input]}]
    set registers [registers_below [[$inst findITerm Y] getNet]]
    if {![llength $registers]} {
      continue
    }
    set earliest [tcl::mathfunc::min {*}[lmap pin $registers {pin_arrival $pin}]]
    if {$earliest - $delay >= $clk_mean} {
      lappend candidates [list [pin_arrival $input] $inst $delay [expr {$earliest - $clk_mean}]]
    }
  }
  if {![llength $candidates]} {
    break
  }
  lassign [lindex [lsort -real -index 0 $candidates] 0] arrival inst delay late
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  puts [format "Delay buffer %s taken out: %.1f ps, earliest register below %.1f ps after the mean" \
    [$inst getName] $delay $late]
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  estimate_parasitics -placement
  incr removed_delay
}
puts "Delay buffers taken out: $removed_delay"

# ---------------------------------------------------------------- SRAM clocks

# Each SRAM column (the four banks of a lane, the four grid estimate macros,
# the four grid sum macros) has a clock arrival window at SS, derived in the
# specification from its paths, and a target inside it for its earliest
# clock pin. The column buffer stands in the central channel and drives a
# BUFx8 at each clock pin. Its input is tapped from the net of its clock's
# tree whose arrival puts the column on its target.
set targets $::env(SRAM_CLOCK_TARGETS)
set channel_y [expr {([$core yMin] + [$core yMax]) / 2}]
set columns {}
foreach entry $sram_pins {
  lassign $entry iterm net
  set name [[$iterm getInst] getName]
  if {[regexp {u_wbank_l([0-9]+)_} $name -> lane]} {
    set key lane$lane
  } elseif {[regexp {u_grid_(est|sum)_} $name -> kind]} {
    set key grid_$kind
  } else {
    error "cts.tcl: SRAM $name belongs to no column"
  }
  if {![dict exists $targets $key]} {
    error "cts.tcl: SRAM_CLOCK_TARGETS has no target for column $key"
  }
  dict lappend columns $key [list $iterm $net]
}

# Nets of a clock's tree that may take a column tap: reached from the root
# through buffers and driving no register, so that no leaf gets the load,
# and not driven by another SRAM column or port register leaf.
proc tap_nets {root} {
  set nets {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set driver [driver_of $current]
    if {$driver ne "" && [regexp {^clkbuf_(sram|port)_} [$driver getName]]} {
      continue
    }
    if {![drives_registers $current]} {
      lappend nets $current
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend pending $out
        }
      }
    }
  }
  return $nets
}

proc net_arrival {net} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    return ""
  }
  set master [[$driver getMaster] getName]
  return [pin_arrival [$driver getName]/[expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
}

proc column_arrivals {members} {
  set arrivals {}
  foreach entry $members {
    lappend arrivals [pin_arrival [[[lindex $entry 0] getInst] getName]/clk]
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Connects a column to the tap that puts the column's earliest pin nearest
# its target and not more than 3 ps below it. A tap's column is predicted
# from the tap's arrival and its wire to the column buffer, at 0.25 ps a
# micron, with the rest of the column's delay as measured at the tap before.
# Taps more than 80 um from the column buffer are left out, and the best of
# the measured taps is kept.
#
# The column's wire is driven by a small tap buffer placed at the tap net's
# pin nearest the column. Hung on the tap net itself, the wire of the lane 1
# column (66 um) made the whole register tree below clk_regs 15 ps later.
proc tap_point {net buffer column_x column_y} {
  set best ""
  set best_distance 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $buffer} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }
    set distance [expr {abs($x - $column_x) + abs($y - $column_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $x $y]
      set best_distance $distance
    }
  }
  return [list {*}$best $best_distance]
}

proc connect_tap {tap_buffer net x y} {
  set input [$tap_buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  $tap_buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $tap_buffer setPlacementStatus PLACED
}
proc column_score {arrival target} {
  return [expr {abs($arrival - $target) + ($arrival < $target - 3.0 ? 1000.0 : 0.0)}]
}

proc tap_column {tap_buffer members root column_x column_y target} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set candidates {}
  foreach net [tap_nets $root] {
    set driver [driver_of $net]
    if {$driver eq "" || $driver eq $tap_buffer} {
      continue
    }
    lassign [tap_point $net $tap_buffer $column_x $column_y] x y distance
    set distance [expr {$distance / double($dbu)}]
    if {$distance <= 80.0} {
      lappend candidates [list $net [net_arrival $net] $distance $x $y]
    }
  }
  set stage 140.0
  set tap ""
  set measured {}
  for {set attempt 0} {$attempt < 5} {incr attempt} {
    set best ""
    set best_score 0
    foreach candidate $candidates {
      lassign $candidate net arrival distance
      set score [column_score [expr {$arrival + $stage + 0.25 * $distance}] $target]
      if {$best eq "" || $score < $best_score} {
        set best $candidate
        set best_score $score
      }
    }
    if {$best eq $tap || [dict exists $measured $best]} {
      break
    }
    set tap $best
    connect_tap $tap_buffer {*}[lrange $tap 0 0] {*}[lrange $tap 3 4]
    estimate_parasitics -placement
    set column [tcl::mathfunc::min {*}[column_arrivals $members]]
    dict set measured $tap $column
    set stage [expr {$column - [net_arrival [lindex $tap 0]] - 0.25 * [lindex $tap 2]}]
    if {abs($column - $target) <= 5.0} {
      break
    }
  }

  # The best tap measured
  set best ""
  dict for {candidate column} $measured {
    if {$best eq "" || [column_score $column $target] < [column_score [dict get $measured $best] $target]} {
      set best $candidate
    }
  }
  if {$best ne $tap} {
    connect_tap $tap_buffer {*}[lrange $best 0 0] {*}[lrange $best 3 4]
    estimate_parasitics -placement
  }
  return $best
}

set pin_master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 1]]
set tap_master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 0]]
set column_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
set clk_mean [register_mean clk]
dict for {key members} $columns {
  set root [lindex $members 0 1]
  set xs {}
  foreach entry $members {
    lassign [[lindex $entry 0] getAvgXY] found x y
    lappend xs $x
  }
  set column_x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]

  set buffer [odb::dbInst_create $block $column_master clkbuf_sram_$key]
  set column_net [odb::dbNet_create $block clknet_sram_$key]
  $column_net setSigType CLOCK
  $buffer setLocation $column_x $channel_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $column_net

  set tap_buffer [odb::dbInst_create $block $tap_master clkbuf_sram_tap_$key]
  set tap_net [odb::dbNet_create $block clknet_sram_tap_$key]
  $tap_net setSigType CLOCK
  [$tap_buffer findITerm Y] connect $tap_net
  [$buffer findITerm A] connect $tap_net

  foreach entry $members {
    set iterm [lindex $entry 0]
    set sram [[$iterm getInst] getName]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set pin_buffer [odb::dbInst_create $block $pin_master clkbuf_sram_$sram]
    set pin_net [odb::dbNet_create $block clknet_sram_$sram]
    $pin_net setSigType CLOCK
    $pin_buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    $pin_buffer setPlacementStatus PLACED
    [$pin_buffer findITerm A] connect $column_net
    [$pin_buffer findITerm Y] connect $pin_net
    $iterm connect $pin_net
  }

  set target [expr {$clk_mean + [dict get $targets $key]}]
  set tap [tap_column $tap_buffer $members $root $column_x $channel_y $target]

  # A column behind a clock gate can come no earlier than the gate's output.
  # When it is still late at that tap, the gate takes its clock that much earlier from
  # the clk tree, and its other loads move behind a chain of delay buffers
  # at the gate until its registers arrive at the clk register mean again.
  set gate [driver_of $root]
  set late [expr {[tcl::mathfunc::min {*}[column_arrivals $members]] - $target}]
  set delayed ""
  set moves 0
  while {$late > 5.0 && $moves < 3 && [lindex $tap 0] eq $root && $gate ne "" && [string match ICG* [[$gate getMaster] getName]]} {
    set registers [registers_below $root]
    set wanted [expr {[pin_arrival [$gate getName]/CLK] - $late}]
    lassign [$gate getLocation] gate_x gate_y
    set best ""
    set best_score 0
    foreach net [tap_nets [[$block findBTerm clk] getNet]] {
      set driver [driver_of $net]
      if {$driver eq ""} {
        continue
      }
      lassign [$driver getLocation] x y
      set score [expr {abs([net_arrival $net] - $wanted) + 0.05 * (abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
      if {$best eq "" || $score < $best_score} {
        set best $net
        set best_score $score
      }
    }
    set gate_clock [$gate findITerm CLK]
    $gate_clock disconnect
    $gate_clock connect $best

    if {$delayed eq ""} {
      set delayed [odb::dbNet_create $block clknet_gate_delay_$key]
      $delayed setSigType CLOCK
      foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $tap_buffer} {
          $iterm disconnect
          $iterm connect $delayed
        }
      }
      set last_stage ""
      set stages 0
    }
    estimate_parasitics -placement
    while {[mean [lmap pin $registers {pin_arrival $pin}]] < $clk_mean - 12.0 && $stages < 12} {
      set stage [odb::dbInst_create $block $column_master clkbuf_gate_delay_${key}_$stages]
      $stage setLocation $gate_x $gate_y
      $stage setPlacementStatus PLACED
      if {$last_stage eq ""} {
        [$stage findITerm A] connect $root
      } else {
        set stage_net [odb::dbNet_create $block clknet_gate_delay_${key}_$stages]
        $stage_net setSigType CLOCK
        [$last_stage findITerm Y] disconnect
        [$last_stage findITerm Y] connect $stage_net
        [$stage findITerm A] connect $stage_net
      }
      [$stage findITerm Y] connect $delayed
      set last_stage $stage
      incr stages
      estimate_parasitics -placement
    }
    set registers_mean [mean [lmap pin $registers {pin_arrival $pin}]]
    set tap [tap_column $tap_buffer $members $root $column_x $channel_y $target]
    puts [format "Clock gate %s takes its clock from %s, %.1f ps earlier, with %d delay buffers ahead of its registers (%+.1f ps from the register mean)" \
      [$gate getName] [$best getName] $late $stages [expr {$registers_mean - $clk_mean}]]
    set late [expr {[tcl::mathfunc::min {*}[column_arrivals $members]] - $target}]
    incr moves
  }

  set arrivals [column_arrivals $members]
  puts [format "SRAM column %-9s tap %-32s %6.1f ps, %5.1f um away, column %+6.1f to %+6.1f ps from the register mean, target %+6.1f" \
    $key [[lindex $tap 0] getName] [lindex $tap 1] [lindex $tap 2] \
    [expr {[tcl::mathfunc::min {*}$arrivals] - $clk_mean}] [expr {[tcl::mathfunc::max {*}$arrivals] - $clk_mean}] \
    [dict get $targets $key]]
}
global_connect
detailed_placement

# ---------------------------------------------------------------- budgets after the tree

# The port delays count from the registers' mean clock arrival, which the
# SDC finds only once it is told that the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_skew -corner slow > $build/cts_tree_skew.rpt
report_clock_skew -corner fast >> $build/cts_tree_skew.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > $build/cts_tree_setup.rpt

# ---------------------------------------------------------------- scan chain ends

# The first and last flip-flop of each chain are registers on port paths,
# and the chains were cut by location before the tree existed, so an end
# can sit on a branch that arrives far from the port registers' mean. Such
# an end of a clk chain changes places with the nearest flip-flop of the
# same chain, within 60 um, that arrives within 15 ps of that mean at the
# slow corner.
proc clock_arrival {inst} {
  return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

# The stream port registers are those that a stream input reaches through
# logic, as in the scan stage's port cells.
set port_flops {}
set frontier {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(obs|ref|wgt)_t} [$bterm getName]] && [$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
    lappend frontier [$bterm getNet]
  }
}
set visited {}
for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
  set following {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [dict exists $visited [$inst getName]]} {
        continue
      }
      dict set visited [$inst getName] 1
      if {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
        dict set port_flops [$inst getName] 1
      } elseif {[$inst findITerm CLK] eq "NULL"} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend following [$out getNet]
          }
        }
      }
    }
  }
  set frontier $following
}
set arrivals {}
foreach name [dict keys $port_flops] {
  lappend arrivals [clock_arrival [$block findInst $name]]
}
set port_mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
puts [format "Port registers of the streams: %d, mean clock arrival %.1f ps" [llength $arrivals] $port_mean]

# A chain is followed from its scan_in port through buffers to each SI pin
# and on from each flip-flop's QN net. The port buffer that drives the first
# SI and the pin that takes the last QN are kept.
proc serial_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
  return $found
}

proc chain_of {block index} {
  set chain {}
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  while 1 {
    set loads [serial_loads $net]
    if {[llength $loads] != 1} {
      return $chain
    }
    set flop [[lindex $loads 0] getInst]
    lappend chain $flop
    set net [[$flop findITerm QN] getNet]
  }
}

# The pin that takes a chain's last output: the scan_out port itself, or
# the input of a string of buffers that drives only the port. Any other
# case keeps its tail.
proc chain_output {block index tail} {
  set port [$block findBTerm "scan_out\[$index\]"]
  set net [[$tail findITerm QN] getNet]
  if {[$port getNet] eq $net} {
    return [list port $port]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set current [[$inst findITerm Y] getNet]
    while {$current ne "NULL"} {
      if {[$port getNet] eq $current} {
        if {[llength [$current getITerms]] == 1} {
          return [list buffer $iterm]
        }
        break
      }
      set loads {}
      foreach load [$current getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [$load getInst]
        }
      }
      if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
        break
      }
      set current [[[lindex $loads 0] findITerm Y] getNet]
    }
  }
  return {}
}

set swapped 0
for {set index 0} {$index < $::env(SCAN_CLK_CHAINS)} {incr index} {
  set chain [chain_of $block $index]
  set length [llength $chain]
  if {$length < 3} {
    error "cts.tcl: scan chain $index could not be followed ($length flip-flops)"
  }
  set head_net [[[lindex $chain 0] findITerm SI] getNet]
  set output [chain_output $block $index [lindex $chain end]]
  set changed {}
  set ends [list 0]
  if {[llength $output]} {
    lappend ends [expr {$length - 1}]
  }
  foreach position $ends {
    set end [lindex $chain $position]
    if {abs([clock_arrival $end] - $port_mean) <= 15 || [string match *meta_q* [$end getName]]} {
      continue
    }
    lassign [$end getLocation] end_x end_y
    set best -1
    set best_distance 0
    for {set other 1} {$other < $length - 1} {incr other} {
      set inst [lindex $chain $other]
      # Synchronizer pairs stay together.
      if {[string match *meta_q* [$inst getName]] || [string match *meta_q* [[lindex $chain [expr {$other - 1}]] getName]]} {
        continue
      }
      if {abs([clock_arrival $inst] - $port_mean) > 15} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best < 0 || $best_distance > 60 * $dbu} {
      puts "Scan chain $index: no flip-flop near [$end getName] arrives near the mean"
      continue
    }
    set moved [lindex $chain $best]
    set chain [lreplace $chain $best $best $end]
    set chain [lreplace $chain $position $position $moved]
    puts [format "Scan chain %d: %s takes the place of %s, %.1f um away" $index [$moved getName] [$end getName] [expr {$best_distance / double($dbu)}]]
    incr swapped
    lappend changed $position [expr {$position + 1}] $best [expr {$best + 1}]
  }

  # Only the links around the two places are stitched again.
  foreach position [lsort -integer -unique $changed] {
    set net [expr {$position == 0 ? $head_net : [[[lindex $chain [expr {$position - 1}]] findITerm QN] getNet]}]
    if {$position == $length} {
      lassign $output kind pin
    } else {
      set pin [[lindex $chain $position] findITerm SI]
    }
    $pin disconnect
    $pin connect $net
  }
}
puts "Scan chain ends moved: $swapped"

# The reset synchronizers of clk take their reset from a port and sit on
# free-running leaves in the east, which arrive late. A synchronizer that
# arrives more than 25 ps after the stream port registers' mean gets a leaf
# buffer of its own, of the trunk cell, fed from its leaf's parent net and
# placed halfway between that net's driver and the synchronizer, so that it
# no longer waits for the net's wire to the leaf.
set reset_nets {}
foreach port {rst_n hresetn} {
  set pending [list [[$block findBTerm $port] getNet]]
  for {set depth 0} {$depth < 4 && [llength $pending]} {incr depth} {
    set following {}
    foreach net $pending {
      dict set reset_nets [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [$inst findITerm CLK] eq "NULL" && ![[$inst getMaster] isBlock]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend following [$out getNet]
            }
          }
        }
      }
    }
    set pending $following
  }
}
# Both stages of a synchronizer are judged first and then moved together,
# so that the hop between them keeps its clock.
set late_resets {}
foreach inst [$block getInsts] {
  set reset [$inst findITerm RESETN]
  if {$reset eq "NULL"} {
    set reset [$inst findITerm SETN]
  }
  if {$reset eq "NULL" || [$reset getNet] eq "NULL" || ![dict exists $reset_nets [[$reset getNet] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {[[branch_root $clock_net] getName] ne [[[$block findBTerm clk] getNet] getName]} {
    continue
  }
  set late [expr {[clock_arrival $inst] - $port_mean}]
  if {$late > 25} {
    lappend late_resets [list $inst $late]
  }
}
set earlier 0
set groups {}
foreach entry $late_resets {
  lassign $entry inst late
  dict lappend groups [regsub {\.[^.]*$} [$inst getName] ""] $entry
}
set reset_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
set group_index 0
dict for {group entries} $groups {
  set clock_pin [[lindex $entries 0 0] findITerm CLK]
  set driver ""
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set parent [[$driver findITerm A] getNet]
  set source ""
  foreach iterm [$parent getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [$iterm getInst]
    }
  }
  if {$source eq ""} {
    continue
  }
  set buffer [odb::dbInst_create $block $reset_master clkbuf_reset_$group_index]
  set reset_net [odb::dbNet_create $block clknet_reset_$group_index]
  $reset_net setSigType CLOCK
  lassign [$source getLocation] source_x source_y
  lassign [[lindex $entries 0 0] getLocation] x y
  $buffer setLocation [expr {($source_x + $x) / 2}] [expr {($source_y + $y) / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $reset_net
  foreach entry $entries {
    lassign $entry inst late
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect $reset_net
    puts [format "Reset synchronizer %s, %.1f ps after the mean, on a leaf fed from %s" [$inst getName] $late [$parent getName]]
    incr earlier
  }
  incr group_index
}
detailed_placement
puts "Reset synchronizer registers on leaves of their own: $earlier"
estimate_parasitics -placement

# ---------------------------------------------------------------- port registers off the mean

# A leaf can still hold registers on port paths far from the mean arrival
# of its clock's port registers, when its trunk reaches it late over a long
# wire. Every port register more than 20 ps from that mean at SS leaves its
# leaf, and those of one leaf get a leaf buffer of their own, tapped from
# the net of the same branch whose arrival puts them on the mean.
#
# The registers on port paths are found as sign-off finds them. scan_en is
# left out, because the flow SDC leaves it free and it reaches every scan
# flip-flop, while sign-off holds it at 0.
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ne "scan_en"} {
    lappend data_inputs $port
  }
}
set port_registers {}
foreach path [find_timing_paths -from $data_inputs -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {![get_property $pin is_port]} {
    dict set port_registers [[sta::sta_to_db_inst [$pin instance]] getName] 1
  }
}
foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path startpoint]
  if {![get_property $pin is_port]} {
    dict set port_registers [[sta::sta_to_db_inst [$pin instance]] getName] 1
  }
}

# Connects the tap buffer of a port register leaf to the net that puts the
# registers' mean arrival nearest the target. A tap is predicted from the
# arrival at its pin nearest the leaf buffer, its wire at 0.25 ps a micron
# and the delay of the two buffers as measured at the tap before. Taps more
# than 80 um away are left out, five are measured at most, and the best is
# kept. Unlike an SRAM column, a register may arrive early as well as late.
proc tap_registers {tap_buffer pins root leaf_x leaf_y target} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set candidates {}
  foreach net [tap_nets $root] {
    set driver [driver_of $net]
    if {$driver eq "" || $driver eq $tap_buffer} {
      continue
    }
    set nearest ""
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found || [$iterm getInst] eq $tap_buffer} {
        continue
      }
      set distance [expr {(abs($x - $leaf_x) + abs($y - $leaf_y)) / double($dbu)}]
      if {$nearest eq "" || $distance < [lindex $nearest 1]} {
        set nearest [list $iterm $distance $x $y]
      }
    }
    if {$nearest ne "" && [lindex $nearest 1] <= 80.0} {
      lassign $nearest iterm distance x y
      set arrival [pin_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lappend candidates [list $net $arrival $distance $x $y]
    }
  }

  # Tap buffer, wire and leaf buffer, about 80 ps at SS
  set stage 80.0
  set measured {}
  for {set attempt 0} {$attempt < 5} {incr attempt} {
    set best ""
    set best_error 0
    foreach candidate $candidates {
      lassign $candidate net arrival distance
      set error [expr {abs($arrival + $stage + 0.25 * $distance - $target)}]
      if {![dict exists $measured $candidate] && ($best eq "" || $error < $best_error)} {
        set best $candidate
        set best_error $error
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best net arrival distance x y
    connect_tap $tap_buffer $net $x $y
    estimate_parasitics -placement
    set result [mean [lmap pin $pins {pin_arrival $pin}]]
    dict set measured $best $result
    set stage [expr {$result - $arrival - 0.25 * $distance}]
    if {abs($result - $target) <= 5.0} {
      break
    }
  }

  set best ""
  dict for {candidate result} $measured {
    if {$best eq "" || abs($result - $target) < abs([dict get $measured $best] - $target)} {
      set best $candidate
    }
  }
  if {$best eq ""} {
    return ""
  }
  lassign $best net arrival distance x y
  if {[[$tap_buffer findITerm A] getNet] ne $net} {
    connect_tap $tap_buffer $net $x $y
    estimate_parasitics -placement
  }
  return $net
}

proc mean_offset {arrivals mean} {
  return [expr {max($mean - [tcl::mathfunc::min {*}$arrivals], [tcl::mathfunc::max {*}$arrivals] - $mean)}]
}

set port_tap_master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 0]]
set port_leaf_master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 1]]
set port_moved 0
set port_leaves 0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set arrivals {}
  foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![[$inst getMaster] isBlock] && [dict exists $port_registers [$inst getName]]} {
      dict set arrivals [$inst getName] [get_property $pin arrival_max_rise]
    }
  }
  if {![dict size $arrivals]} {
    continue
  }
  set clock_mean [mean [dict values $arrivals]]
  puts [format "Port registers of %s: %d, mean clock arrival %.1f ps" $clock_name [dict size $arrivals] $clock_mean]

  set groups {}
  dict for {name arrival} $arrivals {
    if {abs($arrival - $clock_mean) > 20} {
      set inst [$block findInst $name]
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
  }

  dict for {leaf_name members} $groups {
    set leaf_net [$block findNet $leaf_name]
    set pins {}
    set xs {}
    set ys {}
    foreach inst $members {
      lappend pins [$inst getName]/CLK
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set before [lmap pin $pins {pin_arrival $pin}]

    set leaf_buffer [odb::dbInst_create $block $port_leaf_master clkbuf_port_$port_leaves]
    set port_net [odb::dbNet_create $block clknet_port_$port_leaves]
    $port_net setSigType CLOCK
    $leaf_buffer setLocation [median $xs] [median $ys]
    $leaf_buffer setPlacementStatus PLACED
    [$leaf_buffer findITerm Y] connect $port_net

    set tap_buffer [odb::dbInst_create $block $port_tap_master clkbuf_port_tap_$port_leaves]
    set tap_net [odb::dbNet_create $block clknet_port_tap_$port_leaves]
    $tap_net setSigType CLOCK
    [$tap_buffer findITerm Y] connect $tap_net
    [$leaf_buffer findITerm A] connect $tap_net

    foreach inst $members {
      set pin [$inst findITerm CLK]
      $pin disconnect
      $pin connect $port_net
    }
    set tap [tap_registers $tap_buffer $pins [branch_root $leaf_net] [median $xs] [median $ys] $clock_mean]
    set after [lmap pin $pins {pin_arrival $pin}]

    # No tap within reach, or none better than the old leaf
    if {$tap eq "" || [mean_offset $after $clock_mean] >= [mean_offset $before $clock_mean]} {
      foreach inst $members {
        set pin [$inst findITerm CLK]
        $pin disconnect
        $pin connect $leaf_net
      }
      odb::dbInst_destroy $tap_buffer
      odb::dbInst_destroy $leaf_buffer
      odb::dbNet_destroy $tap_net
      odb::dbNet_destroy $port_net
      estimate_parasitics -placement
      puts [format "Port registers of leaf %s: %d up to %.1f ps off the mean, kept there" \
        $leaf_name [llength $members] [mean_offset $before $clock_mean]]
      continue
    }
    puts [format "Port registers of leaf %s: %d from %+.1f to %+.1f ps of the mean, now %+.1f to %+.1f ps, tapped from %s" \
      $leaf_name [llength $members] \
      [expr {[tcl::mathfunc::min {*}$before] - $clock_mean}] [expr {[tcl::mathfunc::max {*}$before] - $clock_mean}] \
      [expr {[tcl::mathfunc::min {*}$after] - $clock_mean}] [expr {[tcl::mathfunc::max {*}$after] - $clock_mean}] \
      [$tap getName]]

    # A leaf left with its dummy loads alone goes, with its buffer.
    set loads 0
    foreach iterm [$leaf_net getITerms] {
      if {[$iterm isInputSignal] && ![string match clkload* [[$iterm getInst] getName]]} {
        incr loads
      }
    }
    if {!$loads && [string match BUF* [[[driver_of $leaf_net] getMaster] getName]]} {
      foreach iterm [$leaf_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $leaf_net
    } elseif {[llength [leaf_sinks $leaf_net]]} {
      # The rest of the leaf keeps a buffer at its own registers, so that a
      # register left far from them does not hang on a long wire.
      lassign [leaf_median $leaf_net] x y
      [driver_of $leaf_net] setLocation $x $y
    }
    incr port_moved [llength $members]
    incr port_leaves
  }
}
detailed_placement
puts "Port registers on leaves of their own: $port_moved on $port_leaves leaves"
estimate_parasitics -placement

# ---------------------------------------------------------------- leaf slew

# The tree builder sizes a leaf buffer for its cluster, not for the wire that
# the outlier moves leave on it. A leaf whose registers see more than 58 ps of
# clock slew at SS, about 48 ps at TT, therefore gets the next larger buffer
# of the tree's list.
set leaf_buffers $::env(CTS_BUFFERS)
set upsized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![llength [leaf_sinks $net]]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    continue
  }
  set index [lsearch -exact $leaf_buffers [[$driver getMaster] getName]]
  if {$index < 0 || $index == [llength $leaf_buffers] - 1} {
    continue
  }
  set worst 0.0
  foreach iterm [leaf_sinks $net] {
    set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
    set worst [expr {max($worst, $slew)}]
  }
  if {$worst > 58.0} {
    set larger [lindex $leaf_buffers [expr {$index + 1}]]
    puts [format "Leaf %s: %.1f ps of clock slew at SS, %s becomes %s" [$net getName] $worst [$driver getName] $larger]
    $driver swapMaster [[ord::get_db] findMaster $larger]
    incr upsized
  }
}
if {$upsized} {
  detailed_placement
  estimate_parasitics -placement
}
puts "Leaf buffers upsized for clock slew: $upsized"

# ---------------------------------------------------------------- figures

set figures_file $build/cts_tree_figures.txt
set extra_figures {}
source flow/figures.tcl

write_db $build/4_1_tree.odb
