Run rel-1.2: release 1.2's run of record
========================================

Rel-1.2 takes release 1.2's RTL through a new layout in one clean clone and one build folder, at the Makefile's thread
counts (FLOW_THREADS 7, ROUTE_THREADS 10). Release 1.2 changes only the register block (``e5876cb``), so the netlist
differs from release 1.1's in a few flops, but synthesis, placement and routing start afresh. ``make final`` ran from an
empty build folder at ``e5876cb`` to the final database. The clone was then brought to ``533bb4e`` (benches, documents
and own checks, no input of the flow) for the first sign-off, and to ``e47581e`` for the final stage again and the
sign-off of record, ``make signoff SIGNOFF_RECORD=--record SIGNOFF_THREADS=8``, beside the locked targets. The route
stage and the ECO stage were not run again.

The layout
----------

Global routing ended with no overflow. The repair ahead of detailed routing took the global-route estimate from
-43.01 ps of setup at SS and -6.01 ps of hold at FF to +31.56 and +14.26 ps. Detailed routing ended with 0 violations and
no antenna violation (``5_route_drc.rpt`` empty). On its extraction the ECO stage read setup -1.75 ps at SS and hold
-10.10 ps at FF, and 26 threshold-voltage swaps took them to +6.26 and -2.16 ps. That hold miss, and one net over its
slew limit, sent the stage into its routed repair::

    ECO vt: 26 swaps; worst paths: setup 6.26 ps, hold -2.16 ps
    ECO routed repair needed: setup 0 hold 1 slew 1
    ECO: 0 pins over their slew limit after the timing repair
    ECO instances added or changed: 328; nets rerouted: 325; wires removed: 161
    ECO: double-spacing rule taken off 38 routed nets for detailed routing
    [INFO DRT-0199]   Number of violations = 225.
    [INFO DRT-0199]   Number of violations = 26.
    [INFO DRT-0199]   Number of violations = 14.
    [INFO DRT-0199]   Number of violations = 0.
    ECO after slow: worst setup slack 6.26, worst hold slack 11.06
    ECO after fast: worst setup slack 49.43, worst hold slack 4.58

The router's count after its last routing is **0** (``5_eco_drc.rpt`` empty). The final stage's swap pass made 4 swaps
(setup +6.26 ps, hold +4.99 ps).

The capture window
------------------

The first sign-off passed its 28 checks, but the capture report missed at FF. Cluster 1's capture flops came at 112.8
to 119.1 ps against the 120 ps floor (170.2 to 177.0 ps at SS), and cluster 2's earliest stood at 120.2 ps. In
rel-1.1 cluster 1 had come at 127.1 ps, so its routed tree moved 14 ps from one layout to the next, as design review
CL-3 describes. Its tree is a trunk of three BUFx16f (``rx_trunk1_pin``, ``_far`` and ``_column``) with six BUFx8
leaves under the column buffer that clock all 129 capture flops. Flavors were set on copies of the routed database and
read with the capture report on the same SPEF:

.. list-table:: Cluster 1's capture insertion (ps)
   :header-rows: 1

   * - buffers set to another flavor
     - SS
     - FF
     - verdict
   * - none, as routed
     - 170.2 to 177.0
     - 112.8 to 119.1
     - miss at FF
   * - pin RVT
     - 178.3 to 185.1
     - 115.2 to 121.5
     - miss at FF
   * - pin and far RVT, as cluster 3
     - 188.3 to 195.1
     - 119.3 to 125.6
     - miss at FF
   * - pin, far and column RVT
     - 200.7 to 207.5
     - 124.7 to 131.0
     - miss at SS
   * - pin and far RVT, leaves 2 and 3 RVT
     - 189.3 to 202.7
     - 120.4 to 126.4
     - miss at SS
   * - far RVT, all six leaves RVT
     - 190.9 to 198.2
     - 120.3 to 126.8
     - pass, 0.3 ps at FF
   * - far and column RVT
     - 192.4 to 199.2
     - 122.3 to 128.6
     - pass, 0.8 ps at SS
   * - far and column RVT, leaf 5 SLVT
     - 190.1 to 196.4
     - 122.3 to 126.5
     - pass, 2.3 ps at FF

