# ECO stage on the routed database, ahead of the filler cells
# (PRE_FILLCELL_TCL, so that it can be run again without detailed routing).
# Timing is read with extracted parasitics at each corner. Where setup or
# hold misses remain, they are repaired, the new and changed cells are
# legalised, the global routes of the touched nets are made again, and
# detailed routing routes every signal net again from the global routes.
#
# Detailed routing in a session of its own does not keep the wires of nets
# that were not touched: on clean-2's database, with only the touched nets'
# wires removed, its first pass counted 1,411,306 violations at 40% (the
# whole block's first pass counted 27,078), and it was stopped. So every
# signal wire is removed and the router starts from the guides, which costs
# a detailed routing of the block.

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

# Extraction with the platform's rules. ASAP7 has one set of rules, so both
# corners read the same parasitics, each by its own read_spef.
proc pru_eco_extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  # Placement estimates first, so that the nets that repair changes are
  # estimated from placement, not from the global routes kept in the database
  # (which no longer match the routed wires: RSZ-0074); then the extracted
  # parasitics over them
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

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

# A signature of each instance: master, place, orientation and the nets on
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
    dict set sig [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] $nets]
  }
  return $sig
}

set spef $::env(RESULTS_DIR)/5_eco_routed.spef
pru_eco_extract $spef
pru_eco_report "before"

set setup_margin $::env(PRU_ECO_SETUP_MARGIN)
set hold_margin $::env(PRU_ECO_HOLD_MARGIN)
set need_setup [expr {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin}]
set need_hold [expr {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin}]
puts "ECO repair needed: setup $need_setup hold $need_hold"

if {$need_setup || $need_hold} {
  set before [pru_eco_signatures]
  global_route -start_incremental
  # Buffers are neither removed nor inserted on setup paths: rebuffering
  # builds its trees from the global routes kept in the database, which no
  # longer match the routed wires (RSZ-0074). Threshold swaps, sizing and pin
  # swaps serve setup; hold buffers go in as usual.
  # Slew and capacitance first: after routing, long scan connections break
  # Liberty's transition limit at SS. PRU_ECO_SLEW = 0 leaves this out, which
  # keeps the rerouting small (route-2: 2,346 nets against 17,797).
  if {![info exists ::env(PRU_ECO_SLEW)] || $::env(PRU_ECO_SLEW)} {
    repair_design -verbose
  }
  repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100 \
    -max_iterations 5000 -skip_buffer_removal -sequence "vt_swap,sizeup,swap" -verbose
  detailed_placement
  set after [pru_eco_signatures]

  set dirty [dict create]
  dict for {name value} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $value} {
      foreach {mterm net} [lindex $value 3] { dict set dirty $net 1 }
    }
  }
  set moved 0
  dict for {name value} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $value} {
      incr moved
      foreach {mterm net} [lindex $value 3] { dict set dirty $net 1 }
    }
  }
  set block [ord::get_db_block]
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "ECO instances added or changed: $moved; nets touched: [dict size $dirty]; signal wires removed: $destroyed"

  # A session that sets ::pru_eco_dry and sources this script on its own
  # stops here, with the repair made and nothing routed or written
  if {[info exists ::pru_eco_dry]} { return }
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  global_connect
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  if {![design_is_routed]} {
    error "ECO: the design has unrouted nets after the ECO's detailed routing"
  }

  pru_eco_extract $spef
  pru_eco_report "after"
}
