# ----------------------------------------------------------------------------
# port_paths.tcl
# Worst slow-corner path of each port group
# ----------------------------------------------------------------------------

# Usage: PORT_DB=<odb> [PORT_SPEF=<spef>] openroad -exit -no_init scripts/port_paths.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1010

foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(PORT_DB)

set ::clock_tree_built 1
read_sdc [lindex $::env(SIGNOFF_SDCS) 0]
set_propagated_clock [all_clocks]
if {[info exists ::env(PORT_SPEF)] && $::env(PORT_SPEF) ne ""} {
  read_spef $::env(PORT_SPEF)
} else {
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_xy {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc inst_xy {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ---------------------------------------------------------------- groups

set groups {
  obs_in   {obs_tvalid obs_tdata* obs_tlast obs_tuser*}
  obs_out  {obs_tready}
  ref_in   {ref_tvalid ref_tdata* ref_tlast ref_tuser*}
  ref_out  {ref_tready}
  wgt_in   {wgt_tvalid wgt_tdata* wgt_tlast}
  wgt_out  {wgt_tready}
  ahb_in   {ahb_*}
  ahb_out  {ahb_hreadyout ahb_hrdata* ahb_hresp}
  irq      {irq}
  scan_in  {scan_in*}
  scan_out {scan_out*}
}

set failed 0
puts [format "%-9s %9s %7s %8s  %-28s %s" group slack_ps fanout dist_um port register]
foreach {group patterns} $groups {
  set ports {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      if {[string match *_out $group] || $group eq "irq"} {
        if {[get_property $port direction] eq "output"} {
          lappend ports $port
        }
      } elseif {[get_property $port direction] eq "input"} {
        lappend ports $port
      }
    }
  }
  set output [expr {[string match *_out $group] || $group eq "irq"}]
  if {![llength $ports]} {
    puts "FAIL $group matches no port"
    incr failed
    continue
  }
  set worst ""
  foreach port $ports {
    if {$output} {
      set path [lindex [find_timing_paths -to $port -group_path_count 1] 0]
    } else {
      set path [lindex [find_timing_paths -from $port -group_path_count 1] 0]
    }
    if {$path eq ""} {
      continue
    }
    # A path object lasts only until the next search, so its ends are read
    # at once.
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set register [expr {$output ? [get_property $path startpoint] : [get_property $path endpoint]}]
      set worst [list $slack $port [get_full_name $register]]
    }
  }
  if {$worst eq ""} {
    puts "FAIL $group has no timed path"
    incr failed
    continue
  }
  lassign $worst slack port register
  set name [get_full_name $port]
  set fanout 1
  if {!$output} {
    set fanout [llength [find_timing_paths -from $port -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]]
  }
  lassign [pin_xy $name] px py
  lassign [inst_xy [get_pins $register]] rx ry
  set distance [expr {(abs($px - $rx) + abs($py - $ry)) / double($dbu)}]
  puts [format "%-9s %9.1f %7d %8.1f  %-28s %s" $group $slack $fanout $distance $name $register]
}

if {$failed} {
  puts "PORT PATHS FAIL $failed"
  exit 1
}
puts "PORT PATHS DONE"
