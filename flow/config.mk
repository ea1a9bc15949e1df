# ORFS configuration of the pru block

export DESIGN_NAME     = pru
export DESIGN_NICKNAME = pru
export PLATFORM        = asap7

PRU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PRU_ROOT

# Design
export VERILOG_FILES ?= $(addprefix $(PRU_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PRU_ROOT)/design.json'))['files']))"))
export SDC_FILE        = $(PRU_ROOT)/constraints/pru_func.sdc
export PRU_SDC         = $(SDC_FILE)

PRU_MACROS = fakeram_256x128 fakeram7_256x32 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach m,$(PRU_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(PRU_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export LAYER_PARASITICS_FILE = $(PRU_ROOT)/flow/layer_rc.tcl

# Synthesis at the slow corner, mapped for delay over three flavors. The
# stock adder map (FAx1, HAxp5) is too slow for 941 ps.
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export ABC_CLOCK_PERIOD_IN_PS = 941

# Timing at the slow and the fast corner from placement on, with the SRAM
# views (typical only) in both
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan: scan swap and outline, pins, macros, taps, grid, M7 reservation
export PRE_FLOORPLAN_TCL   = $(PRU_ROOT)/flow/floorplan.tcl
export PRU_SCAN_SWAP       = $(PRU_ROOT)/scripts/scan_swap.tcl
# The outline is fixed in floorplan.tcl; the floorplan check compares the
# starting utilization with this figure
export PRU_UTILIZATION     = 52
export PRU_ASPECT          = 2.0
export PRU_CORE_MARGIN     = 2.16
export FOOTPRINT_TCL       = $(PRU_ROOT)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(PRU_ROOT)/flow/macros.tcl
export TAPCELL_TCL         = $(PRU_ROOT)/flow/tapcell.tcl
export PDN_TCL             = $(PRU_ROOT)/flow/pdn.tcl
export POST_PDN_TCL        = $(PRU_ROOT)/flow/reserve.tcl

# Placement, then the scan chains by location
# The cells take about a quarter of the area between the macros. At 0.55 the
# placer packed the data array's channels and global routing overflowed at
# their mouths; at 0.33 it spreads them over the whole core.
export PLACE_DENSITY         = 0.33
export POST_GLOBAL_PLACE_TCL = $(PRU_ROOT)/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PRU_ROOT)/flow/place.tcl

# Clock trees: SRAM clock pins set aside, then core_clk's distribution by
# script (flow/cts_core.tcl: top tree, region drivers, leaf drivers that are
# clock-gate clones or buffers, sized toward the median arrival). The builder
# then takes only the forwarded clocks and reg_clk, whose nets the script
# lists with -clk_nets, and flow/cts_rx.tcl sets the forwarded-clock trunks.
# PRU_CTS_CORE=0 gives the builder's tree for core_clk as in run clean-2;
# there the H-tree gives each branch at most 0.75 of the sinks (0.6 by
# default sent the merge's excess west and back over 300 um, trial U2).
export PRE_CTS_TCL            = $(PRU_ROOT)/flow/cts_pre.tcl
export PRU_CTS_CORE          ?= 1
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -balance_levels \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} -root_buf BUFx12_ASAP7_75t_SL \
  -clustering_unbalance_ratio 0.75
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PRU_ROOT)/flow/cts_post.tcl
export PRU_TRUNK_SEGMENT      = 100
# Offset of each cluster's capture window above the middle, in ps, for
# routing's change against the clock-tree stage's estimate. Clean-2, clean-3,
# clean-6 and clean-8 measured 6.0/-1.7/11.5/17.5, 11.2/7.9/6.0/18.4,
# 6.3/10.6/2.7/-9.7 and 9.0/16.3/15.2/-2.4 ps below the estimate, all with
# clock wires at M5's resistance, and all on trees without the capture column
# below. Clean-4 took clean-2's offsets but estimated the trunks at M6's (set
# by flow/cts_core.tcl, now reset in flow/cts_post.tcl), lengthened them by 36
# to 44 um and routed the capture flops 55 to 70 ps above the estimate.
# Clean-13, the first routed run with the column on clusters 1 and 2, aimed
# with clean-8's offsets and routed the middle (latest at SS plus earliest at
# FF, halved, as the capture report reads them) 7.4, -1.7, 0.3 and 0.3 ps
# below the stage's estimate (168.9, 176.5, 175.4 and 157.7 ps estimated;
# 161.5, 178.2, 175.1 and 157.5 routed): the column's short net left clusters
# 1 and 2 none of the drop that clean-8's long leaf nets had, and they ended
# 13.0 and 10.2 ps over the 200 ps ceiling. These offsets are clean-13's.
export PRU_RX_ROUTED_OFFSET   = 7.4 -1.7 0.3 0.3
# Capture leaves that stand in a column taller than this (um) get a buffer of
# their own at their centroid (flow/cts_rx.tcl): clusters 1 and 2 (38 and
# 31 um), not 0 and 3 (21 and 11 um)
export PRU_RX_COLUMN          = 25
# Lead of the SRAM clock pins ahead of the median flop at SS, in ps, that the
# clock-tree stage aims at with placement parasitics. Clean-6 aimed at 20: its
# routed SRAM pins spread over 227.0 to 273.9 ps, ten of them ahead of the
# earliest flop (236.8 ps), so the skew over all sinks was 86.3 ps against
# the flops' own 76.4. Aiming 15 ps later puts every SRAM pin inside the
# flops' range.
export PRU_SRAM_LEAD          = 5
# Routing's change of core_clk arrivals against the clock-tree stage's
# estimate, in ps (routed minus estimated, at SS), for each branch below the
# root of the core_clk tree in the order flow/cts_core.tcl makes them (west,
# centre-west, south-east, north-east): the mean over each branch's region
# drivers' inputs in clean-6 (-28.1/-10.6/-11.6/+5.3) and clean-8
# (-29.4/-15.4/-12.2/+6.5), read from the clock-tree stage's database with
# placement parasitics and from the final one with the sign-off parasitics.
export PRU_CORE_ROUTED_OFFSET = -28.8 -13.0 -11.9 5.9
export HOLD_SLACK_MARGIN      = 5

