# zunyite-pru

`pru` is the egress packet rebuild unit of a multi-die switch slice. It parks the payload of each packet in a 64 KB
cell memory while the header crosses the die-to-die link to be rewritten, takes the rewritten header back on four
forwarded-clock clusters, and joins header and payload by byte rotation on a 512-bit egress bus to the MAC. It is one flat
ASAP7 block at 1.0625 GHz (SS) with 24 SRAMs.

![routed block](runs/route/final_small.png)

The picture is the routed block of release 1.2's run of record, rel-1.2 (`runs/route/final.png` at full size): cluster
receivers and aligner in the west band, the header-buffer, link-memory and packet-table macros in the centre, north
and south of a channel that runs straight across the core, the 16 data macros in four slice groups with their
channels, and the merge toward the east edge.

## Targets and results

Release 1.2 is signed off. Its run of record, rel-1.2, took release 1.2's RTL through a new layout in one clean clone
and build folder: `make final` from an empty build folder at `e5876cb` to the final database, the final stage again at
`e47581e` with threshold-voltage settings for two forwarded-clock trees, and
`make signoff SIGNOFF_RECORD=--record SIGNOFF_THREADS=8` at `e47581e` beside the locked targets (`runs/rel1_2.rst`).
It gave **SIGNOFF PASS** (28 checks pass, none open, none failed) in both modes at SS, TT and FF, every own check passed
and each failed on its bad input (`runs/rel1_2/`). Every row below comes from rel-1.2 except where the last column names
another source.

