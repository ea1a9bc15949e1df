# Forwarded-clock trees: the builder's buffers make way for a scripted trunk

# Part of each tree's insertion is put in wire, because cell delay at SS is
# nearly twice that at FF while wire delay is the same at both. The clock
# gates' leaf hangs on the segment's start and the flops' leaves on its end,
# because the builder's trees below the gates add about 100 ps at SS.
set block [ord::get_db_block]
set db [ord::get_db]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set ::pru_trunks {}
set trunk_cell [$db findMaster BUFx16f_ASAP7_75t_L]
set leaf_cell [$db findMaster BUFx8_ASAP7_75t_L]
set leaf_size 20

proc pru_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The header buffer macros face the middle clusters from the east, so each
# segment runs 40 um east into the west band and then along it, south from
# the northern clusters and north from the southern ones
proc pru_trunk_end {far n x y length} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  set east [expr {min($length, 40.0)}]
  set along [expr {($n < 2 ? -1 : 1) * max(0.0, $length - 40.0)}]
  set y [expr {min([$core yMax] - 2 * $micron, max([$core yMin] + 2 * $micron, $y + round($along * $micron)))}]
  $far setLocation [expr {$x + round($east * $micron)}] $y
}

foreach n {0 1 2 3} {
  set port [$block findBTerm rx_fclk$n]
  set port_net [$port getNet]

  # Sinks of the builder's tree, down to the clock gates
  # The builder's dummy loads (clkload*) go with its tree, because kept as
  # sinks they land on the new leaves and overload them.
  set buffers {}
  set dummies {}
  set sinks {}
  set queue [list $port_net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match clkload* [$inst getName]] && [[$inst findITerm Y] getNet] eq "NULL"} {
        lappend dummies $inst
        continue
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  foreach inst $buffers {
    set out [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$out ne "NULL"} {
      odb::dbNet_destroy $out
    }
  }
  foreach inst $dummies {
    odb::dbInst_destroy $inst
  }

  # Leaf groups of capture flops, other flops and clock gates, each by height
  set capture {}
  set other {}
  set gates {}
  foreach iterm $sinks {
    set inst [$iterm getInst]
    lassign [pru_centre $inst] x y
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      lappend capture [list $y $iterm]
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates [list $y $iterm]
    } else {
      lappend other [list $y $iterm]
    }
  }
  set trunk_net [odb::dbNet_create $block "rx_trunk${n}_end"]
  $trunk_net setSigType CLOCK
  set middle [odb::dbNet_create $block "rx_trunk${n}_segment"]
  $middle setSigType CLOCK
  # Capture leaves in a column taller than PRU_RX_COLUMN um hang on a buffer
  # of their own at their centroid, because fed along a tall column they
  # arrive far apart. A short column stays on the far buffer, because the
  # extra buffer widens the span from the earliest arrival at FF to the latest
  # at SS by about 7 ps.
  set capture_leaves {}
  set leaf 0
  set leaf_ys {}
  foreach group [list $capture $other $gates] driver_net [list $trunk_net $trunk_net $middle] \
      kind {capture other gates} {
    if {![llength $group]} {
      continue
    }
    # The capture flops stand in a column beside the pins and are cut by
    # height. The other flops spread over the band (the reset synchronizer at
    # its west edge), so each height band is halved again into leaves no wider
    # or taller than 20 um to keep the leaf slew down.
    set group [lsort -integer -index 0 $group]
    set cuts {}
    set count [expr {max(1, round(double([llength $group]) / $leaf_size))}]
    for {set k 0} {$k < $count} {incr k} {
      set first [expr {$k * [llength $group] / $count}]
      set last [expr {($k + 1) * [llength $group] / $count - 1}]
      if {$kind ne "other"} {
        lappend cuts [list $first $last]
        continue
      }
      # Halve the band at the median of its longer side until each part
      # holds at most leaf_size flops within 20 um
      set parts [list [lrange $group $first $last]]
      set done {}
      while {[llength $parts]} {
        set part [lindex $parts end]
        set parts [lrange $parts 0 end-1]
        set xs [lsort -integer [lmap item $part {lindex [pru_centre [[lindex $item 1] getInst]] 0}]]
        set ys [lsort -integer [lmap item $part {lindex [pru_centre [[lindex $item 1] getInst]] 1}]]
        set width [expr {[lindex $xs end] - [lindex $xs 0]}]
        set height [expr {[lindex $ys end] - [lindex $ys 0]}]
        if {[llength $part] < 2 || [llength $part] <= $leaf_size && max($width, $height) <= 20.0 * $micron} {
          lappend done $part
          continue
        }
        set axis [expr {$width >= $height ? 0 : 1}]
        set sorted [lsort -integer -command [list apply {{axis a b} {
          expr {[lindex [pru_centre [[lindex $a 1] getInst]] $axis] - [lindex [pru_centre [[lindex $b 1] getInst]] $axis]}
        }} $axis] $part]
        set half [expr {[llength $sorted] / 2}]
        lappend parts [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
      }
      set band [concat {*}$done]
      set group [lreplace $group $first $last {*}$band]
      set start $first
      foreach part $done {
        lappend cuts [list $start [expr {$start + [llength $part] - 1}]]
        incr start [llength $part]
      }
    }
    foreach cut $cuts {
      lassign $cut first last
      set buffer [odb::dbInst_create $block $leaf_cell "rx_leaf${n}_$leaf"]
      set net [odb::dbNet_create $block "rx_leaf${n}_${leaf}_clk"]
      $net setSigType CLOCK
      set sx 0
      set sy 0
      foreach item [lrange $group $first $last] {
        set iterm [lindex $item 1]
        $iterm disconnect
        $iterm connect $net
        lassign [pru_centre [$iterm getInst]] x y
        incr sx $x
        incr sy $y
      }
      set size [expr {$last - $first + 1}]
      [$buffer findITerm A] connect $driver_net
      [$buffer findITerm Y] connect $net
      $buffer setLocation [expr {$sx / $size}] [expr {$sy / $size}]
      $buffer setPlacementStatus PLACED
      lappend leaf_ys [expr {$sy / $size}]
      if {$kind eq "capture"} {
        lappend capture_leaves $buffer
      }
      incr leaf
    }
  }
  if {[llength $capture_leaves] == 0} {
    utl::error FLW 946 "rx_fclk$n has no capture flops"
  }
  set ys [lsort -integer [lmap buffer $capture_leaves {lindex [$buffer getLocation] 1}]]
  set height [expr {([lindex $ys end] - [lindex $ys 0]) / $micron}]
  if {$height > $::env(PRU_RX_COLUMN)} {
    set column [odb::dbNet_create $block "rx_trunk${n}_column_clk"]
    $column setSigType CLOCK
    set column_buffer [odb::dbInst_create $block $trunk_cell "rx_trunk${n}_column"]
    set cx 0
    set cy 0
    foreach buffer $capture_leaves {
      lassign [$buffer getLocation] x y
      incr cx $x
      incr cy $y
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $column
    }
    [$column_buffer findITerm A] connect $trunk_net
    [$column_buffer findITerm Y] connect $column
    $column_buffer setLocation [expr {$cx / [llength $capture_leaves]}] [expr {$cy / [llength $capture_leaves]}]
    $column_buffer setPlacementStatus PLACED
    puts [format "cts_rx: rx_fclk%d capture leaves over %.1f um, on a buffer at their centroid" $n $height]
  } else {
    puts [format "cts_rx: rx_fclk%d capture leaves over %.1f um, on the far buffer" $n $height]
  }

  # Trunk from the pin, out east and back to the leaves
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {[[$block getCoreArea] xMin] + round(1.0 * $micron)}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set near [odb::dbInst_create $block $trunk_cell "rx_trunk${n}_pin"]
  set far [odb::dbInst_create $block $trunk_cell "rx_trunk${n}_far"]
  [$near findITerm A] connect $port_net
  [$near findITerm Y] connect $middle
  [$far findITerm A] connect $middle
  [$far findITerm Y] connect $trunk_net
  $near setLocation $x $y
  pru_trunk_end $far $n $x $y $::env(PRU_TRUNK_SEGMENT)
  $near setPlacementStatus PLACED
  $far setPlacementStatus PLACED
  lappend ::pru_trunks [list $n $far $x $y [lmap item $capture {lindex $item 1}]]
  puts [format "cts_rx: rx_fclk%d, %d builder buffers and %d dummy loads removed, %d capture, %d other and %d clock-gate sinks on %d leaves" \
    $n [llength $buffers] [llength $dummies] [llength $capture] [llength $other] [llength $gates] $leaf]
}

