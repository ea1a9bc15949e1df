# zunyite-pru

`pru` is the egress packet rebuild unit of a multi-die switch slice. It parks the payload of each packet in a 64 KB
cell memory while the header crosses the die-to-die link to be rewritten, takes the rewritten header back on four
forwarded-clock clusters, and joins header and payload by byte rotation on a 512-bit egress bus to the MAC. It is one flat
ASAP7 block at 1.0625 GHz (SS) with 24 SRAMs.

![routed block](runs/route/final_small.png)

The picture is the routed block of release 1.0's run of record, rel-1 (`runs/route/final.png` at full size): cluster
receivers and aligner in the west band, the header-buffer, link-memory and packet-table macros in the centre, north
and south of a channel that runs straight across the core, the 16 data macros in four slice groups with their
channels, and the merge toward the east edge.

## Targets and results

Release 1.0 is signed off. Its run of record, rel-1, is `make signoff SIGNOFF_RECORD=--record SIGNOFF_THREADS=8` from
an empty build folder in a clean clone of `c02b4ee` beside the locked targets, with no stage carried over or run again
by hand. It gave **SIGNOFF PASS** (28 checks pass, none open, none failed) in both modes at SS, TT and FF, every own
check passed and each failed on its bad input, and `runs/signoff.csv` holds its recorded figures (`runs/rel1.rst`,
`runs/rel1/`). `signoff run signoff/pru.toml --release` on the same database, with nothing open, gave **SIGNOFF PASS** (29 checks,
`record` among them with the 19 recorded figures compared; `runs/rel1/release.txt`). Every row below comes
from rel-1 except where the last column names another source: the transcripts and the latency check are not part of
`make signoff` and come from CI on `0f36891` (same RTL and bench), and `make reset-cross` was run by hand on the
release commit's RTL.

| target | specification | measured | where |
|---|---|---|---|
| egress rate, packets of 128 B and longer | 1000 beats per 1000 cycles | 1000 | `test=workload`, rel-1 sign-off |
| header-buffer read to first egress beat, no contention | at most 7 cycles | 7 | `make latency-check`, CI |
| header arrival to first egress beat, idle block | at most 24 core cycles (interface) | 15 | `bench_link_latency_cycles`, rel-1 sign-off |
| phase offsets of each forwarded clock | 8, no header lost, duplicated or reordered | 8 runs pass on the RTL and on the synthesized and final netlists | rel-1 sign-off (`bench`, `gatesim`) |
| bench transcripts against the Python reference model | all agree | 12 of 12 | `make transcripts`, CI |
| line and branch coverage | 90% each | 99.56%, 99.37% | rel-1 sign-off |
| mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 95% on release 1.0's RTL; 93.3%, 85% on release 1.1's | rel-1 sign-off; CI's verify on `cf7f793`, default draw (survivors below) |
| gate-level bench on the synthesized and final netlists | every run passes | 24 of 24 | rel-1 sign-off (`gatesim`) |
| final netlist against the synthesized netlist and the RTL | equal, scan held off | pass, 19,125 and 19,401 registers | rel-1 sign-off (`equiv`, `rtl`) |
| control outputs after each reset, four-state | none unknown | none | `make reset-x`, rel-1 |
| synchronized resets held inactive by `test_mode` | every reset input, alone and together | 6 of 6 synchronizers in rel-1; 7 of 7 on release 1.1's RTL | `make reset-test-mode`, rel-1, and by hand on `3cb0c56` |
| reset and crossing tests | each rule shown by a run | 8 of 10 runs pass on release 1.0's RTL; 10 of 10 on release 1.1's | `make reset-cross` by hand (interface, Reset and crossing tests) |
| scan shift through all 16 chains | every chain | 16 of 16 | `make scan-shift`, final netlist of rel-1 |
| synthesized cells | about 50,000 (estimate), at most 150,000 | 70,945 (65,429 without buffers and ties) | rel-1 sign-off (`size`); by unit in the plan, Size |
| die area | 78,000 to 78,250 um2 | 78,121 um2 (393.12 x 198.72 um) | rel-1 sign-off (`goals`) |
| standard-cell area, final | 52% utilization at the start | 13,644 um2 | rel-1 sign-off |
| SLVT share | at most 32% of cells | 8.2% (7,225 of 88,294) | `make layout-check`, rel-1 |
| M7 reservation, routing layers | a third of the tracks; signals M2 to M7 | 2,025 of 6,075; signals M2 to M7, supply M1, M2, M5, M8, M9 | `make layout-check`, rel-1 |
| pin sides and header link pin order | west, north, east, south as specified | pass | `make layout-check`, rel-1 |
| core_clk skew, SS / FF | at most 80 ps | 46.6 / 46.4 ps | `make clock-report`, rel-1 |
| core_clk insertion, SS / FF | at most 350 ps | 256.6 to 303.2 / 169.6 to 216.0 ps | `make clock-report`, rel-1 |
| capture flops per cluster, spread | within 25 ps | 4.4 to 10.6 ps (SS), 4.6 to 8.5 ps (FF) | `make capture-report`, rel-1 |
| capture insertion, SS / FF | 120 to 200 ps | 178.3 to 191.0 / 121.2 to 136.9 ps | `make capture-report`, rel-1 |
| capture setup and hold slack against the 120 to 450 ps window | no negative slack | setup 64.5 ps, hold 379.5 ps worst | `make capture-report`, rel-1 |
| setup, func / shift, SS | no negative slack | +7.3 / +385.6 ps | rel-1 sign-off (`slack`) |
| hold, func and shift, TT / FF | no negative slack | +14.9 / +2.3 ps | rel-1 sign-off (`slack`) |
| port registers against their clock's mean arrival | within 5% of the period (47.1 ps) | pass, every clock, 36.4 ps at most | rel-1 sign-off (`clocks`) |
| clock-pin slew at TT | at most 60 ps | 45.8 ps worst | rel-1 sign-off (`clocks`) |
| slew, capacitance, Liberty limits | none over | none over (worst slew 310 ps at FF against 320) | rel-1 sign-off (`electrical`) |
| global routing overflow | none | 0 | rel-1 |
| detailed routing violations | none | 0 in the router's count after its last routing (the route stage; the ECO stage routed nothing) | rel-1 (`5_route_drc.rpt`), sign-off `routing` |
| DRC, the flow's KLayout deck | no new marker | none judged, 160 of 800 windows | rel-1 sign-off (`drc`) |
| LVS: pins, ports, opens, shorts, wells | none broken | pass | rel-1 sign-off (`lvs`) |
| static IR drop | at most 3% | 1.17% VDD, 2.34% VSS (16.4 mV) | rel-1 sign-off (`ir`) |
| power on the workload | none set | 149.8 mW | rel-1 sign-off (`power`) |

