# ----------------------------------------------------------------------------
# idle_classes.tcl
# Standard-cell power of a VCD window by cell class
# ----------------------------------------------------------------------------

# Run in sta with NETLIST, SPEF and VCD set, at TT. The classes follow the
# flow's instance names: hold buffers, clock tree cells and clock gates,
# port buffers, repair buffers, registers by master, and the rest as logic.
foreach lib [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_TT_*] {
  read_liberty $lib
}
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
read_verilog $::env(NETLIST)
link_design mottramite_evm
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
read_vcd -scope measure_harness/bench/dut $::env(VCD)

# ---------------------------------------------------------------- classes

set power {}
set count {}
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  if {[string match fakeram* $master]} {
    continue
  }
  if {[regexp {^hold} $name]} {
    set class hold_buffer
  } elseif {[regexp {^(clkbuf|delaybuf|clkload|cts)} $name] || [string match ICG* $master]} {
    set class clock
  } elseif {[regexp {^(SDF|DFF)} $master]} {
    set class register
  } elseif {[regexp {^(input|output)} $name]} {
    set class port_buffer
  } elseif {[regexp {^(rebuffer|place|split|wire|max_cap|max_length|repair)} $name]} {
    set class repair_buffer
  } else {
    set class logic
  }
  dict incr count $class
  if {![dict exists $power $class]} {
    dict set power $class 0.0
  }
  dict set power $class [expr {[dict get $power $class] + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
}

foreach class [lsort [dict keys $power]] {
  puts [format "CLASS %-14s %6d cells %8.4f mW" $class [dict get $count $class] [expr {[dict get $power $class] * 1e3}]]
}
