# Scan shift simulation of a gate-level netlist and the four-state reset check of the RTL

CHECKS_SIM := build/checks_sim
NETLIST ?= build/flow/results/asap7/pru/base/6_final.v
SCAN_SIMULATOR ?= verilator
SCAN_THREADS ?= 2

.PHONY: scan-shift scan-shift-case reset-x reset-x-case reset-test-mode reset-test-mode-case reset-loads reset-loads-case reset-cross \
  reset-cross-case

# Cell models from the kit's Liberty, one flavor set at the slow corner. The
# integrated clock gate has no function there and comes from tb/scan.
SCAN_LIBERTY = $(foreach group,AO OA INVBUF SIMPLE SEQ,$(foreach flavor,LVT RVT SLVT, \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_*.lib*)))

SCAN_READ = $(foreach lib,$(SCAN_LIBERTY),read_liberty -ignore_miss_func $(lib);)

$(CHECKS_SIM)/asap7_cells.v:
	test $(words $(SCAN_LIBERTY)) -eq 15
	mkdir -p $(@D)
	yosys -q -l $(CHECKS_SIM)/asap7_cells.log -p "$(SCAN_READ) write_verilog -noattr $@.tmp"
	mv $@.tmp $@

scan-shift: $(CHECKS_SIM)/asap7_cells.v
	python3 scripts/scan_shift.py $(NETLIST) --cells $< --work $(CHECKS_SIM)/scan \
	  --simulator $(SCAN_SIMULATOR) --threads $(SCAN_THREADS)

# One SI pin moved onto a functional net must fail the shift
scan-shift-case: $(CHECKS_SIM)/asap7_cells.v
	python3 tests/cases/scan_break_chain.py $(NETLIST) $(CHECKS_SIM)/scan_broken.v
	! python3 scripts/scan_shift.py $(CHECKS_SIM)/scan_broken.v --cells $< --work $(CHECKS_SIM)/scan_case \
	  --simulator $(SCAN_SIMULATOR) --threads $(SCAN_THREADS) > $(CHECKS_SIM)/scan_case.log 2>&1
	cat $(CHECKS_SIM)/scan_case.log
	grep -q "FAIL.*shift .* wrong" $(CHECKS_SIM)/scan_case.log
	grep -q "^SCAN SHIFT FAIL" $(CHECKS_SIM)/scan_case.log

# Four-state simulation of the RTL through each reset (Icarus)
RESET_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
RESET_BENCH = $(wildcard tb/models/fakeram*.v) tb/models/ICGx1_ASAP7_75t_R.v tb/reset/reset_x_tb.sv
RESET_ICARUS = iverilog -g2012 -gsupported-assertions -s reset_x_tb

reset-x:
	mkdir -p $(CHECKS_SIM)/reset
	$(RESET_ICARUS) -o $(CHECKS_SIM)/reset/reset_x.vvp $(RESET_RTL) $(RESET_BENCH) > $(CHECKS_SIM)/reset/compile.log 2>&1 \
	  || { grep -v "constant selects" $(CHECKS_SIM)/reset/compile.log; echo "RESET X FAIL"; exit 1; }
	vvp -n $(CHECKS_SIM)/reset/reset_x.vvp > $(CHECKS_SIM)/reset/reset_x.log 2>&1; status=$$?; \
	  cat $(CHECKS_SIM)/reset/reset_x.log; test $$status -eq 0 && grep -q "^RESET X PASS" $(CHECKS_SIM)/reset/reset_x.log

# The egress skid buffer without the reset of egr_valid must fail
reset-x-case:
	mkdir -p $(CHECKS_SIM)/reset_case
	sed -f tests/cases/reset_egress_valid.sed rtl/pru_egress_skid.sv > $(CHECKS_SIM)/reset_case/pru_egress_skid.sv
	! cmp -s rtl/pru_egress_skid.sv $(CHECKS_SIM)/reset_case/pru_egress_skid.sv
	$(RESET_ICARUS) -o $(CHECKS_SIM)/reset_case/reset_x.vvp \
	  $(subst rtl/pru_egress_skid.sv,$(CHECKS_SIM)/reset_case/pru_egress_skid.sv,$(RESET_RTL)) $(RESET_BENCH) \
	  > $(CHECKS_SIM)/reset_case/compile.log 2>&1 || { grep -v "constant selects" $(CHECKS_SIM)/reset_case/compile.log; exit 1; }
	! vvp -n $(CHECKS_SIM)/reset_case/reset_x.vvp > $(CHECKS_SIM)/reset_case/reset_x.log 2>&1
	cat $(CHECKS_SIM)/reset_case/reset_x.log
	grep -q "^RESET X FAIL" $(CHECKS_SIM)/reset_case/reset_x.log

