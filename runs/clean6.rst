Runs clean-5 and clean-6, clock-tree trials V13 and V14, ECO dry runs
=====================================================================

Clean-4 left four classes open: hold at FF on ``scan_in[12]`` into a cluster-0 capture flop, the forwarded clocks'
port budget and capture window, ``core_clk`` skew at SS, and an ECO stage that stalled. Each was traced to its cause on
clean-4's database before the next full run.

Causes found on clean-4's database
----------------------------------

Forwarded-clock trunks. ``flow/cts_core.tcl`` (new in clean-4) sets the clock wire estimate to M6's resistance
(11.9 ohm/um) and leaves it set, so the trunk calibration in ``flow/cts_rx.tcl``, which runs later in the same session,
read the trunks at M6's resistance too. They route on M4 and M5: in clean-4's routed database the segment of cluster 0
is 151.7 um long, 38.9 um on M4 and 112.6 um on M5, and its extracted resistance is 3,043 ohm (20 ohm/um) with 30.8 fF.
Reading them at M6's, the calibration set segments of 129 to 171 um, against clean-3's 93 to 127 um, and the capture
flops routed 55 to 70 ps above its estimate. The offsets taken from clean-2 (about 9 ps) were a small part of it.

Hold on ``scan_in[12]``. The input delay of a scan port is referred to its clock's mean sink arrival. In clean-4 the
capture flop ``capture_data[127]`` of cluster 0 took its clock at 217 ps at FF, through the trunk's far buffer (101 ps)
and a leaf of 21 flops at the trunk's end (96 ps), while the cluster's FIFO entry flops, which set the mean, took theirs
at about 124 ps. The 93 ps between them is what the hold path lost; it goes with the long trunk. The other hold misses
were SRAM inputs at FF (to -8.0 ps), which left the repair ahead of detailed routing at +12.9 ps or more.

The ECO stage's stall (run eco-4). All 141 markers that detailed routing could not clear lay between a supply rail and a
forwarded-clock gate's output net or the first buffer net below it. Legalisation after the repair had moved cells up to
19 um, clock gates among them, and each changed cell sent every net on its pins back to the router, its clock net
included; those nets carry the tree's double-spacing rule.

Fixes
-----

- ``605d437``: the trunks are sized with clock wires at M5's resistance again (``flow/cts_post.tcl`` sets it ahead of
  ``flow/cts_rx.tcl``); the routing offsets are the mean of clean-2's and clean-3's measures (8.6, 3.1, 8.8 and 18.0 ps),
  both made with M5's estimate; the calibration keeps, for each cluster, the segment length whose round came nearest its
  target (clean-3's cluster 1 swung from 153.5 to 167.2 ps for 5 um of segment and never settled).
- ``195cf90``: the ECO stage locks every cell but new and resized ones during legalisation, and sends to the router only
  the nets that changed on a cell's pins (a hold buffer on a flop's ``SI`` leaves its clock net routed), new, moved and
  resized cells' nets whole.
- ``545efd2``: the ECO stage is on by default; ``core_clk``'s tree is sized with clock wires at M5's resistance.
- ``81ce0a9``: the hold margin at global route stays at 15 ps (clean-5 below).

ECO dry runs
------------

