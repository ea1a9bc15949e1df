# Last misses after the ECO stage, mended on the routed database by
# threshold-voltage swaps alone (PRE_FINAL_REPORT_TCL, so that it runs again
# with the final stage only). A cell of the same name in another flavor has
# the same footprint and pins, so a swap changes no wire and needs no routing.
#
# Clean-14's ECO stage repaired setup and hold with placement estimates on
# the nets it changed, routed them, and read setup -7.46 ps at SS and hold
# -2.13 ps at FF on its own extraction, as the sign-off then did: four clock
# gates' enables behind a buffer chain of the cell queue, and an SRAM's write
# data behind a new hold buffer. On that database with that extraction, four
# swaps to SLVT on the enable chain and the hold path's launching flop to RVT
# gave +9.72 and +3.36 ps, read again in a session of its own.
#
# PRU_ECO_VT = 0 leaves the stage out.
if {[info exists ::env(PRU_ECO_VT)] && !$::env(PRU_ECO_VT)} {
  return
}

# Extraction of the database as the final stage loaded it, in a session of
# its own (see flow/eco.tcl), then the extracted parasitics at both corners
proc pru_vt_extract {odb spef} {
  set script [file rootname $spef]_extract.tcl
  set out [open $script w]
  puts $out "# Written by flow/eco_vt.tcl: extraction of $odb in a session of its own"
  puts $out "read_liberty [lindex $::env(WC_NLDM_LIB_FILES) 0]"
  puts $out "read_db $odb"
  puts $out "source $::env(PRU_ROOT)/flow/layer_rc.tcl"
  puts $out "define_process_corner -ext_model_index 0 X"
  puts $out "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $out "write_spef $spef"
  close $out
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  file delete -force $spef
  exec $openroad -exit -no_init -threads [ord::thread_count] $script > [file rootname $spef]_extract.log 2>@1
  if {![file exists $spef]} {
    error "ECO vt: extraction of $odb wrote no $spef"
  }
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Footprint of a master: size and every pin shape
proc pru_eco_footprint {master} {
  if {![info exists ::pru_eco_footprints($master)]} {
    set m [[ord::get_db] findMaster $master]
    set shapes [list [$m getWidth] [$m getHeight]]
    foreach mterm [$m getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [$mterm getName] [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    set ::pru_eco_footprints($master) $shapes
  }
  return $::pru_eco_footprints($master)
}

# The pass: a setup miss at SS takes the cells on its worst path to SLVT, the
# fastest flavor, where the hold slack on each of their pins allows it; a hold
# miss at FF takes the cells on its worst path, its launching flop included,
# to RVT, the slowest, where the setup slack on each of their pins allows it.
# It works on the worst path until both slacks reach their targets or no cell
# is left to swap, and reads the paths themselves: after a swap, the worst
# slack per corner that this session keeps was seen to read -576 ps at SS where
# the paths and a new session read +9.72.
proc pru_eco_vt_flavor {master flavor} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> base old] || $old eq $flavor} {
    return ""
  }
  # Clock gates, latches and ties keep their flavor; flops only slow down
  if {[regexp {^(ICG|DHL|DLL|TIE)} $master] || ([regexp {^(SDF|DFF)} $master] && $flavor ne "R")} {
    return ""
  }
  set target "$base$flavor"
  set m [[ord::get_db] findMaster $target]
  if {$m eq "NULL" || [pru_eco_footprint $target] ne [pru_eco_footprint $master]} {
    return ""
  }
  return $target
}

# Instances on the worst path of the kind given (max or min), data path only
proc pru_eco_vt_path {kind} {
  set ends [find_timing_paths -path_delay $kind -sort_by_slack]
  if {![llength $ends]} {
    return {}
  }
  set pe [lindex $ends 0]
  set slack [get_property $pe slack]
  set names {}
  foreach pt [get_property $pe points] {
    set pin [get_property $pt pin]
    if {[get_property $pin direction] eq "output"} {
      lappend names [get_full_name [$pin instance]] [get_full_name $pin]
    }
  }
  return [list $slack [get_full_name [get_property $pe endpoint]] $names]
}

proc pru_eco_vt_pass {setup_target hold_target} {
  set block [ord::get_db_block]
  set swaps 0
  set tried [dict create]
  for {set round 0} {$round < 100} {incr round} {
    set setup_path [pru_eco_vt_path max]
    set hold_path [pru_eco_vt_path min]
    set setup [lindex $setup_path 0]
    set hold [lindex $hold_path 0]
    if {$setup >= $setup_target && $hold >= $hold_target} {
      break
    }
    set kind [expr {$setup < $setup_target ? "max" : "min"}]
    lassign [expr {$kind eq "max" ? $setup_path : $hold_path}] slack endpoint names
    set flavor [expr {$kind eq "max" ? "SL" : "R"}]
    set done 0
    foreach {name pin} $names {
      if {[dict exists $tried $name]} {
        continue
      }
      # The timer prints bus indices bare; the database keeps them escaped
      set inst [$block findInst [string map {\[ \\[ \] \\]} $name]]
      if {$inst eq "NULL"} {
        set inst [$block findInst $name]
      }
      if {$inst eq "NULL"} {
        puts "ECO vt: no instance $name in the database"
        continue
      }
      set master [[$inst getMaster] getName]
      set target [pru_eco_vt_flavor $master $flavor]
      if {$target eq ""} {
        continue
      }
      # The other check keeps its room on every pin of the cell
      set room 1e9
      foreach p [get_pins -of_objects [get_cells $name]] {
        set value [get_property $p [expr {$kind eq "max" ? "slack_min" : "slack_max"}]]
        if {[string is double -strict $value]} {
          set room [expr {min($room, $value)}]
        }
      }
      if {$room < ($kind eq "max" ? $hold_target + 10 : $setup_target + 40)} {
        continue
      }
      dict set tried $name 1
      $inst swapMaster [[ord::get_db] findMaster $target]
      puts "ECO vt: $name $master -> $target ([expr {$kind eq "max" ? "setup" : "hold"}] $slack ps at $endpoint)"
      incr swaps
      incr done
    }
    if {$done == 0} {
      puts "ECO vt: no cell left to swap on the worst [expr {$kind eq "max" ? "setup" : "hold"}] path ($slack ps at $endpoint)"
      break
    }
  }
  puts "ECO vt: $swaps swaps; worst paths: setup [format %.2f [lindex [pru_eco_vt_path max] 0]] ps,\
    hold [format %.2f [lindex [pru_eco_vt_path min] 0]] ps"
  return $swaps
}

set_propagated_clock [all_clocks]
# The flow-only exception of flow/eco.tcl: scan inputs shift at the shift
# mode's 5 ns, so their setup at the core_clk period is left out here. It
# stays in this session (OpenROAD has no reset_path); the final stage writes
# no constraints from it (6_final.sdc is a copy of the route stage's)
set scan_inputs {}
foreach register [all_registers -edge_triggered] {
  set pin [get_pins -quiet -of_objects $register -filter "name == SI"]
  if {[llength $pin]} {
    lappend scan_inputs $pin
  }
}
set_false_path -setup -to $scan_inputs
pru_vt_extract $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/6_eco_vt.spef
pru_eco_vt_pass $::env(PRU_ECO_SETUP_MARGIN) $::env(PRU_ECO_HOLD_MARGIN)