# Every reset input asserted with test_mode high, judged at the seven synchronizers (Icarus)
RESET_TEST_MODE_BENCH = $(wildcard tb/models/fakeram*.v) tb/models/ICGx1_ASAP7_75t_R.v tb/reset/reset_test_mode_tb.sv
RESET_TEST_MODE_ICARUS = iverilog -g2012 -gsupported-assertions -s reset_test_mode_tb

reset-test-mode:
	mkdir -p $(CHECKS_SIM)/test_mode
	$(RESET_TEST_MODE_ICARUS) -o $(CHECKS_SIM)/test_mode/test_mode.vvp $(RESET_RTL) $(RESET_TEST_MODE_BENCH) \
	  > $(CHECKS_SIM)/test_mode/compile.log 2>&1 \
	  || { grep -v "constant selects" $(CHECKS_SIM)/test_mode/compile.log; echo "RESET TEST MODE FAIL"; exit 1; }
	vvp -n $(CHECKS_SIM)/test_mode/test_mode.vvp > $(CHECKS_SIM)/test_mode/test_mode.log 2>&1; status=$$?; \
	  grep "^RESET TEST MODE" $(CHECKS_SIM)/test_mode/test_mode.log; \
	  test $$status -eq 0 && grep -q "^RESET TEST MODE PASS" $(CHECKS_SIM)/test_mode/test_mode.log

# Cluster 3's synchronizer without test_mode must fail its own held check and only that one
reset-test-mode-case:
	mkdir -p $(CHECKS_SIM)/test_mode_case
	sed -f tests/cases/reset_test_mode_hold.sed rtl/pru.sv > $(CHECKS_SIM)/test_mode_case/pru.sv
	! cmp -s rtl/pru.sv $(CHECKS_SIM)/test_mode_case/pru.sv
	$(RESET_TEST_MODE_ICARUS) -o $(CHECKS_SIM)/test_mode_case/test_mode.vvp \
	  $(subst rtl/pru.sv,$(CHECKS_SIM)/test_mode_case/pru.sv,$(RESET_RTL)) $(RESET_TEST_MODE_BENCH) \
	  > $(CHECKS_SIM)/test_mode_case/compile.log 2>&1 \
	  || { grep -v "constant selects" $(CHECKS_SIM)/test_mode_case/compile.log; exit 1; }
	! vvp -n $(CHECKS_SIM)/test_mode_case/test_mode.vvp > $(CHECKS_SIM)/test_mode_case/test_mode.log 2>&1
	grep "^RESET TEST MODE" $(CHECKS_SIM)/test_mode_case/test_mode.log
	grep -q "^RESET TEST MODE CHECK held.rx_rst_n_sync3 FAIL" $(CHECKS_SIM)/test_mode_case/test_mode.log
	test $$(grep -c "^RESET TEST MODE CHECK held\..* FAIL" $(CHECKS_SIM)/test_mode_case/test_mode.log) -eq 1
	grep -q "^RESET TEST MODE FAIL" $(CHECKS_SIM)/test_mode_case/test_mode.log

