# Leaf drivers of core_clk sized toward the median arrival

# A clone of a clock gate over two flops is 15 ps faster than one over
# twenty, and gates and buffers differ. Each round moves every leaf driver
# whose flops' mean arrival at SS lies over 5 ps from the median one size
# toward it, and one that is early at the smallest size gets a pad. The leaf
# driver of an SRAM clock pin aims PRU_SRAM_LEAD ps ahead of the median.
# Only the clock-tree stage runs it, because with global routes it leaves the
# range as it was and the repair after it stops with EST-0104.
proc pru_pin_arrival {inst pin} {
  set name [$inst getName]
  set found [get_pins -quiet "$name/$pin"]
  if {$found eq ""} {
    set found [get_pins -quiet "[string map {[ \\[ ] \\]} $name]/$pin"]
  }
  if {$found eq ""} {
    utl::error FLW 944 "no pin $name/$pin"
  }
  set ::pru_last_slew [get_property $found slew_max]
  return [get_property $found arrival_max_rise]
}

# Mean arrival and worst slew over a leaf's flops, with the routed change of
# its branch of the tree where flow/cts_core.tcl has set one
proc pru_leaf_mean {leaf} {
  set output [expr {[string match ICG* [[$leaf getMaster] getName]] ? "GCLK" : "Y"}]
  set sum 0.0
  set n 0
  set slew 0.0
  foreach pin [[[$leaf findITerm $output] getNet] getITerms] {
    if {[$pin isInputSignal]} {
      set sum [expr {$sum + [pru_pin_arrival [$pin getInst] [[$pin getMTerm] getName]]}]
      set slew [expr {max($slew, $::pru_last_slew)}]
      incr n
    }
  }
  set offset [expr {[llength [info procs pru_routed_offset]] ? [pru_routed_offset $leaf] : 0.0}]
  return [list [expr {$sum / $n + $offset}] $slew]
}

proc pru_trim_leaves {rounds {parasitics placement}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set ladders [dict create \
    ICG {ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL} \
    BUF {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL \
         BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}]

  # Leaf drivers: the cells that drive core_clk's register clock pins
  set all_steps [concat {*}[dict values $ladders]]
  set leaves [dict create]
  set leads [dict create]
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match fakeram* [[[$iterm getInst] getMaster] getName]]} {
      dict set leads [[$driver getInst] getName] [expr {double($::env(PRU_SRAM_LEAD))}]
    }
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in $all_steps} {
      dict set leaves [[$driver getInst] getName] [$driver getInst]
    }
  }
  set leaves [dict values $leaves]

  set resized 0
  set pads 0
  set count 0
  for {set round 0} {$round <= $rounds} {incr round} {
    set means {}
    set slews {}
    foreach leaf $leaves {
      lassign [pru_leaf_mean $leaf] mean slew
      lappend means $mean
      lappend slews $slew
    }
    set sorted [lsort -real $means]
    set median [lindex $sorted [expr {[llength $sorted] / 2}]]
    puts [format "cts_trim: round %d, %d leaf drivers, means %.1f to %.1f ps at SS, median %.1f" $round \
      [llength $leaves] [lindex $sorted 0] [lindex $sorted end] $median]
    if {$round == $rounds} {
      break
    }
    if {$parasitics eq "global_routing"} {
      global_route -start_incremental
    }
    foreach leaf $leaves mean $means slew $slews {
      if {[dict exists $leads [$leaf getName]]} {
        set mean [expr {$mean + [dict get $leads [$leaf getName]]}]
      }
      set master [[$leaf getMaster] getName]
      set gate [string match ICG* $master]
      set ladder [dict get $ladders [expr {$gate ? "ICG" : "BUF"}]]
      set step [lsearch $ladder $master]
      if {$step < 0} {
        continue
      }
      # Clock pins must stay under 60 ps of slew at TT, about 45 at SS
      if {($mean > $median + 5.0 || $slew > 45.0) && $step < [llength $ladder] - 1} {
        $leaf swapMaster [$db findMaster [lindex $ladder [expr {$step + 1}]]]
        incr resized
      } elseif {$mean < $median - 5.0 && $step > 0 && $slew < 35.0} {
        $leaf swapMaster [$db findMaster [lindex $ladder [expr {$step - 1}]]]
        incr resized
      } elseif {$mean < $median - 12.0} {
        set input [$leaf findITerm [expr {$gate ? "CLK" : "A"}]]
        lassign [$leaf getLocation] x y
        while {[$block findInst "cts_trim_pad_$count"] ne "NULL"} {
          incr count
        }
        set pad [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_SL] "cts_trim_pad_$count"]
        set net [odb::dbNet_create $block "cts_trim_pad_${count}_clk"]
        $net setSigType CLOCK
        set feed [$input getNet]
        $input disconnect
        $input connect $net
        [$pad findITerm A] connect $feed
        [$pad findITerm Y] connect $net
        $pad setLocation $x $y
        $pad setPlacementStatus PLACED
        incr pads
      }
    }
    detailed_placement
    if {$parasitics eq "global_routing"} {
      global_route -end_incremental -allow_congestion
      estimate_parasitics -global_routing
    } else {
      estimate_parasitics -placement
    }
  }
  puts "cts_trim: $resized resizes, $pads pads"
}
