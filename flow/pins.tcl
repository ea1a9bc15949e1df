# Pin placement: header link west, ingress and handle return north, egress
# east, register port, clock, reset and test south

source $::env(PRU_ROOT)/flow/regions.tcl

set die [$block getDieArea]
set ::pru_die_width [expr {[$die xMax] / $micron}]
set ::pru_die_height [expr {[$die yMax] / $micron}]

# Track grids of the pin layers (offset and pitch, um) and pin widths
set ::pru_tracks(M4) {0.012 0.048}
set ::pru_tracks(M5) {0.012 0.048}
set ::pru_tracks(M6) {0.016 0.064}
set ::pru_pin_width(M4) 0.024
set ::pru_pin_width(M5) 0.024
set ::pru_pin_width(M6) 0.032

proc snap_to_track {layer value} {
  lassign $::pru_tracks($layer) offset pitch
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# West and east pins alternate between M4 (even positions) and M6 (odd)
proc place_side_pin {name side index y} {
  set layer [expr {$index % 2 ? "M6" : "M4"}]
  set x [expr {$side eq "west" ? 0.0 : $::pru_die_width}]
  place_pin -pin_name $name -layer $layer -location [list $x [snap_to_track $layer $y]] \
    -pin_size [list 0.240 $::pru_pin_width($layer)] -force_to_die_boundary
}

# North and south pins are on M5
proc place_edge_pin {name side x} {
  set y [expr {$side eq "south" ? 0.0 : $::pru_die_height}]
  place_pin -pin_name $name -layer M5 -location [list [snap_to_track M5 $x] $y] \
    -pin_size [list $::pru_pin_width(M5) 0.240] -force_to_die_boundary
}

proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Place a list of pins along an edge at a fixed pitch, centred on a point
proc place_row {names side centre pitch} {
  set first [expr {$centre - ([llength $names] - 1) / 2.0 * $pitch}]
  set direction [expr {$side in {west east} ? -1 : 1}]
  for {set i 0} {$i < [llength $names]} {incr i} {
    set position [expr {$first + $i * $pitch}]
    if {$direction < 0} {
      set position [expr {2 * $centre - $position}]
    }
    if {$side in {west east}} {
      place_side_pin [lindex $names $i] $side $i $position
    } else {
      place_edge_pin [lindex $names $i] $side $position
    }
  }
}

# Header link: 131 pins a cluster at 0.192 um, cluster 0 in the north quarter,
# each forwarded clock at position 65, the middle of its quarter
for {set n 0} {$n < 4} {incr n} {
  set data [bus_bits hdr${n}_data 128]
  set order [concat [lrange $data 0 63] hdr${n}_frame rx_fclk$n rx_rst_n$n [lrange $data 64 end]]
  place_row $order west [expr {(7 - 2 * $n) / 8.0 * $::pru_die_height}] 0.192
}

# Egress: bit 0 at the north, the controls between bits 255 and 256
set data [bus_bits egr_data 512]
set order [concat [lrange $data 0 255] egr_valid egr_ready egr_sop egr_eop [bus_bits egr_empty 6] [lrange $data 256 end]]
place_row $order east [expr {$::pru_die_height / 2.0}] 0.288

# Ingress data: slice S over the channel of its slice group, bit 128S furthest west
set data [bus_bits ing_data 512]
for {set s 0} {$s < 4} {incr s} {
  place_row [lrange $data [expr {128 * $s}] [expr {128 * $s + 127}]] north $::pru_channel_centre($s) 0.096
}

# Ingress control and handle return over the centre, above the ingress writer
set centre [expr {($::pru_west_end + $::pru_data_x0) / 2.0}]
set order [concat ing_valid ing_ready ing_sop ing_eop [bus_bits ing_empty 6] hnd_valid [bus_bits hnd_handle 9] hnd_credit hnd_restart]
place_row $order north $centre 0.192

# Register port under the register block
set order [concat reg_clk reg_rst_n reg_req reg_ack reg_write [bus_bits reg_addr 16] [bus_bits reg_wdata 32] [bus_bits reg_rdata 32]]
place_row $order south $centre 0.192

# Core clock at the middle of the south edge, its reset and the test controls beside it
set middle [expr {$::pru_die_width / 2.0}]
place_edge_pin core_clk south $middle
place_row {core_rst_n scan_en test_mode} south [expr {$middle + 2.0}] 0.384

# Scan ports below the region each chain is expected to cover. The stitch
# moves them under the flops it actually chains.
lassign $::pru_core core_x0 core_y0 core_x1 core_y1
set strip [expr {($core_x1 - $::pru_west_end) / 7.0}]
for {set i 0} {$i < 16} {incr i} {
  if {$i < 7} {
    set x [expr {$::pru_west_end + ($i + 0.5) * $strip}]
  } elseif {$i == 7} {
    set x [expr {$centre + 12.0}]
  } else {
    set x [expr {$core_x0 + (($i - 8) % 4 + 0.5) * ($::pru_west_end - $core_x0) / 4.0}]
  }
  place_row [list "scan_in\[$i\]" "scan_out\[$i\]"] south [expr {$x + ($i >= 12 ? 1.0 : 0.0)}] 0.192
}

# Every port must have a place
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 901 "pin [$bterm getName] has no place"
  }
}
