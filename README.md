# zunyite-pru

`pru` is the egress packet rebuild unit of a multi-die switch slice. It parks the payload of each packet in a 64 KB
cell memory while the header crosses the die-to-die link to be rewritten, takes the rewritten header back on four
forwarded-clock clusters, and joins header and payload by byte rotation on a 512-bit egress bus to the MAC. It is one flat
ASAP7 block at 1.0625 GHz (SS) with 24 SRAMs.

![placed block](runs/place/placed.png)

The picture is the placed block of trial grt-7, which the committed scripts build: cluster receivers and aligner in the
west band, the header-buffer, link-memory and packet-table macros in the centre, north and south of a channel that runs
straight across the core, the 16 data macros in four slice groups with their channels, and the merge toward the east
edge.

## Targets and results

The design is **not signed off**. Run route-1 reached global routing with no overflow and was stopped in detailed
routing (16,244 violations after three passes), so no routed database, GDS or whole sign-off run exists, and every
check that needs them stands in `signoff/pending`. Trial grt-7, the committed floorplan, reached the start of detailed routing.
Bench figures come from commit `0af1fd9` onward (`make verify`), layout figures from run route-1 (RTL `0306ff4`, flow
`11abfcf`, one corner per session) unless the row names another run; the records are in `runs/`.

| target | specification | measured | where |
|---|---|---|---|
| egress rate, packets of 128 B and longer | 1000 beats per 1000 cycles | 1000 | `test=workload`, `make verify` |
| header-buffer read to first egress beat, no contention | at most 7 cycles | 7 | `make latency-check` |
| header arrival to first egress beat, idle block | at most 24 core cycles (interface) | 15 | `bench_link_latency_cycles`, `make verify` |
| phase offsets of each forwarded clock | 8, no header lost, duplicated or reordered | 8 runs pass | `test=phase +phase=0..7` |
| bench transcripts against the Python reference model | all agree | 12 of 12 | `make transcripts` |
| line and branch coverage | 90% each | 99.56%, 99.37% | `make verify` |
| mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 95% | `make verify`, default draw (3 survivors below) |
| control outputs after each reset, four-state | none unknown | none | `make reset-x` |
| scan shift through all 16 chains | every chain | 16 of 16, 19,015 flops | `make scan-ci`, placed netlist of grt-7 |
| synthesized cells | about 50,000 (estimate), at most 150,000 | 70,969 | `synth_stat.txt`, place-4 |
| starting utilization | 52% | 54.0% placed | route-1 |
| SLVT share | at most 32% of cells | 9.0% (8,700 of 97,165) after the trees | `make layout-check`, route-1 |
| M7 reservation | a third of the tracks | 2,025 of 6,075 across the core | `make layout-check`, cts-1 |
| pin sides and header link pin order | west, north, east, south as specified | pass | `make layout-check`, cts-1 |
| core_clk skew, SS / FF | at most 80 ps | **170.5 / 128.3 ps** | `make clock-report`, route-1 after the trees |
| core_clk insertion, SS / FF | at most 350 ps | **382 to 553 / 260 to 388 ps** | `make clock-report`, route-1 after the trees |
| capture flops per cluster, spread | within 25 ps | 5.9 to 9.0 ps (SS), 4.8 to 8.5 ps (FF) | `make capture-report`, route-1 after the trees |
| capture insertion, SS / FF | 120 to 200 ps | 184.5 to 193.6 / 130.6 to 139.1 ps | `make capture-report`, route-1 after the trees |
| capture setup and hold slack against the 120 to 450 ps window | no negative slack | setup 65.7 ps, hold 377.5 ps worst | `make capture-report`, route-1 after the trees |
| setup and hold, both corners, scan_en free, after the clock trees | no negative slack | -0.1 / +4.3 ps | route-1, placement parasitics |
| global routing overflow | none | 0 after 21 passes | route-1 |
| setup at SS and hold at FF, func, global-route parasitics | no negative slack | **-94.1 / -13.2 ps** after the repair ahead of detailed routing | route-1 |
| global routing time and wire, committed floorplan | none set | 6.5 min, 2,137,562 um, no overflow | grt-7 |
| setup at SS and hold at FF, func, global-route parasitics, committed floorplan | no negative slack | +0.04 / **-5.9 ps** after the repair ahead of detailed routing | grt-7 |
| routed setup and hold, func and shift, SS and FF; IR drop; DRC; LVS; antennas | per the limits | **not routed** | `signoff/pending` |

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
(`signoff run signoff/pru.toml`, modes `func` and `shift` at SS and FF), then the project's own checks on the same
database, and each own check once on a bad input. Run it with `SIGNOFF_RECORD=--record` to renew `runs/signoff.csv`.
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
The SDC sets no limit on clock slew, so the clock report checks none.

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

Done: the clock-tree stage (the builder's tree of SLVT buffers with SRAM taps by arrival, scripted forwarded-clock
trunks that meet the capture targets at both corners), placement density and a centre floorplan under which global
routing ends with no overflow (6.5 minutes in grt-7), timing repair with global-route parasitics ahead of detailed
routing, the flow's final and hand-off targets, `make signoff`, sign-off entries for scan, unread reserved inputs and
every clock-domain crossing (structure and crossings pass on the placed netlist, as do equiv, rtl and gatesim), the
project's own checks listed above with their bad cases, coverage with the mutants and the reset and latency checks in
CI, the integration notes, and the RTL freeze.

Open: detailed routing, fill, the GDS, the hand-off views and a whole `make signoff` run; `runs/signoff.csv` is not
recorded. Detailed routing of route-1 (the floorplan before the centre channel) left 16,244 violations, mostly on M2
and M3, after three passes and 1 h 45 min, and was stopped; the committed floorplan has not been detail-routed.
`core_clk` misses its skew and insertion limits (figures above): the builder's tree spends about 250 ps at SS before
the first clock gate, and none of the tried trees did better (`runs/clock_trials.rst`); a tree with its top levels on
M6 and M7 and the clock gates moved to their flops is the next step. After the clock trees the hold repair stalls on
scan inputs in some runs (grt-7: -125.6 ps), because the flow times their setup at the `core_clk` period; the repair
ahead of detailed routing leaves that setup out; on the committed floorplan (grt-7) it met setup and left hold at
-5.9 ps at FF after rerouting. The synthesized size of 70,969 cells is well above the estimate of
about 50,000, because the merge queues and link FIFOs hold about twice the planned flops.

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
