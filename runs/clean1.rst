Clean-clone build clean-1, trials grt-8 and rx-1, and run route-3
===================================================================

This session put three fixes for route-2's misses into the flow (commit ``129bb13``), started one ``make signoff`` from
a clean clone of that commit (run clean-1), and tried two more changes on its databases. Figures come from the flow's
logs, the clock report (``make clock-report``) and ``make rx-arrival-report`` on the databases named.

Fixes of ``129bb13``
--------------------

- Power grid: the M8 straps are 0.6 um wide (1.6 um before) with the same centres. Each M5 to M8 supply stack leaves an
  M6 pad as tall as the strap is wide; route-2's database has 2,622 of them 1.536 um tall, and the deck's M6.W.2 allows
  at most 0.64 um (272 markers on the 160 windows the deck ran on). A grid built by ``flow/pdn.tcl`` on route-2's
  floorplan now has 3,943 stack pads of M6, all 0.6 um tall. Whether V7.M7.EN.1 (37 markers) goes with them is not
  known until the deck runs on a new GDS.
- Repair ahead of detailed routing (``flow/grt_repair.tcl``): slew and capacitance repair with global-route
  parasitics and a 20% slew margin, then setup with a 30 ps and hold with a 15 ps margin. Route-2 lost 78 ps of setup
  at SS and 17 ps of hold at FF between global-route and extracted parasitics, and had 4,927 pins over Liberty's 320 ps
  of slew at SS; its worst setup path starts at a scan flop whose QN drives 28.5 fF at 370 ps of slew.
- Scan stitching gives every scan input a buffer beside its pin (route-2 had none on ``scan_in[8]`` and
  ``scan_in[12]`` to ``scan_in[15]``). In clean-1's placed database all 16 scan inputs drive one ``BUFx2`` each at the
  south edge, and the CI run on ``a5661b4`` shifted all 16 chains of the placed netlist.

Trial grt-8: the new repair on route-2's database
-------------------------------------------------

``flow/grt_repair.tcl`` of ``129bb13`` was run alone (four threads) on route-2's global-route database
(``5_1_grt.odb`` of grt-7). Slew repair found 1,948 violations and inserted 4,347 buffers on 1,946 nets in 1,293 s;
setup went from -97.8 to +18.6 ps at SS (one endpoint left under the 30 ps margin). Hold repair started from -133.3 ps
and stalled at -87.7 ps on ``u_merge.u_cell_queue.read_copy[91]`` (scan input) through 2,290 iterations; the trial was
stopped there, as it was only to time the slew repair and see the setup margin met.

Run clean-1: ``make signoff`` from a clean clone of ``129bb13``
------------------------------------------------------------

``make signoff SIGNOFF_RECORD=--record SIGNOFF_THREADS=8`` in a fresh clone, started at 16:33 and stopped at 18:45 in
the route stage's hold repair. The flow threads were the Makefile's (seven up to global routing, ten for routing).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 1 min 43 s
     -
   * - floorplan (four steps)
     - 1 min 29 s
     - grid of 0.6 um M8 straps
   * - placement (five steps)
     - 13 min 19 s
     - 16 scan inputs buffered
   * - clock trees and repair
     - 9 min 27 s
     - setup +1.86 ps, hold +3.26 ps with placement parasitics; ``core_clk`` 352.3 to 599.5 ps at SS (skew 247.2),
       230.6 to 431.5 ps at FF (skew 200.8)
   * - global routing
     - 8 min 27 s
     - no overflow, 2,152,997 um
   * - repair ahead of detailed routing
     - stopped after 94 min
     - see below

With global-route parasitics the repair started from setup -57.3 ps and hold -29.8 ps. Slew repair found 1,675
violations and inserted 3,666 buffers on 1,671 nets (883 s); setup repair reached +29.1 ps (37 buffers, 432 cells
resized, 379 of them to a faster threshold flavour). Hold repair found 7,163 endpoints under the 15 ps margin. Its first
three passes (1,340 iterations) took the shortfall against the margin from 5,514 to 99 ps; the fourth added 3,851
buffers for 4 ps more, and a fifth had passed iteration 5,580, beyond the 5,000 that ``-max_iterations`` gives, when the
run was stopped as not converging. One endpoint, ``u_merge.u_cell_queue.g_entry[4].entry_data[461]`` (scan input), stayed
at -9.5 ps through every pass. The flow now repairs setup, then hold in at most three passes (``e10d6cd``).

