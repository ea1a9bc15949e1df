# Read-back of one stand-alone hand-off SDC in OpenSTA, on the netlist and SPEF of the hand-off

proc abort {message} {
  puts "  miss: $message"
  puts "SDC FAIL"
  exit 1
}

foreach name {PRU_HANDOFF PRU_HANDOFF_MODE PRU_HANDOFF_CORNER PRU_SIGNOFF PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    abort "$name is not set"
  }
}
set views $::env(PRU_HANDOFF)
set mode $::env(PRU_HANDOFF_MODE)
set corner $::env(PRU_HANDOFF_CORNER)
if {![dict exists {slow SS fast FF} $corner]} {
  abort "corner $corner is neither slow nor fast"
}
set corner_name [dict get {slow SS fast FF} $corner]
set sdc $views/pru_${mode}_$corner.sdc
set signoff_sdc $::env(PRU_SIGNOFF)/timing/$mode/$corner_name/effective.sdc
set signoff_report $::env(PRU_SIGNOFF)/report.json
foreach file [list $views/pru.v $views/pru.spef $sdc $signoff_sdc $signoff_report] {
  if {![file exists $file] || [file size $file] == 0} {
    abort "$file is missing or empty"
  }
}

# Setup and hold may differ from sign-off's by this much (ps). Both sessions
# time the same netlist, parasitics and constraints, so what is left is the
# timer's arithmetic on another network reader.
set tolerance 0.5

# Kit and SRAM views of the corner
set libraries [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
if {![info exists ::env($libraries)] || $::env($libraries) eq ""} {
  abort "$libraries is not set, so the flow's vars.sh was not read"
}
# Sign-off's own copies of kit libraries first, as it times with them
set signoff_libs $::env(PRU_SIGNOFF)/liberty
if {![file isdirectory $signoff_libs]} {
  abort "$signoff_libs is missing"
}
suppress_msg 1212
foreach library $::env($libraries) {
  set copy $signoff_libs[file normalize $library]
  read_liberty [expr {[file exists $copy] ? $copy : $library}]
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_64x256} {
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
}

# Flat netlist and parasitics
read_verilog $views/pru.v
if {![link_design pru]} {
  abort "pru.v does not link"
}
read_spef $views/pru.spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
if {![regexp {Found (\d+) unannotated drivers} [lindex $annotation 0] -> unannotated]} {
  abort "cannot read report_parasitic_annotation"
}
# Unread inputs, clock tree dummy loads and unused SRAM outputs drive no net
set loaded 0
foreach name [lrange $annotation 1 $unannotated] {
  set name [string trim $name]
  set net [expr {[get_ports -quiet $name] eq "" ? [get_nets -quiet -of_objects [get_pins $name]] : [get_nets -quiet $name]}]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr loaded
  }
}
if {$loaded} {
  abort "$loaded loaded drivers have no parasitics in pru.spef"
}

# Constraints alone, then the analysis that sign-off adds
if {[catch {read_sdc $sdc} message]} {
  abort "[file tail $sdc] does not read: $message"
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Port budgets as read, against sign-off's
proc port_delays {file} {
  set found {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^set_(input|output)_delay } $line]} {
      dict set found [string map {\\ {}} $line] 1
    }
  }
  close $channel
  return $found
}
set_cmd_units -time ns -capacitance fF -resistance kohm
write_sdc -no_timestamp -digits 6 $views/logs/pru_${mode}_${corner}_read.sdc
set_cmd_units -time ps
set read [port_delays $views/logs/pru_${mode}_${corner}_read.sdc]
set signed [port_delays $signoff_sdc]
set missing {}
foreach line [dict keys $signed] {
  if {![dict exists $read $line]} {
    lappend missing $line
  }
}
set extra {}
foreach line [dict keys $read] {
  if {![dict exists $signed $line]} {
    lappend extra $line
  }
}
foreach line [lrange $missing 0 4] {
  puts "  not in [file tail $sdc]: $line"
}
foreach line [lrange $extra 0 4] {
  puts "  not in sign-off's: $line"
}
if {[llength $missing] || [llength $extra]} {
  abort "[llength $missing] of sign-off's [dict size $signed] port delays missing, [llength $extra] others"
}

# Worst setup and hold, against sign-off's figures
set channel [open $signoff_report]
set report [read $channel]
close $channel
set failed 0
set line "$mode $corner_name: [dict size $read] port delays as sign-off's"
foreach {side check} {max setup min hold} {
  set key ${check}_slack_${mode}_${corner_name}_ns
  if {![regexp "\"$key\":\\s*(-?\[0-9.eE+-\]+)" $report -> figure]} {
    abort "report.json has no $key"
  }
  set signed_ps [expr {$figure * 1e3}]
  set read_ps [expr {[sta::worst_slack_cmd $side] * 1e12}]
  if {abs($read_ps - $signed_ps) > $tolerance} {
    set failed 1
  }
  append line [format ", %s %+.3f ps (sign-off %+.3f)" $check $read_ps $signed_ps]
}
puts $line
if {$failed} {
  abort "worst slack more than $tolerance ps from sign-off's"
}
puts "SDC PASS"
