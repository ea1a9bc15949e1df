# zunyite-pru

`pru` is the egress packet rebuild unit of a multi-die switch slice. It parks the payload of each packet in a 64 KB
cell memory while the header crosses the die-to-die link to be rewritten, takes the rewritten header back on four
forwarded-clock clusters, and joins header and payload by byte rotation on a 512-bit egress bus to the MAC. It is one flat
ASAP7 block at 1.0625 GHz (SS) with 24 SRAMs.

![routed block](runs/route/final.png)

The picture is the routed block of run route-2, which the committed scripts build: cluster receivers and aligner in the
west band, the header-buffer, link-memory and packet-table macros in the centre, north and south of a channel that runs
straight across the core, the 16 data macros in four slice groups with their channels, and the merge toward the east
edge. The placed block is in `runs/place/placed.png`.

## Targets and results

The design is **not signed off**. Run route-2 is the first routed block: detailed routing converged to two violations,
the final stage wrote the GDS, and one whole `make signoff` ran to its verdict in every mode and corner (55 minutes,
`runs/route2/signoff.txt`). It misses on setup and hold, port-register clock skew, clock and scan-input slew, five
scan-in port buffers, two router and 309 deck markers, and the `core_clk` skew and insertion limits; each stands in
`signoff/pending` with its figure. Bench figures come from commit `0af1fd9` onward (`make verify`, and the same checks
inside the route-2 sign-off run), layout and timing figures from run route-2 (RTL `0306ff4`, flow `060ba57`, grt-7's
database up to global routing) unless the row names another run; the records are in `runs/`, and `runs/signoff.csv`
holds route-2's recorded figures.

The flow has changed since route-2, and the changes have been run up to global routing and the repair ahead of detailed
routing, not yet through detailed routing and sign-off (`runs/clean1.rst`): 0.6 um M8 straps for the M6.W.2 markers,
slew repair and setup and hold margins with global-route parasitics, a buffer on every scan input, the FIFO entries'
clock gates on the start of each forwarded-clock trunk (capture flops 4.0 to 13.4 ps from their clock's mean arrival at
SS with placement parasitics, against 82.9 to 116.4), and the scan chains in a serpentine per clock net. The last fixes
a sort that had ordered each chain by x alone: the scan links came to 898 mm, and with them global routing needed
2,152,997 um (clean-1) against 1,205,714 um now (trial scan-2).

| target | specification | measured | where |
|---|---|---|---|
| egress rate, packets of 128 B and longer | 1000 beats per 1000 cycles | 1000 | `test=workload`, `make verify`, route-2 sign-off |
| header-buffer read to first egress beat, no contention | at most 7 cycles | 7 | `make latency-check` |
| header arrival to first egress beat, idle block | at most 24 core cycles (interface) | 15 | `bench_link_latency_cycles`, route-2 sign-off |
| phase offsets of each forwarded clock | 8, no header lost, duplicated or reordered | 8 runs pass | `test=phase +phase=0..7` |
| bench transcripts against the Python reference model | all agree | 12 of 12 | `make transcripts` |
| line and branch coverage | 90% each | 99.56%, 99.37% | route-2 sign-off, `make verify` |
| mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 95% | route-2 sign-off, default draw (3 survivors below) |
| gate-level bench on the synthesized and final netlists | every run passes | pass | route-2 sign-off (`gatesim`) |
| final netlist against the synthesized netlist and the RTL | equal, scan held off | pass | route-2 sign-off (`equiv`, `rtl`) |
| control outputs after each reset, four-state | none unknown | none | `make reset-x`, route-2 |
| scan shift through all 16 chains | every chain | 16 of 16, 19,015 flops | `make scan-shift`, final netlist of route-2 |
| synthesized cells | about 50,000 (estimate), at most 150,000 | 70,945 | route-2 sign-off (`size`) |
| utilization, final | 52% at the start | 56.4%, 98,872 cells, 14,628 um2 | route-2 sign-off (`placement`) |
| SLVT share | at most 32% of cells | 8.8% (8,672 of 98,872) | `make layout-check`, route-2 |
| M7 reservation, routing layers | a third of the tracks; signals M2 to M7 | 2,025 of 6,075; signals M2 to M7, supply M1, M2, M5, M8, M9 | `make layout-check`, route-2 |
| pin sides and header link pin order | west, north, east, south as specified | pass | `make layout-check`, route-2 |
| core_clk skew, SS / FF | at most 80 ps | **227.1 / 175.0 ps** | `make clock-report`, route-2 |
| core_clk insertion, SS / FF | at most 350 ps | **349.9 to 577.0 / 236.3 to 411.3 ps** | `make clock-report`, route-2 |
| capture flops per cluster, spread | within 25 ps | 2.3 to 10.4 ps (SS), 2.5 to 10.5 ps (FF) | `make capture-report`, route-2 |
| capture insertion, SS / FF | 120 to 200 ps | **179.6 to 207.0** / 128.1 to 153.2 ps (cluster 1 over at SS) | `make capture-report`, route-2 |
| capture setup and hold slack against the 120 to 450 ps window | no negative slack | setup 71.3 ps, hold 365.6 ps worst | `make capture-report`, route-2 |
| setup, func / shift, SS | no negative slack | **-78.0** / +253.9 ps | route-2 sign-off (`slack`) |
| hold, func and shift, TT / FF | no negative slack | **-5.5 / -12.1 ps** | route-2 sign-off (`slack`) |
| port registers against their clock's mean arrival | within 5% of the period (47.1 ps) | **up to 68.4 ps (core_clk), 92.4 ps (capture flops), SS** | route-2 sign-off (`clocks`) |
| clock-pin slew at TT | at most 60 ps | **229 ps on 58 pins** | route-2 sign-off (`clocks`) |
| slew, Liberty limit | 320 ps | **4,927 pins over at SS, worst 572 ps** | route-2 sign-off (`electrical`) |
| global routing overflow | none | 0 | grt-7, route-2 |
| detailed routing violations | none | **2** (M4 spacing at macro edges) | route-2 sign-off (`routing`) |
| DRC, the flow's KLayout deck | no new marker | **309** (M6.W.2 272, V7.M7.EN.1 37), 160 of 800 windows | route-2 sign-off (`drc`) |
| LVS: pins, ports, opens, shorts, wells | none broken | pass | route-2 sign-off (`lvs`) |
| static IR drop | at most 3% | 2.51% (17.5 mV) | route-2 sign-off (`ir`) |
| power on the workload | none set | 155.3 mW (SRAMs 99.0 mW) | route-2 sign-off (`power`) |

