# zunyite-pru

`pru` is the egress packet rebuild unit of a multi-die switch slice. It parks the payload of each packet in a 64 KB
cell memory while the header crosses the die-to-die link to be rewritten, takes the rewritten header back on four
forwarded-clock clusters, and joins header and payload by byte rotation on a 512-bit egress bus to the MAC. It is one flat
ASAP7 block at 1.0625 GHz (SS) with 24 SRAMs.

![routed block](runs/route/final_small.png)

The picture is the routed block of run clean-14 (`runs/route/final.png` at full size): cluster receivers and aligner in
the west band, the header-buffer, link-memory and packet-table macros in the centre, north and south of a channel that
runs straight across the core, the 16 data macros in four slice groups with their channels, and the merge toward the
east edge.

## Targets and results

The sign-off command passes and so do the project's own checks: run clean-14, `make signoff SIGNOFF_RECORD=--record`
in a clean clone beside the locked targets, gave **SIGNOFF PASS** (28 checks pass, none open, none failed) in both
modes at SS, TT and FF, and `runs/signoff.csv` holds its recorded figures (`runs/clean14/signoff.txt`,
`runs/clean14.rst`). Its build started from clean-13's synthesis, floorplan and placement, whose inputs had not
changed, and ran from the clock-tree stage at `f466269` (capture offsets measured on clean-13's own trees); its final
stage and sign-off ran again at `1d72eec` with the threshold-voltage pass that mends the ECO stage's last misses. The
own checks on its database: capture report and clock report pass at SS and FF (`core_clk` skew 46.6 ps at SS and
46.4 at FF; capture 178.3 to 191.1 ps at SS and 121.1 to 136.9 at FF), and scan shift, reset, layout and floorplan
checks pass (`runs/clean14/own_checks.txt`); each own check fails on its bad input (`runs/clean14/cases.txt`). Rows
that name clean-14 come from it; rows that name clean-8 (same RTL `0306ff4`) were not read again; bench figures come
from `make verify` and the same checks inside the sign-off runs.
Two aims of the flow stay open in `signoff/pending`: 10 ps from each end of the capture window (cluster 2's
earliest flop at FF is 1.1 ps over the floor) and a clean router count after the ECO stage's detailed routing.

| target | specification | measured | where |
|---|---|---|---|
| egress rate, packets of 128 B and longer | 1000 beats per 1000 cycles | 1000 | `test=workload`, clean-8 sign-off |
| header-buffer read to first egress beat, no contention | at most 7 cycles | 7 | `make latency-check` |
| header arrival to first egress beat, idle block | at most 24 core cycles (interface) | 15 | `bench_link_latency_cycles`, clean-8 sign-off |
| phase offsets of each forwarded clock | 8, no header lost, duplicated or reordered | 8 runs pass on the RTL and on clean-4's final netlist | `make verify`, `make phase-gates` (`runs/phase.rst`) |
| bench transcripts against the Python reference model | all agree | 12 of 12 | `make transcripts` |
| line and branch coverage | 90% each | 99.56%, 99.37% | clean-8 sign-off |
| mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 95% | clean-8 sign-off, default draw (3 survivors below) |
| gate-level bench on the synthesized and final netlists | every run passes | pass | clean-8 sign-off (`gatesim`) |
| final netlist against the synthesized netlist and the RTL | equal, scan held off | pass, the clock-gate clones proved as enables | clean-8 sign-off (`equiv`, `rtl`) |
| control outputs after each reset, four-state | none unknown | none | `make reset-x`, clean-14 |
| reset and crossing tests | each rule shown by a run | 8 of 10 runs pass, 2 listed misses | `make reset-cross` (interface, Reset and crossing tests) |
| scan shift through all 16 chains | every chain | 16 of 16 | `make scan-shift`, final netlist of clean-14 |
| synthesized cells | about 50,000 (estimate), at most 150,000 | 70,945 (65,429 without buffers and ties) | clean-8 sign-off (`size`); by unit in the plan, Size |
| die area | 78,000 to 78,250 um2 | 78,121 um2 (393.12 x 198.72 um) | clean-8 sign-off (`goals`) |
| standard-cell area, final | 52% utilization at the start | 13,646 um2 | clean-14 sign-off |
| SLVT share | at most 32% of cells | 8.2% (7,227 of 88,322) | `make layout-check`, clean-14 |
| M7 reservation, routing layers | a third of the tracks; signals M2 to M7 | 2,025 of 6,075; signals M2 to M7, supply M1, M2, M5, M8, M9 | `make layout-check`, clean-8 |
| pin sides and header link pin order | west, north, east, south as specified | pass | `make layout-check`, clean-8 |
| core_clk skew, SS / FF | at most 80 ps | 46.6 / 46.4 ps | `make clock-report`, clean-14 |
| core_clk insertion, SS / FF | at most 350 ps | 256.6 to 303.2 / 169.6 to 216.0 ps | `make clock-report`, clean-14 |
| capture flops per cluster, spread | within 25 ps | 4.4 to 10.6 ps (SS), 4.6 to 8.5 ps (FF) | `make capture-report`, clean-14 |
| capture insertion, SS / FF | 120 to 200 ps | 178.3 to 191.1 / 121.1 to 136.9 ps | `make capture-report`, clean-14 |
| capture setup and hold slack against the 120 to 450 ps window | no negative slack | setup 64.4 ps, hold 379.6 ps worst | `make capture-report`, clean-14 |
| setup, func / shift, SS | no negative slack | +9.7 / +385.5 ps | clean-14 sign-off (`slack`) |
| hold, func and shift, TT / FF | no negative slack | +15.4 / +2.3 ps (the ECO stage left -2.1 at FF, the final stage's swaps mended it) | clean-14 sign-off (`slack`) |
| port registers against their clock's mean arrival | within 5% of the period (47.1 ps) | pass, every clock, 32.8 ps at most | clean-8 sign-off (`clocks`) |
| clock-pin slew at TT | at most 60 ps | 44.7 ps worst | clean-8 sign-off (`clocks`) |
| slew, capacitance, Liberty limits | none over | none over | clean-8 sign-off (`electrical`) |
| global routing overflow | none | 0 | clean-7 |
| detailed routing violations | none | 0 in the route stage; 148 in the router's own count after the ECO stage (open); the sign-off's `routing` and `lvs` pass | clean-14 |
| DRC, the flow's KLayout deck | no new marker | none judged, 160 of 800 windows | clean-8 sign-off (`drc`) |
| LVS: pins, ports, opens, shorts, wells | none broken | pass | clean-8 sign-off (`lvs`) |
| static IR drop | at most 3% | 1.17% VDD, 2.34% VSS (16.4 mV) | clean-14 sign-off (`ir`) |
| power on the workload | none set | 149.8 mW | clean-14 sign-off (`power`) |

Capture at the header link, clean-14 (`make capture-report`), against the 120 to 450 ps window of the interface:

| cluster | corner | insertion (ps) | spread (ps) | setup slack (ps) | hold slack (ps) |
|---|---|---|---|---|---|
| 0 | SS | 178.3 to 182.8 | 4.4 | 102.0 | 389.5 |
| 1 | SS | 182.8 to 191.1 | 8.3 | 99.2 | 383.0 |
| 2 | SS | 179.3 to 189.8 | 10.6 | 87.0 | 379.6 |
| 3 | SS | 181.9 to 187.7 | 5.8 | 91.2 | 385.2 |
| 0 | FF | 129.8 to 134.4 | 4.6 | 82.0 | 440.0 |
| 1 | FF | 124.1 to 130.3 | 6.3 | 72.8 | 446.4 |
| 2 | FF | 121.1 to 129.6 | 8.5 | 64.4 | 443.4 |
| 3 | FF | 132.1 to 136.9 | 4.8 | 77.2 | 438.1 |

Every cluster is inside the window at both corners, with every spread within 15 ps and every capture path with slack.
The clock-tree stage aimed them with offsets measured on clean-13's own trees (`f466269`, design review CL-3); the
routed middles came 0.1 to 4.4 ps under the aim, so cluster 2's earliest flop at FF stands 1.1 ps over the floor and
cluster 1's latest at SS 8.9 ps under the ceiling. Clusters 1 and 2 span 67.0 and 68.7 ps from their earliest flop at
FF to their latest at SS, so no aim keeps them 10 ps from both ends (pending).

## Running it

The test command, which CI runs on every landing:

    make ci

It runs the sign-off command's function checks (`signoff run signoff/pru.toml --only lock,design,bench,coverage,mutants`,
with line and branch coverage of at least 90% and the mutant bars), checks every bench transcript against the Python
reference model, and runs the header-buffer read to egress latency check and the four-state reset check, each also shown
failing on a bad input. Beside these it takes the flow through global placement (`make gplace`) and legalizes the result,
which takes seconds, without the resizing and timing repair of `make place`. The placed block is then held to the flow's
checks: unconstrained endpoints, constraints that match nothing, illegal macros or cells, unconnected supplies,
`signoff run --early` on the placed database, the floorplan check with its bad database, and a scan shift through all 16
chains of the placed netlist with a broken chain that must fail. CI keeps within seven threads and takes about 13 minutes
from a clean clone on the earlier machine and 20 to 22 on the present one (1,227 s for `affae18` beside a flow run, 1,281 s
for CI's own run of `95439d8`), where the full placement and its checks in sequence took about 30.

    make signoff

rebuilds the block from the checkout to the routed GDS (`make final`), runs the whole sign-off
(`signoff run signoff/pru.toml`, modes `func` and `shift` at SS, TT and FF), then the project's own checks on the same
database, and each own check once on a bad input. It exits with an error while any check misses. Run it with
`SIGNOFF_RECORD=--record` to renew `runs/signoff.csv`, and from a checkout that has the locked targets beside it so that
the sign-off compares them. From a clean clone (run clean-7, FLOW_THREADS 7 and ROUTE_THREADS 10) it took 2 h 44 min
with the own checks and their bad cases: 23 minutes to the clock trees, 5 for global routing, 53 for the repair ahead
of detailed routing and detailed routing (36.9 GB at its peak), 30 for the ECO stage (39.4 GB), 6 for the final stage,
34 for the sign-off run at eight jobs and about 11 for the own checks. Run again from the ECO stage (clean-8) it took
1 h 21 min. The ECO stage runs ahead of the filler cells: it repairs with extracted parasitics, splits a net that
`repair_design` leaves over its slew limit, and routes the changed nets again; `FLOW_ARGS=PRU_ECO=0` leaves it out.
The final stage then mends what misses are left by threshold-voltage swaps alone, which change no wire
(`flow/eco_vt.tcl`; `FLOW_ARGS=PRU_ECO_VT=0` leaves it out).
`make handoff` writes the hand-off views to `build/handoff/` (GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF,
the stand-alone SDC of each mode at SS and FF, the flow's two SDC files and the header link pin order) and reads each
one back (`make handoff-check`, `runs/handoff.rst`). It needs the sign-off's output in `build/signoff/pru`, which
`make signoff` leaves there.

Other targets: `make bench`, `make verify`, `make model` (the Murphi models, outside CI, needs Debian's `rumur`),
`make synth`, `make floorplan`, `make gplace`, `make place`, `make cts`, `make grt`, `make route`, `make final`,
`make layout-image`, `make route-image`, `make reset-cross`, `make flow-check-case`, `make phase-gates`, and
`python3 scripts/unit_size.py` for the count by unit.

Tools: the installed `signoff` command is the project's sign-off and is needed by `make ci` and `make signoff`. The flow
uses the installed OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, KLayout, Verilator
and Icarus Verilog; the pictures need ImageMagick.

## The project's own checks

These cover what the sign-off command does not measure. Each prints a verdict line, fails where its target is missed or
where something it needs is missing, and has a `-case` target that runs it on a bad input and expects the failure.

| check | target | what it reads |
|---|---|---|
| `make scan-shift` | every chain shifts a pattern through, every scan flop on one chain | a gate-level netlist (`NETLIST=`), Verilator |
| `make reset-x` | no control output unknown after each reset | the RTL, Icarus, four-state |
| `make reset-test-mode` | with `test_mode` high, every synchronized reset stays inactive while each reset input, and all together, is asserted | the RTL, Icarus |
| `make latency-check` | header-buffer read to first egress beat at most 7 cycles without contention | the RTL, Verilator |
| `make transcripts` | bench transcripts agree with the Python reference model | bench logs |
| `make clock-report` | core_clk skew at most 80 ps and insertion at most 350 ps at SS and FF; every tree reported | routed database, SPEF |
| `make capture-report` | per cluster, capture flops within 25 ps, insertion 120 to 200 ps, setup and hold slack against the 120 to 450 ps window, at SS and FF | routed database, SPEF |
| `make layout-check` | SLVT at most 32% of cells, signals on M1 to M7, supply on M8 and M9, a third of the M7 tracks free, pin sides and the header link pin order | routed database |
| `make floorplan-check` | macros in their regions, taps, grid, every macro's M4 pins clear of other macros | placed database |
| `make flow-check` | no unconstrained endpoint, no constraint that matches nothing, no illegal macro or cell, no unconnected supply (`make flow-check-case`, 8 minutes, outside CI) | placed database, SDC |
| `make reset-cross` | each reset alone and together at its minimum length, in mid-traffic and in each cycle of a transfer between clocks; no port accepting a transfer in reset | the RTL, Verilator |
| `make verify` phase table | at eight phase offsets of each forwarded clock, no header word lost, duplicated or reordered (`make phase-case`; `make phase-gates` on a netlist) | bench logs |
| `make handoff-check` | each hand-off view reads back in the tool that integration would use (OpenROAD, OpenSTA, KLayout); each stand-alone SDC, timed flat on the hand-off netlist and SPEF in OpenSTA, gives the sign-off's port delays exactly and its worst setup and hold within 0.5 ps (`make handoff-sdc-case`) | `build/handoff/`, the sign-off's output in `build/signoff/pru` |

Insertion and skew are taken at each corner's nominal delays (the SDC's 5% derates taken out); slacks keep the derates.
The SDC sets no limit on clock slew, so the clock report checks none. `make rx-arrival-report` is a report, not a check:
it gives each forwarded-clock tree's mean sink arrival and its capture flops against it at SS and FF, the measure the
sign-off's clocks level judges port registers by, so that a clock-tree trial can be judged before routing.

## RTL freeze

The RTL is frozen at commit `0306ff4`. A later RTL change needs a reason from a report, a review or a failing test, named
in its commit message.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `pru.sv` is the top |
| `tb/` | the self-checking testbench, the latency and reset benches, the scan shift bench, models of the SRAMs and the clock gate |
| `model/` | the Python reference model and the Murphi models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `scripts/` | flow configuration and stage scripts, scan swap and stitch, clock tree scripts, the own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | interface specification, plan, integration notes, design review, models |
| `runs/` | run table, records, pictures and report excerpts |

## Status

Done: the flow from RTL to the routed GDS, ECO stage and final threshold-voltage pass included, and `make signoff`
to SIGNOFF PASS beside the locked targets with every own check passing (run clean-14), with `runs/signoff.csv`
recorded and the routed picture. In this round (`runs/clean14.rst`, the design review's closure table):

- The capture window closes at both corners: the clock-tree stage aims the column trees of clusters 1 and 2 with
  offsets measured on clean-13's own trees (`f466269`; CL-3), and clusters 1 and 2 end at 191.1 and 189.8 ps at SS
  (clean-13: 213.0 and 210.2).
- The ECO stage's routed result missed setup by 7.46 ps at SS and hold by 2.13 ps at FF in clean-14; the final stage
  now mends such misses by threshold-voltage swaps alone, which change no wire (`flow/eco_vt.tcl`, `03118dc`; CL-17):
  six swaps in clean-14.
- Kept: `core_clk` skew (46.6 ps at SS, 46.4 at FF; CL-14), the outline fixed as figures (78,121 um2), routing with no
  violation in the route stage, the count by unit (plan, Size), the reset and crossing tests, the phase table
  (`runs/phase.rst`, on clean-4's netlist). Clean-13's bad inputs and hand-off views were run and read back after it
  (`runs/clean13/cases.txt`). CI ran in 21 minutes on this machine (`a95ea51`, after clean-14's sign-off).

Open, each with its figure in `signoff/pending`:

- The flow's aim of 10 ps from each end of the 120 to 200 ps capture window: cluster 2's earliest flop at FF is 1.1 ps
  over the 120 ps floor, and clusters 1 and 2 span more than the 60 ps that the aim leaves (CL-3).
- The ECO stage's detailed routing met DRT-1231 on one flop's `SE` pin a fourth time and ended with 148 markers in the
  router's count, 130 of them spacings to the rails under the clock nets' double-spacing rule (129 at or over the
  LEF's minimum, one M3 marker 0.017 um across), two M2 shorts at new hold buffers' outputs; the sign-off's `routing`,
  `drc` and `lvs` pass (CL-10).
  `PRU_ECO_FREE_NDR` (`871c8c7`) is not yet run.
- The synthesized size of 70,945 cells stays well above the estimate of about 50,000 (plan, Size).

Listed misses: three mutants of the default draw survive, and each is equivalent at the ports.

- The test enable of the data array's slice-1 cell-register clock gate inverted (`pru_clock_gate.sv`): the register also
  loads in cycles without a bank read, but a cell reaches the merge only in the cycle right after a read's load
  (`cell_valid` follows the issue by the same three cycles), and the merge takes or stores it in that cycle.
- `!zero` stuck at 1 in the aging period counter (`pru_down_counter.sv`): the counter wraps to all ones only in the one
  cycle when it is zero outside a pass, the cycle in which the pass starts. During a pass it is neither decremented nor
  read, and the pass end or a hold reloads it, so every pass starts in the same cycle.
- `read_valid` reset value stuck at 1 (`pru_scheduler.sv`): during a core reset one data bank is read, and the cell
  register loads that data in the first cycle after release. No write can meet the read (ingress is in reset, then in
  quarantine), and the first real read reloads the register before any cell goes to the merge.

Two runs of `make reset-cross` fail and stay as listed misses (interface, Reset and crossing tests): a port takes a
transfer at the first clock edge of a reset, since its ready and valid flops reset synchronously, and a register access
that meets a core reset can be acknowledged after the core has undone it. The RTL is frozen, and neither has been
changed.

The DR-4 test leans on the allocator's bank order to leave free cells in one bank, which the ports cannot confirm. The
hand-off timing models cover the `func` mode only, so shift is timed on the netlist and SPEF.

## Release 1.0

Release 1.0 is the hand-off of run clean-4 (`f5748a6`) as it stands, and the block is **not signed off**.
`signoff run signoff/pru.toml --release` on clean-4's database, where the release bars leave nothing open, gave
SIGNOFF FAIL: 25 checks pass, and `slack`, `clocks`, `electrical` and `routing` fail (`runs/clean4/release.txt`). The
last is the pending row of that commit with nothing left under it, since detailed routing ended with no violation. What
stays open and why is in Status above and in `signoff/pending`: hold at FF and three slews on scan connections, the
forwarded clocks' capture window and port budgets, and `core_clk` skew at SS by 4.9 ps. The views of 1.0 are those of
`make handoff` on clean-4's database.

Since then, `make handoff` has built and read back the views of clean-8's database (`runs/handoff.rst`), and the
integration notes describe clean-8's block. `signoff run signoff/pru.toml --release` on clean-8's database, in its
clone at `dfd869c` after `make signoff` had recorded `runs/signoff.csv`, gave **SIGNOFF PASS**: 29 checks pass, `record`
among them with the 19 recorded figures compared (`runs/clean8/release.txt`). No release has been cut from clean-8:
the own clock report still misses `core_clk` skew at SS, and the run was made again from the ECO stage rather than from
a clean clone of its commit. Clean-13's database has had no `--release` run and no `make handoff`; the hand-off views
and the integration notes are still clean-8's.
