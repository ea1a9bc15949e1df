Run clean-14: the capture window aimed with clean-13's own offsets
=================================================================

Clean-13 passed the sign-off command but its own capture report failed at SS: header link clusters 1 and 2 ended at
213.0 and 210.2 ps against the 200 ps ceiling (:doc:`clean11`). Their capture leaves hang on a column buffer since
``8adb494``, and the clock-tree stage aimed them with the routed offsets of clean-8, whose leaves hung on the far buffer
with long leaf nets. This run measures the offsets on clean-13's own trees, aims with them (``f466269``) and takes the
block through routing, the ECO stage and the sign-off again.

Offsets read on clean-13
------------------------

The clock-tree stage sets each cluster's trunk so that the middle of its capture window, the latest capture flop at SS
plus the earliest at FF, halved, lies at 160 ps plus the cluster's offset (``PRU_RX_ROUTED_OFFSET``), from its own
estimate with placement parasitics (``cts_rx`` lines of the stage's log). The capture report was run on clean-13's
clock-tree database (placement parasitics), on its global-route database (global-route parasitics) and on its final
database with the sign-off's SPEF (``make capture-report ODB=...``, the same script as ``make signoff`` runs). All
figures in ps, without OCV derates, as the capture report reads them.

.. list-table::
   :header-rows: 1

   * - cluster
     - stage's middle, estimated (aim)
     - report at the tree stage, latest SS / earliest FF
     - report at global route
     - routed (final SPEF)
     - routed middle
     - new offset
   * - 0
     - 168.9 (169.0)
     - 200.4 / 145.2
     - 211.2 / 152.6
     - 188.2 / 134.8
     - 161.5
     - 7.4
   * - 1
     - 176.5 (176.3)
     - 214.5 / 145.4
     - 224.0 / 151.9
     - 213.0 / 143.4
     - 178.2
     - -1.7
   * - 2
     - 175.4 (175.2)
     - 213.9 / 143.9
     - 223.5 / 150.1
     - 210.2 / 140.0
     - 175.1
     - 0.3
   * - 3
     - 157.7 (157.6)
     - 189.2 / 132.7
     - 199.7 / 140.1
     - 185.0 / 129.9
     - 157.5
     - 0.3

The new offset is the stage's estimated middle less the routed one. The stage's own FF figures lie about 7 ps under the
report's at the tree stage (138.5 against 145.4 for cluster 1), since its session holds both corners; the offset takes
that in as well. With the column buffer, the routed middles of clusters 1 and 2 came 1.7 ps over and 0.3 ps under the
estimate, where clean-8's far-buffer trees had routed them 16.3 and 15.2 ps under it; clusters 0 and 3, which have no
column buffer, came within 3 ps of clean-8's offsets (9.0 and -2.4).

The run
-------

``make signoff SIGNOFF_RECORD=--record SIGNOFF_THREADS=8`` in a clean clone of ``f466269`` beside the locked targets,
at the Makefile's thread counts otherwise (7, and 10 for routing), on the machine of clean-13. Its build folder started
with clean-13's synthesis, floorplan and placement results (copied, dated after the checkout, so that the flow rebuilt
from the clock-tree stage on): between ``affae18`` and ``f466269`` the one input of the flow that changed is
``PRU_RX_ROUTED_OFFSET``, which only the clock-tree stage reads (the other changes are records, README, plan and
design review). The sign-off ran at eight jobs, where clean-13's ran at four.

- Clock-tree stage: segments of 118, 84, 73 and 116 um (clean-13: 120, 102, 89 and 113), middles 167.2, 158.6, 160.3
  and 160.5 ps against aims of 167.4, 158.3, 160.3 and 160.3.
- Capture report on the clock-tree database (placement parasitics): latest at SS 198.7, 195.6, 197.9 and 192.2 ps,
  earliest at FF 143.6, 128.1, 129.3 and 135.6 ps. With clean-13's change from this stage to the routed block, that
  gives 186.5 / 133.2, 194.1 / 126.1, 194.2 / 125.4 and 188.0 / 132.8 routed.