## Running it

The test command, which CI runs on every landing:

    make ci

It runs the sign-off command's function checks (`signoff run signoff/pru.toml --only lock,design,bench,coverage,mutants`,
with line and branch coverage of at least 90% and the mutant bars), checks every bench transcript against the Python
reference model, measures the header-buffer read to egress latency and the four-state reset check (each also shown failing
on a bad input), and takes the flow through placement with its checks: unconstrained endpoints, constraints that match
nothing, illegal macros, unconnected supplies, `signoff run --early` on the placed database, the floorplan check with
its bad database, and a scan shift through all 16 chains of the placed netlist with a broken chain that must fail. It
takes about 40 minutes on 15 cores.

    make signoff

rebuilds the block from the checkout to the routed GDS (`make final`), runs the whole sign-off
(`signoff run signoff/pru.toml`, modes `func` and `shift` at SS, TT and FF), then the project's own checks on the same
database, and each own check once on a bad input. It exits with an error while any check misses. Run it with
`SIGNOFF_RECORD=--record` to renew `runs/signoff.csv`. From a clean clone (run clean-1) the stages up to global
routing took 38 minutes, and the repair ahead of detailed routing 12 minutes for both its rounds in trial scan-2c; in route-2 detailed routing
took 2 h 16 min at ten threads (about 42 GB at its peak) and the sign-off run 55 minutes.
`make handoff` writes the hand-off views to `build/handoff/`: GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF,
both SDC files and the header link pin order.

