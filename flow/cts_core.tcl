# core_clk distribution, built by script ahead of the tree builder

# The tree has fixed levels, because the builder's own tree put about 250 ps
# of buffers ahead of the first clock gate at SS and balanced the gated
# branches coarsely. The builder runs only on the other clocks' nets.
set block [ord::get_db_block]
set db [ord::get_db]
set ::pru_block $block
set ::pru_micron [expr {double([$block getDbUnitsPerMicron])}]
set micron $::pru_micron

set leaf_buffer [$db findMaster BUFx8_ASAP7_75t_SL]
set leaf_gate [$db findMaster ICGx3_ASAP7_75t_SL]
set region_driver [$db findMaster BUFx24_ASAP7_75t_SL]
set trunk_driver [$db findMaster BUFx16f_ASAP7_75t_SL]
set pad_cell [$db findMaster BUFx4_ASAP7_75t_SL]
set sram_buffer [$db findMaster BUFx4_ASAP7_75t_SL]

# Leaf groups: at most 24 flops within 25 um. Region groups: at most 12
# leaves or SRAM pins within 35 um. Top tree nodes: at most 4 children.
set leaf_size 24
set leaf_span 25.0
set region_size 12
set region_span 35.0

proc pru_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups of at most SIZE items no wider or taller than SPAN (um), by halving
# the longer side at its median. Items are {x y payload}.
# A group with items on both sides of a macro is split too, since its wire
# would have to go round the macro
set ::pru_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::pru_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc pru_straddles {group} {
  foreach macro $::pru_macros {
    lassign $macro x0 y0 x1 y1
    set west 0
    set east 0
    set south 0
    set north 0
    foreach item $group {
      lassign $item x y
      if {$y > $y0 && $y < $y1} {
        if {$x <= $x0} { set west 1 } elseif {$x >= $x1} { set east 1 }
      }
      if {$x > $x0 && $x < $x1} {
        if {$y <= $y0} { set south 1 } elseif {$y >= $y1} { set north 1 }
      }
    }
    if {$west && $east || $south && $north} {
      return 1
    }
  }
  return 0
}

