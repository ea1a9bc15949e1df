# Hand-off views of the routed block: GDS, LEF, Liberty at SS and FF,
# netlist, SPEF, constraints and the header link pin order

HANDOFF := build/handoff

.PHONY: handoff

handoff: $(FINAL_ODB) $(FLOW_VARS)
	mkdir -p $(HANDOFF)
	cp $(FLOW_RESULTS)/6_final.gds $(HANDOFF)/pru.gds
	cp $(FLOW_RESULTS)/6_final.v $(HANDOFF)/pru.v
	cp $(FLOW_RESULTS)/6_final.spef $(HANDOFF)/pru.spef
	cp constraints/pru_func.sdc constraints/pru_shift.sdc $(HANDOFF)/
	for view in lef slow fast; do \
	  $(FLOW_SESSION) env PRU_ROOT=$(CURDIR) PRU_HANDOFF=$(CURDIR)/$(HANDOFF) PRU_HANDOFF_CORNER=$$view \
	    openroad -exit -no_init $(CURDIR)/flow/handoff.tcl > $(HANDOFF)/$$view.log 2>&1 || exit 1; \
	done
	$(FLOW_SESSION) openroad -python -exit $(CURDIR)/scripts/pin_order.py $(CURDIR)/$(FINAL_ODB) \
	  > $(HANDOFF)/header_pins.csv
