# pru block: RTL to placement

.DEFAULT_GOAL := place

include mk/bench.mk
include mk/model.mk
include mk/checks_sim.mk
include mk/regs_timing.mk
include mk/checks_phys.mk

# Physical flow (OpenROAD-flow-scripts, ASAP7)
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
# Runs repeat exactly only at the same thread count
FLOW_THREADS ?= 7
ROUTE_THREADS ?= 10
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/pru/base
FLOW_REPORTS = $(FLOW_BUILD)/reports/asap7/pru/base
# ORFS's own targets are not safe to build in parallel, so it runs serially
# also where CI runs our targets side by side
ORFS = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(FLOW_BUILD) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" $(FLOW_ARGS)
# The flow's environment for sessions of our own, written by ORFS
FLOW_VARS = $(FLOW_BUILD)/objects/asap7/pru/base/vars.sh
$(FLOW_VARS):
	$(ORFS) vars

include mk/signoff.mk
include mk/handoff.mk

FLOW_SESSION = bash -c 'cd $(FLOW_HOME) && source $(CURDIR)/$(FLOW_BUILD)/objects/asap7/pru/base/vars.sh && \
  export PRU_BUILD=$(CURDIR)/$(FLOW_BUILD) && "$$@"' --

.PHONY: synth floorplan place gplace cts grt route final scan-ci flow-check flow-early floorplan-check floorplan-check-case flow-check-case flow-ci

synth:
	$(ORFS) synth
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/synth.v
	cp $(FLOW_RESULTS)/1_synth.odb $(FLOW_BUILD)/synth.odb

floorplan: synth
	$(ORFS) floorplan
	cp $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_BUILD)/floorplan.odb

place: floorplan
	$(ORFS) place
	cp $(FLOW_RESULTS)/3_place.odb $(FLOW_BUILD)/placed.odb
	$(ORFS) vars
	mkdir -p $(FLOW_BUILD)/checks
	$(FLOW_SESSION) env PRU_PLACE_STAGE=place PRU_PLACE_DB=$(CURDIR)/$(FLOW_BUILD)/placed.odb \
	  openroad -exit -no_init -threads $(FLOW_THREADS) $(CURDIR)/flow/place_report.tcl > $(FLOW_BUILD)/place_report.log 2>&1

# Clock trees, routing and the final database. ORFS keeps its own file
# dependencies, so each stage rebuilds only what changed before it.
cts:
	$(ORFS) cts

grt:
	$(ORFS) grt

# Routing and the final stage run at ROUTE_THREADS, the stages before them
# at FLOW_THREADS, also when one command builds them all
route:
	$(ORFS) grt
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) route

final:
	$(ORFS) grt
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) finish

# Global placement, where CI stops, legalized in seconds for its checks
gplace: floorplan
	$(ORFS) 3_3_place_gp
	$(ORFS) vars
	$(FLOW_SESSION) openroad -exit -no_init $(CURDIR)/flow/gplace.tcl > $(FLOW_BUILD)/gplace.log 2>&1

# The flow's checks on the globally placed block. CI runs them side by side
# on seven threads in all.

# Fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply
flow-check: gplace
	mkdir -p $(FLOW_BUILD)/checks
	$(FLOW_SESSION) env PRU_PLACE_STAGE=gplace PRU_PLACE_DB=$(CURDIR)/$(FLOW_BUILD)/gplaced.odb \
	  openroad -exit -no_init -threads 1 $(CURDIR)/flow/place_report.tcl > $(FLOW_BUILD)/gplace_report.log 2>&1
	python3 scripts/flow_check.py $(FLOW_BUILD) gplace

flow-early: gplace
	signoff run signoff/pru.toml --early $(FLOW_BUILD)/gplaced.odb -j 3

floorplan-check: gplace
	$(FLOW_SESSION) openroad -python -exit $(CURDIR)/scripts/check_floorplan.py \
	  $(CURDIR)/$(FLOW_BUILD)/gplaced.odb $(CURDIR)/$(FLOW_BUILD)/floorplan.odb

