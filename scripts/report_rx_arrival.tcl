# Forwarded-clock sink arrivals at one corner: the mean over every sink of each
# rx_fclk tree and the capture flops' arrivals against it. A report, not a
# check: the sign-off's clocks level judges port registers against the mean.

set ::check_name RX_ARRIVAL
source [file dirname [info script]]/corner_session.tcl

# Measured at the corner's own delays, as the clock report measures the trees
unset_timing_derate
sta::find_timing

set sinks {}
foreach pin [all_registers -clock_pins] {
  set transition [active_transition $pin]
  if {$transition eq ""} {
    continue
  }
  dict for {key latency} [sink_latencies $pin $transition] {
    lassign $key clock edge
    dict lappend sinks $clock [list $latency [get_property [get_cells -of_objects $pin] ref_name]]
  }
}
foreach clock {rx_fclk0 rx_fclk1 rx_fclk2 rx_fclk3} {
  if {![dict exists $sinks $clock]} {
    abort "$clock reaches no sink"
  }
  set all [dict get $sinks $clock]
  set sum 0.0
  foreach sink $all {
    set sum [expr {$sum + [lindex $sink 0]}]
  }
  set mean [expr {$sum / [llength $all]}]
  set capture {}
  foreach sink $all {
    if {[string match SDFL* [lindex $sink 1]]} {
      lappend capture [lindex $sink 0]
    }
  }
  if {![llength $capture]} {
    abort "$clock has no capture flop"
  }
  set capture [lsort -real $capture]
  set off 0.0
  foreach arrival $capture {
    set off [expr {max($off, abs($arrival - $mean))}]
  }
  puts [format "%s %s: mean of %d sinks %.1f ps, %d capture flops %.1f to %.1f ps, at most %.1f ps from the mean" \
    $clock $corner [llength $all] $mean [llength $capture] [lindex $capture 0] [lindex $capture end] $off]
}
puts "RX_ARRIVAL DONE"