Capture at the header link, rel-1 (`make capture-report`), against the 120 to 450 ps window of the interface. The
margin is the distance of the cluster's insertion from the nearer end of the 120 to 200 ps window at either corner.

| cluster | corner | insertion (ps) | spread (ps) | setup slack (ps) | hold slack (ps) | margin in the window (ps) |
|---|---|---|---|---|---|---|
| 0 | SS | 178.3 to 182.8 | 4.4 | 102.0 | 389.5 | 17.2 |
| 1 | SS | 182.7 to 191.0 | 8.3 | 99.1 | 383.1 | 9.0 |
| 2 | SS | 179.3 to 189.9 | 10.6 | 87.1 | 379.5 | 10.1 |
| 3 | SS | 182.0 to 187.7 | 5.8 | 91.3 | 385.1 | 12.3 |
| 0 | FF | 129.8 to 134.4 | 4.6 | 81.9 | 440.0 | 9.8 |
| 1 | FF | 124.0 to 130.2 | 6.3 | 72.7 | 446.4 | 4.0 |
| 2 | FF | 121.2 to 129.6 | 8.5 | 64.5 | 443.4 | 1.2 |
| 3 | FF | 132.1 to 136.9 | 4.8 | 77.3 | 438.1 | 12.1 |

Every cluster is inside the window at both corners. Cluster 2 holds 1.2 ps at FF, cluster 1 4.0 ps, cluster 0 9.8 ps
and cluster 3 12.1 ps. The plan (Forwarded-clock trees) shows why no aim does much better for clusters 1 and 2: their
FF insertion is 0.68 of their SS insertion, so even a tree with no spread could stand only 9.5 ps from each end, and
their spreads bring that to 6.0 and 4.8 ps.

## Running it

The test command, which CI runs on every landing:

    make ci

It runs the sign-off command's function checks
(`signoff run signoff/pru.toml --only lock,design,bench,coverage,mutants`, with line and branch coverage of at least
90% and the mutant bars), checks every bench transcript against the Python reference model, and runs the header-buffer read to egress latency check, the
four-state reset check and the test-mode reset check, each also shown failing on a bad input. Beside these it takes the
flow through global placement (`make gplace`) and legalizes the result, which takes seconds, without the resizing and
timing repair of `make place`. The placed block is then held to the flow's checks: unconstrained endpoints, constraints
that match nothing, illegal macros or cells, unconnected supplies, `signoff run --early` on the placed database, the
floorplan check with its bad database, and a scan shift through all 16 chains of the placed netlist with a broken chain
that must fail. CI keeps within seven threads and takes 15 to 22 minutes from a clean clone on the present machine
(1,051 s for `ae13be4`, 881 s for `0f36891` at low priority beside rel-1's detailed routing, 1,302 s for CI's own run
of the previous landing),
where the full placement and its checks in sequence took about 30.

    make signoff

