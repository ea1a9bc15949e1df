# Timing simulation of the register block through a core reset (yosys, sta, Icarus)

REGS_TIMING := build/regs_timing
REGS_TIMING_THREADS ?= 4
REGS_TIMING_GROUPS = AO INVBUF OA SIMPLE SEQ
REGS_TIMING_LIBERTY = $(foreach group,$(REGS_TIMING_GROUPS), \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_RVT_TT_nldm_*.lib*))
REGS_TIMING_MODELS = $(foreach group,$(REGS_TIMING_GROUPS), \
  $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_$(group)_RVT_TT_*.v))
REGS_TIMING_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# The case builds release 1.1's register block in its own folder
REGS_TIMING_CASE_REGS = tests/cases/regs_timing_pru_regs_rel1_1.sv
regs_timing_regs = $(if $(filter case,$1),$(REGS_TIMING_CASE_REGS),rtl/pru_regs.sv)
REGS_TIMING_SOURCES = rtl/pru_pkg.sv rtl/pru_sync.sv rtl/pru_reset_sync.sv rtl/pru_regs.sv $(REGS_TIMING_CASE_REGS) \
  tb/regs_timing/regs_timing_top.sv scripts/regs_timing_synth.tcl

.PHONY: regs-timing regs-timing-case
.PRECIOUS: $(REGS_TIMING)/%/regs_timing_top.v

$(REGS_TIMING)/%/regs_timing_top.v: $(REGS_TIMING_SOURCES)
	test $(words $(REGS_TIMING_LIBERTY)) -eq 5
	mkdir -p $(@D)
	REGS_TIMING_LIBERTY="$(REGS_TIMING_LIBERTY)" REGS_TIMING_DONT_USE="$(REGS_TIMING_DONT_USE)" \
	  REGS_TIMING_SOURCES="rtl/pru_pkg.sv rtl/pru_sync.sv rtl/pru_reset_sync.sv $(call regs_timing_regs,$*) \
	  tb/regs_timing/regs_timing_top.sv" REGS_TIMING_NETLIST=$@.tmp \
	  yosys -q -l $(@D)/synth.log -c scripts/regs_timing_synth.tcl > /dev/null
	mv $@.tmp $@

$(REGS_TIMING)/%/regs_timing_top.sdf: $(REGS_TIMING)/%/regs_timing_top.v scripts/regs_timing_sdf.tcl scripts/regs_timing_sdf.py
	REGS_TIMING_LIBERTY="$(REGS_TIMING_LIBERTY)" REGS_TIMING_NETLIST=$< REGS_TIMING_SDF=$(@D)/sta.sdf \
	  sta -no_init -exit scripts/regs_timing_sdf.tcl > $(@D)/sta.log 2>&1 || { tail -20 $(@D)/sta.log; exit 1; }
	grep -q "data arrival time" $(@D)/sta.log
	python3 scripts/regs_timing_sdf.py $(@D)/sta.sdf $< $@

# The kit's models at 1 fs precision, which the SDF delays need, and in ps,
# the unit that Icarus gives the values of an SDF file with any TIMESCALE
$(REGS_TIMING)/cells.v: $(REGS_TIMING_MODELS)
	test $(words $(REGS_TIMING_MODELS)) -eq 5
	mkdir -p $(@D)
	sed 's#^`timescale .*#`timescale 1ps/1fs#' $(REGS_TIMING_MODELS) > $@.tmp
	mv $@.tmp $@

# Icarus warns of every timing check it skips and of the kit's ifnone edge
# paths; any other message fails the build
$(REGS_TIMING)/%/regs_timing.vvp: $(REGS_TIMING)/%/regs_timing_top.v $(REGS_TIMING)/cells.v \
  tb/regs_timing/regs_timing_tb.sv rtl/pru_pkg.sv
	iverilog -g2012 -gspecify -Tmax -s regs_timing_tb -o $@.tmp rtl/pru_pkg.sv tb/regs_timing/regs_timing_tb.sv \
	  $(REGS_TIMING)/$*/regs_timing_top.v $(REGS_TIMING)/cells.v > $(@D)/compile.log 2>&1 \
	  || { grep -v "Timing checks are not supported" $(@D)/compile.log | head -20; exit 1; }
	! grep -v "Timing checks are not supported\|sorry: ifnone with an edge-sensitive path" $(@D)/compile.log
	mv $@.tmp $@

regs-timing: $(REGS_TIMING)/current/regs_timing.vvp $(REGS_TIMING)/current/regs_timing_top.sdf
	python3 scripts/regs_timing.py $(REGS_TIMING)/current --threads $(REGS_TIMING_THREADS) \
	  > $(REGS_TIMING)/current/regs_timing.log 2>&1; status=$$?; \
	  cat $(REGS_TIMING)/current/regs_timing.log; test $$status -eq 0 && grep -q "^REGS TIMING PASS" $(REGS_TIMING)/current/regs_timing.log

# Release 1.1's register port must fail for a hang or an access without one
# outcome, on a netlist whose annotation took
regs-timing-case: $(REGS_TIMING)/case/regs_timing.vvp $(REGS_TIMING)/case/regs_timing_top.sdf
	! python3 scripts/regs_timing.py $(REGS_TIMING)/case --threads $(REGS_TIMING_THREADS) \
	  > $(REGS_TIMING)/case/regs_timing.log 2>&1
	cat $(REGS_TIMING)/case/regs_timing.log
	grep -q "^REGS TIMING CHECK annotation PASS" $(REGS_TIMING)/case/regs_timing.log
	grep -q "^REGS TIMING CHECK hang FAIL\|^REGS TIMING CHECK outcome FAIL" $(REGS_TIMING)/case/regs_timing.log
	grep -q "^REGS TIMING FAIL" $(REGS_TIMING)/case/regs_timing.log
