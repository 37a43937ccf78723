# ----------------------------------------------------------------------------
# hold_passes.tcl
# SI and other hold endpoints for separate repair passes
# ----------------------------------------------------------------------------

# A scan flip-flop's D and SI share one clock pin, so the SI margin cannot be
# given as hold uncertainty. Hold is repaired in separate passes instead,
# each with the other pass's endpoints taken out by a hold false path that
# is removed after it. The SI that a chain takes from its scan_in port is a
# port path and stays with the D pins.

proc worst_hold {pins} {
  set path [lindex [find_timing_paths -path_delay min -to $pins -group_path_count 1] 0]
  if {$path eq ""} {
    return "none"
  }
  return [format "%.1f ps at %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

proc chain_si_pins {} {
  set port_si {}
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -to [get_pins */SI] -path_delay min \
                  -group_path_count 1000 -endpoint_path_count 1] {
    dict set port_si [get_full_name [get_property $path endpoint]] 1
  }
  set si_pins {}
  foreach pin [get_pins */SI] {
    if {![dict exists $port_si [get_full_name $pin]]} {
      lappend si_pins $pin
    }
  }
  puts "SI pins between flip-flops: [llength $si_pins], from a scan_in port: [dict size $port_si]"
  return $si_pins
}

proc other_hold_endpoints {si_pins} {
  set si_names {}
  foreach pin $si_pins {
    dict set si_names [get_full_name $pin] 1
  }
  set other_pins {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![dict exists $si_names [get_full_name $pin]]} {
      lappend other_pins $pin
    }
  }
  puts "Hold endpoints other than SI: [llength $other_pins]"
  return $other_pins
}
