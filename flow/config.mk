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
# Keep the density low so that the cells, which take about a quarter of the
# area between the macros, spread over the whole core. A denser placement
# packs the data array's channels and overflows global routing at their mouths.
export PLACE_DENSITY         = 0.33
export POST_GLOBAL_PLACE_TCL = $(PRU_ROOT)/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PRU_ROOT)/flow/place.tcl

# Clock trees
# core_clk is built by flow/cts_core.tcl, and the builder takes only the
# forwarded clocks and reg_clk, whose nets that script lists with -clk_nets.
# PRU_CTS_CORE=0 hands core_clk to the builder instead. Its H-tree then gives
# each branch at most 0.75 of the sinks, because the default of 0.6 sends the
# merge's excess west and back over 300 um.
export PRE_CTS_TCL            = $(PRU_ROOT)/flow/cts_pre.tcl
export PRU_CTS_CORE          ?= 1
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -balance_levels \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} -root_buf BUFx12_ASAP7_75t_SL \
  -clustering_unbalance_ratio 0.75
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PRU_ROOT)/flow/cts_post.tcl
export PRU_TRUNK_SEGMENT      = 100
# Aim each cluster's capture window this far (ps) above the 160 ps middle,
# because routing moves it down by about as much from the clock-tree stage's
# estimate. The figures are measured on a routed database with the capture
# column.
export PRU_RX_ROUTED_OFFSET   = 7.4 -1.7 0.3 0.3
# Capture leaves in a column taller than this (um) get a buffer of their own
# at the centroid (flow/cts_rx.tcl)
export PRU_RX_COLUMN          = 25
# Lead of the SRAM clock pins ahead of the median flop at SS (ps), aimed with
# placement parasitics. A larger lead puts some routed SRAM pins ahead of the
# earliest flop and widens the skew over all sinks.
export PRU_SRAM_LEAD          = 5
# Routed minus estimated core_clk arrival at SS (ps) for each branch below
# the root, in the order flow/cts_core.tcl makes them (west, centre-west,
# south-east, north-east). The tree is balanced with each branch's change
# added.
export PRU_CORE_ROUTED_OFFSET = -28.8 -13.0 -11.9 5.9
export HOLD_SLACK_MARGIN      = 5

# Routing
# The first global route may end with overflow and still write its congestion
# report. Later incremental routes stop on any overflow.
# Stop detailed routing after 8 passes, because early passes are long and the
# stage must end even where it has not converged. What is left is listed from
# 5_route_drc.rpt.
export GLOBAL_ROUTE_ARGS            = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
export DETAILED_ROUTE_END_ITERATION = 8
export PRE_DETAIL_ROUTE_TCL         = $(PRU_ROOT)/flow/grt_repair.tcl
# Repair margins with global-route parasitics (slew in percent, setup and
# hold in ps)
# Keep the hold margin at 15 ps although routing takes more, because a margin
# of 25 sends over three times as many endpoints to the repair. The ECO stage
# repairs the rest with extracted parasitics.
export PRU_GRT_SLEW_MARGIN          = 20
export PRU_GRT_SETUP_MARGIN         = 30
export PRU_GRT_HOLD_MARGIN          = 15
export PRE_GLOBAL_ROUTE_TCL         = $(PRU_ROOT)/flow/grt_layers.tcl
# ECO stage ahead of the filler cells (flow/eco.tcl), left out by PRU_ECO=0
# Keep the detailed placement padding under a name of its own, because the
# fill step erases it.
export PRU_ECO ?= 1
ifeq ($(PRU_ECO),1)
export PRE_FILLCELL_TCL             = $(PRU_ROOT)/flow/eco.tcl
endif
export PRU_DETAIL_PAD               = $(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
export PRU_ECO_SETUP_MARGIN         = 5
export PRU_ECO_HOLD_MARGIN          = 5
# Threshold-voltage swaps come first and aim at the margins above. Only a
# slack still under this floor (ps) goes on to buffers, sizing and routing.
export PRU_ECO_ROUTE_FLOOR          = 0
# The tree's double-spacing rule comes off the routed nets that the ECO
# stage does not route again, for its detailed routing only. With the rule
# kept, the router counts rail spacings of the untouched clock nets as
# markers (design review CL-10).
export PRU_ECO_FREE_NDR            ?= 1
# A second threshold-voltage pass in the final stage (flow/eco_vt.tcl), left
# out by PRU_ECO_VT=0
export PRU_ECO_VT                  ?= 1
export PRE_FINAL_REPORT_TCL         = $(PRU_ROOT)/flow/eco_vt.tcl
# Clusters whose two trunk buffers take the RVT flavor in the final stage.
# Routed, cluster 3's capture flops came 17 ps earlier than the clock-tree
# stage's estimate, 117.6 ps at FF against the 120 ps floor. RVT trunks add
# about 7 ps at FF and 19 ps at SS (runs/rel1_1.rst).
export PRU_RX_SLOW_TRUNK           ?= 3
# Single forwarded-clock buffers and their flavor in the final stage, as
# name:flavor. In rel-1.2 cluster 1's capture flops came at 112.8 ps at FF.
# RVT on its far trunk buffer and column buffer and SLVT on leaf 5, which
# holds the latest flops at SS, gave 122.3 to 126.5 ps at FF and 190.1 to
# 196.4 ps at SS on the routed database. Cluster 2's earliest, on leaves 1
# to 3, stood 0.2 ps over the floor at FF and 9 ps under the ceiling at SS,
# so those leaves take RVT (runs/rel1_2.rst).
export PRU_RX_CLOCK_VT             ?= rx_trunk1_far:R rx_trunk1_column:R rx_leaf1_5:SL rx_leaf2_1:R rx_leaf2_2:R \
  rx_leaf2_3:R

# Skip the repair with global-route parasitics, because timing is repaired
# after the clock trees and this repair is too slow on a design of this size.
# Antennas are repaired after detailed routing only.
export SKIP_INCREMENTAL_REPAIR      = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# Reports
export SKIP_REPORT_METRICS = 1