Clean-1 did not reach detailed routing, so no sign-off verdict came from it, and ``make signoff`` from a clean
checkout is still to be run.

Trial rx-1: clock gates of the FIFO entries on the trunk's start
-----------------------------------------------------------------

On route-2 the sign-off's clocks level found each cluster's capture flops 62.6 to 92.4 ps from the clock's mean sink
arrival at SS (limit 47.1). In clean-1's clock-tree database the same holds: the four clock gates of each cluster's FIFO
entries hang on the trunk's end beside the capture flops, and the builder's trees below them add about 100 ps at SS.
Trial rx-1 ran the clock-tree stage (four threads) on clean-1's placement with the gates' leaf driver on the start of
the trunk segment (``flow/cts_rx.tcl`` as committed in ``3fde678``). Figures from ``make rx-arrival-report``, placement
parasitics:

.. list-table::
   :header-rows: 1

   * - database
     - capture flops from the mean, SS
     - capture flops from the mean, FF
     - capture insertion, SS
     - capture insertion, FF
   * - clean-1, gates on the trunk's end
     - 82.9 to 116.4 ps
     - 43.2 to 70.4 ps
     - 179.5 to 197.8 ps
     - 127.7 to 144.0 ps
   * - rx-1, gates on the segment's start
     - 4.0 to 13.4 ps
     - 18.7 to 24.5 ps
     - 180.6 to 196.7 ps
     - 128.6 to 142.9 ps

Setup and hold after the stage's repair are the same as clean-1's (+1.86 / +3.26 ps with placement parasitics). The
routed figure is route-3's.

Run route-3, stopped in the repair
----------------------------------

Route-3 took trial rx-1's clock-tree database (four threads) through global routing (no overflow, 8 min 47 s) and the
route stage of ``e10d6cd`` at ten threads, stage by stage with the flow's own step targets. With global-route
parasitics it started from setup -61.9 ps and hold -28.8 ps; slew repair took 1,033 s, setup repair reached +31.0 ps
(47 buffers, 409 cells resized, 3 cloned), and hold repair found 7,216 endpoints under the margin. Its third pass was at
iteration 3,740 with 3,899 buffers and the shortfall flat at 272.6 ps (worst -15.0 ps, a scan input) for the last
2,000 iterations when the run was stopped before detailed routing, at 20:11: the cap of three passes bounds the passes
but not their length, and the scan-chain finding below had by then changed the flow's input.

Scan chains: the order, and trials scan-1 and scan-2
----------------------------------------------------

Route-3's hold repair, like clean-1's and grt-8's, spent its passes on scan inputs. Reading the stitch script found the
cause of the long links behind route-2's slew misses: ``serpentine`` sorted by band and then, with a stable sort, by
position along the band, so the band order was lost and each half-share of a chain was ordered by x alone. On clean-1's
placement the 18,999 scan links average 47.3 um, nearly all of it north-south (47.2 um), 7,330 are over 50 um, and they
add up to 898 mm, against 2.15 m of global-route wire for the whole block.