# Routing. The first global route may end with overflow and still write its
# congestion report; the stage's later incremental routes stop on any.
# Detailed routing stops after 8 passes: route-1 took 30 to 40 minutes a
# pass at first, and the stage has to end within a working session even where
# it has not converged; what is left is listed from 5_route_drc.rpt.
export GLOBAL_ROUTE_ARGS            = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
export DETAILED_ROUTE_END_ITERATION = 8
export PRE_DETAIL_ROUTE_TCL         = $(PRU_ROOT)/flow/grt_repair.tcl
# Margins of the repair with global-route parasitics (slew in percent,
# setup and hold in ps); flow/grt_repair.tcl gives the losses they cover
# Hold: clean-4 left every endpoint at +12.9 ps or more here and ended with
# SRAM inputs at -8.0 ps at FF (about 21 ps lost in routing, the SRAM clock
# wires longer than the global routes). A margin of 25 sent 20,199 endpoints
# to the hold repair in clean-5, against 6,028 at 15, so the margin stays at
# 15 and the ECO stage repairs what routing takes, with extracted parasitics.
export PRU_GRT_SLEW_MARGIN          = 20
export PRU_GRT_SETUP_MARGIN         = 30
export PRU_GRT_HOLD_MARGIN          = 15
export PRE_GLOBAL_ROUTE_TCL         = $(PRU_ROOT)/flow/grt_layers.tcl
# ECO stage on the routed database, ahead of the filler cells: repair with
# extracted parasitics at both corners, then detailed routing again of the
# nets that changed (flow/eco.tcl). On by default; PRU_ECO=0 leaves it out.
# Run eco-2 (clean-2's database) lost the router's patches to an extraction
# in the stage's own session, which now runs in a child session; run eco-4
# (clean-4's) moved clock gates in legalisation and sent their clock nets
# back to the router, which stalled at 141 spacing markers: cells are now
# locked but for new and resized ones, and only changed nets are rerouted.
# The fill step erases the detailed placement padding, so it goes under a
# name of its own.
export PRU_ECO ?= 1
ifeq ($(PRU_ECO),1)
export PRE_FILLCELL_TCL             = $(PRU_ROOT)/flow/eco.tcl
endif
export PRU_DETAIL_PAD               = $(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
export PRU_ECO_SETUP_MARGIN         = 5
export PRU_ECO_HOLD_MARGIN          = 5
# 1 takes the tree's double-spacing rule off the routed nets that the ECO
# stage does not route again, for its detailed routing only (flow/eco.tcl;
# design review CL-10). Not yet run in a routed ECO.
export PRU_ECO_FREE_NDR            ?= 0
# Last misses after the ECO stage, mended by threshold-voltage swaps alone in
# the final stage (flow/eco_vt.tcl); PRU_ECO_VT = 0 leaves it out
export PRU_ECO_VT                  ?= 1
export PRE_FINAL_REPORT_TCL         = $(PRU_ROOT)/flow/eco_vt.tcl

# Timing was repaired at both corners after the clock trees (setup +0.6 ps).
# Repair with global-route parasitics reached 18,000 of 101,000 nets in 20
# minutes, so it is left out, and antennas are repaired after detailed
# routing only.
export SKIP_INCREMENTAL_REPAIR      = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# Reports
export SKIP_REPORT_METRICS = 1
