Clean-clone build clean-2, the ECO stage (runs eco-2 and eco-3) and clock-tree trials U1 to U4
===============================================================================================

This session ran one ``make signoff SIGNOFF_RECORD=--record SIGNOFF_THREADS=8`` from a clean clone of ``c0ba0ea``
(run clean-2) to its verdict, ran the ECO stage on clean-2's routed database (runs eco-2 and eco-3), and tried four
clock-tree changes on scan-2's placed database (trials U1 to U4). Figures come from the flow's logs, the
sign-off's log and reports, and the project's own checks on the databases named.

Clean-2: ``make signoff`` from a clean clone of ``c0ba0ea``
------------------------------------------------------------

The command started at 22:22 on a clean clone of ``c0ba0ea`` (FLOW_THREADS 7, ROUTE_THREADS 10) and the sign-off
command printed its verdict at 00:56, 2 h 34 min later. Stage times from the flow's logs:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis
     - 1 min 25 s
     - 70,945 cells
   * - floorplan, placement
     - 12 min
     - scan chains per clock net, as scan-2
   * - clock trees
     - 6 min 8 s
     - setup -20.98 ps, hold -3.91 ps, 7,280 hold buffers (the flow's view, placement parasitics), as scan-2
   * - global routing
     - 5 min 8 s
     - no overflow, 1,205,714 um
   * - repair ahead of detailed routing
     - 16 min 53 s (both rounds)
     - setup -9.65 ps, TNS -12.3 ps, hold +12.81 ps (the flow's view, global-route parasitics), as scan-2c
   * - detailed routing
     - 56 min 34 s, 37.8 GB at its peak
     - 8 passes: 27,078, 3,791, 1,749, 116, 6, 4, 4, 2 violations; 1,053,451 um of wire, 970,130 vias
   * - filler cells, final stage, GDS
     - 5 min 6 s
     -
   * - sign-off run (``-j 8``)
     - 43 min
     - verdict below

The sign-off's verdict was ``SIGNOFF FAIL pru (not signed off): 22 passed; failed: drc, electrical; open: routing,
slack, clocks``. ``drc`` and ``electrical`` failed only because nothing failed under their pending rows any more
("nothing fails under the pending row ...: remove the row"): the deck found no judged marker on its 160 windows (route-2:
272 M6.W.2 and 37 V7.M7.EN.1, so the 0.6 um M8 straps removed both), and no pin breaks Liberty's slew or capacitance limits
in any mode or corner (neither Liberty nor the SDC limits fanout) (route-2: 4,927 pins at SS). Both rows are removed. What stays open:

.. list-table::
   :header-rows: 1

   * - check
     - clean-2
     - route-2
   * - slack, setup, SS
     - -33.1 ps, 8 of 41,087 endpoints, 96.9 ps in all, ``ing_data[370]`` to ``u_cell_core.u_ingress.g_slice[2].head_slice[114]``
     - -78.0 ps, 156 endpoints
   * - slack, hold, FF / TT
     - -9.9 / -0.75 ps, ``scan_in[12]`` to the SI of a capture flop of cluster 0, func and shift alike
     - -12.1 / -5.5 ps
   * - clocks, port registers, core_clk
     - 142.9 ps at SS (396 of 1,670 port registers over 47.1), 121.1 at TT, 107.6 at FF; the latest is
       ``u_cell_core.u_ingress.g_slice[2].second_slice[14]``, 531 ps against a mean of 388
     - 68.4 ps at SS
   * - clocks, port registers, capture flops
     - pass in every cluster
     - 62.6 to 92.4 ps
   * - clocks, clock-pin slew at TT
     - 115.2 ps on 30 pins (``u_merge.u_cell_queue`` entry 5) against 60
     - 229 ps on 58 pins
   * - routing
     - the same two M4 spacing violations at a link-memory and a packet-table macro edge
     - two

Figures recorded in ``runs/signoff.csv`` by this run: 1,053,500 um of wire, 13,990 um2 of cells, 148.3 mW,
setup -33.1 ps and hold -9.9 ps. The ``lock`` check had nothing to compare in the clone, which has no locked copy
beside it; the repository's lock is compared by ``make ci``.

The project's own checks ran after it in the same command. Scan shift through all 16 chains of the final netlist, the
four-state reset check and the layout check passed (SLVT 9,406 of 93,822 cells, 10.0%; M7 reservation 2,025 of 6,075
tracks; 95,334 signal nets routed). The clock and capture reports ended with no verdict: they run in the flow's
environment, ``vars.sh``, which only ``make place`` had written, and ``make signoff`` alone never called it. Commit
``c3164f9`` gives that file a rule of its own; with that Makefile copied into the clone, ``make -k signoff-own
signoff-cases`` ran both reports on clean-2's final database (same SPEF):

- ``core_clk``: 336.0 to 538.9 ps at SS (skew 202.9, SRAM clock pins 343.6 to 462.4), 218.4 to 386.6 ps at FF
  (skew 168.2), against 80 and 350 (route-2: 227.1 / 175.0 skew, 577.0 / 411.3 insertion).
- Forwarded clocks: capture flops within 3.8 to 18.1 ps of each other at SS and 3.8 to 16.3 at FF; capture insertion
  163.6 to 196.1 ps at SS and 114.5 to 143.5 ps at FF. Clusters 2 (118.3 ps) and 3 (114.5 to 119.7 ps) fall under
  the 120 ps floor at FF; at SS every cluster is inside the window (route-2: cluster 1 reached 207.0 at SS). Capture
  setup slack 61.8 ps and hold slack 379.7 ps at the worst.
- ``reg_clk``: 60.6 to 63.6 ps at SS.

Each own check then ran on its bad input (``make signoff-cases``) and failed as it must: the scan shift on the final
netlist with chain 2 broken (341 of 694 bits wrong), the reset check with its forced unknown (4,373 unknown control
outputs), the clock report on a copy of the database with one SRAM clock pin cut (23 of 24 SRAM pins reached, skew
748.1 ps), the capture report against a narrowed link window (setup slack -152.7 to -175.4 ps), and the layout check
on a copy with a pin on the wrong edge, header pins out of order and a signal shape in a reserved M7 stripe.

The routed picture in ``runs/route/final.png`` is clean-2's final database (``make route-image``).

Runs eco-2 and eco-3: the ECO stage on clean-2's routed database
----------------------------------------------------------------

The ECO stage (``flow/eco.tcl``) became the ``PRE_FILLCELL_TCL`` hook of ``make route`` in ``952989f`` (and runs only
with ``PRU_ECO=1`` since ``29d3cec``): in the session that places the filler cells it extracts the routed database, reads the SPEF at SS and FF, and where setup or hold
misses a 5 ps margin it repairs (slew and capacitance, then setup by threshold swaps, sizing and pin swaps, and hold by
buffers), legalises the changed cells, routes the touched nets again globally and runs detailed routing.

Run eco-2 copied clean-2's results up to detailed routing into a clone of the ECO commit and ran the stage and the
final stage there (``do-5_3_fillcell`` to ``do-gds``, ten threads).

- First attempt (``952989f``, wires removed from the touched nets only): the repair read setup -47.20 ps at SS and hold
  -10.57 ps at FF (the flow's session, both corners and the reference pin of the clock-tree stage's SDC), and changed
  292 instances: 25 setup endpoints repaired by 44 resized cells (16 sized up, 28 threshold swaps) and 2 pin swaps,
  4 hold endpoints by 2 buffers, no slew or capacitance violation; 508 nets touched. Detailed routing in that session
  did not keep the other nets' wires: its first pass counted 1,411,306 violations at 40% (the block's own first pass
  counts about 27,000), and the run was stopped after 11 minutes.
- Second attempt (``45aa49a``, every signal wire removed, detailed routing from the global routes): the same repair,
  then a detailed routing of the whole block in eight passes (26,867, 3,450, 1,609, 51, 17, 11, 10, 10 and at the end
  2 violations, 1,053,719 um of wire). The stage took 1 h 21 min and 39.0 GB at its peak. After it the stage read
  setup -2.63 ps at SS and hold -1.47 ps at FF with the new extraction: the rerouted block is not the one the repair
  was made on, so one round does not close it.

The final stage, the GDS and a whole sign-off run (``make signoff`` in the same checkout at ``c3164f9``, without
``--record``) followed. Timing closed where the ECO aimed: setup passes at every corner and mode (+6.4 ps at SS,
``u_merge.u_egress_skid.beat_ready`` to ``u_merge.rotate_amount[1]``), and one hold endpoint misses by 1.5 ps at FF
(``u_cell_core.u_data_array.g_out[0].registered[72]`` to ``u_merge.u_cell_queue.held_data[72]``); hold at TT passes.
The layout did not: the sign-off's routing check counted 30,130 M2 minimum-area, 4,752 M3 corner-spacing and thousands
more violations, the deck 27,218 V1.M2.EN.2, 1,573 M3.S.6, 319 M2.S.6 and 15 V1.S.3 markers, and LVS found 22 M2 shapes
of the database missing from the GDS (KLayout joined 24 M2 paths whose end segments were a few nanometres long). The
sign-off named the cause in a note: no wire has a patch, because ``extract_parasitics`` drops them.

That is the cause of both attempts' trouble, read on clean-2's database afterwards: extraction rewrites every wire of
the database it runs on in path order and drops the router's patch rectangles (net ``_001679_`` went from 57 wire codes
with 2 patches to 29 with none). The ECO stage extracted in its own session before the repair, so every untouched net
lost its patches and broke minimum area and enclosure, which is what the first attempt's 1,411,306 first-pass violations
were; and it extracted again after its detailed routing, so the second attempt's fresh wires lost theirs too. The
final DEF of eco-2 has no patch rectangle in its nets, against 149,473 in clean-2's.

