Runs clean-7 and clean-8, clock-tree trial V16, ECO dry runs
============================================================

Clean-6 left the forwarded-clock slew (three pins at 61.1 ps at TT, fixed in ``a8de4cd`` after it and not routed),
``core_clk`` skew at SS (86.3 ps with an SRAM pin as the earliest sink) and the capture window (clusters 1 and 3) open.
This round routed the slew fix, moved the SRAM lead and the capture offsets, and found and fixed two faults of the ECO
stage's view on the routed database.

Causes read on clean-6's database
---------------------------------

SRAM clock pins. Read at like figures (the clock report's, OCV derates set aside), clean-6's flops span 236.8 to
313.2 ps at SS (76.4 ps) and its SRAM pins 227.0 to 273.9 ps: ten SRAM pins lay ahead of the earliest flop and set the
skew. Against trial V14's global routes (same placement and tree), routing took the earliest sinks of both kinds about
33 ps earlier and the latest about 6. An earlier reading had set the report's figures against V14's derated ones and
given 40 ps for the SRAM leaves against 20 for the flops; the records of clean-6 are corrected (``ff3df18``).

Macro paths, to judge a later SRAM clock (clean-6, signoff's parasitics): the worst setup path launched by an SRAM has
72.4 ps at SS, the worst into an SRAM input 55.2 ps; the worst hold into an SRAM input is +6.5 ps at FF, which the
hold repair ahead of detailed routing and the ECO stage look after.

Capture spread of cluster 1. Clean-6's cluster-1 capture flops hang on six leaves, each within 3.5 ps, that stand in a
column 38 um tall (y 102.9 to 140.4 um) fed from one side: the trunk's far buffer sits at y 73.4 um, south of the
column, so the leaves arrive 167.3 to 184.6 ps at SS in order of height. Cluster 0's column is 21 um tall and spreads
3.6 ps. Placement sets the column's height.

Fixes
-----

- ``472e679``: the clock-tree stage aims the SRAM clock pins ``PRU_SRAM_LEAD`` = 5 ps ahead of the median flop at SS
  (20 before); the capture offsets become the mean of clean-2's, clean-3's and clean-6's measures (7.8, 5.6, 6.7 and
  8.7 ps; clean-6 measured 6.3, 10.6, 2.7 and -9.7).
- ``dfd869c``: the ECO stage reads slew again after its timing repair, and a net that ``repair_design`` leaves over its
  limit is split (clean-7 below).

Trial V16: capture leaves trimmed toward their cluster's median
---------------------------------------------------------------

V16 ran the clock-tree stage of ``472e679`` on clean-4's placed database at four threads, with a step after the trunk
calibration that moved each capture leaf (``BUFx4`` to ``BUFx12f``) one size a round toward its cluster's median when
its flops' mean lay over 2 ps from it. The placement estimates of a cluster's leaves jumped by 10 to 15 ps from one
legalisation to the next, and the step oscillated: cluster 1's leaf means went from 17.2 ps wide to 9.3, 8.5 and 8.6,
cluster 2's from 7.3 to 19.5, 6.8, 18.5 and 13.9 over five rounds. The step was stopped and not committed; the spread
stays as placement leaves it.

Clean-7
-------

Clean-7 is ``make signoff SIGNOFF_RECORD=--record SIGNOFF_THREADS=8`` from a clean clone of ``472e679`` beside the
locked targets, FLOW_THREADS 7 and ROUTE_THREADS 10 (a first clone of ``ca2c1d6`` was stopped in placement when the
SRAM lead was changed). Synthesis to the final stage took 1 h 57 min.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis to the clock trees
     - 23 min
     - placement as clean-4 and clean-6; SRAM leaves on taps 5 ps ahead of the flop median (298.0 ps); trunks 119, 100,
       94 and 124 um (cluster 1's kept round 6.5 ps above its target, the nearest of seven)
   * - global routing
     - 5 min
     - before repair: setup -27.7 ps, hold -4.6 ps (global-route parasitics)
   * - repair ahead of detailed routing, then detailed routing
     - 53 min together, 36.9 GB
     - after the repair: setup +30.3 ps, hold +15.0 ps; detailed routing 25,707 violations in the first pass, 0 at
       the end
   * - ECO stage
     - 30 min, 39.4 GB
     - before: setup -8.07 ps at SS, hold -12.11 ps at FF; 148 hold buffers, 2 slew buffers, 617 cells changed, 606
       nets routed again, no DRT-1231; its detailed routing ended with 0 violations; after: setup +7.20 ps at SS,
       hold +0.96 ps at FF
   * - final stage and sign-off
     - 6 min and 34 min at eight jobs
     - below

With global routes (derated figures at SS), ``core_clk``'s flops read 282.2 to 347.1 ps and its SRAM pins 282.7 to
313.0 (V14, the flow of clean-6: 282.4 to 335.2 and 270.7 to 294.4). The latest flops hang on ``cts_core_region_1685``
in the merge's cell queue, a region with two pads whose output came to 310.7 ps and whose ``ICGx5`` leaves reach
344 ps; the capture flops read 209.9 to 234.3 ps.

The ECO's setup miss at SS was a clock-gating check: the enable of the cell queue's entry-3 gate clones
(``u_icg_leaf21/ENA``, -8.07 ps), whose path crossed a 249 um net of 17 pins behind a ``BUFx6f`` (236 ps in one stage
with extracted parasitics). At global route that path had more than 30 ps. The stage's ``repair_design`` buffered the
net and the path closed.

Verdict (``runs/clean7/signoff.txt``)::

    SIGNOFF FAIL pru (not signed off): 26 passed; failed: clocks, electrical; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

- ``clocks`` fails only on its pending row from clean-6, which had nothing left under it: every clock-pin slew at TT
  is within 60 ps and every port register within 47.1 ps of its clock's mean arrival. The row is removed.
- ``electrical``: five clock-gate test-enable pins in the cell queue at 320.8 to 322.2 ps of slew at FF against 320, in
  both modes. The net is the test enable of 58 clone gates behind a ``BUFx24`` with 147 um of wire; the ECO's hold
  buffers had loaded it, and ``repair_design`` reported the violation and left the net as it was (it estimates a net it
  repairs from placement). ``dfd869c`` reads slew again after the timing repair and splits such a net.
- ``slack`` passes: setup +7.2 ps at SS, hold +0.96 ps at FF. Power 149.5 mW, cell area 13,643 um2, 1,038,540 um of
  wire.

Own checks on clean-7: scan shift, four-state reset, layout (SLVT 8.0%) and floorplan pass; capture report passes at
both corners; clock report misses at SS.

- Clock report: ``core_clk`` 235.1 to 325.9 ps at SS (skew 90.8 ps) and 157.1 to 221.6 ps at FF (64.4). The SRAM pins
  arrive at 240.6 to 295.5 ps at SS, inside the flops' range; the earliest sink is now a flop (the aligner's
  ``u_word.q[233]``) and the latest a flop of the cell queue's entry 1 under ``cts_core_region_1685``. The skew is the
  flops' own.
- Capture report: every cluster inside 120 to 200 ps at both corners: 181.1 to 185.5, 170.7 to 189.4, 171.6 to 182.1
  and 193.8 to 199.5 ps at SS; 132.2 to 136.8, 122.1 to 138.4, 120.8 to 132.1 and 142.8 to 147.6 ps at FF. The
  nearest ends are 0.5 ps (cluster 3 at SS) and 0.8 ps (cluster 2 at FF) from the window's; the spreads are 4.4 to
  18.7 ps, cluster 1 over the plan's 15 ps.

ECO dry runs on clean-7's routed database
-----------------------------------------

The ECO stage ran on clean-7's routed database with nothing routed (``::pru_eco_dry``), at four threads. After the
hold repair five test-enable pins read over their limit, ``repair_design`` again found one violation and inserted
nothing; with ``dfd869c`` the net was split (29 of 58 loads on a ``BUFx12f``), no pin stayed over its limit, and 647
cells changed with 608 nets sent to the router. A first version that split before the hold repair split the wrong net
(the gate enable that ``repair_design`` had just buffered) and was dropped.

Clean-8, the run of record
--------------------------

Clean-8 is ``make signoff SIGNOFF_RECORD=--record SIGNOFF_THREADS=8`` in clean-7's clone after it was brought to
``dfd869c``, with the results of the ECO stage and later removed, so that the flow ran again from the ECO stage on
clean-7's routed database (``5_2_route.odb``); the stages before it have the same inputs in both commits. The sign-off
and the own checks ran whole.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - ECO stage
     - 30 min, 39.2 GB
     - before: as clean-7 (setup -8.07 ps at SS, hold -12.11 ps at FF); 148 hold buffers, 2 slew buffers, five
       test-enable pins over their limit after the hold repair, ``repair_design`` again without a change, the net
       split (29 of 58 loads on ``eco_slew_0``), none over after; 647 cells changed, 608 nets routed again, no
       DRT-1231; detailed routing 609, 177, 165, 1 and 0 violations; after: setup +7.60 ps at SS, hold +0.96 ps at FF
   * - final stage, sign-off and own checks
     - 1 h 21 min from the make command to the end of the own checks' bad cases, the sign-off at eight jobs
     - below

Verdict (``runs/clean8/signoff.txt``)::

    SIGNOFF PASS pru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

- ``slack``: setup +7.5 ps at SS in ``func`` (+375.5 ps in ``shift``), hold +9.3 ps at TT and +1.0 ps at FF in both
  modes.
- ``electrical``: no pin over a Liberty limit. ``clocks``: worst clock-pin slew at TT 44.7 ps; port registers within
  32.8 ps of their clock's mean arrival (rx_fclk3 at FF), 47.1 allowed.
- Power 149.5 mW, static drop 1.17% on VDD and 1.94% on VSS, cell area 13,643 um2, 1,038,560 um of wire; ``drc`` judged
  no marker in 160 of 800 windows, ``lvs`` and ``routing`` pass, ``lock`` compared and passed.

Own checks (``runs/clean8/own_checks.txt``): the same figures as clean-7's to the 0.1 ps, since the ECO stage touched
no clock net. Scan shift through all 16 chains, four-state reset, capture report, layout check (SLVT 8.0%) and
floorplan check pass; the clock report misses ``core_clk`` skew at SS (90.8 ps against 80; 64.4 at FF); each check
failed on its bad input.

Release check on clean-8
------------------------

``signoff run signoff/pru.toml -j 8 --release`` on clean-8's database, in its clone at ``dfd869c`` after ``make
signoff`` had recorded ``runs/signoff.csv``, gave SIGNOFF PASS: 29 passed, ``record`` compared the 19 figures and
passed, nothing open (``runs/clean8/release.txt``). The release bars judge the sign-off's checks only; the own clock
report's miss stands.
