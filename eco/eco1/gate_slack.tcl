# ----------------------------------------------------------------------------
# gate_slack.tcl
# Setup slack at the layer disable gate points at SS
# ----------------------------------------------------------------------------

# Each gate point is read at SS with its own parasitics: at the released
# register whose D net the gate takes, in the release's final database, and
# at the register that the gate feeds, in the ECO's.
package require json

set build $::env(BUILD_DIR)
set release $::env(RELEASE_BUILD)
set handle [open $build/6_1_edit.json]
set points [dict get [json::json2dict [read $handle]] gate_points]
close $handle
if {![llength $points]} {
  error "gate_slack.tcl: the edit record lists no gate point"
}

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

proc data_slack {register} {
  set cell [get_cells -quiet $register]
  if {$cell eq ""} {
    error "gate_slack.tcl: no register $register"
  }
  return [get_property [get_pins -of_objects $cell -filter "lib_pin_name == D"] slack_max]
}

# One database a session: GATE_SIDE is release or eco.
set side $::env(GATE_SIDE)
set folder [dict get [list release $release eco $build] $side]
set key [dict get {release released_register eco register} $side]
read_db $folder/final.odb
read_spef $folder/final.spef
set ::clock_tree_built 1
read_sdc [lindex $::env(SIGNOFF_SDCS) 0]
set_propagated_clock [all_clocks]

foreach point $points {
  set name [dict get $point $key]
  puts [format "GATE %-8s %-52s D %7.1f ps" $side $name [data_slack $name]]
}
foreach port {ahb_hrdata[4] ahb_hrdata[5] ahb_hrdata[6] ahb_hrdata[7]} {
  puts [format "GATE %-8s %-52s   %7.1f ps" $side $port [get_property [get_ports $port] slack_max]]
}