Commit ``6909db6`` runs each extraction in a child session on the database file and routes only the touched nets
again; ``29d3cec`` keeps the stage out of ``make route`` unless ``PRU_ECO=1`` is given until a run has shown it
clean. Run eco-3 took clean-2's database through the stage of ``6909db6`` in the same way (ten threads): the child
session's extraction read the same figures as eco-2's (setup -47.20 ps at SS, hold -10.57 ps at FF), the repair
changed the same 292 instances, and 426 wires of the 508 touched nets were removed. Detailed routing's first pass
counted 2,308 violations (eco-2, all nets: 26,867; eco-2's first attempt: 1,411,306 at 40%). The second pass left 959, and the third stopped the
stage with ``DRT-1231``: pin ``u_cell_core.u_ingress.g_slice[2].second_slice[121]/SI`` has no access point. The stage
had run 43 minutes (extraction, repair and pin access about 8, then 17.5 minutes a pass, since every pass covers the
whole die) and peaked at 40.6 GB; eco-3 wrote no database. Detailed routing on a routed block is known to stop so on
pins of nets that were not touched; removing that net's wires too and routing again is the next step, and is not yet
in the script.

Clock-tree trials U1 to U4
--------------------------

Each trial ran the clock-tree stage (``do-4_1_cts``, four threads) on scan-2's placed database, which is the placed
database of the committed flow (clean-2's clock-tree stage reproduced scan-2's to the figure: setup -20.98 ps, hold
-3.91 ps, 7,280 hold buffers). Arrivals are late arrivals with the SDC's 5% derate at SS, read in a session with one
corner loaded; the clock report (``make clock-report``) takes the derate out, so its figures are about 5% lower.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - core_clk flops and SRAM pins, SS (ps)
     - setup / hold after the stage's repair (ps, the flow's view)
     - hold buffers
   * - scan-2 (committed flow)
     - builder's tree, branch share 0.6, RTL clock gates (``ICGx1``)
     - 353.5 to 584.5, placement parasitics; 365.8 to 607.0 at global route (clean-2)
     - -21.0 / -3.9
     - 7,280
   * - U1
     - branch share 0.9 (``-clustering_unbalance_ratio``)
     - 328.5 to 502.1
     - -120.3 / +4.8
     - 6,537
   * - U2
     - branch share 0.75
     - 328.5 to 482.2
     - -118.7 / +4.7
     - 5,897
   * - U3
     - U2, and the 97 ``core_clk`` clock gates at ``ICGx3_ASAP7_75t_SL``
     - 325.3 to 456.1
     - -8.7 / +3.7
     - 7,588
   * - U4
     - U3, and the SDC read again only once the trees are complete
     - 331.2 to 478.2 at global route
     - -5.1 / +3.7; after the repair ahead of detailed routing +30.2 / +4.2 (SS setup +30.2, hold +23.0; FF hold +4.2)
     - 7,707

