# Taps and end caps. A checkerboard at 25 um keeps every cell within 30 um of
# a tap on both of its wells.

# Rows are cut around the macros and also around placement blockages (a gap
# between macro rows), which would otherwise take taps that they refuse.
cut_rows -halo_width_x 2 -halo_width_y 2
set block [ord::get_db_block]
set blocked [lmap blockage [$block getBlockages] {$blockage getBBox}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set cuts {}
  foreach area $blocked {
    if {[$area yMin] < [$box yMax] && [$area yMax] > [$box yMin] &&
        [$area xMin] < [$box xMax] && [$area xMax] > [$box xMin]} {
      lappend cuts [list [$area xMin] [$area xMax]]
    }
  }
  if {![llength $cuts]} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set pieces {}
  set start [$box xMin]
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut x0 x1
    if {$x0 > $start} {
      lappend pieces [list $start $x0]
    }
    set start [expr {max($start, [$box xMin] + (($x1 - [$box xMin] + $site_width - 1) / $site_width) * $site_width)}]
  }
  if {$start < [$box xMax]} {
    lappend pieces [list $start [$box xMax]]
  }
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece x0 x1
    set sites [expr {($x1 - $x0) / $site_width}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_$index $site $x0 $y $orient HORIZONTAL $sites $site_width
      incr index
    }
  }
}

tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 2 \
  -halo_width_y 2
