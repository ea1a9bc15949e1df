# Extraction and threshold-voltage swaps on a routed database, shared by the
# ECO stage (flow/eco.tcl) and the final stage (flow/eco_vt.tcl)

# Extraction of a database file in a session of its own, then the extracted
# parasitics at both corners. Extraction rewrites every wire of the database
# it reads and drops the router's patches, so it never runs on the database
# that goes on to routing or to the GDS. ASAP7 has one set of rules, so both
# corners read the same SPEF.
proc pru_eco_extract {odb spef} {
  set script [file rootname $spef]_extract.tcl
  set out [open $script w]
  puts $out "# Written by flow/vt_swap.tcl: extraction of $odb in a session of its own"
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
    error "ECO: extraction of $odb wrote no $spef"
  }
  pru_eco_read_parasitics $spef
}

# Placement estimates first, so that nets changed later in the session are
# estimated from placement rather than from stale global routes (RSZ-0074),
# then the extracted parasitics at both corners
proc pru_eco_read_parasitics {spef} {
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

# The same cell in another flavor, where its footprint is the same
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

# Slack, endpoint and driving instances of the worst path (max or min)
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

# Threshold-voltage pass. A setup miss at SS takes the cells on its worst
# path to SLVT where the hold slack on each of their pins allows it; a hold
# miss at FF takes the cells on its worst path, the launching flop included,
# to RVT where the setup slack allows it. The pass reads the paths
# themselves: after swapMaster the worst slack that the session keeps per
# corner is not updated (it read -576 ps where the paths read +9.7).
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
  set ::pru_eco_vt_setup [lindex [pru_eco_vt_path max] 0]
  set ::pru_eco_vt_hold [lindex [pru_eco_vt_path min] 0]
  puts "ECO vt: $swaps swaps; worst paths: setup [format %.2f $::pru_eco_vt_setup] ps,\
    hold [format %.2f $::pru_eco_vt_hold] ps"
  return $swaps
}