| target | specification | measured | where |
|---|---|---|---|
| egress rate, packets of 128 B and longer | 1000 beats per 1000 cycles | 1000 | `test=workload`, rel-1.2 sign-off |
| header-buffer read to first egress beat, no contention | at most 7 cycles | 7 | `make latency-check` on release 1.2's RTL (CI on a clean clone of `6f24b3e`) |
| header arrival to first egress beat, idle block | at most 24 core cycles (interface) | 15 | `bench_link_latency_cycles`, rel-1.2 sign-off |
| phase offsets of each forwarded clock | 8, no header lost, duplicated or reordered | 8 runs pass on the RTL and on the synthesized and final netlists | rel-1.2 sign-off (`bench`, `gatesim`) |
| bench transcripts against the Python reference model | all agree | 12 of 12 | `make transcripts` on the bench of `533bb4e` (CI on a clean clone of `6f24b3e`) |
| line and branch coverage | 90% each | 99.56%, 99.58% | rel-1.2 sign-off |
| mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 95% (survivors below) | rel-1.2 sign-off, default draw |
| gate-level bench on the synthesized and final netlists | every run passes | 24 of 24 | rel-1.2 sign-off (`gatesim`) |
| final netlist against the synthesized netlist and the RTL | equal, scan held off | pass, 19,130 and 19,208 registers | rel-1.2 sign-off (`equiv`, `rtl`) |
| control outputs after each reset, four-state | none unknown | none | `make reset-x`, rel-1.2 |
| synchronized resets held inactive by `test_mode` | every reset input, alone and together | 7 of 7 synchronizers | `make reset-test-mode`, rel-1.2 |
| reset and crossing tests | each rule shown by a run | 10 of 10 runs pass | `make reset-cross` by hand on `533bb4e` (interface, Reset and crossing tests) |
| flops reached by a reset without being reset by it | none, a synchronizer's second stage aside | none, 28 nets followed | `make reset-loads`, rel-1.2 |
| register access over a core reset falling near the acknowledge | one outcome of the interface's table, the port never stops | 1,946 of 1,946 trials, boundary 8,071 ps before the acknowledge edge | `make regs-timing`, rel-1.2 |
| scan shift through all 16 chains | every chain | 16 of 16 | `make scan-shift`, final netlist of rel-1.2 |
| synthesized cells | about 50,000 (estimate), at most 150,000 | 70,966 (65,817 without buffers and ties) | rel-1.2 sign-off (`size`); by unit in the plan, Size |
| die area | 78,000 to 78,250 um2 | 78,121 um2 (393.12 x 198.72 um) | rel-1.2 sign-off (`goals`) |
| standard-cell area, final | 52% utilization at the start | 13,633 um2 | rel-1.2 sign-off |
| SLVT share | at most 32% of cells | 7.8% (6,922 of 88,588) | `make layout-check`, rel-1.2 |
| M7 reservation, routing layers | a third of the tracks; signals M2 to M7 | 2,025 of 6,075; signals M2 to M7, supply M1, M2, M5, M8, M9 | `make layout-check`, rel-1.2 |
| pin sides and header link pin order | west, north, east, south as specified | pass | `make layout-check`, rel-1.2 |
| core_clk skew, SS / FF | at most 80 ps | 72.1 / 53.4 ps | `make clock-report`, rel-1.2 |
| core_clk insertion, SS / FF | at most 350 ps | 246.5 to 318.6 / 165.7 to 219.1 ps | `make clock-report`, rel-1.2 |
| capture flops per cluster, spread | within 25 ps | 3.8 to 11.5 ps (SS), 4.2 to 7.0 ps (FF) | `make capture-report`, rel-1.2 |
| capture insertion, SS / FF | 120 to 200 ps | 171.7 to 196.4 / 122.3 to 133.3 ps | `make capture-report`, rel-1.2 |
| capture setup and hold slack against the 120 to 450 ps window | no negative slack | setup 55.9 ps, hold 375.6 ps worst | `make capture-report`, rel-1.2 |
| setup, func / shift, SS | no negative slack | +6.3 / +362.2 ps | rel-1.2 sign-off (`slack`) |
| hold, func and shift, TT / FF | no negative slack | +12.2 / +5.0 ps | rel-1.2 sign-off (`slack`) |
| port registers against their clock's mean arrival | within 5% of the period (47.1 ps) | pass, every clock, 46.5 ps at most (`rx_fclk2` at SS) | rel-1.2 sign-off (`clocks`) |
| clock-pin slew at TT | at most 60 ps | 40.8 ps worst | rel-1.2 sign-off (`clocks`) |
| slew, capacitance, Liberty limits | none over | none over (worst slew 301.5 ps at FF against 320) | rel-1.2 sign-off (`electrical`) |
| global routing overflow | none | 0 | rel-1.2 |
| detailed routing violations | none | 0 in the router's count after its last routing (the ECO stage's routed repair) | rel-1.2 (`5_eco_drc.rpt`), sign-off `routing` |
| DRC, the flow's KLayout deck | no new marker | none judged, 160 of 800 windows | rel-1.2 sign-off (`drc`) |
| LVS: pins, ports, opens, shorts, wells | none broken | pass | rel-1.2 sign-off (`lvs`) |
| static IR drop | at most 3% | 1.25% VDD, 1.74% VSS (12.2 mV) | rel-1.2 sign-off (`ir`) |
| power on the workload | none set | 149.1 mW | rel-1.2 sign-off (`power`) |

Capture at the header link, rel-1.2 (`make capture-report`), against the 120 to 450 ps window of the interface. The
margin is the distance of the cluster's insertion from the nearer end of the 120 to 200 ps window at either corner.

| cluster | corner | insertion (ps) | spread (ps) | setup slack (ps) | hold slack (ps) | margin in the window (ps) |
|---|---|---|---|---|---|---|
| 0 | SS | 171.7 to 176.4 | 4.6 | 95.8 | 395.6 | 23.6 |
| 1 | SS | 190.1 to 196.4 | 6.3 | 81.9 | 375.6 | 3.6 |
| 2 | SS | 180.5 to 191.9 | 11.5 | 84.3 | 380.7 | 8.1 |
| 3 | SS | 189.1 to 192.9 | 3.8 | 114.0 | 378.8 | 7.1 |
| 0 | FF | 123.4 to 128.0 | 4.6 | 75.7 | 446.1 | 3.4 |
| 1 | FF | 122.3 to 126.5 | 4.2 | 55.9 | 448.5 | 2.3 |
| 2 | FF | 122.4 to 129.3 | 7.0 | 63.6 | 445.7 | 2.4 |
| 3 | FF | 129.1 to 133.3 | 4.2 | 82.1 | 440.8 | 9.1 |

