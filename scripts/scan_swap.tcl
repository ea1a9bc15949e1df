# Swap plain flops for their scan twins (DFFHQN to SDFH, DFFLQN to SDFL)

# Reset synchronizer flops have an asynchronous reset and no scan twin, so
# they keep their cell. The first stage of every synchronizer and the flop
# that samples it stay plain as well, so that no chain passes through them.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

proc pru_is_first_stage {inst} {
  return [regexp {(^|\.)stage1(\\?\[\d+\\?\])?\$} [$inst getName]]
}

# The flop whose data comes, through buffers and inverters only, from a net
proc pru_source_flop {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
      continue
    }
    if {[regexp {^(DFF|SDF)} $master]} {
      return $driver
    }
    return ""
  }
  return ""
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge size vt]} {
    continue
  }
  if {[pru_is_first_stage $inst]} {
    incr kept
    continue
  }
  set source [pru_source_flop [[$inst findITerm D] getNet]]
  if {$source ne "" && [pru_is_first_stage $source]} {
    incr kept
    continue
  }

  set name [$inst getName]
  set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan swap: $swapped flops swapped, $kept synchronizer flops kept"
