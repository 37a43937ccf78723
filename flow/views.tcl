# ----------------------------------------------------------------------------
# views.tcl
# Timing model of one corner or constraints of one mode
# ----------------------------------------------------------------------------

# VIEW is a corner (SS, TT, FF) for the timing model of the functional mode,
# or a mode (func, shift) for its constraints. One view a session, because
# with two corners loaded the fast model takes the slow corner's clock to
# output.
set build  $::env(BUILD_DIR)
set design $::env(DESIGN)
set view   $::env(VIEW)
if {$view in {func shift}} {
  set corner SS
  set mode   $view
} else {
  set corner $view
  set mode   func
}

# ---------------------------------------------------------------- libraries and database

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111

set cell_libs [dict get {SS SLOW_LIBS TT TYPICAL_LIBS FF FAST_LIBS} $corner]
foreach lib [concat $::env($cell_libs) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $build/final.odb
set ::clock_tree_built 1

proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set unmatched [regexp -all -line {not found|no valid objects} [utl::teeStringEnd]]
  if {$unmatched} {
    error "$sdc: $unmatched warnings of names that match nothing"
  }
  set_propagated_clock [all_clocks]
}

set sdc [lsearch -inline $::env(SIGNOFF_SDCS) */$mode.sdc]
file mkdir $build/views

# ---------------------------------------------------------------- constraints of a mode

# The port budgets refer to the register nearest the mean clock arrival, so
# the parasitics are read before the constraints. The reference pins are
# those chosen at the slow corner.
if {$view eq $mode} {
  read_spef $build/final.spef
  read_constraints $sdc
  write_sdc -no_timestamp $build/views/${design}_$mode.sdc
  exit
}

# ---------------------------------------------------------------- timing model

# The driving cell of the clock ports would be counted into every arc of
# the model, and the integrating level sets its own drivers.
read_constraints $sdc
set_drive 0 [all_inputs]

# The parasitics are read last. The load of each net is fixed at the first
# timing update with parasitics, so after an earlier update the model would
# count set_load twice into its clock-to-output tables. The model also sets
# the port delays, loads and derates aside, so it carries no OCV derate.
read_spef $build/final.spef
set model $build/views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $model

# write_timing_model leaves the semicolon off the area attribute, which the
# Liberty syntax requires and stricter readers reject.
set file [open $model]
set text [read $file]
close $file
regsub -line {^(\s*area : [^;]*?)\s*$} $text {\1;} text

# The supply ports come out as signal inputs, which the netlist does not
# have, so they are written as supply pins of the library's voltage.
regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
set voltage_maps ""
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set level [expr {$type eq "POWER" ? $voltage : 0.0}]
  set role  [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  append voltage_maps "  voltage_map ($name, $level);\n"
  set pattern [format {\n    pin\("%s"\) \{[^\}]*\}} $name]
  set supply_pin [format "\n    pg_pin(\"%s\") {\n      voltage_name : %s;\n      pg_type : %s;\n    }" \
                    $name $name $role]
  if {![regsub $pattern $text $supply_pin text]} {
    error "$model: no pin group of the supply port $name"
  }
}
regsub {\n  nom_voltage[^\n]*\n} $text "&$voltage_maps" text
set file [open $model w]
puts -nonewline $file $text
close $file