Every cluster is inside the window at both corners. Clusters 0 to 2 hold 2.3 to 3.4 ps at the FF floor, and cluster 1
3.6 ps under the SS ceiling. The final stage sets buffers of three trees to other threshold voltages after routing,
which changes no wire: cluster 3's two trunk buffers to RVT (`PRU_RX_SLOW_TRUNK`), and through `PRU_RX_CLOCK_VT`
cluster 1's far and column trunk buffers to RVT and its leaf 5 to SLVT, and cluster 2's leaves 1 to 3
to RVT. Without them cluster 1's routed tree came 14 ps earlier than in rel-1.1 and missed the floor at FF by 7.2 ps
(`runs/rel1_2.rst`). The plan (Forwarded-clock trees) shows why no aim does much better for clusters 1 and 2: their FF
insertion is 0.68 of their SS insertion, so even a tree with no spread could stand only 9.5 ps from each end.

## Running it

The test command, which CI runs on every landing:

    make ci

It runs the sign-off command's function checks
(`signoff run signoff/pru.toml --only lock,design,bench,coverage,mutants`, with line and branch coverage of at least
90% and the mutant bars), checks every bench transcript against the Python reference model, and runs the header-buffer read to egress latency check, the
four-state reset check, the test-mode reset check, the reset-loads check and the register port's timing simulation
over a core reset, each also shown failing on a bad input. Beside these it takes the
flow through global placement (`make gplace`) and legalizes the result, which takes seconds, without the resizing and
timing repair of `make place`. The placed block is then held to the flow's checks: unconstrained endpoints, constraints
that match nothing, illegal macros or cells, unconnected supplies, `signoff run --early` on the placed database, the
floorplan check with its bad database, and a scan shift through all 16 chains of the placed netlist with a broken chain
that must fail. CI keeps within seven threads and takes 15 to 22 minutes from a clean clone on the present machine
(1,051 s for `ae13be4`, 1,203 s for CI's own run of the previous landing, 1,370 s for `0e14a28` at low priority
beside a sign-off run), where the full placement and its checks in sequence took about 30.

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
setup and hold first by threshold-voltage swaps, which keep every footprint and change no wire. Only a slack they leave
under 0 ps (`PRU_ECO_ROUTE_FLOOR`) or a pin over its slew limit goes on to a routed repair: sizing, hold buffers, a split
of each net still over its slew limit, and detailed routing of the changed nets with the clock tree's double-spacing
rule taken off the untouched nets (`PRU_ECO_FREE_NDR`). In rel-1.2 that repair ran, and the stage took 31 minutes and
38.4 GB. `FLOW_ARGS=PRU_ECO=0` leaves the stage out. The final stage sets the trunk buffers of the forwarded-clock
trees listed in `PRU_RX_SLOW_TRUNK` to RVT (cluster 3) and each buffer listed in `PRU_RX_CLOCK_VT` to the flavor given
with it (clusters 1 and 2), then runs the same swap pass once more on the filled database
(`flow/eco_vt.tcl`; `FLOW_ARGS=PRU_ECO_VT=0` leaves the pass out).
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
| `make reset-loads` | no flop that a reset input or a synchronized reset reaches without being reset by it, other than a synchronizer's second stage | the flattened RTL, Yosys |
| `make regs-timing` | a core reset falling 40 ps after to 13 ns before the register port's acknowledge edge, in 2 ps steps near the edge and the deciding edge: one outcome of the interface's table in every trial, every flop agreeing, the next access acknowledged, a single boundary | `pru_regs` with its three reset synchronizers, synthesized to ASAP7 RVT cells, SDF cell delays at TT from OpenSTA, Icarus |
| `make verify` phase table | at eight phase offsets of each forwarded clock, no header word lost, duplicated or reordered (`make phase-case`; `make phase-gates` on a netlist) | bench logs |
| `make handoff-check` | each hand-off view reads back in the tool that integration would use (OpenROAD, OpenSTA, KLayout); each stand-alone SDC, timed flat on the hand-off netlist and SPEF in OpenSTA, gives the sign-off's port delays exactly and its worst setup and hold within 0.5 ps (`make handoff-sdc-case`) | `build/handoff/`, the sign-off's output in `build/signoff/pru` |

