# Scan chains by location, one set per clock domain and edge

# Hooks run inside a procedure, so what the procedures below share is global
set ::block [ord::get_db_block]
set ::db [ord::get_db]
set ::micron [expr {double([$::block getDbUnitsPerMicron])}]
set block $::block
set micron $::micron

# Chains of each clock and edge, in port order
set chain_plan {
  {core_clk rise} {0 1 2 3 4 5 6}
  {reg_clk rise} {7}
  {rx_fclk0 rise} {8}
  {rx_fclk1 rise} {9}
  {rx_fclk2 rise} {10}
  {rx_fclk3 rise} {11}
  {rx_fclk0 fall} {12}
  {rx_fclk1 fall} {13}
  {rx_fclk2 fall} {14}
  {rx_fclk3 fall} {15}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock port and active edge of a flop, back through buffers, inverters and clock gates
proc clock_of {inst} {
  set edge [expr {[string match SDFL* [[$inst getMaster] getName]] ? "fall" : "rise"}]
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [list [[lindex $ports 0] getName] $edge]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  utl::error FLW 920 "no clock port found for [$inst getName]"
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine through bands 8 um high, so that neighbours in a chain are close
proc serpentine {insts} {
  set band [expr {8.0 * $::micron}]
  set keyed {}
  foreach inst $insts {
    lassign [centre_of $inst] x y
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  # By band, then along it. The band sort goes last, because lsort is
  # stable and the other order sorts by x alone.
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Flops behind one clock gate (or on the ungated clock net) get one subtree
# from the clock-tree builder, and the trees of different nets can be 200 ps
# apart at SS. A scan link is a few um of wire with no logic, so a link
# between two nets' flops misses hold by that skew. Each net's flops are
# therefore kept together, the nets visited by their centres and each net's
# flops in a serpentine.
proc gated_serpentine {insts} {
  set by_net {}
  foreach inst $insts {
    dict lappend by_net [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set band [expr {8.0 * $::micron}]
  set keyed {}
  dict for {net members} $by_net {
    set sx 0
    set sy 0
    foreach inst $members {
      lassign [centre_of $inst] x y
      incr sx $x
      incr sy $y
    }
    set x [expr {$sx / [llength $members]}]
    set row [expr {int($sy / [llength $members] / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $members]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered {*}[serpentine [lindex $item 2]]
  }
  return $ordered
}

# Scan flops by clock and edge
set groups {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict lappend groups [clock_of $inst] $inst
  }
}
dict for {key insts} $groups {
  if {![dict exists $chain_plan $key]} {
    utl::error FLW 921 "[llength $insts] scan flops on $key, which has no chain"
  }
}

# The net behind an input port's buffer. Placement buffers only the ports
# that have loads, so a scan input without one gets its own here, placed
# beside its pin below.
proc port_net {name} {
  set net [[$::block findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  set buffer [odb::dbInst_create $::block [$::db findMaster BUFx2_ASAP7_75t_L] "scan_in_buffer_[regsub -all {\W} $name _]"]
  set inner [odb::dbNet_create $::block "[$buffer getName]_y"]
  foreach load $loads {
    $load disconnect
    $load connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  return $inner
}

# The last flop drives the scan output through a buffer in place of its tie cell
proc connect_scan_out {name net} {
  set port_net [[$::block findBTerm $name] getNet]
  set driver [driver_of $port_net]
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input connect $net
    set tie [driver_of $tie_net]
    if {$tie ne "" && [llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $tie_net
    }
    return
  }
  if {$driver ne ""} {
    set tie [$driver getInst]
    $driver disconnect
    odb::dbInst_destroy $tie
  }
  set buffer [odb::dbInst_create $::block [$::db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_[regsub -all {\W} $name _]"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set first [lindex [$net getITerms] 0]
  lassign [centre_of [$first getInst]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set chains {}
dict for {key chain_ports} $chain_plan {
  if {![dict exists $groups $key]} {
    utl::error FLW 922 "no scan flops on $key"
  }
  set insts [dict get $groups $key]
  set count [llength $chain_ports]

  # Equal shares west to east, then a serpentine within each share
  set by_x {}
  foreach inst $insts {
    lappend by_x [list [lindex [centre_of $inst] 0] $inst]
  }
  set by_x [lsort -integer -index 0 $by_x]
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * [llength $by_x] / $count}]
    set last [expr {($k + 1) * [llength $by_x] / $count - 1}]
    set share {}
    foreach item [lrange $by_x $first $last] {
      lappend share [lindex $item 1]
    }
    set index [lindex $chain_ports $k]

    # North through the west half of the share and back south through the
    # east half, so that both ends are near the scan ports on the south edge
    set half [expr {[llength $share] / 2}]
    set order [concat [gated_serpentine [lrange $share 0 [expr {$half - 1}]]] \
      [lreverse [gated_serpentine [lrange $share $half end]]]]

    set previous [port_net "scan_in\[$index\]"]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    connect_scan_out "scan_out\[$index\]" $previous
    dict set chains $index $order
    puts "scan chain $index: $key, [llength $order] flops"
  }
}

# Move each chain's scan ports onto free M5 tracks of the south edge below its flops
set ::taken {}
foreach bterm [$block getBTerms] {
  if {![string match scan_* [$bterm getName]]} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box yMin] == 0} {
          lappend ::taken [$box xMin]
        }
      }
    }
  }
}
proc free_track {x} {
  set pitch [expr {round(0.048 * $::micron)}]
  set offset [expr {round(0.012 * $::micron)}]
  set track [expr {$offset + round(($x - $offset) / double($pitch)) * $pitch}]
  for {set step 0} {1} {incr step} {
    foreach candidate [list [expr {$track + $step * $pitch}] [expr {$track - $step * $pitch}]] {
      set clear 1
      foreach other $::taken {
        if {abs($other - $candidate) < 4 * $pitch} {
          set clear 0
          break
        }
      }
      if {$clear} {
        lappend ::taken $candidate
        return $candidate
      }
    }
  }
}
dict for {index order} $chains {
  set xs {}
  foreach inst $order {
    lappend xs [lindex [centre_of $inst] 0]
  }
  set middle [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  foreach port [list "scan_in\[$index\]" "scan_out\[$index\]"] {
    set x [free_track $middle]
    place_pin -pin_name $port -layer M5 -location [list [expr {$x / $micron}] 0.0] \
      -pin_size {0.024 0.240} -force_to_die_boundary
    dict set pin_x $port $x
  }

  # The scan input and output buffers go beside their pins
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set buffer [[lindex [$net getITerms] 0] getInst]
  $buffer setLocation [dict get $pin_x "scan_in\[$index\]"] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  set buffer [[driver_of [[$block findBTerm "scan_out\[$index\]"] getNet]] getInst]
  $buffer setLocation [dict get $pin_x "scan_out\[$index\]"] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
}
