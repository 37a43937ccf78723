# ----------------------------------------------------------------------------
# cts.tcl
# Clock tree, hold and setup repair after it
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
# diameters is split in two along its longer side. The second half gets a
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
  if {$dx + $dy <= 3 * $radius || [llength $sinks] < 4} {
    continue
  }
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $points]
  set half [lrange $sorted [expr {[llength $sorted] / 2}] end]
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

# ---------------------------------------------------------------- SRAM clocks

# The free-running part of the tree is the set of nets reached from the
# clock port through buffers alone. A net that drives a leaf buffer is a
# trunk net, and its load pins stand where the tree builder balanced them.
proc free_nets {root} {
  set nets {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    lappend nets $current
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  return $nets
}

proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
      return 1
    }
  }
  return 0
}

proc trunk_pins {root} {
  set pins {}
  foreach net [free_nets $root] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [drives_registers [$out getNet]]} {
          lassign [$iterm getAvgXY] found x y
          lappend pins [list $net $x $y]
          break
        }
      }
    }
  }
  # A gated clock whose gate drives its registers without a buffer is fed
  # at the gate.
  if {![llength $pins]} {
    foreach iterm [$root getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend pins [list $root $x $y]
      }
    }
  }
  return $pins
}

# The SRAMs of a lane or back-end column that share a clock net share one
# column buffer in the central channel, at the x of their pin channel, fed
# from the nearest pin of a trunk net of that clock, so that it is a sibling
# of the register leaf buffers. A buffer at each clock pin then drives the
# pin alone. The SRAMs are clocked one buffer stage after their registers
# on purpose, because their address and write paths cross the core and
# their read data goes only to the stations in their own pin channel.
set channel_y [expr {([$core yMin] + [$core yMax]) / 2}]
set columns {}
foreach entry $sram_pins {
  lassign $entry iterm net
  set box [[$iterm getInst] getBBox]
  set pair_x [expr {[[$iterm getInst] getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  set key ""
  dict for {column members} $columns {
    lassign $column column_net column_x
    if {$column_net eq [$net getName] && abs($column_x - $pair_x) < 30 * $dbu} {
      set key $column
    }
  }
  if {$key eq ""} {
    set key [list [$net getName] $pair_x]
  }
  dict lappend columns $key $iterm
}

set pin_master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 1]]
set column_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
set column_index 0
dict for {column members} $columns {
  set root [$block findNet [lindex $column 0]]
  set xs {}
  foreach iterm $members {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
  }
  set column_x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]

  set feed ""
  set feed_distance 0
  foreach pin [trunk_pins $root] {
    lassign $pin net x y
    set distance [expr {abs($x - $column_x) + abs($y - $channel_y)}]
    if {$feed eq "" || $distance < $feed_distance} {
      set feed $net
      set feed_distance $distance
    }
  }

  set buffer [odb::dbInst_create $block $column_master clkbuf_sram_column_$column_index]
  set column_net [odb::dbNet_create $block clknet_sram_column_$column_index]
  $column_net setSigType CLOCK
  $buffer setLocation $column_x $channel_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $column_net
  puts [format "SRAM column %d of %s at x %8.1f um: %d SRAMs, fed from %s %.1f um away" $column_index \
    [$root getName] [expr {$column_x / double($dbu)}] [llength $members] [$feed getName] \
    [expr {$feed_distance / double($dbu)}]]

  foreach iterm $members {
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
  incr column_index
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
report_clock_skew -corner slow > $build/cts_skew.rpt
report_clock_skew -corner fast >> $build/cts_skew.rpt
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

# ---------------------------------------------------------------- repair

repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

global_connect

# ---------------------------------------------------------------- legalization

detailed_placement
optimize_mirroring
check_placement -verbose

# ---------------------------------------------------------------- timing

estimate_parasitics -placement

report_clock_skew -corner slow >> $build/cts_skew.rpt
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
