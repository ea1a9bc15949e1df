# Outline of the pru block, sized from the synthesized netlist

# Scan flops first, so that the outline counts their area
source $::env(PRU_SCAN_SWAP)

# Constraints on register pins went with the plain flops, so the SDC is read
# again. The flow then leaves scan_en and test_mode free, unlike the
# functional mode of sign-off, so that repair buffers their nets and times the
# shift paths too. test_mode is held in both modes of sign-off, so its setup
# is never timed there. Here its 50% input budget would meet the output gates'
# 40 to 50% output budgets on a path that no mode has.
read_sdc $::env(PRU_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -setup -from [get_ports test_mode]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

# The outline is fixed in whole rows and sites, so that cloned clock gates,
# buffers or a synthesis setting cannot move it. It is the 2:1 core that 52%
# starting utilization gives the frozen netlist, plus the margin on each side
# (393.120 x 198.720 um, 78,121 um2 against the specification's 78,000 to
# 78,250).
set site_width 0.054
set row_height 0.270
set rows 720
set sites 7200
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set utilization [expr {100.0 * $cell_area / ($core_width * $core_height)}]

set margin $::env(PRU_CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "floorplan: cells and macros %.0f um2, core %.3f x %.3f um, starting utilization %.1f%%, die %.1f um2" \
  $cell_area $core_width $core_height $utilization [expr {$die_width * $die_height}]]