# The checker must reject a database with a bad floorplan
floorplan-check-case: gplace
	CASE_SOURCE=$(CURDIR)/$(FLOW_BUILD)/gplaced.odb CASE_TARGET=$(CURDIR)/$(FLOW_BUILD)/bad_floorplan.odb \
	  $(FLOW_SESSION) openroad -exit -no_init $(CURDIR)/tests/cases/bad_floorplan.tcl > $(FLOW_BUILD)/bad_floorplan_case.log 2>&1
	! $(FLOW_SESSION) openroad -python -exit $(CURDIR)/scripts/check_floorplan.py \
	  $(CURDIR)/$(FLOW_BUILD)/bad_floorplan.odb > $(FLOW_BUILD)/bad_floorplan.log 2>&1
	grep -q "FLOORPLAN FAIL" $(FLOW_BUILD)/bad_floorplan.log

# The flow check must reject one bad input of each class it catches: ing_ready
# without output delays, an output delay on a misspelt port, a data macro
# placed onto another, and a standard cell off VDD
FLOW_CASE = $(FLOW_BUILD)/flow_case
FLOW_CASES = endpoints constraints macros supplies
flow_case_db = $(CURDIR)/$(if $(filter macros supplies,$1),$(FLOW_CASE)/$1.odb,$(FLOW_BUILD)/gplaced.odb)
flow_case_sdc = $(CURDIR)/$(if $(filter endpoints constraints,$1),$(FLOW_CASE)/$1.sdc,constraints/pru_func.sdc)

define flow_case_run
	$(FLOW_SESSION) env PRU_BUILD=$(CURDIR)/$(FLOW_CASE) PRU_PLACE_STAGE=$1 PRU_PLACE_DB=$(call flow_case_db,$1) \
	  PRU_SDC=$(call flow_case_sdc,$1) openroad -exit -no_init -threads 1 $(CURDIR)/flow/place_report.tcl \
	  > $(FLOW_CASE)/$1_report.log 2>&1
	python3 scripts/flow_check.py $(FLOW_CASE) $1 > $(FLOW_CASE)/$1.log; status=$$?; cat $(FLOW_CASE)/$1.log; \
	  test $$status -ne 0 && grep -q "^FAIL $1$$" $(FLOW_CASE)/$1.log

endef

flow-check-case: gplace
	rm -rf $(FLOW_CASE)
	mkdir -p $(FLOW_CASE)/checks
	python3 tests/cases/bad_flow_sdc.py constraints/pru_func.sdc $(FLOW_CASE)
	CASE_SOURCE=$(CURDIR)/$(FLOW_BUILD)/gplaced.odb CASE_OUT=$(CURDIR)/$(FLOW_CASE) \
	  $(FLOW_SESSION) openroad -exit -no_init $(CURDIR)/tests/cases/bad_flow.tcl > $(FLOW_CASE)/bad_flow.log 2>&1
	grep "case:" $(FLOW_CASE)/bad_flow.log
	$(foreach case,$(FLOW_CASES),$(call flow_case_run,$(case)))

# Scan shift through every chain of the placed netlist, and the broken chain
# that must fail
scan-ci: gplace
	$(MAKE) -j 1 scan-shift scan-shift-case NETLIST=$(FLOW_BUILD)/gplaced.v

flow-ci: scan-ci flow-check flow-early floorplan-check floorplan-check-case

# Pictures of the placed and the routed block, scaled down by ImageMagick
# (Debian package imagemagick)
layout-image: place
	QT_QPA_PLATFORM=offscreen PRU_IMAGE_DB=$(FLOW_BUILD)/placed.odb PRU_IMAGE_PNG=$(FLOW_BUILD)/placed.png \
	  openroad -no_splash -gui -exit flow/layout_image.tcl
	mkdir -p runs/place
	convert $(FLOW_BUILD)/placed.png -resize 800x -colors 64 runs/place/placed.png

route-image: $(FINAL_ODB)
	QT_QPA_PLATFORM=offscreen PRU_IMAGE_DB=$(FINAL_ODB) PRU_IMAGE_PNG=$(FLOW_BUILD)/final.png \
	  openroad -no_splash -gui -exit flow/layout_image.tcl
	mkdir -p runs/route
	convert $(FLOW_BUILD)/final.png -resize 800x -colors 64 runs/route/final.png
	convert $(FLOW_BUILD)/final.png -resize 400x -colors 32 runs/route/final_small.png