What each change addressed:

- Branch share. The latest flop of scan-2 (``u_merge.coarse_select[13]``, 584 ps) hangs on a leaf buffer at
  x = 347 um whose parent, the H-tree's sixth level, sits at x = 44 um; two long-wire buffers carry the clock back east
  and cost 222 ps. The builder gives each H-tree branch at most 60% of a region's sinks by default, and the merge's flops
  crowd the east. At 0.75 the tree is one level shallower (ungated flops 13 levels from the pin instead of 14).
- Clock gates. The RTL instantiates ``ICGx1_ASAP7_75t_R``, which drives the root buffer of its gated branch; in U2 the
  gate of ``u_cell_core.u_ingress.g_slice[2]`` took 110 ps at SS from CLK to GCLK. ``ICGx3_ASAP7_75t_SL`` takes about
  20. The clock gates of the forwarded-clock FIFO entries keep their cell, since ``flow/cts_rx.tcl`` calibrates those
  trunks.
- Reference pin. The port budgets count from the register nearest the clock's mean arrival (``at_mean_arrival``),
  chosen when the SDC is read and written into every later SDC of the flow. The clock-tree stage read the SDC before it
  hung the SRAM clock pins, built the forwarded-clock trunks and estimated parasitics. In U2 the choice fell on
  ``u_cell_core.u_ingress.g_slice[2].head_slice[108]``, about 100 ps after the mean: the flow's repair read -118.7 ps
  of setup on the ingress inputs where a session with the SDC read afresh reads -32.8 ps, and after the repair ahead of
  detailed routing the flow read hold +12.7 ps where such a session reads -56.8 ps at SS (``ing_data[230]``). With the
  SDC read after the trees (U4) the reference pin is 1.2 ps from the mean at global route; in clean-2 it is 7.3 ps from
  it at SS (``u_link.u_header_buffer.u_out_head.q[212]``).

The three changes are committed in ``6760e72``. They have been run up to the repair ahead of detailed routing only;
no run has yet taken them through detailed routing and sign-off.

The SRAM clock pins are now the latest ``core_clk`` sinks in U3 (444 and 456 ps at SS for the slice-0 macros of banks
0 and 1): ``flow/cts_sram.tcl`` finds no free-running tree net within 40 um of them that arrives early enough and hangs
them on a leaf net at 413 ps. Inside one gated branch the flops still spread by up to 87 ps (``u_merge.u_cell_queue``
entry 5, 522 flops), and the clock gates' own clock pins by 136 ps (187 to 323 ps).
