# Function checks of the sign-off command and the project's own checks on the bench output

SIGNOFF_THREADS ?= 4
SIGNOFF_OUT := build/signoff

.PHONY: bench verify transcripts latency-check latency-check-case ci ci-function ci-flow

bench:
	signoff run signoff/pru.toml --only lock,design,bench -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/bench

# Bench, coverage and mutants, as CI runs them, then the link tally of the eight phase runs
verify:
	signoff run signoff/pru.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) \
	  --out $(SIGNOFF_OUT)/verify; status=$$?; \
	  python3 scripts/phase_table.py --rtl $(SIGNOFF_OUT)/verify/bench && test $$status -eq 0

# Every bench log against the Python reference model, and the bad case that must fail
transcripts:
	python3 scripts/check_transcript.py $(SIGNOFF_OUT)/verify/bench/run.*.log
	python3 scripts/check_transcript.py tests/cases/transcript_good.log
	! python3 scripts/check_transcript.py tests/cases/transcript_reordered.log > build/transcript_bad.log 2>&1

# Header-buffer read to first egress beat without contention, at most 7 cycles. A top around the bench
# looks at the header buffer's read, which the sign-off bench may not do.
LATENCY_OUT := build/latency
LATENCY_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
LATENCY_SOURCES = $(wildcard tb/models/*.v) $(LATENCY_RTL) tb/pru_tb_pkg.sv tb/pru_tb.sv tb/pru_latency_tb.sv
LATENCY_RUN = $(LATENCY_OUT)/obj/latency +verilator+seed+1 +test=latency +period_ns=0.941

$(LATENCY_OUT)/obj/latency: $(LATENCY_SOURCES)
	mkdir -p $(LATENCY_OUT)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(SIGNOFF_THREADS) \
	  --x-initial unique --x-assign unique --top-module pru_latency_tb --Mdir $(LATENCY_OUT)/obj -o latency \
	  $(LATENCY_SOURCES) > $(LATENCY_OUT)/build.log 2>&1 || { tail -20 $(LATENCY_OUT)/build.log; exit 1; }

latency-check: $(LATENCY_OUT)/obj/latency
	$(LATENCY_RUN) > $(LATENCY_OUT)/latency.log 2>&1; status=$$?; grep "^LATENCY" $(LATENCY_OUT)/latency.log; \
	  test $$status -eq 0 && grep -q "^BENCH PASS" $(LATENCY_OUT)/latency.log && \
	  ! grep -q "BENCH FAIL" $(LATENCY_OUT)/latency.log && grep -q "^LATENCY PASS" $(LATENCY_OUT)/latency.log

# A bound of one cycle less than measured must fail
latency-check-case: latency-check
	bound=$$(sed -n 's/^LATENCY PASS .* longest \([0-9]*\) cycles.*/\1/p' $(LATENCY_OUT)/latency.log); \
	  test -n "$$bound" && { $(LATENCY_RUN) +latency_bound=$$((bound - 1)) > $(LATENCY_OUT)/latency_case.log 2>&1; true; } && \
	  grep "^LATENCY [PF]" $(LATENCY_OUT)/latency_case.log && grep -q "^LATENCY FAIL" $(LATENCY_OUT)/latency_case.log && \
	  grep -q "^BENCH FAIL" $(LATENCY_OUT)/latency_case.log

# CI runs the function checks in order on three threads beside the flow on
# four, then the flow's checks side by side, within seven threads in all
ci:
	$(MAKE) -k -j 2 ci-function ci-flow

ci-function:
	$(MAKE) -k -j 1 SIGNOFF_THREADS=3 REGS_TIMING_THREADS=3 verify transcripts latency-check latency-check-case \
	  reset-x reset-x-case reset-test-mode reset-test-mode-case reset-loads reset-loads-case regs-timing regs-timing-case

ci-flow:
	$(MAKE) -k -j 4 -O FLOW_THREADS=4 flow-ci

# Link tally of the eight phase runs, each forwarded clock at every eighth of the period
.PHONY: phase-check phase-gates phase-table phase-case

phase-check:
	python3 scripts/phase_table.py --rtl $(SIGNOFF_OUT)/verify/bench

# Phase runs on a gate-level netlist, cells from the kit's Liberty and no delays
PHASE_OUT := build/phase
PHASE_RUNS := 0 1 2 3 4 5 6 7
PHASE_NETLIST ?= build/flow/results/asap7/pru/base/6_final.v
PHASE_GATE_LOGS = $(foreach run,$(PHASE_RUNS),$(PHASE_OUT)/gates/phase$(run).log)

# The clock tree sizes and clones the clock gates (ICGx1 to ICGx5 in R, L and
# SL), which Liberty leaves without a model: each wraps the RTL's ICGx1 model
PHASE_ICGS = $(filter-out ICGx1_ASAP7_75t_R,$(foreach size,1 2 3 4 5,$(foreach vt,R L SL,ICGx$(size)_ASAP7_75t_$(vt))))

$(PHASE_OUT)/gates/icg_sizes.v:
	mkdir -p $(@D)
	echo "// Written by mk/bench.mk: clock gate sizes as wrappers of ICGx1_ASAP7_75t_R" > $@
	for cell in $(PHASE_ICGS); do \
	  printf 'module %s (input CLK, input ENA, input SE, output GCLK);\n  ICGx1_ASAP7_75t_R gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n' $$cell >> $@; \
	done

$(PHASE_OUT)/gates/obj/bench: $(PHASE_NETLIST) tb/pru_tb_pkg.sv tb/pru_tb.sv $(wildcard tb/models/*.v) $(PHASE_OUT)/gates/icg_sizes.v
	$(MAKE) --no-print-directory $(CHECKS_SIM)/asap7_cells.v
	mkdir -p $(PHASE_OUT)/gates
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 2 -CFLAGS -O1 \
	  --output-split-cfuncs 1000 --x-initial unique --x-assign unique --top-module pru_tb --Mdir $(@D) -o bench \
	  $(CHECKS_SIM)/asap7_cells.v $(wildcard tb/models/*.v) $(PHASE_OUT)/gates/icg_sizes.v $(PHASE_NETLIST) \
	  tb/pru_tb_pkg.sv tb/pru_tb.sv \
	  > $(PHASE_OUT)/gates/build.log 2>&1 || { tail -20 $(PHASE_OUT)/gates/build.log; exit 1; }
	echo "$(abspath $(PHASE_NETLIST))" > $(PHASE_OUT)/gates/netlist.txt

# A failing run still leaves its log for the table
$(PHASE_OUT)/gates/phase%.log: $(PHASE_OUT)/gates/obj/bench
	-$< +verilator+seed+1 +verilator+rand+reset+2 +test=phase +phase=$* $(PHASE_GATE_ARGS) +period_ns=0.941 > $@ 2>&1

phase-gates: $(PHASE_GATE_LOGS)
	python3 scripts/phase_table.py --gates $(PHASE_OUT)/gates

# The table of runs/phase.rst from make verify's logs and the gate-level logs
PHASE_NETLIST_NAME ?= the flow's final netlist
phase-table:
	python3 scripts/phase_table.py --rtl $(SIGNOFF_OUT)/verify/bench --gates $(PHASE_OUT)/gates \
	  --gates-run "$(PHASE_NETLIST_NAME)" --case $(PHASE_OUT)/case --write runs/phase.rst

# One header word that never reaches the pins must fail the run and the tally
PHASE_CASE_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

$(PHASE_OUT)/case/obj/bench: $(PHASE_CASE_RTL) tb/pru_tb_pkg.sv tb/pru_tb.sv $(wildcard tb/models/*.v)
	mkdir -p $(PHASE_OUT)/case
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 2 --x-initial unique \
	  --x-assign unique --top-module pru_tb --Mdir $(@D) -o bench $(wildcard tb/models/*.v) $(PHASE_CASE_RTL) \
	  tb/pru_tb_pkg.sv tb/pru_tb.sv > $(PHASE_OUT)/case/build.log 2>&1 || { tail -20 $(PHASE_OUT)/case/build.log; exit 1; }

phase-case: $(PHASE_OUT)/case/obj/bench
	$< +verilator+seed+1 +test=phase +phase=0 +drop_header=200 +period_ns=0.941 \
	  > $(PHASE_OUT)/case/phase0.log 2>&1
	grep "^LINK" $(PHASE_OUT)/case/phase0.log
	grep -q "^BENCH FAIL" $(PHASE_OUT)/case/phase0.log
	! python3 scripts/phase_table.py --rtl $(PHASE_OUT)/case --runs 0 > $(PHASE_OUT)/case/table.log 2>&1
	cat $(PHASE_OUT)/case/table.log
	grep -q "lost=1 " $(PHASE_OUT)/case/phase0.log
