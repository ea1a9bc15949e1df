# ECO stage on the routed database, ahead of the filler cells
# (PRE_FILLCELL_TCL, so that it can be run again without detailed routing).
# Threshold-voltage swaps, which change no wire, come first. Only what they
# leave under PRU_ECO_ROUTE_FLOOR goes to a repair with buffers and sizing,
# whose new and changed cells are legalised and whose nets alone are routed
# again.

set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
# The fill step erases the variables of earlier stages, so the flow passes
# the detailed placement padding under a name of its own
set_placement_padding -global -left $::env(PRU_DETAIL_PAD) -right $::env(PRU_DETAIL_PAD)

# The same flow-only exception as ahead of detailed routing: scan inputs
# shift at the shift mode's 5 ns, so their setup at the core_clk period is
# left out here; the sign-off modes hold scan_en by case analysis.
set scan_inputs {}
foreach register [all_registers -edge_triggered] {
  set pin [get_pins -quiet -of_objects $register -filter "name == SI"]
  if {[llength $pin]} {
    lappend scan_inputs $pin
  }
}
set_false_path -setup -to $scan_inputs

source $::env(PRU_ROOT)/flow/vt_swap.tcl

proc pru_eco_slack {corner min_max} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $min_max]]
}

proc pru_eco_report {label} {
  foreach corner {slow fast} {
    puts "ECO $label $corner: worst setup slack [format %.2f [pru_eco_slack $corner max]],\
      worst hold slack [format %.2f [pru_eco_slack $corner min]]"
  }
  report_tns
}

# A signature of each instance: footprint, place, orientation and the nets on
# its pins. Any instance whose signature changes, appears or goes has its
# nets' wires removed before routing again.
proc pru_eco_signatures {} {
  set sig [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set sig [$inst getName] [list [pru_eco_footprint [[$inst getMaster] getName]] [$inst getLocation] \
      [$inst getOrient] $nets]
  }
  return $sig
}

# Pins over their slew limit at any corner, read from the timer's own report
# with the parasitics in force
proc pru_eco_slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# repair_design can report a slew violation and leave the net as it is (a
# BUFx24 driving 58 clock-gate test enables). Each net that still drives a
# pin over its limit gets a BUFx12f over the half of its loads farthest from
# the driver, placed at their centre.
proc pru_eco_split_slew {} {
  set block [ord::get_db_block]
  set buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
  set nets [dict create]
  foreach name [pru_eco_slew_violators] {
    set slash [string last "/" $name]
    # The timer prints bus indices bare; the database keeps them escaped
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    set inst [$block findInst [string map {\[ \\[ \] \\]} $inst_name]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $inst_name]
    }
    if {$inst eq "NULL"} {
      puts "ECO: no instance $inst_name in the database"
      continue
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    dict set nets [[$iterm getNet] getName] [$iterm getNet]
  }
  set count 0
  dict for {name net} $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y]
      }
    }
    if {[llength $loads] < 2} {
      continue
    }
    set far [lrange [lsort -integer -decreasing -index 0 $loads] 0 [expr {([llength $loads] + 1) / 2 - 1}]]
    set sx 0
    set sy 0
    foreach item $far {
      incr sx [lindex $item 2]
      incr sy [lindex $item 3]
    }
    set inst [odb::dbInst_create $block $buffer "eco_slew_$count"]
    set out [odb::dbNet_create $block "eco_slew_${count}_net"]
    $out setSigType [$net getSigType]
    foreach item $far {
      set iterm [lindex $item 1]
      $iterm disconnect
      $iterm connect $out
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    $inst setLocation [expr {$sx / [llength $far]}] [expr {$sy / [llength $far]}]
    $inst setPlacementStatus PLACED
    puts "ECO: net $name split, [llength $far] of [llength $loads] loads on eco_slew_$count"
    incr count
  }
  return $count
}

set spef $::env(RESULTS_DIR)/5_eco_routed.spef
file delete -force $spef
pru_eco_extract $::env(RESULTS_DIR)/5_2_route.odb $spef
pru_eco_report "before"

# Threshold-voltage swaps
set setup_margin $::env(PRU_ECO_SETUP_MARGIN)
set hold_margin $::env(PRU_ECO_HOLD_MARGIN)
pru_eco_vt_pass $setup_margin $hold_margin

# Routed repair for what the swaps leave
set floor $::env(PRU_ECO_ROUTE_FLOOR)
set need_setup [expr {$::pru_eco_vt_setup < $floor}]
set need_hold [expr {$::pru_eco_vt_hold < $floor}]
set need_slew [expr {[llength [pru_eco_slew_violators]] > 0}]
puts "ECO routed repair needed: setup $need_setup hold $need_hold slew $need_slew"