The pin buffer and the leaves add little at FF for what they add at SS (the pin 8.1 against 2.4 ps, a leaf about 11
against 3.5), and the column buffer the most at FF (12.4 against 5.4). Leaf 5 holds the latest flops at SS, so SLVT there brings the ceiling back without moving the floor.
Cluster 2's earliest flops at FF are on leaves 2 and 3 (120.2 to 121.9 ps), with leaf 1 next (121.5), and these
leaves stand at most 180.7 ps at SS, so leaves 1 to 3 take RVT. ``e47581e`` sets these buffers in the final stage
(``PRU_RX_CLOCK_VT``, beside cluster 3's ``PRU_RX_SLOW_TRUNK``). It changes no wire, so only the final stage and the
sign-off ran again. The capture report on the new final database passed at both corners:

.. list-table:: Capture insertion after the final stage of ``e47581e`` (ps)
   :header-rows: 1

   * - cluster
     - SS
     - FF
     - nearest end of the window
   * - 0
     - 171.7 to 176.4
     - 123.4 to 128.0
     - 3.4 (FF floor)
   * - 1
     - 190.1 to 196.4
     - 122.3 to 126.5
     - 2.3 (FF floor)
   * - 2
     - 180.5 to 191.9
     - 122.4 to 129.3
     - 2.4 (FF floor)
   * - 3
     - 189.1 to 192.9
     - 129.1 to 133.3
     - 7.1 (SS ceiling)

.. list-table:: Stage times
   :header-rows: 1

   * - stage
     - time (s)
     - peak memory (MB)
   * - synthesis
     - 109
     - 888
   * - floorplan, macros, taps, grid
     - 74
     - 1,137
   * - placement (global, resizing, detailed with repair)
     - 479
     - 2,048
   * - clock trees
     - 478
     - 2,044
   * - global routing
     - 231
     - 2,634
   * - repair ahead of detailed routing, detailed routing
     - 3,225
     - 36,427
   * - ECO stage with its routed repair
     - 1,847
     - 38,437
   * - fill, final stage with its swap pass, first run
     - 466
     - 5,064

.. list-table:: Timing through the run (ps; SS setup, FF hold)
   :header-rows: 1

   * - point
     - setup
     - hold
   * - global-route estimate, before the repair
     - -43.01
     - -6.01
   * - global-route estimate, after the repair
     - +31.56
     - +14.26
   * - routed and extracted, ECO stage's first reading
     - -1.75
     - -10.10
   * - after the ECO stage's 26 swaps
     - +6.26
     - -2.16
   * - after the ECO stage's routed repair
     - +6.26
     - +4.58
   * - after the final stage's 4 swaps
     - +6.26
     - +4.99

Sign-off
--------

``signoff run signoff/pru.toml -j 8 --record`` from ``make signoff`` at ``e47581e`` (``runs/rel1_2/signoff.txt``):
**SIGNOFF PASS**, 28 checks pass, none open or failed, ``lock`` compared and passed, 17 figures written to
``runs/signoff.csv``. The run took 48 minutes, from 06:57 to 07:44 UTC. The first sign-off, at ``533bb4e`` before the
final stage ran again, had also passed its 28 checks with the same setup and hold; only its capture report missed.

The clone's work tree, and with it the ``runs/signoff.csv`` that ``--record`` wrote, was not kept; its build folder
was. ``signoff run signoff/pru.toml -j 8 --record --out build/signoff/record`` then ran on the same database in a new
clone at ``e47581e`` with that build folder, from 15:04 to 15:50 UTC (``runs/rel1_2/record.txt``): **SIGNOFF PASS**,
28 checks. Of the 128 figures in its report, all but the RTL simulation's run time equal those of the run above, and
the ``runs/signoff.csv`` it wrote is the one committed.

.. list-table::
   :header-rows: 1

   * - figure
     - rel-1.1
     - rel-1.2
   * - setup, ``func`` at SS (ps)
     - +13.9
     - +6.3
   * - setup, ``shift`` at SS (ps)
     - +385.9
     - +362.2
   * - hold at TT / FF, both modes (ps)
     - +7.0 / +4.7
     - +12.2 / +5.0
   * - cell area (um2)
     - 13,575.3
     - 13,633.2
   * - power on the workload (mW)
     - 147.8
     - 149.1
   * - static drop, VDD / VSS
     - 1.25% / 2.09%
     - 1.25% / 1.74%
   * - port registers against their clock's mean, worst (ps, limit 47.05)
     - 27.2
     - 46.5
   * - clock-pin slew at TT, worst (ps)
     - 44.0
     - 40.8
   * - worst slew, any corner (ps, limit 320)
     - 312.9
     - 301.5

The worst setup path at SS runs inside the merge, from ``u_merge.u_cell_queue.held_copy[0]`` to
``u_merge.stage1_data[3]``. The worst hold at FF is a link-memory SRAM data pin (``wd_in[3]`` of bank 3) at +5.0 ps,
with the ingress input ``ing_data[26]`` next at +5.1 ps against its port budget. The worst port register is
``rx_fclk2``'s ``write_pointer[3]`` at SS: its clock pin sees the edge at 127.4 ps, 46.5 ps ahead of the tree's mean of
174.0 ps, against the 47.05 ps that the sign-off allows. The RVT leaves that ``e47581e`` sets in cluster 2 raised the
capture flops, and with them the mean, so the margin there is 0.5 ps. Coverage is 99.56% of lines and 99.58% of
branches, 28 of 30 mutants and 19 of 20 in control are caught (the three survivors are the equivalent ones of the
README), and the gate-level bench passes all 24 runs on the synthesized and final netlists.

Own checks
----------

On the same database, netlist and SPEF, from ``make signoff`` after the sign-off (``runs/rel1_2/own_checks.txt``), every
own check passes. They and their bad cases took 19 minutes, to 08:03 UTC.

- Scan shift through all 16 chains of the final netlist: SCAN SHIFT PASS.
- Four-state reset: RESET X PASS. Test mode: RESET TEST MODE PASS, each of the seven synchronized resets held.
- Reset loads: RESET LOADS PASS, 28 nets followed, no flop that a reset reaches without being reset by it.
- Register port over a core reset: REGS TIMING PASS, 1,946 of 1,946 trials with one outcome, no hang, a single
  boundary at 8,071 ps before the acknowledge edge for the write and the read.
- Clock report: ``core_clk`` skew 72.1 ps at SS (246.5 to 318.6 ps) and 53.4 ps at FF (165.7 to 219.1). CLOCKS PASS
  at both corners.
- Capture report: CAPTURE PASS at both corners (table above), spreads 3.8 to 11.5 ps.
- Layout check: SLVT 6,922 of 88,588 cells (7.8%), the M7 stripes, layers and pins: LAYOUT PASS.
- Floorplan check on the run's own placement: FLOORPLAN PASS.

The bad inputs (``make signoff-cases``, ``runs/rel1_2/cases.txt``) each failed with the miss lines they must show: the
broken scan chain (chain 2, 332 of 668 bits wrong), the reset-X case (4,357 unknown control outputs), the test-mode
case (``held.rx_rst_n_sync3``, 34 of 37), the reset-loads case on release 1.1's register block (``port_state``,
``reg_ack``, ``reg_rdata`` and the request synchronizer's input not reset by the core reset they read), the timing
simulation on release 1.1's register block (18 trials with no outcome and a hung port at 118 to 134 ps), the clock
report with one SRAM clock pin disconnected (23 of the 24 SRAM clock pins reached), the capture report with a narrowed
window (setup -136.0 to -168.1 ps at SS) and the layout check's bad database. ``make signoff`` ended without an error.

After the run
-------------

On the same database, after ``make signoff``:

- ``signoff run signoff/pru.toml --release -j 6 --out build/signoff/release`` in the same clone, with the pending list
  of ``e47581e`` and the ``runs/signoff.csv`` of the second recording run: **SIGNOFF PASS**, 29 checks, ``record``
  comparing 19 figures, 59 min beside CI (``runs/rel1_2/release.txt``).
- ``make handoff`` in the same clone, beside the recording run: every view written and read back, LEF, LIBERTY, GDS and
  SDC PASS, the stand-alone SDC files equal to the sign-off's port delays and worst slacks, and both SDC bad inputs
  failing as they must (:doc:`handoff`).
- ``make core-reset-path`` on the final database, with the sign-off's SPEF at each corner: ``core_rst_n`` reaches the
  register port's first core reset stage 181.8 ps after the pin at SS and 96.0 ps at FF, and ``reg_clk`` reaches that
  stage's clock pin at 62.3 and 38.7 ps, the figures that the interface gives (Where requests meet).
- ``make route-image`` on the same final database drew ``runs/route/final.png``.

``make reset-cross`` ran on release 1.2's RTL with the tests of ``533bb4e`` before the sign-off: 10 of 10 runs pass. On
release 1.1's register block the same tests fail (``test=resets``: ``reg_ack`` rose in a core reset as the port sees it
in 60 of 60 trials, and reset-cross's tallies ``ack_in_core_reset`` and ``ack_after_core_reset`` miss in 56 of 336
and 15 of 56). Not run on rel-1.2:
``make phase-gates`` (the sign-off's ``gatesim`` ran the eight phase runs on its netlists), ``make handoff-check-case``
(the cut LEF), and the Murphi models.
