# Sign-off of the routed block: the sign-off command in every mode and corner,
# then the project's own checks on the same database

SIGNOFF_RECORD ?=
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
FINAL_NETLIST = $(FLOW_RESULTS)/6_final.v

.PHONY: signoff signoff-run signoff-own signoff-cases signoff-floorplan

# files.synth is the netlist before scan and layout
$(FLOW_BUILD)/synth.v: $(FLOW_RESULTS)/1_2_yosys.v
	cp $< $@

$(FLOW_RESULTS)/1_2_yosys.v:
	$(ORFS) synth

$(FINAL_ODB):
	$(ORFS) grt
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) finish

signoff-run: $(FINAL_ODB) $(FLOW_BUILD)/synth.v
	mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/pru.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) 2>&1 | tee $(SIGNOFF_OUT)/pru.log
	tail -1 $(SIGNOFF_OUT)/pru.log | grep -q "SIGNOFF \(PASS\|OPEN\)"

# The clock and capture reports and their cases run in the flow's environment
# (vars.sh), which only make place wrote before: clean-2, built from a clean
# clone by make signoff alone, ended both with no verdict for want of it
signoff-own: $(FINAL_ODB) $(FLOW_VARS)
	$(MAKE) -k scan-shift NETLIST=$(FINAL_NETLIST) reset-x reset-test-mode reset-loads regs-timing clock-report \
	  capture-report layout-check signoff-floorplan

# The floorplan and scan targets on the run's own placement (CI checks the
# globally placed database)
signoff-floorplan: $(FINAL_ODB) $(FLOW_VARS)
	$(FLOW_SESSION) openroad -python -exit $(CURDIR)/scripts/check_floorplan.py \
	  $(CURDIR)/$(FLOW_RESULTS)/3_place.odb $(CURDIR)/$(FLOW_RESULTS)/2_floorplan.odb

signoff-cases: $(FLOW_VARS)
	$(MAKE) -k scan-shift-case reset-x-case reset-test-mode-case reset-loads-case regs-timing-case clock-report-case \
	  capture-report-case layout-check-case

signoff:
	$(MAKE) -k signoff-run signoff-own signoff-cases