- Global route: no overflow. Capture report: latest at SS 209.8, 205.0, 206.7 and 203.0 ps, earliest at FF 151.3,
  134.3, 134.8 and 143.0; with clean-13's change from global route to the routed block, 186.8 / 133.5, 194.0 / 125.8,
  193.4 / 124.7 and 188.3 / 132.8 routed. Both readings put every cluster inside the window, clusters 1 and 2 about
  6 ps from each end.
- Repair ahead of detailed routing, with global routes: setup -55.99 ps before, +30.04 after (75 slew buffers, 15
  setup buffers); hold -4.14 before, 5,521 and then 105 hold buffers, +14.88 after (clean-13: -56.0 to +30.3, 5,524
  and 106 hold buffers, +14.88).
- Route stage: detailed routing 25,673, 2,859, 1,435, 26 and 0 violations, 1 h 19 min for the stage (37.1 GB at its
  peak).
- Capture report on the route stage's database with the ECO stage's extraction of it (``5_eco_routed.spef``, the
  parasitics that the ECO stage reads before it repairs): every cluster inside the window at both corners, latest at SS
  182.8, 191.0, 189.9 and 187.7 ps, earliest at FF 129.8, 124.0, 121.2 and 132.1, spreads 4.4 to 10.6 ps at SS and 4.6
  to 8.5 at FF. The routed middles (156.3, 157.5, 155.6 and 159.9) came 0.1 to 4.4 ps under the aim, and routing took
  2.1 to 4.3 ps more off clusters 0 to 2 than clean-13's change from the tree stage predicted. Cluster 2's earliest flop
  at FF stands 1.2 ps over the 120 ps floor: with its latest at SS 68.7 ps above its earliest at FF, no aim leaves it
  more than 5.7 ps from each end, and cluster 1 (67.0 ps) no more than 6.5.
- ECO stage, with extracted parasitics: before, setup -3.17 ps at SS and hold -0.37 ps at FF. The repair resized one
  cell, swapped one pin and put in 28 hold buffers (setup +6.39 and hold +5.07 in its estimate, placement parasitics on
  the changed nets); 58 instances added or changed and 60 nets sent back to the router. Detailed routing: 249 and 148
  violations, then DRT-1231 on the ``SE`` pin of ``u_link.g_cluster[1].u_cluster_rx.u_write.g_entry[3].u_entry.q[5]``
  a fourth time (eco-4, clean-6, clean-13); the stage removed that cell's five wires and routed again: 397, 302, 302,
  150 and then 148 in each of the last four passes. Of the 148 (``5_eco_drc.rpt``), 130 are spacing between a supply
  rail and a net with the double-spacing rule (48 on M1 at 0.018 um, three on M1 at 0.025, 78 on M2 at 0.027, one on
  M3 at 0.017), 13 between such nets and signal nets or cells at 0.018, three inside clock gates at 0.007 and two M2
  shorts, the pattern of clean-13. The stage took 1 h 25 min (39.5 GB at its peak).
- After routing, the stage read setup **-7.46 ps** at SS and hold **-2.13 ps** at FF on its own extraction: the routed
  result read worse than the repair's estimate (setup -3.17 before the repair). The misses: four clock gates' enables of
  the cell queue's entry 1 (``u_merge.u_cell_queue.g_entry[1].u_gate.u_icg_leaf20`` to ``23``), behind a chain of six
  buffers from ``u_merge.u_egress_skid.beat_ready``, and the packet table's ``wd_in[18]`` behind the new hold buffer
  ``hold30670``.
- Final stage and a first sign-off of that database (``make signoff``, stopped once the result below was known, 17
  checks reported): ``slack`` FAIL with the ECO stage's own figures, setup -7.46 ps at SS in ``func`` (4 of 42,260
  endpoints) and hold -2.13 ps at FF in ``func`` and ``shift`` (1 endpoint); ``lock``, ``size``, ``structure``,
  ``placement``, ``design``, ``equiv``, ``bench``, ``grid``, ``coverage``, ``crossings``, ``lvs``, ``parasitics``,
  ``electrical``, ``corners``, ``macros`` and ``power`` passed.