# Segment length per cluster
# The capture flops' middle (nominal insertion with derates taken out, midway
# between the latest at SS and the earliest at FF) is aimed at 160 ps plus
# the cluster's PRU_RX_ROUTED_OFFSET, because routing moves it down by about
# that much. The clock report judges the routed result.
proc pru_capture_window {pins} {
  set late 0
  set early 1e9
  foreach pin $pins {
    set name "[[$pin getInst] getName]/CLK"
    set late [expr {max($late, [get_property [get_pins $name] arrival_max_fall] - 470.5)}]
    set early [expr {min($early, [get_property [get_pins $name] arrival_min_fall] - 470.5)}]
  }
  return [list [expr {$late / 1.05}] [expr {$early / 0.95}]]
}
set lengths [dict create]
set best [dict create]
foreach trunk $::pru_trunks {
  dict set lengths [lindex $trunk 0] [expr {double($::env(PRU_TRUNK_SEGMENT))}]
}
# Each cluster keeps the length whose round came nearest its target, because
# legalising the leaves again moves the estimate by up to 14 ps for 5 um of
# segment and the rounds do not settle on their own.
for {set round 0} {$round < 7} {incr round} {
  set last [expr {$round == 6}]
  foreach trunk $::pru_trunks {
    lassign $trunk n far x y pins
    if {$last} {
      dict set lengths $n [lindex [dict get $best $n] 1]
    }
    pru_trunk_end $far $n $x $y [dict get $lengths $n]
  }
  detailed_placement
  estimate_parasitics -placement
  foreach trunk $::pru_trunks {
    lassign $trunk n far x y pins
    lassign [pru_capture_window $pins] slow fast
    set middle [expr {($slow + $fast) / 2}]
    set length [dict get $lengths $n]
    set target [expr {160.0 + [lindex $::env(PRU_RX_ROUTED_OFFSET) $n]}]
    puts [format "cts_rx: rx_fclk%d %s, %.0f um segment, nominal insertion %.1f ps at FF to %.1f ps at SS, middle %.1f against %.1f" \
      $n [expr {$last ? "kept" : "round $round"}] $length $fast $slow $middle $target]
    if {$last} {
      continue
    }
    if {![dict exists $best $n] || abs($middle - $target) < [lindex [dict get $best $n] 0]} {
      dict set best $n [list [expr {abs($middle - $target)}] $length]
    }
    dict set lengths $n [expr {min(250.0, max(20.0, $length + ($target - $middle) / 1.5))}]
  }
}
