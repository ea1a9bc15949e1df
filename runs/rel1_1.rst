Run rel-1.1: release 1.1's run of record
========================================

Rel-1.1 takes release 1.1's RTL through a new layout in one clean clone and one build folder, at the Makefile's thread
counts (FLOW_THREADS 7, ROUTE_THREADS 10). It is a new run rather than a functional ECO on rel-1's database. The
stages up to detailed routing ran with ``make final`` from an empty build folder at ``cf27996``. The ECO stage stopped
there twice on this OpenROAD, so the clone was brought forward to the commits that mend it, and ``make final`` ran
again from the ECO stage on the same route-stage database: at ``35df49c`` the ECO and final stages, then at ``b152593``
the final stage alone. The sign-off of record is ``make signoff SIGNOFF_RECORD=--record SIGNOFF_THREADS=8`` at
``b152593``, beside the locked targets. Between ``cf27996`` and ``b152593`` no input of the stages before the ECO stage
changed (the commits touch documents, benches, a comment of the shift SDC, the ECO and final-stage scripts and their
settings), and the route stage was not run again at ``b152593``.

An earlier start on ``6f0588c`` was stopped in its placement repair, whose worst path stayed at -296.6 ps for 2,000
iterations. That path ran from ``test_mode`` (50% input budget) through the new output gate to ``egr_valid`` (50% output
budget), which no mode has, since sign-off holds ``test_mode`` by case analysis. ``cf27996`` makes setup from
``test_mode`` false from the floorplan on, as the clock-tree stage already did.

The ECO stage
-------------

The route stage ended with 0 violations and no antenna violation (``5_route_drc.rpt`` empty). On its extraction the ECO
stage read setup +4.31 ps at SS and hold -2.40 ps at FF, and 39 threshold-voltage swaps took them to +13.96 and +2.68
ps. One net was still over its slew limit, 20 clock-gate test enables (``SE``) of the cell queue on ``scan_en`` at 323 to
343 ps against 320, so the stage went on to its routed repair. That branch had not run on this machine's OpenROAD
before, and it stopped twice:

- ``global_route -start_incremental`` stopped with EST-0104 (inconsistent parasitics state), because ``swapMaster``
  leaves the swapped cells' nets marked for a new estimate. ``19af5da`` reads the placement estimate and the extracted
  SPEF again first, which the swaps leave valid since they change no wire.
- A second ``repair_design`` after the hold buffers stopped with RSZ-0074, since the buffers' nets no longer match their
  global routes. ``19af5da`` splits the nets still over their limit with the stage's own split instead.

A dry run of the mended stage on the same database reached legalisation. The full stage then routed with the clock
nets' double-spacing rule kept, as release 1.0's flow set it, and its first pass over the die counted 303 violations,
the rail-spacing markers of design review CL-10. It was stopped there, and ``35df49c`` turns ``PRU_ECO_FREE_NDR`` on.
With the rule off the 38 untouched clock nets, the stage ran to its end::

    ECO: 20 pins over their slew limit after the timing repair
    ECO: net net20399 split, 23 of 45 loads on eco_slew_0
    ECO: 0 pins over their slew limit after the repair
    ECO instances added or changed: 163; nets rerouted: 138; wires removed: 0
    [INFO DRT-0199]   Number of violations = 111.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 0.
    ECO after slow: worst setup slack 13.94, worst hold slack 5.46
    ECO after fast: worst setup slack 66.01, worst hold slack 4.49

The repair added 69 hold buffers (margin 5 ps) and one BUFx12f, and the router's count after its last routing is
**0** (``5_eco_drc.rpt`` empty). The final stage's swap pass made 3 swaps (setup +13.94 ps, hold +5.04 ps).

The capture window
------------------

The first sign-off, at ``35df49c``, passed (28 checks), but its capture report missed at FF. Cluster 3's capture flops
came at 117.6 to 120.5 ps against the 120 ps floor, and at 165.4 to 168.2 ps at SS, about 17 ps earlier than the
clock-tree stage's estimate (130.2 and 190.0 ps, middle 160.1 against its 160.3 aim). Release 1.0's routing had moved
this cluster by 0.3 ps. The tree is two BUFx16f trunk buffers at the ends of a 128 um segment, then seven leaves.

Both trunk buffers were swapped to RVT on copies of the routed database and read with the capture report on the same
SPEF, against a second trial with the leaves swapped too:

.. list-table:: Cluster 3's capture insertion (ps)
   :header-rows: 1

   * - trunk and leaves
     - SS
     - FF
     - verdict
   * - LVT, as routed
     - 165.4 to 168.2
     - 117.6 to 120.5
     - miss at FF
   * - trunk RVT
     - 184.7 to 187.5
     - 125.0 to 127.9
     - pass
   * - trunk and leaves RVT
     - 200.6 to 203.6
     - 132.4 to 135.3
     - miss at SS

``b152593`` makes the trunk swap part of the final stage (``PRU_RX_SLOW_TRUNK = 3``). It changes no wire, so only the
final stage and the sign-off ran again.

.. list-table:: Stage times
   :header-rows: 1

   * - stage
     - time (s)
     - peak memory (MB)
   * - synthesis
     - 163
     - 889
   * - floorplan, macros, taps, grid
     - 110
     - 1,136
   * - placement (global, resizing, detailed with repair)
     - 756
     - 2,047
   * - clock trees
     - 742
     - 1,974
   * - global routing
     - 444
     - 2,824
   * - repair ahead of detailed routing, detailed routing
     - 4,302
     - 36,611
   * - ECO stage with its routed repair
     - 2,235
     - 38,217
   * - fill, final stage with its swap pass
     - 444
     - 4,997