rebuilds the block from the checkout to the routed GDS (`make final`), runs the whole sign-off
(`signoff run signoff/pru.toml`, modes `func` and `shift` at SS, TT and FF), then the project's own checks on the same
database, and each own check once on a bad input. It exits with an error while any check misses. Run it with
`SIGNOFF_RECORD=--record` to renew `runs/signoff.csv`, and from a checkout that has the locked targets beside it so that
the sign-off compares them. From an empty build folder (run rel-1, FLOW_THREADS 7 and ROUTE_THREADS 10, on a
15-core machine) it took 2 h 36 min with the own checks and their bad cases: 15 minutes to placement, 9 for the
clock trees, 5 for global routing, 51 for the repair ahead of detailed routing and detailed routing (37.0 GB at its
peak), 2 for the ECO stage, 8 for the final stage and the GDS, 45 for the sign-off run at eight jobs and 15 for
the own checks and their bad cases. The ECO stage runs ahead of the filler cells on extracted parasitics. It mends
setup and hold first by threshold-voltage swaps, which keep every footprint and change no wire, and only what they
leave under 0 ps goes on to sizing, hold buffers and detailed routing of the changed nets (`PRU_ECO_ROUTE_FLOOR`;
`FLOW_ARGS=PRU_ECO=0` leaves the stage out). The final stage runs the same swap pass once more on the filled database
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
in its commit message. Release 1.1 changes it in `5761c34` and `6f0588c`, each for failing runs named there.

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

Release 1.1 is not signed off. Its RTL mends four faults of release 1.0 (below) and passes the bench, with a new test
for each fault that fails on release 1.0's RTL, and every run of `make reset-cross`. Its first layout, rel-1.1, routed
with no violation but stopped in the ECO stage (`runs/rel1_1.rst`): one pin over its slew limit sent the stage into its
routed repair, where OpenROAD stopped with EST-0104 (inconsistent parasitics state). The pins are 20 clock-gate test enables
of the cell queue on `scan_en`, 323 to 343 ps against 320. That branch had not run since the machine and its OpenROAD
changed, and it is open. The target table above is release 1.0's, from rel-1,
except where a row names release 1.1.

Release 1.0 is cut (below). The flow takes the frozen RTL to the routed GDS, and `make signoff` from an empty build
folder ends in SIGNOFF PASS with every own check passing. Since clean-14, the run of record before it, the ECO stage
swaps threshold voltages before it adds a buffer (`runs/eco_order.rst`), so in rel-1 it routed nothing and the
router's count after its last routing is zero. The hand-off views now include SDC files that stand alone
(`runs/handoff.rst`), and `make reset-test-mode` shows that `test_mode` holds every synchronized reset inactive.

Known weaknesses, each with its figure:

- The capture window is met with little room in clusters 1 and 2. Cluster 2's earliest capture flop at FF stands
  1.2 ps over the 120 ps floor and cluster 1's 4.0 ps, while clusters 0 and 3 hold 9.8 and 12.1 ps (table above).
  With FF insertion 0.68 of SS insertion, these two trees can hold at most 6.0 and 4.8 ps from both ends (plan,
  Forwarded-clock trees), so a top that adds skew between a cluster's data and its clock has almost none to spend.
- Hold at FF is +2.3 ps at worst, on ingress input paths (`ing_data[390]`, `ing_data[283]`) against their port
  budget. The sign-off tool's notes on closing report a block's hold reading 4 to 6 ps worse timed flat inside a top
  than alone, so the integration notes ask the top to keep that margin at the ingress inputs or to time the block flat
  and repair hold there.
- Routing takes about 33 ps of setup and 15 ps of hold off the repair's global-route estimate, so the route stage
  lands at -3.17 ps of setup and -0.37 ps of hold and the ECO stage's swaps close the rest (37 swaps). The causes are
  known (`runs/route_loss.rst`, design review CL-18). For setup, a data net derate of 1.15 in the repair's estimate
  took the routed result to +25.02 ps in trial grt-8, which is not in release 1.0's flow; for hold the fix is not
  routed yet.
- Should the ECO stage need its routed repair, the router keeps the clock nets' double-spacing rule on nets it does not
  route again. In clean-14 that left 148 markers and lost one pin's access (DRT-1231); with `PRU_ECO_FREE_NDR=1` the
  same repair routed to zero (eco-6), but that setting stays off in release 1.0's flow (CL-10).
- The synthesized size of 70,945 cells stays well above the estimate of about 50,000 (plan, Size).
- The DR-4 test leans on the allocator's bank order to leave free cells in one bank, which the ports cannot confirm.
  The hand-off timing models cover the `func` mode only, so shift is timed on the netlist and SPEF.