- Threshold-voltage pass (``03118dc``, ``1d72eec``; ``flow/eco_vt.tcl`` in the final stage, which alone was run again
  on the same route-stage and ECO-stage results): read on the ECO's extraction of the filled database, it swapped four
  cells on the enable chain to SLVT and the launching flops of ``wd_in[18]`` and ``wd_in[23]`` to RVT, and read setup
  +9.72 ps and hold +5.07 ps on the worst paths. Beforehand, on the ECO stage's routed database and extraction, the
  first five of these swaps read +9.72 and +3.36 ps in a new session. A first try of the stage stopped on
  ``reset_path``, which OpenROAD lacks, after its swaps (``1d72eec`` takes it out).
- Final stage again and sign-off: see below.

Sign-off and own checks
-----------------------

The final stage ran again at ``1d72eec`` on the ECO stage's filled database (the earlier final-stage outputs were moved
aside, so that ORFS rebuilt only ``6_report`` and the GDS), and ``make signoff SIGNOFF_RECORD=--record
SIGNOFF_THREADS=8`` went on from there in the same clone.

Sign-off (``runs/clean14/signoff.txt``): **SIGNOFF PASS**, 28 checks, none open or failed, ``lock`` compared and
passed; 57 minutes at eight jobs. Setup +9.7 ps at SS (``func``; shift +385.5), hold +2.3 ps at FF and +15.4 at TT
(both modes; the worst at FF is ``ing_data[283]`` into an ingress head flop, an input port's path), cell area
13,645.7 um2, static drop 1.17% on VDD and 2.34% on VSS, 149.8 mW on the workload (``runs/signoff.csv``, recorded by
this run). ``routing`` passes with the note that nets with a non-default rule were held to the LEF's spacing.

Own checks on the same database, netlist and SPEF, from ``make signoff`` after the sign-off
(``runs/clean14/own_checks.txt``): **every one passes**.

- Scan shift through all 16 chains of the final netlist: 19,015 scan flops, all on chains: SCAN SHIFT PASS.
- Four-state reset: no unknown control output: RESET X PASS.
- Clock report: ``core_clk`` skew 46.6 ps at SS (256.6 to 303.2 ps) and 46.4 ps at FF (169.6 to 216.0): CLOCKS PASS at
  both corners (clean-13: 47.6 and 44.8).
- Capture report: CAPTURE PASS at both corners, with the figures of the route stage's reading above to within 0.1 ps:
  latest at SS 182.8, 191.1, 189.8 and 187.7 ps, earliest at FF 129.8, 124.1, 121.1 and 132.1 ps, spreads 4.4 to 10.6
  ps, setup slack 64.4 ps and hold slack 379.6 ps at worst. The flow's aim of 10 ps from each end is not held (cluster
  2 at FF 1.1 ps over the floor; pending).
- Layout check: SLVT 7,227 of 88,322 cells (8.2%), the M7 stripes, layers and pins: LAYOUT PASS.
- Floorplan check on the run's own placement: FLOORPLAN PASS.

The same clock and capture reports, run by hand on the final database while the sign-off was still running
(``make clock-report capture-report PHYS_OUT=build/checks_early``), gave the same lines. The bad inputs
(``make signoff-cases``, which ``make signoff`` ran after the own checks, ``runs/clean14/cases.txt``): the
broken scan chain, the reset-X case, the clock report with one SRAM clock pin disconnected, the capture report with a
narrowed window (setup -148.0 to -163.0 ps at SS) and the layout check's bad database each failed with the miss lines
they must show, and ``make signoff`` ended without an error.

``make handoff`` in the same clone wrote clean-14's hand-off views and read them back: LEF, Liberty and GDS PASS, and
the cut LEF failed as it must (``runs/handoff.rst``). ``make route-image`` drew ``runs/route/final.png``.

Time: clock-tree stage 14 min, global route 6.5 min, route stage 1 h 19 min, ECO stage 1 h 25 min, the first final
stage and sign-off about 35 min until they were stopped, the final stage again 11 min, the sign-off 57 min at eight
jobs, the own checks about 9 min.