Other targets: `make bench`, `make verify`, `make model` (the Murphi models, outside CI, needs Debian's `rumur`),
`make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final`, `make layout-image`,
`make route-image`.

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
| `make latency-check` | header-buffer read to first egress beat at most 7 cycles without contention | the RTL, Verilator |
| `make transcripts` | bench transcripts agree with the Python reference model | bench logs |
| `make clock-report` | core_clk skew at most 80 ps and insertion at most 350 ps at SS and FF; every tree reported | routed database, SPEF |
| `make capture-report` | per cluster, capture flops within 25 ps, insertion 120 to 200 ps, setup and hold slack against the 120 to 450 ps window, at SS and FF | routed database, SPEF |
| `make layout-check` | SLVT at most 32% of cells, signals on M1 to M7, supply on M8 and M9, a third of the M7 tracks free, pin sides and the header link pin order | routed database |
| `make floorplan-check` | macros in their regions, taps, grid | placed database |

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

Done: the flow from RTL to the routed GDS, and one whole `make signoff` on it (route-2): detailed routing converged to
two violations in five passes (2 h 16 min at ten threads), the final stage, the hand-off views, the layout picture,
`runs/signoff.csv`, and the project's own checks with their bad cases on the final database and netlist. LVS, grid,
IR drop (2.51% against 3%), power, placement, macros, antenna, parasitics, corners, equivalence, RTL match, gate-level
simulation, structure, crossings, constraints and exceptions pass on the routed block. Before that: the clock-tree
stage (the builder's tree of SLVT buffers with SRAM taps by arrival, scripted forwarded-clock trunks), placement density
and the centre floorplan under which global routing ends with no overflow, timing repair with global-route parasitics
ahead of detailed routing, coverage with the mutants and the reset and latency checks in CI, the integration notes, and
the RTL freeze.

Done in the session after route-2 (`runs/clean1.rst`): the fixes above, each judged on a trial at the stage it acts on;
one `make signoff` from a clean clone of `129bb13` (clean-1), which ran synthesis to global routing in 38 minutes and was
stopped in the repair ahead of detailed routing when its hold repair stopped converging; `make rx-arrival-report`.

Open, each with its figure in `signoff/pending` and `runs/route2.rst`:

- Issue 3's one `make signoff` from a clean checkout to its verdict has not been run to the end: clean-1 was stopped in
  the hold repair ahead of detailed routing, and route-3 (the clock-tree change) likewise, before the scan-chain order
  was found. The next run is that command on the current commit; with the shorter wire its detailed routing should
  take less than route-2's 2 h 16 min, but that has not been measured.
- Timing after extraction: setup -78.0 ps at SS (156 endpoints), hold -12.1 ps at FF and -5.5 ps at TT, slew over
  Liberty's 320 ps on 4,927 pins at SS (long scan-chain links), five scan-in ports without a buffer. The flow now
  buffers every scan input, keeps scan links short and repairs slew, setup (30 ps margin) and hold (15 ps) with
  global-route parasitics; none of it has been through detailed routing yet. The ECO stage
  `flow/eco.tcl` is written for this (repair on the routed database with extracted parasitics, then rerouting only the
  touched nets); a run of its repair alone on route-2 left setup +1.5 ps and hold +5.0 ps with placement estimates on
  the changed nets. It is not yet part of `make route`: with the slew repair its incremental global route of 17,797
  nets ran over 20 minutes and was stopped, and without it the detailed routing in the same session ran out of memory
  (46.4 GB) in its first pass, so it has not produced a routed database (`runs/route2.rst`).
- Deck: 272 M6.W.2 and 37 V7.M7.EN.1 markers on the rows of the M8 supply straps. The M6.W.2 cause is found (each M5
  to M8 stack's M6 pad was 1.536 um tall against 0.64) and the straps are now 0.6 um wide; whether the V7.M7.EN.1
  markers go with it is known only when the deck runs on a new GDS. Two M4 spacing violations of the router at macro
  edges.
- `core_clk` skew 227.1 / 175.0 ps and insertion up to 577 / 411 ps at SS / FF against 80 and 350 ps. The builder's
  tree spends about 250 ps at SS before the first clock gate, and none of the tried trees did better
  (`runs/clock_trials.rst`); a tree with its top levels on M6 and M7 and the clock gates moved to their flops is the next
  step. Port registers sit up to 68.4 ps (`core_clk`) and 92.4 ps (capture flops) from their clock's mean arrival at SS
  against 47.1 (the capture flops now 4.0 to 13.4 ps in trial rx-1, placement parasitics), 58 clock pins have over
  60 ps of slew at TT, and cluster 1's capture insertion reaches 207 ps at SS.
- The hold repair ahead of detailed routing did not converge in clean-1 and route-3: passes of thousands of iterations
  with the shortfall flat, on scan inputs. It is capped at three passes, which bounds their number but not their
  length; with the scan links in one clock net at a time (trial scan-2) chain neighbours differ by 1.7 ps of clock
  arrival on average against 15.7, and the first round of the repair ended in 13 minutes. It left hold -10.6 ps, and setup went
  from +27.0 ps after its setup step to -80.5 ps at SS at its end, on an ingress input path that the clock-tree stage
  had filled with 15 hold buffers (the capturing flop sits away from `core_clk`'s mean arrival, to which the input
  delay is referred). The +27.0 ps had been read on estimates of the nets the repair touched, which the incremental
  route only routes at its end; the repair now runs a second round on the routed nets, which on scan-2 leaves setup
  -9.7 ps and hold +12.8 ps with global-route parasitics (`runs/clean1.rst`).
- The synthesized size of 70,945 cells is well above the estimate of about 50,000, because the merge queues and link
  FIFOs hold about twice the planned flops.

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

The DR-4 test leans on the allocator's bank order to leave free cells in one bank, which the ports cannot confirm. The
hand-off timing models cover the `func` mode only, so shift is timed on the netlist and SPEF.
