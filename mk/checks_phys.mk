# Clock trees, header link capture and layout targets of the routed block

ODB ?= build/flow/results/asap7/pru/base/6_final.odb

# Extracted parasitics per corner, by default the SPEF beside the database if
# the flow wrote one. Without it the checks estimate them.
SPEF_SS ?= $(wildcard $(basename $(ODB)).spef)
SPEF_FF ?= $(wildcard $(basename $(ODB)).spef)
PHYS_VARS ?= build/flow/objects/asap7/pru/base/vars.sh
PHYS_SDC ?= constraints/pru_func.sdc
PHYS_OUT := build/checks_phys
FLOW_HOME ?= /opt/orfs/flow

# Each check runs in the flow's environment, one OpenROAD session per corner.
# The two corners run side by side on one thread each.
PHYS_SESSION = bash -c 'test -r $(abspath $(PHYS_VARS)) || { echo "  miss: $(PHYS_VARS) is missing (make vars in the flow)"; exit 1; }; \
  cd $(FLOW_HOME) && source $(abspath $(PHYS_VARS)) && export PRU_ROOT=$(CURDIR) && "$$@"' --

# $(call phys_corner,SCRIPT,DATABASE,SDC,CORNER,SPEF)
phys_corner = CHECK_ODB=$(abspath $(2)) CHECK_SDC=$(abspath $(3)) CHECK_CORNER=$(4) CHECK_SPEF=$(if $(5),$(abspath $(5))) \
  $(PHYS_SESSION) openroad -exit -no_init -threads 1 $(CURDIR)/scripts/$(1)

# $(call phys_verdict,LOG,NAME)
phys_verdict = $$(grep -E -o '^$(2) (PASS|FAIL)' $(1) | tail -1 | grep -o -E 'PASS|FAIL' || echo "no verdict")

# $(call phys_both,SCRIPT,NAME,LOG,DATABASE,SDC)
define phys_both
	@mkdir -p $(PHYS_OUT)
	@$(call phys_corner,$(1),$(4),$(5),SS,$(SPEF_SS)) > $(PHYS_OUT)/$(3)_ss.log 2>&1 & slow=$$!; \
	$(call phys_corner,$(1),$(4),$(5),FF,$(SPEF_FF)) > $(PHYS_OUT)/$(3)_ff.log 2>&1; fast=$$?; \
	wait $$slow; slow=$$?; \
	echo "$(3): $(4) SS $(call phys_verdict,$(PHYS_OUT)/$(3)_ss.log,$(2)), FF $(call phys_verdict,$(PHYS_OUT)/$(3)_ff.log,$(2))" \
	  | tee $(PHYS_OUT)/$(3).txt; \
	grep -h -E '^(core_clk|rx_fclk|reg_clk|cluster|  miss)' $(PHYS_OUT)/$(3)_ss.log $(PHYS_OUT)/$(3)_ff.log; \
	test $$slow = 0 -a $$fast = 0
endef

.PHONY: clock-report capture-report layout-check rx-arrival-report core-reset-path clock-report-case capture-report-case layout-check-case checks-phys

# Insertion and skew of every tree at SS and FF
clock-report:
	$(call phys_both,check_clocks.tcl,CLOCKS,clocks,$(ODB),$(PHYS_SDC))

# Capture flops, spread, insertion and slack of each header link cluster at SS and FF
capture-report:
	$(call phys_both,check_capture.tcl,CAPTURE,capture,$(ODB),$(PHYS_SDC))

# SLVT share, routing layers, M7 reservation and pins
layout-check:
	@mkdir -p $(PHYS_OUT)
	@openroad -python -exit $(CURDIR)/scripts/check_layout.py $(abspath $(ODB)) > $(PHYS_OUT)/layout.log 2>&1; status=$$?; \
	echo "layout: $(ODB) $(call phys_verdict,$(PHYS_OUT)/layout.log,LAYOUT)" | tee $(PHYS_OUT)/layout.txt; \
	grep -E '^  ' $(PHYS_OUT)/layout.log; \
	exit $$status

# Forwarded-clock sink arrivals against each tree's mean, at SS and FF (a report)
rx-arrival-report:
	@mkdir -p $(PHYS_OUT)
	@$(call phys_corner,report_rx_arrival.tcl,$(ODB),$(PHYS_SDC),SS,$(SPEF_SS)) > $(PHYS_OUT)/rx_arrival_ss.log 2>&1
	@$(call phys_corner,report_rx_arrival.tcl,$(ODB),$(PHYS_SDC),FF,$(SPEF_FF)) > $(PHYS_OUT)/rx_arrival_ff.log 2>&1
	@grep -h -E '^rx_fclk' $(PHYS_OUT)/rx_arrival_ss.log $(PHYS_OUT)/rx_arrival_ff.log