Trial scan-1 ran placement and the clock-tree stage (seven threads) with the sort fixed (``85f3883``): the links average
3.2 um, one is over 50 um, 60 mm in all. Hold then got worse, not better: the clock-tree stage found 7,512 endpoints
violating hold before repair (rx-1, the same clock scripts on clean-1's placement: 5,185), inserted 11,534 hold buffers
(5,959) and still left -131.6 ps (+3.26) with setup -5.05 ps (+1.86). A link of a few um has no delay to cover the skew between its two flops, and neighbours in
the serpentine often belong to different clock gates, whose subtrees the builder makes separately; the long links had
hidden that behind their wire delay.

Trial scan-2 (``ef26f9f``) keeps the flops of each clock net (a clock gate's output or the ungated net) together in a
chain, visits the nets by their centres and runs a serpentine within each. The links average 5.0 um (130 over 50 um,
94 mm in all). Between the two flops of a link the clock arrival at FF after the clock trees differs by 1.7 ps on
average, and by 25 ps or more on 116 links; with the old order it was 15.7 ps and 2,066 links (rx-1). The clock-tree
stage found 3,364 endpoints under hold before its repair, inserted 7,280 hold buffers and left hold -3.9 ps and setup
-21.0 ps with placement parasitics (rx-1: 5,185, 5,959, +3.26 and +1.86 ps).

Global routing of scan-2 (seven threads, 5 min 6 s) ends with no overflow and 1,205,714 um of wire, 18.8% of the
routing resource (clean-1: 2,152,997 um, 35.6%, 8 min 27 s); M7 carries 0.8% (36.0%) and M5 12.5% (45.3%), so most of
the long north-south scan links had been on M5 and M7. With global-route parasitics scan-2 starts the repair from setup
-64.4 ps and hold -40.8 ps (clean-1: -57.3 and -29.8).

The repair ahead of detailed routing (``flow/grt_repair.tcl`` of ``e10d6cd``, run alone at seven threads on scan-2's
global-route database, without the detailed routing that follows it in the flow) took 784 s in all (clean-1: stopped
after 94 min). Slew repair found 63 violations and inserted 100 buffers on 60 nets in 17 s (clean-1: 1,675, 3,666 and
883 s). Setup repair reached +27.0 ps (one endpoint under the 30 ps margin; 18 buffers, 650 cells resized, 529 of them to
a faster flavour). Hold repair found 5,773 endpoints under the margin and ended in one pass of 5,773 iterations (644 s,
5,961 buffers), leaving -10.6 ps on ``u_cell_core.u_ingress.g_slice[2].second_slice[21]`` (a data input). After the
hold buffers, detailed placement (largest move 28.9 um) and the incremental global route, setup at SS read -80.5 ps
(TNS -1,170 ps), and one pin was over Liberty's slew: the clock pin of ``u_cell_core.u_ingress.g_slice[2].u_second_gate``
at 399 ps. That clock gate hangs on ``delaynet_3_core_clk``, one of the nets on which the clock-tree stage hangs SRAM
clock pins: it drives three SRAM clock pins near y = 113 um and three clock gates and a delay buffer near y = 175 um,
spread over 60 um in x. The same kind of net is a likely source of route-2's 58 clock pins over 60 ps of slew at TT.

The worst setup path after the repair (the repaired database read again with its global routes, SS) runs from the input
port ``ing_data[364]`` to ``u_cell_core.u_ingress.g_slice[2].head_slice[108]`` through 15 hold buffers, all of them
already in the clock-tree stage's database: the port's input delay is referred to ``core_clk``'s mean sink arrival
(458.9 ps at SS), the capturing flop's clock comes at 441.9 ps on a different branch of the 247 ps wide tree, and that
stage's hold repair filled the path. Trial scan-2b ran the same repair with a 5 ps hold margin: 589 endpoints, 951 hold
buffers, 190 s in all, and setup -82.0 ps on the same path afterwards. So the loss after the setup step (+27.0 ps) does
not come from this repair's hold buffers. The same run again with the worst slack read after each step (global-route
parasitics, SS) gives +27.0 ps after the setup step, after the hold step and after detailed placement, and -82.0 ps
after ``global_route -end_incremental``. The worst path's report before and after shows why: inside the incremental
session the nets that detailed placement and the repair touched carry estimates, and once routed a net of the ingress
input's hold chain went from 1.0 to 5.1 fF, four others from about 1 to 4 to 5 fF. So the setup step's +27.0 ps was
read on estimates.

The repair now runs a second round on the routed nets (``flow/grt_repair.tcl``). On scan-2 at the committed margins
(trial scan-2c, seven threads, 696 s in all) the first round ends as before (setup -80.5 ps, hold -10.6 ps); the second
finds setup again at the margin on estimates (+27.0 ps, 365 cells resized), 207 endpoints under the hold margin (238
buffers), and after its incremental route setup reads -9.7 ps at SS (TNS -12.3 ps) and hold +12.8 ps, the worst of SS
and FF, with global-route parasitics. One pin is over Liberty's slew, the clock gate on the SRAM tap net above. The ingress inputs' windows are tight in any case while their
capturing flops sit away from ``core_clk``'s mean arrival, which is the clocks level's port-skew miss.

Next
----

- Run ``make signoff`` from a clean clone of the current commit to its verdict; the repair ahead of detailed
  routing leaves about -10 ps of setup on global-route parasitics for the ECO stage or a third round.
- Bring the ingress port registers' clock arrival toward ``core_clk``'s mean and shorten the SRAM tap nets of
  ``flow/cts_sram.tcl``.
- The ECO stage (``flow/eco.tcl``) for what detailed routing leaves.

CI
--

Clean-clone runs of ``.ci/run`` with an empty HOME passed on ``a5661b4`` (scan inputs buffered), ``e10d6cd`` and
``ef26f9f`` (scan chains per clock net: the placed netlist shifts through all 16 chains, 19,015 flops, and the broken
chain still fails), and ``9b0502d``.