proc pru_groups {items size span} {
  set span [expr {$span * $::pru_micron}]
  set done {}
  set stack [list $items]
  while {[llength $stack]} {
    set group [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set xs [lsort -real [lmap item $group {lindex $item 0}]]
    set ys [lsort -real [lmap item $group {lindex $item 1}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $group] <= $size && $width <= $span && $height <= $span && ![pru_straddles $group] || \
        [llength $group] < 2} {
      lappend done $group
      continue
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -real -index $axis $group]
    set half [expr {[llength $sorted] / 2}]
    lappend stack [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
  }
  return $done
}

proc pru_centroid {group} {
  set sx 0.0
  set sy 0.0
  foreach item $group {
    set sx [expr {$sx + [lindex $item 0]}]
    set sy [expr {$sy + [lindex $item 1]}]
  }
  return [list [expr {round($sx / [llength $group])}] [expr {round($sy / [llength $group])}]]
}

proc pru_new_net {name} {
  set net [odb::dbNet_create $::pru_block $name]
  $net setSigType CLOCK
  return $net
}

# A cell at the group's centroid whose output drives the group's pins.
# Returns {x y input-iterm}.
proc pru_drive {group inst output input} {
  set net [pru_new_net "[$inst getName]_clk"]
  foreach item $group {
    set iterm [lindex $item 2]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  [$inst findITerm $output] connect $net
  lassign [pru_centroid $group] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [list $x $y [$inst findITerm $input]]
}

proc pru_buffer {group master name} {
  set inst [odb::dbInst_create $::pru_block $master $name]
  return [pru_drive $group $inst Y A]
}

# Sinks of core_clk: free flops, and flops behind each clock gate. Buffers
# from earlier stages on the clock nets go.
set root_net [[$block findBTerm core_clk] getNet]
set free {}
set gates {}
set gated [dict create]
set dead {}
set queue [list [list $root_net ""]]
while {[llength $queue]} {
  lassign [lindex $queue 0] net gate
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend queue [list $out $gate]
      }
      lappend dead $inst
    } elseif {[string match ICG* $master]} {
      if {$gate ne ""} {
        utl::error FLW 940 "clock gate [$inst getName] sits behind clock gate [$gate getName]"
      }
      lappend gates $inst
      lappend queue [list [[$inst findITerm GCLK] getNet] $inst]
    } elseif {[string match fakeram* $master]} {
      utl::error FLW 941 "SRAM [$inst getName] is still on core_clk"
    } elseif {$gate eq ""} {
      lappend free $iterm
    } else {
      dict lappend gated [$gate getName] $iterm
    }
  }
}
foreach inst $dead {
  set out [[$inst findITerm Y] getNet]
  set in [[$inst findITerm A] getNet]
  foreach iterm [$out getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $in
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
}
puts "cts_core: [llength $dead] buffers removed, [llength $free] free flops, [llength $gates] clock gates"

# Leaf drivers. Each clock gate is cloned for every group of its flops, so
# that gated and free flops sit one driver below their region driver.
set leaves {}
set count 0
foreach inst $gates {
  set items {}
  foreach iterm [dict get $gated [$inst getName]] {
    lappend items [concat [pru_xy $iterm] [list $iterm]]
  }
  set enable [[$inst findITerm ENA] getNet]
  set test [[$inst findITerm SE] getNet]
  set old [[$inst findITerm GCLK] getNet]
  [$inst findITerm CLK] disconnect
  if {![dict exists $gated [$inst getName]]} {
    utl::error FLW 942 "clock gate [$inst getName] drives no flop"
  }
  set clone 0
  foreach group [pru_groups $items $leaf_size $leaf_span] {
    if {$clone == 0} {
      set leaf $inst
      $inst swapMaster $leaf_gate
      [$inst findITerm GCLK] disconnect
    } else {
      set leaf [odb::dbInst_create $block $leaf_gate "[$inst getName]_leaf$clone"]
      [$leaf findITerm ENA] connect $enable
      [$leaf findITerm SE] connect $test
    }
    lappend leaves [pru_drive $group $leaf GCLK CLK]
    incr clone
  }
  if {[llength [$old getITerms]] == 0} {
    odb::dbNet_destroy $old
  }
  incr count $clone
}
set gate_leaves $count
set items {}
foreach iterm $free {
  lappend items [concat [pru_xy $iterm] [list $iterm]]
}
foreach group [pru_groups $items $leaf_size $leaf_span] {
  lappend leaves [pru_buffer $group $leaf_buffer "cts_core_leaf_$count"]
  incr count
}
puts "cts_core: $count leaf drivers, $gate_leaves of them clock gates"

# Each SRAM clock pin gets a leaf driver of its own, which the sizing below
# sets PRU_SRAM_LEAD ps at SS ahead of the flops: the macros need the lead
# for hold, and the SRAM pins count in the tree's skew
set ::pru_sram_lead [expr {double($::env(PRU_SRAM_LEAD))}]
set nodes $leaves
foreach entry $::pru_sram_clocks {
  set pin [[$block findInst [lindex $entry 0]] findITerm clk]
  lappend nodes [pru_buffer [list [concat [pru_xy $pin] [list $pin]]] $sram_buffer "cts_core_sram_$count"]
  incr count
}
set ::pru_sram_clocks {}

# Region drivers over the leaves
set regions {}
foreach group [pru_groups $nodes $region_size $region_span] {
  lappend regions [pru_buffer $group $region_driver "cts_core_region_$count"]
  incr count
}
puts "cts_core: [llength $regions] region drivers"

# Top tree, from the top down: each node splits its regions twice at the
# median of the longer side and drives the four quarters' nodes, placed at
# their centroids, so that every region is reached over about its distance
# from the pin. Nodes of one region are the region drivers themselves.
proc pru_split {items} {
  set xs [lsort -real [lmap item $items {lindex $item 0}]]
  set ys [lsort -real [lmap item $items {lindex $item 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}
proc pru_tree {items depth} {
  if {[llength $items] == 1} {
    return [lindex $items 0]
  }
  set parts {}
  foreach half [pru_split $items] {
    if {[llength $half] > 2} {
      lappend parts {*}[pru_split $half]
    } else {
      lappend parts $half
    }
  }
  set children {}
  foreach part $parts {
    if {[llength $part] == 0} {
      continue
    }
    lappend children [pru_tree $part [expr {$depth + 1}]]
  }
  set name "cts_core_trunk${depth}_$::pru_count"
  incr ::pru_count
  if {$depth == 0} {
    set ::pru_branches [lmap child $children {[[lindex $child 2] getInst] getName}]
  }
  set xs [lsort -real [lmap item $items {lindex $item 0}]]
  set ys [lsort -real [lmap item $items {lindex $item 1}]]
  set ::pru_box($name) [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
  return [pru_buffer $children $::pru_trunk_driver $name]
}

# Each node then moves, from the root down, to the point of its regions' box
# nearest its parent, so that no branch doubles back
proc pru_embed {inst} {
  lassign [$inst getLocation] x y
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set child [$iterm getInst]
    if {![$iterm isInputSignal] || ![info exists ::pru_box([$child getName])]} {
      continue
    }
    lassign $::pru_box([$child getName]) x0 y0 x1 y1
    $child setLocation [expr {round(min(max($x, $x0), $x1))}] [expr {round(min(max($y, $y0), $y1))}]
    pru_embed $child
  }
}
set ::pru_count $count
set ::pru_trunk_driver $trunk_driver
set top [pru_tree $regions 0]
set count $::pru_count
# The top node is the root: it sits at the pin and takes the port's net
set port [$block findBTerm core_clk]
set box [[lindex [$port getBPins] 0] getBBox]
set root [[lindex $top 2] getInst]
$root setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[[$block getCoreArea] yMin] + round(1.0 * $micron)}]
[$root findITerm A] connect $root_net
pru_embed $root

# Routed change per branch
# Routing moves the arrivals by a different amount under each branch of the
# top tree, because the router puts the long trunk wires on other layers than
# the M5 estimate. Every arrival that the balance and the leaf sizing below
# compare is read with its branch's change from PRU_CORE_ROUTED_OFFSET added.
set ::pru_core_offsets $::env(PRU_CORE_ROUTED_OFFSET)
if {[llength $::pru_core_offsets] != [llength $::pru_branches]} {
  utl::error FLW 945 "PRU_CORE_ROUTED_OFFSET has [llength $::pru_core_offsets] values for [llength $::pru_branches] branches"
}
foreach name $::pru_branches offset $::pru_core_offsets {
  lassign $::pru_box($name) x0 y0 x1 y1
  puts [format "cts_core: branch %s over (%.1f %.1f) to (%.1f %.1f), routed change %+.1f ps" $name \
    [expr {$x0 / $micron}] [expr {$y0 / $micron}] [expr {$x1 / $micron}] [expr {$y1 / $micron}] $offset]
}
# The branch of a cell of the tree: its drivers upward, to a branch node
proc pru_routed_offset {inst} {
  set start [$inst getName]
  if {[info exists ::pru_offset_of($start)]} {
    return $::pru_offset_of($start)
  }
  set offset 0.0
  set seen {}
  while {$inst ne ""} {
    set name [$inst getName]
    if {[info exists ::pru_offset_of($name)]} {
      set offset $::pru_offset_of($name)
      break
    }
    set k [lsearch -exact $::pru_branches $name]
    if {$k >= 0} {
      set offset [lindex $::pru_core_offsets $k]
      break
    }
    lappend seen $name
    set input "NULL"
    foreach pin {A CLK clk} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        break
      }
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set driver [[$input getNet] getFirstOutput]
    set inst [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
  }
  foreach name $seen {
    set ::pru_offset_of($name) $offset
  }
  return $offset
}

# Repeaters on the top tree's long wires: a chain along the L from each
# driver to each child farther than 100 um, one repeater every 80 um or less
set repeaters 0
foreach inst [$block getInsts] {
  if {![string match cts_core_trunk* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  lassign [$inst getLocation] x0 y0
  foreach child [$net getITerms] {
    if {![$child isInputSignal]} {
      continue
    }
    lassign [[$child getInst] getLocation] x1 y1
    set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $micron}]
    set steps [expr {int(ceil($length / 80.0)) - 1}]
    if {$length <= 100.0 || $steps < 1} {
      continue
    }
    set feed $net
    for {set k 1} {$k <= $steps} {incr k} {
      set along [expr {$k * $length / ($steps + 1) * $micron}]
      set dx [expr {abs($x1 - $x0)}]
      if {$along <= $dx} {
        set x [expr {round($x0 + ($x1 > $x0 ? 1 : -1) * $along)}]
        set y $y0
      } else {
        set x $x1
        set y [expr {round($y0 + ($y1 > $y0 ? 1 : -1) * ($along - $dx))}]
      }
      set repeater [odb::dbInst_create $block $trunk_driver "cts_core_repeater_$count"]
      set out [pru_new_net "cts_core_repeater_${count}_clk"]
      [$repeater findITerm A] connect $feed
      [$repeater findITerm Y] connect $out
      $repeater setLocation $x $y
      $repeater setPlacementStatus PLACED
      set feed $out
      incr count
      incr repeaters
    }
    $child disconnect
    $child connect $feed
  }
}
puts "cts_core: $repeaters repeaters on the top tree"

# Legal tree to measure
# Clock wires are estimated at M5's resistance, because the tree routes mostly
# on M4 and M5. The clones' enables are buffered here, because each fans out
# over its gate's whole branch (up to 90 clones over 200 um).
set_wire_rc -clock -layer M5
set_propagated_clock [get_clocks core_clk]
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

# Balance at SS: each region's flops should see the latest region's mean
# arrival. Pads go ahead of the early region drivers, measured again after
# each round.
proc pru_arrival {inst pin} {
  set name [$inst getName]
  set found [get_pins -quiet "$name/$pin"]
  if {$found eq ""} {
    set found [get_pins -quiet "[string map {[ \\[ ] \\]} $name]/$pin"]
  }
  if {$found eq ""} {
    utl::error FLW 943 "no pin $name/$pin"
  }
  return [get_property $found arrival_max_rise]
}
# A region of SRAM leaves alone counts its pins PRU_SRAM_LEAD ps later, so
# that they keep their lead
proc pru_region_mean {driver} {
  set sum 0.0
  set n 0
  set sram_sum 0.0
  set srams 0
  foreach leaf_pin [[[$driver findITerm Y] getNet] getITerms] {
    if {![$leaf_pin isInputSignal]} {
      continue
    }
    set leaf [$leaf_pin getInst]
    set master [[$leaf getMaster] getName]
    if {[string match fakeram* $master]} {
      continue
    }
    set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
    foreach flop_pin [[[$leaf findITerm $output] getNet] getITerms] {
      if {[$flop_pin isInputSignal] && [string match fakeram* [[[$flop_pin getInst] getMaster] getName]]} {
        set sram_sum [expr {$sram_sum + [pru_arrival [$flop_pin getInst] clk] + $::pru_sram_lead}]
        incr srams
      } elseif {[$flop_pin isInputSignal]} {
        set sum [expr {$sum + [pru_arrival [$flop_pin getInst] [[$flop_pin getMTerm] getName]]}]
        incr n
      }
    }
  }
  set offset [pru_routed_offset $driver]
  if {$n == 0} {
    set ::pru_sram_only([$driver getName]) 1
    return [expr {$sram_sum / $srams + $offset}]
  }
  return [expr {$sum / $n + $offset}]
}
set drivers [lmap region $regions {[lindex $region 2] getInst}]
set pads 0
set pad_delay 25.0
set target ""
set added [dict create]
for {set round 0} {$round < 3} {incr round} {
  set means {}
  foreach driver $drivers {
    lappend means [pru_region_mean $driver]
  }
  set sorted [lsort -real $means]
  if {$target eq ""} {
    # The latest region with flops sets the target
    set target 0.0
    foreach driver $drivers mean $means {
      if {![info exists ::pru_sram_only([$driver getName])]} {
        set target [expr {max($target, $mean)}]
      }
    }
    set first $means
  } else {
    set gained 0.0
    set steps 0
    foreach driver $drivers mean $means before $first {
      if {[dict exists $added [$driver getName]]} {
        set gained [expr {$gained + $mean - $before}]
        incr steps [dict get $added [$driver getName]]
      }
    }
    if {$steps} {
      set pad_delay [expr {$gained / $steps}]
    }
  }
  puts [format "cts_core: round %d, region means with the routed change %.1f to %.1f ps at SS, target %.1f, pad %.1f ps" \
    $round [lindex $sorted 0] [lindex $sorted end] $target $pad_delay]
  if {$round == 0} {
    set latest [lindex $drivers [lsearch -real $means $target]]
    set inst $latest
    while {$inst ne ""} {
      set pin [$inst findITerm A]
      puts [format "cts_core:   %s %s at (%.1f %.1f) input %.1f ps" [$inst getName] [[$inst getMaster] getName] \
        [expr {[lindex [$inst getLocation] 0] / $micron}] [expr {[lindex [$inst getLocation] 1] / $micron}] [pru_arrival $inst A]]
      set driver [[$pin getNet] getFirstOutput]
      set inst [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
    }
  }
  if {$round == 2} {
    break
  }
  foreach driver $drivers mean $means {
    set steps [expr {int(($target - $mean) / $pad_delay)}]
    set input [$driver findITerm A]
    lassign [$driver getLocation] x y
    for {set k 0} {$k < $steps} {incr k} {
      set pad [odb::dbInst_create $block $pad_cell "cts_core_pad_$count"]
      set net [pru_new_net "cts_core_pad_${count}_clk"]
      set feed [$input getNet]
      $input disconnect
      $input connect $net
      [$pad findITerm A] connect $feed
      [$pad findITerm Y] connect $net
      $pad setLocation $x $y
      $pad setPlacementStatus PLACED
      set input [$pad findITerm A]
      incr count
      incr pads
      dict incr added [$driver getName]
    }
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "cts_core: $pads pads"

# SRAM leaves then move to the tree net within 40 um whose driver's arrival,
# with the wire to the leaf, comes nearest PRU_SRAM_LEAD ps ahead of the
# flops' median less the leaf's own delay, because a late region would take
# them past the flops. Pad nets are no taps, because a pad is a BUFx4 balanced
# for its region alone and an SRAM leaf on it makes that region late.
# Arrivals are compared with their branch's routed change.
set taps {}
foreach inst [$block getInsts] {
  if {![regexp {^cts_core_(region|trunk|repeater)} [$inst getName]]} {
    continue
  }
  set out [[$inst findITerm Y] getNet]
  lappend taps [list $out [expr {[pru_arrival $inst Y] + [pru_routed_offset $inst]}] [$inst getLocation]]
}
set arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  set offset [expr {$driver eq "NULL" ? 0.0 : [pru_routed_offset [$driver getInst]]}]
  lappend arrivals [expr {[get_property $pin arrival_max_rise] + $offset}]
}
set arrivals [lsort -real $arrivals]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
set moved 0
foreach inst [$block getInsts] {
  if {![string match cts_core_sram_* [$inst getName]]} {
    continue
  }
  set sram [lindex [lmap pin [[[$inst findITerm Y] getNet] getITerms] {
    expr {[$pin isInputSignal] ? [$pin getInst] : [continue]}
  }] 0]
  set own [expr {[pru_arrival $sram clk] - [pru_arrival $inst A]}]
  set wanted [expr {$median - $::pru_sram_lead - $own}]
  lassign [$inst getLocation] x y
  set best ""
  foreach tap $taps {
    lassign $tap net arrival location
    set distance [expr {(abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)) / $micron}]
    set cost [expr {abs($arrival + 0.01 * $distance * $distance - $wanted) + ($distance > 40.0 ? 1000.0 + $distance : 0.0)}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  set input [$inst findITerm A]
  if {$best ne [$input getNet]} {
    $input disconnect
    $input connect $best
    incr moved
  }
}
estimate_parasitics -placement
puts "cts_core: $moved SRAM leaves moved to earlier taps, flop median [format %.1f $median] ps at SS"

# Then each leaf driver is sized toward the median arrival (flow/cts_trim.tcl)
source $::env(PRU_ROOT)/flow/cts_trim.tcl
pru_trim_leaves 3

# The builder takes the other clocks only: their root nets and every net
# behind their clock gates
set other {}
foreach name {rx_fclk0 rx_fclk1 rx_fclk2 rx_fclk3 reg_clk} {
  set queue [list [[$block findBTerm $name] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend other [$net getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
        set out [[$inst findITerm GCLK] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      }
    }
  }
}
puts "cts_core: the builder takes [llength $other] nets of the other clocks"
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $other { }]}"