Listed misses: on release 1.1's RTL five mutants of the default draw survive (two of 30, three of 20 in control; the
draw follows the RTL). The first three below are equivalent at the ports, as on release 1.0's RTL. The last two are new
and are not equivalent, so each needs a better test, which is not written yet.

- The test enable of the data array's slice-1 cell-register clock gate inverted (`pru_clock_gate.sv`): the register also
  loads in cycles without a bank read, but a cell reaches the merge only in the cycle right after a read's load
  (`cell_valid` follows the issue by the same three cycles), and the merge takes or stores it in that cycle.
- `!zero` stuck at 1 in the aging period counter (`pru_down_counter.sv`): the counter wraps to all ones only in the one
  cycle when it is zero outside a pass, the cycle in which the pass starts. During a pass it is neither decremented nor
  read, and the pass end or a hold reloads it, so every pass starts in the same cycle.
- `read_valid` reset value stuck at 1 (`pru_scheduler.sv`): during a core reset one data bank is read, and the cell
  register loads that data in the first cycle after release. No write can meet the read (ingress is in reset, then in
  quarantine), and the first real read reloads the register before any cell goes to the merge.
- `group_lines[6]` stuck at 0 in the handle table's event decoder (`pru_decoder.sv`): takes, marks and reclaims of
  the handles whose decoder group is 6 are lost. A second header for such a handle would then be accepted, and a parked
  one would never be reclaimed. No test sends a duplicate header to, or parks, a handle of that group.
- `second_handle == scrub_pointer` stuck at 1 in the scrub's `writing` term (`pru_handle_table.sv`): the scrub skips a
  parked handle whenever a second SOP is held, whatever its handle, so marks and reclaims come a pass later under
  ingress traffic. No test bounds the reclaim time while SOP beats arrive.

## Release 1.1

| item | release 1.1 |
|---|---|
| RTL | `5761c34` and `6f0588c`: ready and valid outputs and `reg_rdata` gated by their reset input, so they fall as it falls; a seventh reset synchronizer gives the register port the core reset, so an access not yet acknowledged is done after the reset and an acknowledged one is not done again; the scrub waits only for a take or check of the handle at its pointer, so a pass takes up to 2,048 cycles under header traffic and no longer stops |
| flow | `5761c34`: `flow/cts_sram.tcl` reads `PRU_SRAM_LEAD` (it aimed macro pins 45 ps early, only with `PRU_CTS_CORE=0`); `cf27996`: setup from `test_mode` false from the floorplan on, the reset-to-output paths bounded at 400 ps pin to pin plus the output budget in both modes |
| tests | `test=resets` runs `reset_outputs` and `register_reset`, `test=corners` runs `scrub_traffic`; each fails on release 1.0's RTL (`9d848ac`). `make reset-cross` adds held acknowledged writes over a core reset and checks every rise of `reg_ack` (`3cb0c56`) |
| layout | rel-1.1, a new run rather than a functional ECO on rel-1's database, whose build folder went with the previous machine: routed clean, stopped in the ECO stage (`runs/rel1_1.rst`) |
| open | the ECO stage's routed repair on this OpenROAD (EST-0104), and with it the final stage, sign-off, own checks on the layout and hand-off views of release 1.1 |

No functional-ECO or metal-change script was written for release 1.1. The figures in the integration notes are still
rel-1's, for release 1.0's layout.

## Release 1.0

| item | release 1.0 |
|---|---|
| release commit | `c02b4ee` (flow, constraints, RTL frozen at `0306ff4`, benches and own checks) |
| run of record | rel-1: `make signoff SIGNOFF_RECORD=--record SIGNOFF_THREADS=8` from an empty build folder in a clean clone of `c02b4ee` beside the locked targets (`runs/rel1.rst`) |
| verdict | SIGNOFF PASS, 28 checks; every own check passes and fails on its bad input (`runs/rel1/`) |
| release bars | `signoff run signoff/pru.toml --release` on rel-1's database: SIGNOFF PASS, 29 checks, `record` comparing the 19 figures of `runs/signoff.csv` (`runs/rel1/release.txt`) |
| hand-off views | GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF, stand-alone SDC of `func` and `shift` at SS and FF, the flow's SDC, header link pin order; every read-back passes, and each stand-alone SDC times the netlist and SPEF flat in OpenSTA to the sign-off's port delays and worst slacks (`runs/handoff.rst`; the SDC files and pin order in `runs/rel1/handoff/`) |
| open | the known weaknesses and listed misses above; nothing in `signoff/pending` |

The hand-off views were written by `make handoff` at `0f36891`, which adds the stand-alone SDC files and
their read-back and changes nothing that `make signoff` reads, on rel-1's routed database in its own build folder.
`make route-image` drew `runs/route/final.png` from the same database. The integration notes (doc/integration.rst)
describe the released block.
