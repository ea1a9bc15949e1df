Routing's loss against the repair's estimate
============================================

In clean-14 the repair ahead of detailed routing ended at setup +30.04 ps at SS and hold +14.88 ps at FF with
global-route parasitics, and the extraction of the routed database read -3.17 and -0.37 ps (:doc:`clean14`). The two
losses have different causes. Setup loses its margin in the data wires of long nets with many sinks, hold loses it in
the ``core_clk`` tree, and the estimate's layer RC is not the cause.

What was read
-------------

Both views were read on clean-14's ``5_2_route.odb``, whose netlist is the repaired one, at four threads: the estimate
from the global routes that the repair's last incremental route saved in the database (``estimate_parasitics
-global_routing``), and the extraction from ``5_eco_routed.spef``. The estimate reproduced the repair's setup figure
exactly (+30.04 ps). Its hold read +11.34 ps, not +14.88, because 23 nets, mostly drivers of hold buffers from the
second repair round, have no route to one pin (EST-0026); none is among the worst routed endpoints. The extraction gave
the ECO stage's -3.17 and -0.37 ps. Nothing was routed again.

Over the worst 200 endpoints of the routed view, each path split into launch clock, data and capture clock, the change
from estimate to extraction was (mean / median, ps):

.. list-table::
   :header-rows: 1

   * - 
     - slack
     - data arrival
     - launch clock
     - capture clock
   * - setup at SS
     - -20.3 / -22.7
     - +19.6 / +21.3
     - -17.1 / -16.3
     - -17.1 / -18.2
   * - hold at FF
     - -11.7 / -12.2
     - -2.8 / -2.4
     - -13.3 / -14.8
     - -5.7 / -3.1

Setup
-----

The clocks move alike at launch and capture on setup paths and cancel. On the paths with the same pins in both views,
cell arcs changed by +0.2 ps and wire arcs by +16.3 ps. The four worst routed endpoints are the enables of the cell
queue's entry 1 clock gates (``u_merge.u_cell_queue.g_entry[1].u_gate.u_icg_leaf20`` to ``23``, pin ``ENA``). They
stood at +43 to +46 ps in the estimate, so the repair did not touch them, and lost 44 to 45 ps in their data path. The
loss lies on the repair's buffered nets of 60 to 130 um, mostly coupling:

.. code-block:: text

   stage (driver, net)                        est     ext
   load_slew19548  (wire19550 -> net19549)   76.52   86.89   C 22.7 -> 25.3 fF, 63% coupling
   load_slew19544  (wire24948 -> net24947)   79.02   97.05   C 21.2 -> 24.6 fF, 67% coupling, 17 ENA loads
   slack                                     44.11   -3.17

Over every signal net the extracted capacitance is 0.90 of the estimate and the resistance 0.82, because the estimate
adds a stub from each pin to its gcell's centre: nets under 10 um read 0.71, nets of 100 to 200 um 1.03. On the nets of
the worst setup paths the capacitance is within 2% and the resistance from driver to the critical sink 7% higher routed
(mean). A fit per layer gives 0.164 to 0.189 fF/um against the platform's 0.147 to 0.189, so a higher layer
capacitance would add only 3 to 6% to long nets, and through M5 it would slow the clock estimate further.

Hold
----

After routing the four ``core_clk`` branches agree to within 5 ps (297 to 302 ps at SS), while the global-route estimate
still spreads them over 24 ps, the offsets by which the clock-tree stage aims each branch at its routed arrival
(``PRU_CORE_ROUTED_OFFSET``). The hold repair therefore works against branch skew that the routed tree does not have.

.. list-table:: Change of the branches' arrivals from estimate to extraction (ps)
   :header-rows: 1

   * - branch
     - offset at the tree stage
     - SS
     - FF
   * - west
     - -28.8
     - -36.1
     - -22.2
   * - centre-west
     - -13.0
     - -18.7
     - -10.3
   * - south-east
     - -11.9
     - -21.0
     - -11.8
   * - north-east
     - +5.9
     - -7.1
     - -1.7

Of the worst 200 routed hold endpoints, 89 launch on the south-east branch and capture on the north-east (mean loss
14.3 ps), and 32 launch on the west and capture on the centre-west (11.8 ps). The worst, ``u_merge.stage1_header[58]``,
launches on the centre-west branch at 188.0 ps estimated and 176.4 routed, and captures on the north-east at 216.8 and
217.0 ps. The double-spacing rule plays no part: the ``core_clk`` tree does not carry it, only 38 nets of the builder's
clocks do. Note that ``set_wire_rc -clock -layer M5`` does not reach the global-route estimate, which takes the layer
values of ``set_layer_rc`` for every net.