# Reset and crossing tests, run through the top-level bench under Verilator.
# A name with a number starts from a random state with that seed.
RESET_CROSS_OUT := $(CHECKS_SIM)/reset_cross
RESET_CROSS_SOURCES = $(wildcard tb/models/*.v) $(RESET_RTL) tb/pru_tb_pkg.sv tb/pru_tb.sv tb/reset/reset_cross_tb.sv
RESET_CROSS_TESTS = alone ports fifo_rx fifo_core clear_rx clear_core register minimum.1 minimum.2 minimum.3
RESET_CROSS_VERILATOR = verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  -j $(SCAN_THREADS) --x-initial unique --x-assign unique --top-module reset_cross_tb

$(RESET_CROSS_OUT)/obj/reset_cross: $(RESET_CROSS_SOURCES)
	mkdir -p $(RESET_CROSS_OUT)
	$(RESET_CROSS_VERILATOR) --Mdir $(RESET_CROSS_OUT)/obj -o reset_cross $(RESET_CROSS_SOURCES) \
	  > $(RESET_CROSS_OUT)/build.log 2>&1 || { tail -20 $(RESET_CROSS_OUT)/build.log; exit 1; }

# A run passes on BENCH PASS with every RESET CHECK line passing
RESET_CROSS_JUDGE = grep "^RESET CHECK\|^RESET PORTS\|^BENCH" $(1); test $$status -eq 0 && grep -q "^BENCH PASS" $(1) && \
  ! grep -q "BENCH FAIL\|^RESET CHECK .* FAIL" $(1)

reset-cross-%: $(RESET_CROSS_OUT)/obj/reset_cross
	name=$*; case $$name in *.*) start="+verilator+rand+reset+2 +verilator+seed+$${name##*.}";; \
	  *) start="+verilator+seed+1";; esac; \
	  $< +test=external +reset_test=$${name%%.*} $$start +period_ns=0.941 > $(RESET_CROSS_OUT)/$*.log 2>&1; status=$$?; \
	  $(call RESET_CROSS_JUDGE,$(RESET_CROSS_OUT)/$*.log)

reset-cross: $(addprefix reset-cross-,$(RESET_CROSS_TESTS))

# ing_ready without the reset of its flop in the ingress buffer and without its core reset gate at the port
# must fail the port check of the alone run. The gate alone would hide the missing flop reset until release.
RESET_CROSS_CASE_SOURCES = $(subst rtl/pru.sv,$(RESET_CROSS_OUT)/case/pru.sv, \
  $(subst rtl/pru_ingress.sv,$(RESET_CROSS_OUT)/case/pru_ingress.sv,$(RESET_CROSS_SOURCES)))

reset-cross-case:
	mkdir -p $(RESET_CROSS_OUT)/case
	sed -f tests/cases/reset_ingress_ready.sed rtl/pru_ingress.sv > $(RESET_CROSS_OUT)/case/pru_ingress.sv
	sed -f tests/cases/reset_ingress_ready.sed rtl/pru.sv > $(RESET_CROSS_OUT)/case/pru.sv
	! cmp -s rtl/pru_ingress.sv $(RESET_CROSS_OUT)/case/pru_ingress.sv
	! cmp -s rtl/pru.sv $(RESET_CROSS_OUT)/case/pru.sv
	$(RESET_CROSS_VERILATOR) --Mdir $(RESET_CROSS_OUT)/case/obj -o reset_cross $(RESET_CROSS_CASE_SOURCES) \
	  > $(RESET_CROSS_OUT)/case/build.log 2>&1 || { tail -20 $(RESET_CROSS_OUT)/case/build.log; exit 1; }
	$(RESET_CROSS_OUT)/case/obj/reset_cross +test=external +reset_test=alone +verilator+seed+1 +period_ns=0.941 \
	  > $(RESET_CROSS_OUT)/case/alone.log 2>&1; true
	grep "^RESET CHECK\|^BENCH" $(RESET_CROSS_OUT)/case/alone.log
	grep -q "^RESET CHECK alone.ports_in_reset FAIL" $(RESET_CROSS_OUT)/case/alone.log
	grep -q "^BENCH FAIL" $(RESET_CROSS_OUT)/case/alone.log

# Flops that a synchronized reset reaches without resetting them, on the flattened RTL (Yosys)
RESET_LOADS_OUT := $(CHECKS_SIM)/reset_loads
RESET_LOADS_MODELS = $(wildcard tb/models/fakeram*.v) tb/models/ICGx1_ASAP7_75t_R.v
RESET_LOADS_YOSYS = proc; flatten; opt_clean; memory_collect; memory_map; opt_dff; opt_clean

reset-loads:
	mkdir -p $(RESET_LOADS_OUT)
	yosys -q -l $(RESET_LOADS_OUT)/yosys.log -p "read_slang --top pru $(RESET_LOADS_MODELS) $(RESET_RTL); \
	  hierarchy -top pru; $(RESET_LOADS_YOSYS); write_json $(RESET_LOADS_OUT)/pru.json"
	python3 scripts/reset_loads.py $(RESET_LOADS_OUT)/pru.json

# Release 1.1's register block, whose port reads the core reset between edges, must fail
reset-loads-case:
	mkdir -p $(RESET_LOADS_OUT)/case
	yosys -q -l $(RESET_LOADS_OUT)/case/yosys.log -p "read_slang --top pru $(RESET_LOADS_MODELS) \
	  $(subst rtl/pru_regs.sv,tests/cases/regs_timing_pru_regs_rel1_1.sv,$(RESET_RTL)); \
	  hierarchy -top pru; $(RESET_LOADS_YOSYS); write_json $(RESET_LOADS_OUT)/case/pru.json"
	! python3 scripts/reset_loads.py $(RESET_LOADS_OUT)/case/pru.json > $(RESET_LOADS_OUT)/case/reset_loads.log
	grep "NOT RESET\|^RESET LOADS FAIL" $(RESET_LOADS_OUT)/case/reset_loads.log
	grep -q "NOT RESET BY IT .*u_regs.port_state" $(RESET_LOADS_OUT)/case/reset_loads.log
