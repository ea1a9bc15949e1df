Runs clean-9 to clean-13, clock-tree trials W1 to W3
====================================================

Clean-8 passed the sign-off command, but it was ``make signoff`` rerun from the ECO stage in clean-7's clone, and its
own clock report missed ``core_clk`` skew at SS (90.8 ps against 80, design review CL-14); cluster 1's capture flops
spread 18.7 ps (CL-15). This round takes the head of clean-8's records through the whole flow from a clean clone
(clean-9), finds the two causes of the skew on clean-8's database, fixes them and cluster 1's column in the clock-tree
stage, and takes that through the whole flow from a clean clone (clean-11; clean-10, of the first of the two commits,
was stopped at detailed routing when the second was made).

Causes read on clean-8's database
---------------------------------

All figures in this section are at SS with OCV derates, read in OpenSTA from clean-8's final database with the
sign-off's SS parasitics, from clean-7's global routes (same tree) and from its clock-tree stage's database with
placement parasitics, grouped by the region driver above each flop. The clock report's figures are these divided by
1.05: clean-8's flops span 246.9 to 342.2 ps here (235.1 to 325.9 there).

Late end. The 30 flops of ``cts_core_region_1685`` (the cell queue's gated entries, ``ICGx5`` clones) arrive at 331.6 to
342.2 ps; the next region's latest is 328.7. Four pads stand ahead of that region driver, and the third of them
(``cts_core_pad_2178``, a ``BUFx4``) takes 42.3 ps where the others take 22 to 25: after the pad balance, the SRAM-leaf
step hung two SRAM leaves 31 and 33 um away on its net. Five regions had SRAM leaves on a pad's net; the others were
not at the late end.

Early end. The earliest flops are the link's west regions (``cts_core_region_1865`` and its neighbours, 246.9 ps up).
The region drivers' inputs routed against the clock-tree stage's estimate, per branch below the root of the top tree
(68 regions each, routed minus estimated, mean with range):

.. list-table::
   :header-rows: 1

   * - branch
     - regions' box (um)
     - clean-6
     - clean-8
   * - west (``cts_core_trunk1_1960``)
     - x 9.6 to 129.3
     - -28.1 (-34.0 to -21.9)
     - -29.4 (-35.2 to -21.2)
   * - centre-west (``cts_core_trunk1_2013``)
     - x 130.3 to 220.6
     - -10.6 (-25.9 to -5.0)
     - -15.4 (-25.3 to -9.9)
   * - south-east (``cts_core_trunk1_2066``)
     - x 221.0 to 384.6, y up to 73.0
     - -11.6 (-16.9 to -4.2)
     - -12.2 (-17.0 to -3.5)
   * - north-east (``cts_core_trunk1_2119``)
     - x 221.1 to 384.0, y from 73.5
     - +5.3 (-0.8 to 9.4)
     - +6.5 (-2.7 to 13.7)

The change is alike in both runs within 5 ps a branch and 3 to 5 ps wide inside a branch, so it comes from the tree's
long wires, not from chance. The root's net carries 83 um of M6 (11.9 ohm/um against the estimate's M5 at 19.3), about
the 84 um run west along the south edge to the west branch's node, whose delay is 36.8 ps routed against 46.1
estimated; the north-east branch's cause was not read. Global routes read
like the estimate (region 1865's input 224.6 ps estimated, 226.1 with global routes, 192.7 routed). Clean-7's global
routes with each flop's branch change added span 258.4 to 353.0 ps (94.6 ps), against clean-8's routed 95.3.

Fixes
-----

- ``e49304c``, ``flow/cts_core.tcl`` and ``flow/cts_trim.tcl``: each branch below the root takes its measured change
  (``PRU_CORE_ROUTED_OFFSET`` = -28.8, -13.0, -11.9 and +5.9 ps, the mean of clean-6's and clean-8's), added to every
  arrival that the pad rounds, the SRAM taps and the leaf sizing compare; a pad's net is no longer an SRAM tap.
- ``e49304c``, ``flow/cts_rx.tcl``: the capture leaves hang on a ``BUFx16f`` at their centroid; capture offsets the mean
  of four runs' measures.
- ``8adb494``, ``flow/cts_rx.tcl``: that buffer only where the capture leaves stand in a column taller than 25 um
  (``PRU_RX_COLUMN``; clusters 1 and 2), since it widens the window between the latest arrival at SS and the earliest
  at FF by about 7 ps in the estimate; capture offsets clean-8's own measures (9.0, 16.3, 15.2 and -2.4 ps), clean-8
  being the only run whose trees had the builder's dummy loads removed.

Trials W1 to W3
---------------

All three ran on clean-7's placed database at four threads; W1 and W2 through global routing and into the repair ahead
of detailed routing, W3 the clock-tree stage alone. Figures are at SS with derates, global routes, and (for
``core_clk``) each flop's branch change added, which on clean-7's global routes gave 94.6 ps against clean-8's routed
95.3.

.. list-table::
   :header-rows: 1

   * - trial
     - commit
     - core_clk flops, branch change added
     - SRAM pins, same
     - capture spread at SS, clusters 0 to 3
   * - clean-7 (global routes)
     - ``472e679``
     - 258.4 to 353.0 (94.6)
     - 254.7 to 318.9
     - 5.1, 20.8, 14.7, 6.8
   * - W1
     - ``e49304c`` without the forwarded-clock change
     - 283.0 to 328.7 (45.8)
     - 278.9 to 314.3
     - 5.1, 20.8, 14.4, 6.8
   * - W2
     - ``e49304c``
     - 283.0 to 328.7 (45.8)
     - 278.9 to 314.3
     - 2.8, 8.2, 9.7, 6.6
   * - clean-11 (global routes)
     - ``8adb494``
     - 283.0 to 328.7 (45.8)
     - 278.9 to 314.3
     - 5.1, 8.2, 9.7, 6.8

The balance took 759 pads against 599 (the west branch about one more a region). Without the branch change the same
global routes read 286.1 to 347.5 ps (61.4). In W2 the repair ahead of detailed routing began at -56.0 ps of setup
(clean-7: -27.7), the paths between branches whose clocks moved, and ended at its 30 ps margin with 14 buffers and 92
resizes; its hold repair put in 5,518 buffers (clean-7: 5,343) and ended at +14.9 ps against its 15 ps margin. W3 and
clean-11 estimated the capture windows' middles within 0.2 ps of their targets; with global routes, the latest capture
flop at SS (nominal) is 211.2, 224.0, 223.5 and 199.7 ps in clusters 0 to 3, against clean-7's 210.6, 223.2, 214.5 and
211.6, which routing took 25.1, 33.8, 32.4 and 12.1 ps lower.

Clean-9: the head of clean-8's records from a clean clone
---------------------------------------------------------

``make signoff SIGNOFF_RECORD=--record SIGNOFF_THREADS=8`` from a clean clone of ``050f850`` beside the locked
targets, the whole flow (2 h 43 min with the own checks). Every stage gave what clean-7 and clean-8 gave: the ECO stage
read -8.07 ps of setup at SS and -12.11 ps of hold at FF and split the same test-enable net (29 of 58 loads), and the
sign-off gave **SIGNOFF PASS**, 28 checks, with clean-8's figures (setup +7.5 ps at SS, hold +1.0 at FF, 88,287 cells).
The own checks gave clean-8's verdicts: scan shift, reset, capture, layout and floorplan pass; the clock report misses
``core_clk`` skew at SS, 90.8 ps (``runs/clean9/signoff.txt``, ``runs/clean9/own_checks.txt``). So clean-8's figures
are those of a clean clone of its commit.

Clean-10 and clean-11: stopped
------------------------------

Clean-10 (``e49304c``) reached detailed routing with trial W2's database and was stopped there when ``8adb494`` was
made. Clean-11 (``8adb494``) routed with no violation; its ECO stage read -2.89 ps of setup at SS and +0.83 ps of hold
at FF (clean-9: -8.07 and -12.11), repaired them with 12 hold buffers and one pin swap, and was stopped in its detailed
routing: the stage's reading of the extracted parasitics had warned 574 times (STA-1652) that pins such as
``rx_trunk2_column:102`` were not found. ``8adb494`` had named the capture column's buffer and its net alike, and the
reader, which takes NAME:N for a pin of instance NAME where one exists, dropped the inner nodes of the nets of
clusters 1 and 2. ``affae18`` renames the net and adds a check to the clock-tree stage that fails on any net named like
an instance (FLW-0947 on clean-11's clock-tree database, 2 nets; it passes on clean-9's). No other net of the block
shares a name with an instance.

Clean-12: cut off
-----------------

Clean-12 (``affae18``, a clean clone) passed the new name check at the clock-tree stage, repaired ahead of detailed
routing (106 hold buffers in the second hold round, hold +14.88 ps with global routes) and routed with no violation. Its
ECO stage read the same -2.89 ps of setup at SS and +0.83 ps of hold at FF as clean-11, now without STA-1652, changed 25
instances, rerouted 26 nets and was in the third iteration of its detailed routing (181, then 132 markers) when the
machine was shut down. Its folder did not survive, so clean-13 runs the same commit from a clean clone again.

Clean-13: the run of record
---------------------------

``make signoff SIGNOFF_RECORD=--record`` from a clean clone of ``affae18`` beside the locked targets, the whole flow at
the Makefile's thread counts (7, and 10 for routing), on a new machine of the same kind (15 cores, 48 GB and a 24 GB
swap file); CI on ``affae18`` ran beside it for its first 20 minutes. The stages took: clock tree 14 min, global route
7.5 min, route 1 h 37 min (of which the repair ahead of detailed routing 23 min), ECO 1 h 29 min, final 8.5 min.

