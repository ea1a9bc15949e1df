# zunyite-pru

`pru` is the egress packet rebuild unit of a multi-die switch slice. It parks the payload of each packet in a 64 KB
cell memory while the header crosses the die-to-die link to be rewritten, takes the rewritten header back on four
forwarded-clock clusters, and joins header and payload by byte rotation on a 512-bit egress bus to the MAC. It is one flat
ASAP7 block at 1.0625 GHz (SS) with 24 SRAMs.

![placed block](runs/place/placed.png)

The picture is the placed block of run place-3: cluster receivers and aligner in the west band, the two header-buffer
macros and the link-memory and packet-table group in the centre, the 16 data macros in four slice groups with their
channels, and the merge toward the east edge.

## Targets and results

The design is **not signed off**. It has been taken through global and detailed placement; clock trees, routing, GDS and
the full sign-off run have not been run yet. Bench figures come from the commit that adds this README, layout figures from run place-3 (RTL `37218f9`, flow `1d84e57`).

| target | specification | measured | where |
|---|---|---|---|
| egress rate, packets of 128 B and longer | 1000 beats per 1000 cycles | 1000 | `test=workload`, `make verify` |
| header arrival to first egress beat, idle block | at most 24 core cycles | 15 | `bench_link_latency_cycles`, `make verify` |
| phase offsets of each forwarded clock | 8, no header lost, duplicated or reordered | 8 runs pass | `test=phase +phase=0..7` |
| bench transcripts against the Python reference model | all agree | 12 of 12 | `make transcripts` |
| line and branch coverage | 90% each | 99.6%, 99.4% | `make verify` |
| mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 95% | `make verify`, default draw (3 survivors below) |
| synthesized cells | planned about 50,000, at most 150,000 | 70,969 | `build/flow/reports/.../synth_stat.txt`, run place-3 |
| placed WNS, SS, func, 5% OCV, scan flops in | no worse than -47 ps (trial bar) | +2.7 ps, TNS 0 | run place-3 |
| starting utilization | 52% | 53.4% placed | run place-3 |
| SLVT share | at most 32% of cells | 4.7% | run place-3 |
| early sign-off (lock, sdc, constrained, exceptions, taps) | pass | PARTIAL, all five pass | `make flow-early` |
| core_clk skew, insertion; capture skew 25 ps, insertion 120 to 200 ps | per the plan | not built yet | |
| static IR drop | at most 3% per rail | not measured yet | |
| setup and hold in func and shift at SS and FF, routed | no negative slack | not measured yet | |

## Running it

The test command, which CI runs on every landing:

    make ci

It runs the sign-off command's function checks (`signoff run signoff/pru.toml --only lock,design,bench,coverage,mutants`),
checks every bench transcript against the Python reference model, and takes the flow through global and detailed
placement with its checks: unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies,
`signoff run --early` on the placed database, and the floorplan and scan check, which is also shown to fail on a bad
database. It takes about 40 minutes on 15 cores.

Other targets: `make bench` (bench only), `make model` (the Murphi models, outside CI, needs Debian's `rumur`),
`make synth`, `make floorplan`, `make place`, `make layout-image`.

Tools: the installed `signoff` command is the project's sign-off and is needed by `make ci`. The flow uses the installed
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, OpenROAD and Verilator.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `pru.sv` is the top |
| `tb/` | the self-checking testbench and the behavioural models of the three SRAM types |
| `model/` | the Python reference model and the Murphi models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `scripts/` | flow configuration and stage scripts, scan swap and stitch, checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | interface specification, plan, design review, models |
| `runs/` | run table and records |

## Status

Closed: specification and plan with derived sizes, design review table, Murphi models, full RTL, the testbench with its
twelve runs, the reference model, constraints for both modes, the flow through placement on the designed floorplan, and
CI. Open: clock trees, routing, GDS and the full sign-off run (every check that needs them is listed in
`signoff/pending`), so the design is not signed off and the RTL is not frozen. Three mutants of the default draw survive:
a clock gate's test enable inverted (no functional effect that the ports can show), the aging period counter's
`!zero` term, and the reset value of the scheduler's `read_valid`. The internal 7-cycle latency from header-buffer read
to egress is not checked by a script; the bench checks the end-to-end bound of 24 cycles. The synthesized size of 70,969
cells is well above the estimate of about 50,000, because the merge queues and link FIFOs hold about twice the planned
flops.

Listed misses: `test=errors` fails when the bench is run with `+verilator+seed+2` ("headers waited for credits only 0
cycles of the hold-off": ingress stalled through the whole hold-off, so the aging-hold case was not exercised in that
draw). Sign-off runs the bench at its own seed, where it passes; the cause has not been found yet. The DR-4 test leans on
the allocator's bank order to leave free cells in one bank, which the ports cannot confirm.