.. list-table:: Timing through the run (ps; SS setup, FF hold)
   :header-rows: 1

   * - point
     - setup
     - hold
   * - global-route estimate, before the repair
     - -20.99
     - -5.10
   * - global-route estimate, after the repair
     - +30.20
     - +13.29
   * - routed and extracted, ECO stage's first reading
     - +4.31
     - -2.40
   * - after the ECO stage's 39 swaps
     - +13.96
     - +2.68
   * - after the ECO stage's routed repair
     - +13.94
     - +4.49
   * - after the final stage's 3 swaps
     - +13.94
     - +5.04

Sign-off
--------

``signoff run signoff/pru.toml -j 8 --record`` from ``make signoff`` at ``b152593`` (``runs/rel1_1/signoff.txt``):
**SIGNOFF PASS**, 28 checks pass, none open or failed, ``lock`` compared and passed, 17 figures written to
``runs/signoff.csv``. The run took 51 minutes. The first sign-off, at ``35df49c`` before the trunk swap, had also passed
its 28 checks, with the same setup and hold; only its capture report missed.

.. list-table::
   :header-rows: 1

   * - figure
     - rel-1
     - rel-1.1
   * - setup, ``func`` at SS (ps)
     - +7.3
     - +13.9
   * - setup, ``shift`` at SS (ps)
     - +385.6
     - +385.9
   * - hold at TT / FF, both modes (ps)
     - +14.9 / +2.3
     - +7.0 / +4.7
   * - cell area (um2)
     - 13,643.6
     - 13,575.3
   * - power on the workload (mW)
     - 149.8
     - 147.8
   * - static drop, VDD / VSS
     - 1.17% / 2.34%
     - 1.25% / 2.09%
   * - port registers against their clock's mean, worst (ps)
     - 36.4
     - 27.2
   * - clock-pin slew at TT, worst (ps)
     - 45.8
     - 44.0
   * - worst slew, any corner (ps, limit 320)
     - 310
     - 312.9

The worst hold at FF is an ingress input against its port budget, ``ing_data[397]`` at +4.7 ps. Coverage is 99.56% of
lines and 99.58% of branches, 28 of 30 mutants and 19 of 20 in control are caught (the three survivors are the
equivalent ones of the README), and the gate-level bench passes all 24 runs on the synthesized and final netlists.

Own checks
----------

On the same database, netlist and SPEF, from ``make signoff`` after the sign-off (``runs/rel1_1/own_checks.txt``), every
own check passes.

- Scan shift through all 16 chains of the final netlist: SCAN SHIFT PASS.
- Four-state reset: RESET X PASS. Test mode: RESET TEST MODE PASS, each of the seven synchronized resets held.
- Clock report: ``core_clk`` skew 72.8 ps at SS (244.2 to 317.1 ps) and 53.0 ps at FF (165.6 to 218.5). CLOCKS PASS
  at both corners. Release 1.0's layout had 46.6 and 46.4 ps; the cause of the wider SS spread was not read.
- Capture report: CAPTURE PASS at both corners, latest at SS 190.8, 194.9, 192.4 and 187.5 ps, earliest at FF 137.1,
  127.1, 122.0 and 125.0 ps, spreads 2.9 to 9.6 ps.
- Layout check: SLVT 6,370 of 88,088 cells (7.2%), the M7 stripes, layers and pins: LAYOUT PASS.
- Floorplan check on the run's own placement: FLOORPLAN PASS.

The bad inputs (``make signoff-cases``, ``runs/rel1_1/cases.txt``) each failed with the miss lines they must show: the
broken scan chain (chain 2, 324 of 637 bits wrong), the reset-X case (4,357 unknown control outputs), the test-mode
case (``held.rx_rst_n_sync3``, 34 of 37), the clock report with one SRAM clock pin disconnected (23 of the 24 SRAM clock
pins reached), the capture report with a narrowed window (setup -139.6 to -161.9 ps at SS) and the layout check's bad
database. ``make signoff`` ended without an error.

After the run
-------------

On the same database, after ``make signoff``:

- ``signoff run signoff/pru.toml --release -j 6 --out build/signoff/release`` in the same clone, with the pending list
  of ``b152593`` and the ``runs/signoff.csv`` that the run had just recorded: **SIGNOFF PASS**, 29 checks, ``record``
  comparing 19 figures, 74 min beside the hand-off and CI (``runs/rel1_1/release.txt``).
- ``make handoff`` in the same clone: every view written and read back, LEF, LIBERTY, GDS and SDC PASS, the stand-alone
  SDC files equal to the sign-off's port delays and worst slacks, and both SDC bad inputs failing as they must
  (:doc:`handoff`).
- ``make route-image`` on the same final database drew ``runs/route/final.png``.
- ``make latency-check`` on release 1.1's RTL: 8 reads, longest 7 cycles, bound 7.

``make reset-cross`` ran on release 1.1's RTL before the layout (10 of 10 runs pass, interface, Reset and crossing
tests), since the RTL did not change after ``6f0588c``. Not run: ``make phase-gates`` on rel-1.1's netlist (the
sign-off's ``gatesim`` ran the eight phase runs on it), ``make handoff-check-case`` (the cut LEF), and the Murphi
models.