if {$need_setup || $need_hold || $need_slew} {
  # swapMaster leaves the swapped cells' nets marked for a new estimate, and
  # incremental routing refuses to start on such a state (EST-0104). The
  # swaps change no wire, so the same estimates and extracted parasitics
  # are read again.
  pru_eco_read_parasitics $spef
  set before [pru_eco_signatures]
  global_route -start_incremental
  # No rebuffering on setup paths: it builds its trees from the global
  # routes kept in the database, which no longer match the routed wires
  # (RSZ-0074). PRU_ECO_SLEW = 0 leaves the slew repair out.
  if {![info exists ::env(PRU_ECO_SLEW)] || $::env(PRU_ECO_SLEW)} {
    repair_design -verbose
  }
  repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100 \
    -max_iterations 5000 -skip_buffer_removal -sequence "vt_swap,sizeup,swap" -verbose
  # Hold buffers load the nets they hang on, so slew is read again and each
  # net still over its limit is split, then hold is repaired again. A second
  # repair_design would rebuild the hold buffers' nets from global routes
  # that no longer match them and stop (RSZ-0074).
  set late_slew [pru_eco_slew_violators]
  puts "ECO: [llength $late_slew] pins over their slew limit after the timing repair"
  if {[llength $late_slew] && (![info exists ::env(PRU_ECO_SLEW)] || $::env(PRU_ECO_SLEW))} {
    pru_eco_split_slew
    repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal -verbose
    puts "ECO: [llength [pru_eco_slew_violators]] pins over their slew limit after the repair"
  }

  # Legalise new and resized cells only. Moved clock gates and clock
  # buffers would send double-spaced clock nets back to the router.
  set repaired [pru_eco_signatures]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lrange [dict get $before $name] 0 2] eq [lrange [dict get $repaired $name] 0 2]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "ECO: [llength $locked] cells locked during legalisation"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set after [pru_eco_signatures]

  # A new, removed, moved or resized cell sends every net on its pins back
  # to the router; a cell left in place sends only the nets that changed on
  # its pins, so that a hold buffer on an SI pin leaves the flop's clock net
  # routed
  set dirty [dict create]
  set moved 0
  foreach name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    set old [expr {[dict exists $before $name] ? [dict get $before $name] : ""}]
    set new [expr {[dict exists $after $name] ? [dict get $after $name] : ""}]
    if {$old eq $new} {
      continue
    }
    incr moved
    if {$old ne "" && $new ne "" && [lrange $old 0 2] eq [lrange $new 0 2]} {
      set old_nets [dict create {*}[lindex $old 3]]
      set new_nets [dict create {*}[lindex $new 3]]
      foreach mterm [lsort -unique [concat [dict keys $old_nets] [dict keys $new_nets]]] {
        set a [expr {[dict exists $old_nets $mterm] ? [dict get $old_nets $mterm] : ""}]
        set b [expr {[dict exists $new_nets $mterm] ? [dict get $new_nets $mterm] : ""}]
        if {$a ne $b} {
          foreach net [list $a $b] {
            if {$net ne ""} { dict set dirty $net 1 }
          }
        }
      }
      continue
    }
    foreach value [list $old $new] {
      if {$value ne ""} {
        foreach {mterm net} [lindex $value 3] { dict set dirty $net 1 }
      }
    }
  }
  set block [ord::get_db_block]
  set destroyed 0
  foreach name [dict keys $dirty] {
    set net [$block findNet $name]
    if {$net == "NULL"} { continue }
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "ECO instances added or changed: $moved; nets rerouted: [dict size $dirty]; wires removed: $destroyed"

  # A session that sets ::pru_eco_dry and sources this script on its own
  # stops here, with the repair made and nothing routed or written
  if {[info exists ::pru_eco_dry]} { return }
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  global_connect

  # Detailed routing can stop with DRT-1231 on a pin of a net that the ECO
  # did not touch. The router names the pin only in the log, so the log is
  # read, the wires of that cell's nets go and routing starts again, at most
  # four times.
  set log [lindex [lsort [glob -nocomplain $::env(LOG_DIR)/5_3_fillcell*.log]] end]

  # With PRU_ECO_FREE_NDR = 1, routed nets that are not routed again lose
  # the tree's double-spacing rule while the router runs and get it back
  # after. Reading the route stage's wires again, the router counts rail
  # spacings under the rule's 0.036 um (over the LEF's 0.018) as markers.
  # The rule's width is the layer's own, so the wires keep their shapes.
  set ruled {}
  if {[info exists ::env(PRU_ECO_FREE_NDR)] && $::env(PRU_ECO_FREE_NDR)} {
    foreach net [$block getNets] {
      set rule [$net getNonDefaultRule]
      if {$rule ne "NULL" && ![dict exists $dirty [$net getName]] && [$net getWire] ne "NULL"} {
        lappend ruled [list $net $rule]
        $net setNonDefaultRule NULL
      }
    }
  }
  puts "ECO: double-spacing rule taken off [llength $ruled] routed nets for detailed routing"
  for {set attempt 1} {1} {incr attempt} {
    set failed [catch {
      detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
    } message]
    if {!$failed} {
      break
    }
    if {![string match "*DRT-1231*" $message] || $attempt > 4 || $log eq ""} {
      error "ECO: detailed routing stopped ($message)"
    }
    set pins {}
    set in [open $log]
    foreach line [split [read $in] "\n"] {
      if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
        lappend pins $pin
      }
    }
    close $in
    set cleared 0
    foreach pin [lsort -unique $pins] {
      set slash [string last "/" $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr cleared
        }
      }
    }
    if {$cleared == 0} {
      error "ECO: detailed routing stopped on DRT-1231 and no wire of its pins was left to remove"
    }
    puts "ECO: DRT-1231 on [llength [lsort -unique $pins]] pins, $cleared wires of their cells removed, routing again"
  }
  foreach item $ruled {
    lassign $item net rule
    $net setNonDefaultRule $rule
  }
  if {![design_is_routed]} {
    error "ECO: the design has unrouted nets after the ECO's detailed routing"
  }

  set routed $::env(RESULTS_DIR)/5_eco_routed.odb
  write_db $routed
  set spef $::env(RESULTS_DIR)/5_eco_after.spef
  file delete -force $spef
  pru_eco_extract $routed $spef
  pru_eco_report "after"
}