The fix, and why release 1.0 does not carry it
----------------------------------------------

For setup, a late derate of 1.15 on data net delays in the repair's session (``set_timing_derate -late -data
-net_delay 1.15`` ahead of its first estimate), with the 30 ps margin kept. On clean-14's netlist it takes the
estimated worst from +30.04 to +6.76 ps and gives the repair 69 endpoints under the margin, and the loss left over the
routed worst 200 (4.5 ps mean, 30.0 at p95) predicts about +3.8 ps after routing. The setup margin alone would have to
be 50 ps for the same effect.

For hold, the estimate should see the routed balance of the branches: a derate of each branch's clock cells and nets by
its ratio of routed to estimated latency (0.904, 0.950, 0.945 and 0.997 from west to north-east, the same at SS and
FF). Derating one branch moved its launch as predicted (centre-west by 0.8: 188.0 to 169.5 ps), but the trial on all
four did not apply as intended and was not used. The fallback, a hold margin of 22 ps in place of 15, predicts +0.4 ps
after routing at the cost of roughly 10,000 to 14,000 more hold buffers, since 11,583 endpoints stand under 20 ps at FF
in the estimate.

Neither change is in the flow of release 1.0. Its run of record routes exactly as clean-14 did, and a changed repair
changes every path that routing then reads, so a fix is judged only by a routed run. The route stage lands at -3.17 and
-0.37 ps there, and the ECO stage's threshold-voltage swaps close it with no wire changed (:doc:`eco_order`).

Trial grt-8: the setup derate routed
------------------------------------

Grt-8 ran the route stage of ``c02b4ee`` (the repair ahead of detailed routing, then detailed routing at ten threads)
on rel-1's global-route database, which equals clean-14's, with one line added to the repair's script: ``set_timing_derate
-late -data -net_delay 1.15`` after the clocks are propagated. The routed database was then extracted and read in a
new session without the derate, as the ECO stage reads it.

.. list-table::
   :header-rows: 1

   * - 
     - rel-1 (as clean-14)
     - grt-8
   * - setup repair
     - 15 buffers, 99 cells resized (79 to another flavor), 5 pin swaps
     - 18 buffers, 105 cells resized (81 to another flavor), 5 pin swaps, 1 clone
   * - hold repair
     - 5,521 and 105 buffers
     - 5,521 and 105 buffers
   * - repair's estimate at its end, setup / hold (ps)
     - +30.04 / +14.88
     - +30.34 (with the derate) / +14.88
   * - detailed routing, violations per pass
     - 25,673, 2,859, 1,435, 26, 0
     - 25,469, 2,963, 1,373, 36, 1, 0
   * - routed, extracted, setup at SS (ps)
     - -3.17 (cell queue entry 1 enables)
     - **+25.02** (the same enables)
   * - routed, extracted, hold at FF (ps)
     - -0.37 (``u_merge.stage1_header[58]``)
     - **+1.01** (the same endpoint)
   * - stage time, peak memory
     - 50 min 41 s, 37.0 GB
     - 1 h 9 min 43 s (beside CI), 36.8 GB

With the derate the repair saw the enable chains of the cell queue's clock gates that routing would slow, and routing
then landed 25 ps inside the setup target instead of 3 ps outside it, better than the +3.8 ps predicted from the loss
over clean-14's worst 200 endpoints. Hold landed at +1.01 ps on the same endpoint as before, without any change to the
hold side. The difference from -0.37 ps comes from routing that moved with the new repair, not from a fix, so the
hold estimate is still to be mended. No ECO stage, final stage or sign-off was run on grt-8.

The derate is not in release 1.0's flow, whose run of record had routed before grt-8 ran. It is the setup fix for the
next flow change.

Not done
--------

The hold fix was not routed, and its figures after routing are predictions from clean-14's netlist; the setup fix was
routed once (grt-8) without the stages after routing. Why routed wire delays rise while per-net totals fall is explained only in part: the wire's own Elmore delay
from driver to critical sink changes by -0.7 ps on the 60 worst net-sink pairs, where the timer's wire arcs change by
+5.8 ps, which leaves pin loads on a more resistive path and the place of the coupling as the likely reasons.
