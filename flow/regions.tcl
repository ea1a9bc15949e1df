# Regions of the core from west to east, scaled from the plan's 373 um core

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set ::pru_core [list [expr {[$core xMin] / $micron}] [expr {[$core yMin] / $micron}] \
  [expr {[$core xMax] / $micron}] [expr {[$core yMax] / $micron}]]
lassign $::pru_core core_x0 core_y0 core_x1 core_y1
set scale [expr {($core_x1 - $core_x0) / 373.0}]

foreach {key name} {data fakeram_256x128 link fakeram7_256x32 header fakeram7_64x256} {
  set master [[ord::get_db] findMaster $name]
  set ::pru_macro_size($key) [list [expr {[$master getWidth] / $micron}] [expr {[$master getHeight] / $micron}]]
}
set data_width [lindex $::pru_macro_size(data) 0]
set link_width [lindex $::pru_macro_size(link) 0]
set header_width [lindex $::pru_macro_size(header) 0]

# East band: merge, rotator and egress skid buffer
set ::pru_data_x1 [expr {$core_x1 - 45.0 * $scale}]

# Data array: four slice groups, each two macro columns facing a channel
set ::pru_data_channel [expr {max(16.0, 16.0 * $scale)}]
set ::pru_group_pitch [expr {2 * $data_width + $::pru_data_channel}]
set ::pru_data_x0 [expr {$::pru_data_x1 - 4 * $::pru_group_pitch}]
for {set s 0} {$s < 4} {incr s} {
  set ::pru_channel_centre($s) [expr {$::pru_data_x0 + $s * $::pru_group_pitch + $data_width + $::pru_data_channel / 2}]
}

# Centre: escape channel, header buffers, then the two small-macro columns
# with the scheduler between them
set ::pru_link_b_x [expr {$::pru_data_x0 - $link_width}]
set ::pru_link_a_x [expr {$::pru_link_b_x - 9.0 * $scale - $link_width}]
set ::pru_header_x [expr {$::pru_link_a_x - $header_width}]
set ::pru_west_end [expr {$::pru_header_x - max(16.0, 16.0 * $scale)}]

# West band: cluster receivers, aligner and link control take the rest
if {$::pru_west_end - $core_x0 < 20.0} {
  utl::error FLW 900 "the west band is only [expr {$::pru_west_end - $core_x0}] um wide"
}

# M7 reservation: twelve stripes, each a third of its period
set ::pru_reserved_stripes 12

puts [format "regions: west band %.1f, centre %.1f, data array %.1f, east band %.1f um, data channel %.1f um" \
  [expr {$::pru_west_end - $core_x0}] [expr {$::pru_data_x0 - $::pru_west_end}] \
  [expr {$::pru_data_x1 - $::pru_data_x0}] [expr {$core_x1 - $::pru_data_x1}] $::pru_data_channel]