Insertion and skew are taken at each corner's nominal delays (the SDC's 5% derates taken out); slacks keep the derates.
The SDC sets no limit on clock slew, so the clock report checks none. `make core-reset-path` is a report: it gives the
fall of `core_rst_n` to the register port's first core reset stage, and `reg_clk` at that stage, at SS and FF.
`make rx-arrival-report` is a report, not a check:
it gives each forwarded-clock tree's mean sink arrival and its capture flops against it at SS and FF, the measure the
sign-off's clocks level judges port registers by, so that a clock-tree trial can be judged before routing.

## RTL freeze

The RTL is frozen at commit `0306ff4`. A later RTL change needs a reason from a report, a review or a failing test, named
in its commit message. Release 1.1 changes it in `5761c34` and `6f0588c`, and release 1.2 in `e5876cb`, each for
failing runs named there.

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

Release 1.2 is signed off (above and below). Its RTL changes only the register port, which now takes the core reset
through two `reg_clk` stages, so that every flop of the port acts on the reset at the same edge. The port's timing
simulation over a core reset (`make regs-timing`) passes on it and fails on release 1.1's register block, and so does the
reset-loads check. Its layout is a new run, rel-1.2, in which `make signoff` ends in SIGNOFF PASS with every own check
passing (`runs/rel1_2.rst`).

Known weaknesses, each with its figure:

- The capture window is met with little room. The earliest capture flops at FF stand 2.3 ps (cluster 1), 2.4 ps
  (cluster 2) and 3.4 ps (cluster 0) over the 120 ps floor, and cluster 1's latest at SS 3.6 ps under the 200 ps
  ceiling (table above). With FF insertion 0.68 of SS insertion, clusters 1 and 2 can hold at most 9.5 ps from both
  ends (plan, Forwarded-clock trees), so a top that adds skew between a cluster's data and its clock has almost none
  to spend. The routed trees move from one layout to the next (cluster 1 came 14 ps earlier in rel-1.2 than in
  rel-1.1, cluster 3 17 ps earlier in rel-1.1 than the clock-tree stage's estimate), and clusters 1 to 3 meet the
  window only with the buffer flavors that the final stage sets after routing, chosen on each run's routed trees. The
  routed offsets that aim the trees (`PRU_RX_ROUTED_OFFSET`) were measured on release 1.0's layout.
- One port register stands 0.5 ps inside the sign-off's limit: `rx_fclk2`'s `write_pointer[3]` sees its clock 46.5 ps
  ahead of the tree's mean at SS, against 47.05 ps (5% of the period). The RVT leaves of cluster 2 raised the capture
  flops and with them the mean.
- `core_clk` skew is 72.1 ps at SS against the limit of 80 (46.6 ps in release 1.0's layout), 246.5 to 318.6 ps. Its
  cause was not read.
- Hold at FF is +5.0 ps at worst, on a link-memory SRAM data pin, with the ingress input `ing_data[26]` at +5.1 ps
  against its port budget. The sign-off tool's notes on closing report a block's hold reading 4 to 6 ps worse timed
  flat inside a top than alone, so the integration notes ask the top to keep that margin at the ingress inputs or to
  time the block flat and repair hold there.
- Routing takes setup and hold off the repair's global-route estimate (rel-1.2: +31.56 to -1.75 ps of setup at SS,
  +14.26 to -10.10 ps of hold at FF), and the ECO stage closes the rest. The causes are known (`runs/route_loss.rst`,
  design review CL-18). For setup, a data net derate of 1.15 in the repair's estimate took release 1.0's routed result
  to +25.02 ps in trial grt-8, which is not in the flow; for hold the fix is not routed yet.
- The worst slew is 301.5 ps at FF against 320, on a data-array clock gate's test enable fed by `scan_en`.
- The synthesized size of 70,966 cells stays well above the estimate of about 50,000 (plan, Size).
- The DR-4 test leans on the allocator's bank order to leave free cells in one bank, which the ports cannot confirm.
  The hand-off timing models cover the `func` mode only, so shift is timed on the netlist and SPEF.
- `reg_ack` can rise up to two `reg_clk` periods, plus the path to the port's first core reset stage (181.8 ps at SS),
  after `core_rst_n` falls. The port decides an access at the `reg_clk` edge two before the acknowledge, so an access
  acknowledged there completes as if it came before the reset (interface, Where requests meet). This departs from the
  sentence "reg_ack does not rise while core_rst_n is low" of the request that asked for the change, whose own analysis
  foresaw the two edges.
- The register port's timing simulation shows what a zero-wire, TT, SDF-annotated netlist does. Icarus models no
  metastability and no setup or hold violation of a flop, the register block is synthesized alone rather than taken
  from the layout's netlist, one phase of `core_clk` against `reg_clk` is swept, and conditional SDF arcs are
  flattened. The structural reset-loads check and the synchronizer's two stages carry the rest.

Listed misses: on release 1.2's RTL three mutants of the default draw survive (two of 30, one of 20 in control; the
draw follows the RTL). All three are equivalent at the ports, as on release 1.0's and 1.1's RTL.