- Clock-tree stage: the name check passed (no net named like an instance).
- Repair ahead of detailed routing, with global routes: setup -56.0 ps before, +30.3 after (75 slew buffers, 15 setup
  buffers); hold -4.1 before, 5,524 and then 106 hold buffers, +14.88 after; no overflow.
- Route stage: detailed routing 25,761, 2,890, 1,548, 40, 3, 3 and 0 violations.
- ECO stage, with extracted parasitics: before, setup -2.89 ps at SS and hold +0.83 ps at FF; no STA-1652. The repair
  put in hold buffers and swapped one pin, 25 instances added or changed and 26 nets sent back to the router. The
  stage printed "wires removed: 0": a dry run of the same stage on the route stage's database (``::pru_eco_dry``, with
  a count of routed nets added) shows 91,818 nets with wires before the repair and 91,804 after it, so the repair
  itself had taken away the wires of the nets it changed and each of the 26 had none left to remove.
- ECO detailed routing: 181 and 132 violations, then DRT-1231 on the ``SE`` pin of
  ``u_link.g_cluster[1].u_cluster_rx.u_write.g_entry[3].u_entry.q[5]``, the same flop as in eco-4 and clean-6, on a
  net the stage had not touched. The stage removed that cell's five wires and routed again: 313, 264 and then 132
  violations in each of the last six of its eight passes, and it ended there. Of the 132 (``5_eco_drc.rpt``), 130 are
  M1 and M2 spacing markers on nets with the tree's double-spacing rule that the ECO did not route again (the
  forwarded-clock gates' outputs and ``reg_clk``'s root), as in clean-6 (CL-10): read again from the list, 113 of them
  against a supply rail at 0.018 to 0.027 um (the LEF's minimum is 0.018, the rule's 0.036), 14 against a signal net or
  a flop, two inside a clock gate and one 0.001 um wide; and two are M2 shorts at the output pins of two new hold
  buffers (``hold30678`` beside ``u_merge.beat_data[368]``, ``hold30670`` beside
  ``_051326_``). After routing the stage read setup +6.16 ps at SS and hold +3.06 ps at FF.

