# Final threshold-voltage pass on the filled database

# Forwarded-clock trunks of the clusters in PRU_RX_SLOW_TRUNK take the RVT
# flavor, which moves their capture flops later without a new wire
set block [ord::get_db_block]
foreach cluster $::env(PRU_RX_SLOW_TRUNK) {
  foreach name [list rx_trunk${cluster}_pin rx_trunk${cluster}_far] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "ECO: no trunk buffer $name in the database"
    }
    set master [[$inst getMaster] getName]
    set target [regsub {_[A-Z]+$} $master _R]
    $inst swapMaster [[ord::get_db] findMaster $target]
    puts "ECO trunk: $name $master -> $target"
  }
}

# Single forwarded-clock buffers, each given as name:flavor (R, L or SL)
foreach entry $::env(PRU_RX_CLOCK_VT) {
  lassign [split $entry :] name flavor
  set inst [$block findInst $name]
  if {$inst eq "NULL" || $flavor ni {R L SL}} {
    error "ECO: cannot set $entry"
  }
  set master [[$inst getMaster] getName]
  set target [regsub {_[A-Z]+$} $master _$flavor]
  set replacement [[ord::get_db] findMaster $target]
  if {$replacement eq "NULL"} {
    error "ECO: no master $target for $name"
  }
  $inst swapMaster $replacement
  puts "ECO clock buffer: $name $master -> $target"
}

if {[info exists ::env(PRU_ECO_VT)] && !$::env(PRU_ECO_VT)} {
  return
}
source $::env(PRU_ROOT)/flow/vt_swap.tcl

set_propagated_clock [all_clocks]

# Flow-only exception of flow/eco.tcl. It stays in this session, which
# writes no constraints (6_final.sdc is a copy of the route stage's).
set scan_inputs {}
foreach register [all_registers -edge_triggered] {
  set pin [get_pins -quiet -of_objects $register -filter "name == SI"]
  if {[llength $pin]} {
    lappend scan_inputs $pin
  }
}
set_false_path -setup -to $scan_inputs

pru_eco_extract $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/6_eco_vt.spef
pru_eco_vt_pass $::env(PRU_ECO_SETUP_MARGIN) $::env(PRU_ECO_HOLD_MARGIN)