- The test enable of the data array's slice-1 cell-register clock gate inverted (`pru_clock_gate.sv`): the register also
  loads in cycles without a bank read, but a cell reaches the merge only in the cycle right after a read's load
  (`cell_valid` follows the issue by the same three cycles), and the merge takes or stores it in that cycle.
- `!zero` stuck at 1 in the aging period counter (`pru_down_counter.sv`): the counter wraps to all ones only in the one
  cycle when it is zero outside a pass, the cycle in which the pass starts. During a pass it is neither decremented nor
  read, and the pass end or a hold reloads it, so every pass starts in the same cycle.
- `read_valid` reset value stuck at 1 (`pru_scheduler.sv`): during a core reset one data bank is read, and the cell
  register loads that data in the first cycle after release. No write can meet the read (ingress is in reset, then in
  quarantine), and the first real read reloads the register before any cell goes to the merge.

## Release 1.2

| item | release 1.2 |
|---|---|
| release commit | `e47581e` (RTL, flow, constraints, benches and own checks) |
| RTL | `e5876cb`: the register port takes the core reset through two further `reg_clk` stages behind its synchronizer (`u_core_reset_sync`) and reads only their output, so every flop of the port acts on a core reset at the same edge. An access whose deciding edge, two before its acknowledge, sees the reset is withdrawn and done after it, and one acknowledged is not done again. The port never stops acknowledging |
| flow | `e47581e`: the final stage sets single forwarded-clock buffers of clusters 1 and 2 to the flavors listed in `PRU_RX_CLOCK_VT`, beside cluster 3's RVT trunk |
| tests | `52c6461`: `make regs-timing`, the timing simulation of the register block over a core reset swept across the acknowledge edge and the deciding edge in 2 ps steps, and `make reset-loads`, the structural check that no flop reads a reset it is not reset by; both in CI and in `make signoff`, and both fail on release 1.1's register block. `533bb4e`: `test=resets` and `make reset-cross` judge `reg_ack` and an access's outcome by the `reg_clk` edge at which the port takes the reset, and fail on release 1.1's register block |
| run of record | rel-1.2, a new layout rather than a functional ECO on rel-1.1's database: `make final` at `e5876cb`, the final stage again at `e47581e`, `make signoff SIGNOFF_RECORD=--record SIGNOFF_THREADS=8` at `e47581e` beside the locked targets (`runs/rel1_2.rst`) |
| verdict | SIGNOFF PASS, 28 checks; every own check passes and fails on its bad input (`runs/rel1_2/`) |
| release bars | `signoff run signoff/pru.toml --release` on rel-1.2's database: SIGNOFF PASS, 29 checks, `record` comparing the 19 figures of `runs/signoff.csv` (`runs/rel1_2/release.txt`) |
| hand-off views | GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF, stand-alone SDC of `func` and `shift` at SS and FF, the flow's SDC, header link pin order, written by `make handoff` in the rel-1.2 clone after the sign-off; every read-back passes, and each stand-alone SDC times the netlist and SPEF flat in OpenSTA to the sign-off's port delays and worst slacks (`runs/handoff.rst`; the SDC files and pin order in `runs/rel1_2/handoff/`) |
| open | the known weaknesses and listed misses above; nothing in `signoff/pending` |

Release 1.2 is a new layout, so no functional-ECO or metal-change script of release 1.1 is left over. The ECO and
final-stage scripts that rel-1.2 ran are part of the flow.

## Release 1.1

