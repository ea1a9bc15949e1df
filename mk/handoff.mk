# Hand-off views of the routed block: GDS, LEF, Liberty at SS and FF,
# netlist, SPEF, constraints and the header link pin order

HANDOFF ?= build/handoff
HANDOFF_SDC = pru_func_slow.sdc pru_func_fast.sdc pru_shift_slow.sdc pru_shift_fast.sdc
HANDOFF_VIEWS = pru.gds pru.lef pru_slow.lib pru_fast.lib pru.v pru.spef pru_func.sdc pru_shift.sdc $(HANDOFF_SDC) \
  header_pins.csv
# Sign-off's output for the block: its Liberty copies, port delays and slacks
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUT)/pru

.PHONY: handoff handoff-views handoff-check handoff-check-case handoff-sdc-case

handoff: handoff-views
	$(MAKE) --no-print-directory handoff-check
	$(MAKE) --no-print-directory handoff-sdc-case

# The kit has one extraction model, which sign-off also uses at SS, TT and
# FF, so one SPEF serves both corners
handoff-views: $(FINAL_ODB) $(FLOW_VARS)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/logs
	cp $(FLOW_RESULTS)/6_final.gds $(HANDOFF)/pru.gds
	cp $(FLOW_RESULTS)/6_final.v $(HANDOFF)/pru.v
	cp $(FLOW_RESULTS)/6_final.spef $(HANDOFF)/pru.spef
	cp constraints/pru_func.sdc constraints/pru_shift.sdc $(HANDOFF)/
	for view in lef slow fast; do \
	  $(FLOW_SESSION) env PRU_ROOT=$(CURDIR) PRU_HANDOFF=$(CURDIR)/$(HANDOFF) PRU_HANDOFF_CORNER=$$view \
	    openroad -exit -no_init -threads 2 $(CURDIR)/flow/handoff.tcl > $(HANDOFF)/logs/$$view.log 2>&1 || exit 1; \
	done
	$(FLOW_SESSION) openroad -no_splash -no_init -python -exit $(CURDIR)/scripts/pin_order.py $(CURDIR)/$(FINAL_ODB) \
	  > $(HANDOFF)/header_pins.csv
	for mode in func shift; do for corner in slow fast; do \
	  $(FLOW_SESSION) env PRU_ROOT=$(CURDIR) PRU_HANDOFF=$(CURDIR)/$(HANDOFF) PRU_HANDOFF_MODE=$$mode PRU_HANDOFF_CORNER=$$corner \
	    PRU_SIGNOFF=$(abspath $(HANDOFF_SIGNOFF)) openroad -exit -no_init -threads 2 $(CURDIR)/scripts/handoff_sdc.tcl > $(HANDOFF)/logs/sdc_$${mode}_$$corner.log 2>&1 \
	    || exit 1; \
	done; done

# One SDC session per mode and corner, as in sign-off
define handoff_sdc_check
$(FLOW_SESSION) env PRU_HANDOFF=$(CURDIR)/$1 PRU_HANDOFF_MODE=$2 PRU_HANDOFF_CORNER=$3 PRU_SIGNOFF=$(abspath $(HANDOFF_SIGNOFF)) \
  sta -no_init -no_splash -threads 2 -exit $(CURDIR)/scripts/handoff_sdc_check.tcl
endef

