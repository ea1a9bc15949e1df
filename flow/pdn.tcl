# Power grid: M1 and M2 rails, M8 and M9 straps as the block's supply pins,
# and via stacks from M9 to the rails through M5 straps under the M9 pairs

source $::env(PRU_ROOT)/flow/regions.tcl
lassign $::pru_core core_x0 core_y0 core_x1 core_y1

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M9 pairs three to a reservation period, one pair centred on each stripe.
# A stack cannot rise from a 0.018 um rail past M5, so each M9 strap has an
# M5 strap under it, which also crosses the SRAMs' M4 supply pins.
set pitch [expr {($core_x1 - $core_x0) / $::pru_reserved_stripes / 3.0}]
set centre [expr {$pitch / 2.0}]
set core_pair [expr {$centre - 0.92}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 1.6 \
  -pitch $pitch -offset $core_pair
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 \
  -pitch $pitch -offset [expr {$centre - 2.4}]

# Row ends beside the macros. A macro's halo cuts the rows off, and the
# nearest pair can be most of a channel away, or inside a reserved stripe,
# where it feeds the rails only. An end of 40 rows or more with no fed pair
# within 2.5 um gets a pair of its own, moved out beside the stripe if the end
# lies in one, because a clock buffer on a long unfed rail sets the drop.
set period [expr {($core_x1 - $core_x0) / $::pru_reserved_stripes}]
set stripes {}
for {set k 0} {$k < $::pru_reserved_stripes} {incr k} {
  set stripe_centre [expr {$core_x0 + ($k + 0.5) * $period}]
  set half_width [expr {$period / 6.0 + 0.05}]
  lappend stripes [list [expr {$stripe_centre - $half_width}] [expr {$stripe_centre + $half_width}]]
}

proc stripe_at {stripes x0 x1} {
  foreach stripe $stripes {
    if {$x1 > [lindex $stripe 0] && $x0 < [lindex $stripe 1]} {
      return $stripe
    }
  }
  return {}
}

# Row ends and their number of rows, 1 for rows running east from the end
set ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [expr {[$box xMin] / $micron}]
  set x1 [expr {[$box xMax] / $micron}]
  if {$x0 > $core_x0 + 0.1} {
    dict incr ends [list [format %.3f $x0] 1]
  }
  if {$x1 < $core_x1 - 0.1} {
    dict incr ends [list [format %.3f $x1] -1]
  }
}

set core_pair_width 1.84
set end_pair_width 0.84
set pairs {}
dict for {end rows} $ends {
  lassign $end x east
  if {$rows < 40} {
    continue
  }
  set fed 0
  for {set pair [expr {$core_x0 + $core_pair}]} {$pair < $core_x1} {set pair [expr {$pair + $pitch}]} {
    set depth [expr {$east > 0 ? $pair - $x : $x - $pair - $core_pair_width}]
    set outside [expr {![llength [stripe_at $stripes $pair [expr {$pair + $core_pair_width}]]]}]
    if {$depth > 0 && $depth < 2.5 && $outside} {
      set fed 1
    }
  }
  if {$fed} {
    continue
  }
  set pair [expr {$east > 0 ? $x + 0.2 : $x - 0.2 - $end_pair_width}]
  set stripe [stripe_at $stripes $pair [expr {$pair + $end_pair_width}]]
  if {[llength $stripe]} {
    set pair [expr {$east > 0 ? [lindex $stripe 1] + 0.2 : [lindex $stripe 0] - 0.2 - $end_pair_width}]
  }
  lappend pairs $pair
}
foreach pair $pairs {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.6 -number_of_straps 1 \
    -pitch $pitch -offset [expr {$pair - $core_x0}]
}
puts "pdn: [llength $pairs] M5 pairs at row ends, at [lmap x [lsort -real $pairs] {format %.1f $x}] um"

# M8 every 40 rows. The straps are 0.6 um wide, because the M5 to M8 stacks
# leave M6 pads as tall as the strap is wide and the deck's M6.W.2 allows M6
# at most 0.64 um tall.
add_pdn_stripe -grid core -layer M8 -width 0.6 -spacing 4.8 -pitch 10.8 -offset 3.2

# Via stacks. The default cut arrays between M6 and M7 and between M8 and M9
# break the deck's cut spacing, so those get their own pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: M5 straps across their M4 supply pins, stacked up to M8
define_pdn_grid -name sram -voltage_domains CORE -macro -halo {2.0 2.0 2.0 2.0} \
  -cells {fakeram_256x128 fakeram7_256x32 fakeram7_64x256}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.6 -pitch 1.44 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078