| item | release 1.1 |
|---|---|
| release commit | `b152593` (RTL, flow, constraints, benches and own checks) |
| RTL | `5761c34` and `6f0588c`: ready and valid outputs and `reg_rdata` gated by their reset input, so they fall as it falls; a seventh reset synchronizer gives the register port the core reset, so an access not yet acknowledged is done after the reset and an acknowledged one is not done again; the scrub waits only for a take or check of the handle at its pointer, so a pass takes up to 2,048 cycles under header traffic and no longer stops |
| flow | `5761c34`: `flow/cts_sram.tcl` reads `PRU_SRAM_LEAD` (it aimed macro pins 45 ps early, only with `PRU_CTS_CORE=0`); `cf27996`: setup from `test_mode` false from the floorplan on, the reset-to-output paths bounded at 400 ps pin to pin plus the output budget in the `func` mode (in `shift`, `test_mode` holds the output gates open, so no such path exists); `19af5da` and `35df49c`: the ECO stage's routed repair runs on this OpenROAD and routes clean; `b152593`: RVT trunk buffers for cluster 3's forwarded clock |
| tests | `test=resets` runs `reset_outputs` and `register_reset`, `test=corners` runs `scrub_traffic`; each fails on release 1.0's RTL (`9d848ac`). `make reset-cross` adds held acknowledged writes over a core reset and checks every rise of `reg_ack` (`3cb0c56`). `test=errors` runs `handle_group` and `test=corners` runs `scrub_ingress`, which catch the two mutants that release 1.1's RTL first let survive (`3aa2127`) |
| run of record | rel-1.1, a new layout rather than a functional ECO on rel-1's database: `make final` at `cf27996`, the ECO and final stages again at `35df49c` and `b152593`, `make signoff SIGNOFF_RECORD=--record SIGNOFF_THREADS=8` at `b152593` beside the locked targets (`runs/rel1_1.rst`) |
| verdict | SIGNOFF PASS, 28 checks; every own check passes and fails on its bad input (`runs/rel1_1/`) |
| release bars | `signoff run signoff/pru.toml --release` on rel-1.1's database: SIGNOFF PASS, 29 checks, `record` comparing the 19 figures of `runs/signoff.csv` (`runs/rel1_1/release.txt`) |
| hand-off views | GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF, stand-alone SDC of `func` and `shift` at SS and FF, the flow's SDC, header link pin order, written by `make handoff` in the rel-1.1 clone after the sign-off; every read-back passes, and each stand-alone SDC times the netlist and SPEF flat in OpenSTA to the sign-off's port delays and worst slacks (`runs/handoff.rst`; the SDC files and pin order in `runs/rel1_1/handoff/`) |
| open | the known weaknesses and listed misses above; nothing in `signoff/pending` |

Release 1.1 is a new layout, so no functional-ECO or metal-change script of release 1.0 is left over. The ECO and
final-stage scripts that rel-1.1 ran are part of the flow.

## Release 1.0

| item | release 1.0 |
|---|---|
| release commit | `c02b4ee` (flow, constraints, RTL frozen at `0306ff4`, benches and own checks) |
| run of record | rel-1: `make signoff SIGNOFF_RECORD=--record SIGNOFF_THREADS=8` from an empty build folder in a clean clone of `c02b4ee` beside the locked targets (`runs/rel1.rst`) |
| verdict | SIGNOFF PASS, 28 checks; every own check passes and fails on its bad input (`runs/rel1/`) |
| release bars | `signoff run signoff/pru.toml --release` on rel-1's database: SIGNOFF PASS, 29 checks, `record` comparing the 19 figures of `runs/signoff.csv` (`runs/rel1/release.txt`) |
| hand-off views | GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF, stand-alone SDC of `func` and `shift` at SS and FF, the flow's SDC, header link pin order; every read-back passes, and each stand-alone SDC times the netlist and SPEF flat in OpenSTA to the sign-off's port delays and worst slacks (`runs/handoff.rst`; the SDC files and pin order in `runs/rel1/handoff/`) |
| open | the four faults that release 1.1 mends |

The hand-off views were written by `make handoff` at `0f36891`, which adds the stand-alone SDC files and
their read-back and changes nothing that `make signoff` reads, on rel-1's routed database in its own build folder.
The picture at the top and the integration notes describe release 1.2's block.