The ECO stage's repair and legalisation ran on clean-4's routed database, with nothing routed (``::pru_eco_dry``), at
four threads. Before repair: setup +0.38 ps at SS, hold -22.59 ps at FF (clean-4's extraction). The repair inserted 54
hold buffers and swapped one cell's threshold, and reached +5.06 ps of hold in its own view, in each case.

.. list-table::
   :header-rows: 1

   * - dry run
     - stage
     - cells changed
     - nets sent to the router
     - clock nets among them
   * - eco-4 (routed)
     - as run in eco-4
     - 166
     - 389
     - the forwarded-clock gates' nets (all 141 markers)
   * - dry-1
     - cells locked but for new and resized ones
     - 118
     - 302
     - 7 (flops and an SRAM whose ``SI`` or data pin got a buffer)
   * - dry-2
     - and only the nets that changed on a cell's pins
     - 118
     - 119
     - none

Clock-tree trials V13 and V14
-----------------------------

Both ran the clock-tree stage, global routing and the repair ahead of detailed routing at four threads on clean-4's
placed database (the flow places the frozen netlist identically: clean-5 and clean-6 reached the same figures at global
routing). V13 is the flow of ``605d437`` (``core_clk``'s tree sized at M6's resistance), V14 that flow with the tree
sized at M5's (``545efd2``). Arrivals with global-route parasitics, late at SS and early at FF, derates in.

.. list-table::
   :header-rows: 1

   * - figure
     - V13 (M6)
     - V14 (M5)
   * - core_clk flops at SS
     - 270.7 to 326.9 ps
     - 282.4 to 335.2 ps
   * - core_clk SRAM pins at SS
     - 255.2 to 294.7 ps
     - 270.7 to 294.4 ps
   * - all core_clk sinks at SS / FF, width
     - 71.7 / 56.2 ps
     - 64.5 / 41.5 ps
   * - capture flops at SS, clusters 0 to 3
     - 217.0-221.3, 202.9-225.2, 215.2-222.6, 224.4-231.5 ps
     - the same within 0.6 ps
   * - capture flops at FF, clusters 0 to 3
     - 138.0-141.3, 126.6-143.1, 134.4-140.6, 144.2-149.4 ps
     - the same within 0.5 ps
   * - setup / hold before repair
     - -47.2 / -4.9 ps
     - -37.9 / -4.6 ps
   * - after the repair ahead of detailed routing
     - not run to the end (the same as clean-5's start)
     - setup +30.1 ps, hold +15.0 ps; 5,493 hold buffers

The calibration settled every cluster within 0.3 ps of its target (nominal middles 168.5, 163.2, 168.7 and 177.9 ps;
segments 120, 91, 94 and 137 um). With global routes the capture flops read above the 200 ps ceiling at SS; the
calibration aims at the routed figures, which decide.

Clean-5
-------

Clean-5 was ``make signoff`` from a clean clone of ``605d437`` beside the locked targets, with the hold margin at
global route raised from 15 to 25 ps (``71520e0``; a first clone of that commit was stopped in synthesis when the
trunk estimate above was found). It reached global routing with V13's figures, setup -47.2 ps and hold -4.9 ps before
repair. The hold repair ahead of detailed routing found 20,199 endpoints under the 25 ps margin, against 6,028 under
15 ps in clean-4, and after 27 minutes had inserted 16,123 buffers (+2.9% of cell area) with its worst endpoint held at
+11.8 ps; the run was stopped there (``5_2_route.log`` of its build). The margin went back to 15 ps (``81ce0a9``), and
the ECO stage on the routed database takes what routing loses.

Clean-6, the run of record
--------------------------

Clean-6 is ``make signoff SIGNOFF_RECORD=--record SIGNOFF_THREADS=8`` from a clean clone of ``81ce0a9`` beside the
locked targets (``lock`` compared and passed), FLOW_THREADS 7 and ROUTE_THREADS 10, with the ECO stage in the flow. It
took 3 h 20 min from the clone to the end of the own checks' bad cases, the sign-off's verdict at 3 h 9 min.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis to the clock trees
     - 25 min
     - the same netlist and placement as clean-4; clock trees as trial V14
   * - global routing and the repair ahead of detailed routing
     - 4 min and 13 min
     - before: setup -37.9 ps, hold -4.6 ps; after: setup +30.1 ps, hold +15.0 ps (global-route parasitics), 5,493 hold
       buffers
   * - detailed routing
     - 41 min 19 s, 36.4 GB
     - 25,844, 3,001, 38, 4, 3, 3 and 0 violations
   * - ECO stage
     - 1 h 3 min, 39.4 GB
     - before, with extracted parasitics: setup +22.0 ps at SS, hold +8.3 ps at SS and -7.5 ps at FF; 274 hold buffers,
       548 cells changed and 548 nets sent to the router, no clock net; after: hold +8.3 ps at SS and +1.2 ps at FF,
       setup unchanged
   * - final stage and sign-off
     - 5 min and 37 min at eight jobs
     - below
   * - own checks and their bad cases
     - 11 min
     - scan shift, reset, layout and floorplan pass; clock report and capture report miss

The ECO stage's routing. Its first detailed routing went 644 and then 193 violations and stopped on DRT-1231 at the
``SE`` pin of the same cluster-1 FIFO entry flop as in eco-4, a net the stage had not touched. The stage removed that
cell's wires and routed again: 809, 358, 333 and then 165 violations for six passes. Of the 165, 141 lie between a
supply rail and a net with the clock tree's double-spacing rule that the ECO did not route again (the forwarded-clock
gates' outputs, their first buffers and ``reg_clk``), with the same wires that the route stage's detailed routing had
left with no violation; the other 24 are on nets of the new hold buffers. The sign-off's ``routing`` check, which holds
nets with a non-default rule to the LEF's spacing, passed with 6 of 6 items, and ``drc``, ``lvs`` and ``antenna``
(N/A: no rules in the kit) saw nothing; the router's own report of the stage (``5_eco_drc.rpt``) keeps the 165.

Verdict (``runs/clean6/signoff.txt``)::

    SIGNOFF FAIL pru (not signed off): 25 passed; failed: slack, electrical; open: clocks; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

- ``slack`` and ``electrical`` fail only on their pending rows from clean-4, which had nothing left under them: every
  timing and electrical item passed. Setup +12.4 ps at SS in ``func`` (+373.4 ps in ``shift``), hold +8.5 ps at TT and
  +1.2 ps at FF in both modes; no pin over a Liberty limit.
- ``clocks``: three forwarded-clock pins over 60 ps of slew at TT, the worst 61.1 ps at the clock pin of a cluster-3
  read-pointer synchronizer flop (clean-4: 28 pins, 131.4 ps). Every port register lies within 47.1 ps of its clock's
  mean arrival, the capture flops included (clean-4: up to 68.9 ps).
- Power 149.7 mW, static drop 1.18% on VDD and 1.89% on VSS, cell area 13,599 um2, 1,036,000 um of wire.

Own checks (``runs/clean6/own_checks.txt``):

- Clock report: ``core_clk`` 227.0 to 313.2 ps at SS (skew 86.3 ps, a miss by 6.3) and 149.4 to 217.1 ps at FF (67.7,
  passes). The earliest sink is again an SRAM clock pin: the SRAM pins arrive at 227.0 to 273.9 ps, while with global
  routes (trial V14) they read 270.7 to 294.4 ps beside flops at 282.4 to 335.2, figures with the SDC's 5% derate at
  SS. The flops alone span 236.8 to 313.2 ps (76.4), so ten SRAM pins lie ahead of the earliest flop. At the same
  derated figures, routing took the earliest sinks of both kinds about 33 ps earlier than V14 and the latest about 6
  (medians: SRAM pins 20, flops 25). (Corrected after the run: this paragraph first compared the report's figures
  with V14's derated ones and gave 40 ps for the SRAM leaves and 20 for the flops.) The forwarded clocks' trees are
  22.9 to 55.6 ps wide.
- Capture report: clusters 0 and 2 inside the window at both corners (185.0 to 195.3 ps at SS, 135.8 to 143.4 at FF);
  cluster 1 from 118.9 ps at FF (1.1 ps under the floor, spread 16.5 to 18.9 ps) and cluster 3 at 211.2 to 216.6 ps at
  SS (16.6 ps over the ceiling). Against the clock-tree stage's estimate, cluster 3 routed above it this time (clean-3:
  18 ps below), with a segment of 137 um against 127.
- Scan shift through all 16 chains (19,015 flops), four-state reset, layout check (SLVT 8.1%) and floorplan check pass;
  each check failed on its bad input.

Release check on clean-6
------------------------

``signoff run signoff/pru.toml -j 8 --release`` on clean-6's database, in its clone with the pending rows of
``c163f90`` (clean-6's) copied in, gave SIGNOFF FAIL: 28 passed, ``clocks`` failed on the three pins over 60 ps of slew
at TT, and ``record`` compared the 19 figures of ``runs/signoff.csv`` and passed (``runs/clean6/release.txt``).

Clean-6 without the ECO stage (clean-6b)
----------------------------------------

To see what the ECO stage does, clean-6's routed database went through the final stage of the same commit with
``PRU_ECO=0`` and a sign-off run at four jobs, in a clean clone beside the locked targets. Its ``slack`` is open with
hold -4.1 ps at FF in both modes (three endpoints of the merge's header prefetch, 5.6 ps in all), and ``electrical``
passes: the ECO stage took hold at FF from -4.1 ps to +1.2 ps at the sign-off.

Trial V15: the forwarded-clock slew after clean-6
------------------------------------------------

The leaf that drives the three pins over the slew limit in clean-6, ``rx_leaf3_5``, carries three read-pointer
synchronizer flops and four of the tree builder's dummy loads (``clkload41`` to ``clkload44``: three CKINVDCx20 and a
CKINVDCx11, each an inverter with its output open). The builder puts them on its own tree above the FIFO entries' clock
gates to balance it; ``flow/cts_rx.tcl`` removes that tree's buffers and took every other cell on it for a sink, so the
dummy loads went to the new leaves with the flops near them (clean-6: 34 on the forwarded-clock leaves, all four
clusters). The trunk script now removes them with the builder's buffers. Trial V15 ran the clock-tree stage of that
flow on clean-4's placed database at four threads, and measured clock-pin slew at SS with placement parasitics against
V14 (the flow of clean-6) on the same placement:

.. list-table::
   :header-rows: 1

   * - clock
     - V14: worst clock-pin slew at SS, pins over 45 ps
     - V15
   * - ``rx_fclk0``
     - 33.3 ps, 0
     - 33.3 ps, 0
   * - ``rx_fclk1``
     - 42.8 ps, 0
     - 43.2 ps, 0
   * - ``rx_fclk2``
     - 49.0 ps, 40
     - 48.8 ps, 39
   * - ``rx_fclk3``
     - 85.3 ps (a read-pointer synchronizer flop), 6
     - 40.1 ps, 0

The dummy loads removed were 8, 8, 15 and 7 per cluster. The change has not been routed. In V15 the calibration kept
cluster 1's segment at 100 um with its middle 9 ps above its target, the nearest of its six rounds, as the estimate
jumped between rounds.