Own clock and capture reports on clean-13's final database and SPEF, run by hand while the sign-off was still running
(``make clock-report capture-report PHYS_OUT=build/checks_early``, the same scripts and database as ``make signoff``
runs after the sign-off, whose own run later gave the same lines; ``runs/clean13/own_checks.txt``):

- ``core_clk``: skew 47.6 ps at SS (insertion 256.2 to 303.8 ps, SRAM pins 256.2 to 296.4) and 44.8 ps at FF (169.6 to
  214.4): **CLOCKS PASS** at both corners, against clean-8's 90.8 ps at SS. The two causes read on clean-8's database
  are gone: the latest flop is now ``u_merge.u_cell_queue.held_data[213]`` at 303.8 ps, and the earliest sink is an
  SRAM pin (``u_link.u_header_buffer.g_half[0]``).
- Capture: **CAPTURE FAIL** at SS, PASS at FF. Clusters 1 and 2 end at 213.0 and 210.2 ps at SS, over the 200 ps
  ceiling (clean-8: 189.4 and 182.1); clusters 0 and 3 end at 188.2 and 185.0. Every spread is within 15 ps at both
  corners (largest 10.6 ps, cluster 2 at SS; cluster 1 8.9 against clean-8's 18.7), and every capture path keeps
  setup and hold slack in the window (setup 75.5 ps, hold 357.8 ps at worst). The offsets that ``8adb494`` took for
  clusters 1 and 2 (16.3 and 15.2 ps, routed below the clock-tree stage's estimate) were measured on clean-8, whose
  capture leaves hung on the far buffer; with the column buffer the leaves' wires are short, and routing took clean-13's
  latest capture flops 11.0 and 13.3 ps below their global-route figures of clean-11 (224.0 and 223.5), not enough.
  The next step is to measure the column trees' own offsets on clean-13 and aim with them; not run.

Sign-off (``runs/clean13/signoff.txt``): **SIGNOFF PASS**, 28 checks, none open or failed, ``lock`` compared and
passed. Setup +6.2 ps at SS and hold +3.1 ps at FF (func; TT hold +16.0, shift setup +389.2 at SS), cell area
13,645.3 um2, static drop 1.17% on VDD and 2.34% on VSS, 149.8 mW on the workload (``runs/signoff.csv``, recorded by
this run). The sign-off took 94 minutes at four jobs. The own checks that ``make signoff`` runs after it gave scan shift,
reset, clock report, layout and floorplan PASS and the capture report FAIL at SS, with the figures of the reports run
by hand (``runs/clean13/own_checks.txt``; SLVT 8.2%, 7,226 of 88,311 cells); the bad inputs had not ended when the
session handed in. So the block is not signed off by the project's own checks.

The bad inputs were run afterwards in the same clone on the same database (``make signoff-cases``, exit status 0,
``runs/clean13/cases.txt``): the broken scan chain, the reset-X case, the clock report with one SRAM clock pin
disconnected, the capture report with a narrowed window (setup -131.7 to -160.7 ps at SS) and the layout check's bad
database each failed with the miss lines they must show. ``make handoff`` in the same clone wrote the hand-off views of
clean-13 and read them back: LEF, Liberty and GDS PASS (clusters' setup slack 97.9 to 127.9 ps at SS in the models).
