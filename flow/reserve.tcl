# A third of the M7 tracks stay free for the I/O die's feedthroughs: twelve
# evenly spaced stripes of routing blockage, each a third of its period

source $::env(PRU_ROOT)/flow/regions.tcl
lassign $::pru_core core_x0 core_y0 core_x1 core_y1

set m7 [[ord::get_db_tech] findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set half_pitch [expr {([lindex $tracks 1] - [lindex $tracks 0]) / 2}]
set period [expr {($core_x1 - $core_x0) / $::pru_reserved_stripes}]
set die [$block getDieArea]

set stripes {}
for {set k 0} {$k < $::pru_reserved_stripes} {incr k} {
  set centre [expr {$core_x0 + ($k + 0.5) * $period}]
  set inside {}
  foreach x $tracks {
    if {abs($x / $micron - $centre) <= $period / 6.0} {
      lappend inside $x
    }
  }
  set x0 [expr {[lindex $inside 0] - $half_pitch}]
  set x1 [expr {[lindex $inside end] + $half_pitch}]
  odb::dbObstruction_create $block $m7 $x0 [$die yMin] $x1 [$die yMax]
  lappend stripes [list $x0 $x1]
}

# The grid's stacks from M5 to M8 must not land on M7 inside a stripe, so the
# parts of each stack between M5 and M8 come out there. The M9 pair over the
# stripe then feeds only M8.
set removed 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layer [[$via getBottomLayer] getName]
        set inner [expr {$layer in {M5 M6 M7}}]
      } else {
        set inner [expr {[[$box getTechLayer] getName] in {M6 M7}}]
      }
      if {!$inner} {
        continue
      }
      foreach stripe $stripes {
        lassign $stripe x0 x1
        if {[$box xMax] > $x0 && [$box xMin] < $x1} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
puts "reserve: $::pru_reserved_stripes M7 stripes every [format %.2f $period] um, $removed grid shapes taken out of them"