# Fall of core_rst_n to the register port's first core reset stage, and reg_clk at that stage, at SS and FF (a report)
core-reset-path:
	@mkdir -p $(PHYS_OUT)
	@$(call phys_corner,report_core_reset_path.tcl,$(ODB),$(PHYS_SDC),SS,$(SPEF_SS)) > $(PHYS_OUT)/core_reset_path_ss.log 2>&1 & \
	  slow=$$!; $(call phys_corner,report_core_reset_path.tcl,$(ODB),$(PHYS_SDC),FF,$(SPEF_FF)) \
	  > $(PHYS_OUT)/core_reset_path_ff.log 2>&1; fast=$$?; wait $$slow; slow=$$?; \
	  for corner in ss ff; do grep -h -E '(data arrival time|stage1.*/CLK|^Path Type|  miss)' \
	    $(PHYS_OUT)/core_reset_path_$$corner.log | sed "s/^/$$corner /"; done; \
	  grep -q "^CORE_RESET_PATH DONE" $(PHYS_OUT)/core_reset_path_ss.log && \
	  grep -q "^CORE_RESET_PATH DONE" $(PHYS_OUT)/core_reset_path_ff.log && test $$slow = 0 -a $$fast = 0

checks-phys: clock-report capture-report layout-check

# Each check must fail on a copy of the database or SDC with a known fault.
# The SS corner is enough to see it. The altered database has no SPEF of its
# own, so its parasitics are estimated.
clock-report-case:
	@mkdir -p $(PHYS_OUT)
	CASE_SOURCE=$(abspath $(ODB)) CASE_TARGET=$(abspath $(PHYS_OUT))/phys_clock_sinks.odb \
	  $(PHYS_SESSION) openroad -exit -no_init $(CURDIR)/tests/cases/phys_clock_sinks.tcl > $(PHYS_OUT)/phys_clock_sinks.log 2>&1
	! $(call phys_corner,check_clocks.tcl,$(PHYS_OUT)/phys_clock_sinks.odb,$(PHYS_SDC),SS) > $(PHYS_OUT)/clocks_case.log 2>&1
	grep -q '^CLOCKS FAIL' $(PHYS_OUT)/clocks_case.log
	grep -E 'miss: core_clk reaches 23 of the 24 SRAM clock pins' $(PHYS_OUT)/clocks_case.log
	grep -E 'miss: core_clk skew .* latest .*g_bank[^.]*0[^.]*\.g_slice[^.]*0[^.]*\.u_ram\.u_macro' $(PHYS_OUT)/clocks_case.log

capture-report-case:
	@mkdir -p $(PHYS_OUT)
	python3 tests/cases/phys_narrow_window.py $(PHYS_SDC) $(PHYS_OUT)/phys_narrow_window.sdc
	! $(call phys_corner,check_capture.tcl,$(ODB),$(PHYS_OUT)/phys_narrow_window.sdc,SS,$(SPEF_SS)) > $(PHYS_OUT)/capture_case.log 2>&1
	grep -q '^CAPTURE FAIL' $(PHYS_OUT)/capture_case.log
	grep -E 'miss: cluster [0-3] setup slack -' $(PHYS_OUT)/capture_case.log

layout-check-case:
	@mkdir -p $(PHYS_OUT)
	openroad -python -exit $(CURDIR)/tests/cases/phys_bad_layout.py $(abspath $(ODB)) $(abspath $(PHYS_OUT))/phys_bad_layout.odb \
	  > $(PHYS_OUT)/phys_bad_layout.log 2>&1
	! openroad -python -exit $(CURDIR)/scripts/check_layout.py $(abspath $(PHYS_OUT))/phys_bad_layout.odb > $(PHYS_OUT)/layout_case.log 2>&1
	grep -q '^LAYOUT FAIL' $(PHYS_OUT)/layout_case.log
	grep -E 'miss: hdr2_data\[5\] is on the east edge' $(PHYS_OUT)/layout_case.log
	grep -E 'miss: cluster 1 header link pins out of order' $(PHYS_OUT)/layout_case.log
	grep -E 'miss: .* signal shapes in the reserved M7 stripes' $(PHYS_OUT)/layout_case.log