# Each view read back once in the tool that the top would use: the LEF in
# OpenROAD beside the kit's, both timing models in OpenSTA around the
# netlist's ports, the GDS in KLayout, and each stand-alone SDC in OpenSTA on
# the netlist and SPEF, against sign-off's port delays and worst slacks
handoff-check: $(FLOW_VARS)
	@for view in $(HANDOFF_VIEWS); do \
	  test -s $(HANDOFF)/$$view || { echo "handoff: $(HANDOFF)/$$view is missing or empty"; exit 1; }; \
	done
	@grep -q '^\*DESIGN "pru"' $(HANDOFF)/pru.spef || { echo "handoff: pru.spef is not the block's"; exit 1; }
	@mkdir -p $(HANDOFF)/logs
	@$(FLOW_SESSION) env PRU_HANDOFF=$(CURDIR)/$(HANDOFF) PRU_HANDOFF_ODB=$(CURDIR)/$(FINAL_ODB) \
	  openroad -exit -no_init -threads 2 $(CURDIR)/scripts/handoff_lef.tcl > $(HANDOFF)/logs/check_lef.log 2>&1; lef=$$?; \
	PRU_HANDOFF=$(CURDIR)/$(HANDOFF) sta -no_init -no_splash -exit $(CURDIR)/scripts/handoff_sta.tcl \
	  > $(HANDOFF)/logs/check_liberty.log 2>&1; liberty=$$?; \
	klayout -b -r $(CURDIR)/scripts/handoff_gds.py -rd views=$(CURDIR)/$(HANDOFF) > $(HANDOFF)/logs/check_gds.log 2>&1; gds=$$?; \
	sdc=0; for mode in func shift; do for corner in slow fast; do \
	  $(call handoff_sdc_check,$(HANDOFF),$$mode,$$corner) > $(HANDOFF)/logs/check_sdc_$${mode}_$$corner.log 2>&1 || sdc=1; \
	done; done; \
	for check in lef liberty gds sdc_func_slow sdc_func_fast sdc_shift_slow sdc_shift_fast; do \
	  grep -v -E '^(\[|OpenROAD|Features|This program|Components|License|Warning|SDC (PASS|FAIL)$$)' \
	    $(HANDOFF)/logs/check_$$check.log; \
	done; \
	if [ $$sdc = 0 ]; then echo "SDC PASS"; else echo "SDC FAIL"; fi; \
	test $$lef = 0 -a $$liberty = 0 -a $$gds = 0 -a $$sdc = 0

# The read-back must reject a truncated LEF
handoff-check-case:
	rm -rf $(HANDOFF)_case
	mkdir -p $(HANDOFF)_case
	for view in $(filter-out pru.lef,$(HANDOFF_VIEWS)); do ln -s $(CURDIR)/$(HANDOFF)/$$view $(HANDOFF)_case/$$view; done
	head -c 200000 $(HANDOFF)/pru.lef > $(HANDOFF)_case/pru.lef
	! $(MAKE) --no-print-directory handoff-check HANDOFF=$(HANDOFF)_case > $(HANDOFF)_case/check.log 2>&1
	grep -E '^  miss|^LEF FAIL' $(HANDOFF)_case/check.log
	grep -q '^LIBERTY PASS' $(HANDOFF)_case/check.log
	grep -q '^GDS PASS' $(HANDOFF)_case/check.log
	grep -q '^SDC PASS' $(HANDOFF)_case/check.log

# The SDC read-back must reject a port budget left out (the ingress inputs'
# hold budget at FF, where the worst hold lies) and an SDC without derates
handoff-sdc-case:
	rm -rf $(HANDOFF)_sdc_case
	mkdir -p $(HANDOFF)_sdc_case/logs
	ln -s $(CURDIR)/$(HANDOFF)/pru.v $(CURDIR)/$(HANDOFF)/pru.spef $(HANDOFF)_sdc_case/
	grep -v -x -F 'set_input_delay {*}$$core -min 0 $$ingress_inputs' $(HANDOFF)/pru_func_fast.sdc \
	  > $(HANDOFF)_sdc_case/pru_func_fast.sdc
	test $$(wc -l < $(HANDOFF)_sdc_case/pru_func_fast.sdc) = $$(($$(wc -l < $(HANDOFF)/pru_func_fast.sdc) - 1))
	! $(call handoff_sdc_check,$(HANDOFF)_sdc_case,func,fast) > $(HANDOFF)_sdc_case/check.log 2>&1
	grep -E '^  (miss|not in)' $(HANDOFF)_sdc_case/check.log
	grep -q '^SDC FAIL' $(HANDOFF)_sdc_case/check.log
	grep -v '^set_timing_derate' $(HANDOFF)/pru_func_slow.sdc > $(HANDOFF)_sdc_case/pru_func_slow.sdc
	! cmp -s $(HANDOFF)/pru_func_slow.sdc $(HANDOFF)_sdc_case/pru_func_slow.sdc
	! $(call handoff_sdc_check,$(HANDOFF)_sdc_case,func,slow) > $(HANDOFF)_sdc_case/check_derate.log 2>&1
	grep -E '^  miss|^func SS' $(HANDOFF)_sdc_case/check_derate.log
	grep -q '^  miss: worst slack more than' $(HANDOFF)_sdc_case/check_derate.log
