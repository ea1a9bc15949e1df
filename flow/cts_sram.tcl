# SRAM clock pins onto the core tree, at the lead that the plan derives

# Each macro clock pin left to this script takes the free-running tree net
# whose driver's arrival, plus the wire to the pin, comes nearest
# PRU_SRAM_LEAD ps (SS) ahead of the flops' median, the lead of the core tree.
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set sram_lead [expr {double($::env(PRU_SRAM_LEAD))}]

proc pru_pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The builder puts the root buffers at the centre of their sinks, which leaves
# the pin's driver a long wire. They move to the pin.
set port [$block findBTerm core_clk]
set box [[lindex [$port getBPins] 0] getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {[[$block getCoreArea] yMin] + round(1.0 * $micron)}]
foreach iterm [[$port getNet] getITerms] {
  set inst [$iterm getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setLocation $x $y
    puts "cts_sram: [$inst getName] moved to the core_clk pin"
  }
}
estimate_parasitics -placement

# Tree nets ahead of any clock gate, with their drivers' arrival
set taps {}
set queue [list [[$block findBTerm core_clk] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL"} {
      continue
    }
    set arrival [get_property [get_pins "[$inst getName]/Y"] arrival_max_rise]
    lappend taps [list $out $arrival [pru_pin_centre [$inst findITerm Y]]]
    lappend queue $out
  }
}

# Median arrival at the flops
set arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
set target [expr {$median - $sram_lead}]
puts [format "cts_sram: %d tree nets, flop arrival %.1f to %.1f ps, median %.1f, SRAM target %.1f ps" \
  [llength $taps] [lindex $arrivals 0] [lindex $arrivals end] $median $target]

# A tap's wire to the pin adds about 0.01 ps per um squared (a leaf driver
# with 100 um of wire loses 100 ps), and a tap that already holds a macro
# counts 20 ps worse, so the macros spread over the near taps. Beyond 40 um
# the estimate no longer holds, so farther taps serve only when none is near.
set taken [dict create]
foreach entry $::pru_sram_clocks {
  lassign $entry name root
  set pin [[$block findInst $name] findITerm clk]
  lassign [pru_pin_centre $pin] x y
  set best ""
  set best_cost 0
  foreach tap $taps {
    lassign $tap net arrival centre
    set distance [expr {(abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)) / $micron}]
    set used [expr {[dict exists $taken [$net getName]] ? [dict get $taken [$net getName]] : 0}]
    set cost [expr {abs($arrival + 0.01 * $distance * $distance - $target) + 20.0 * $used}]
    if {$distance > 40.0} {
      set cost [expr {$cost + 1000.0 + $distance}]
    }
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_arrival $arrival
      set best_distance $distance
    }
  }
  $pin connect $best
  dict incr taken [$best getName]
  puts [format "cts_sram: %s on %s, driver at %.1f ps, %.1f um away" $name [$best getName] $best_arrival $best_distance]
}
