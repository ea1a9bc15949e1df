Run rel-1: release 1.0's run of record
======================================

Rel-1 is ``make signoff SIGNOFF_RECORD=--record SIGNOFF_THREADS=8`` from an empty build folder in a clean clone of
``c02b4ee`` beside the locked targets, at the Makefile's thread counts otherwise (7, and 10 for routing), started at
20:03 UTC on 2026-12-27 and left to run to its end. No stage was carried over from another run or run again by hand.
It differs from clean-14 in the ECO stage, which since ``6a057ed`` swaps flavors first and routes only what the swaps
leave (:doc:`eco_order`), and in its own checks, which add the test-mode reset check.

The flow
--------

Synthesis, floorplan, placement, the clock trees and global routing gave the same databases as clean-14 (equal SHA-1
of ``1_synth.odb`` to ``5_1_grt.odb`` and of ``5_2_route.odb``), and the repair ahead of detailed routing the same
figures: setup -55.99 to +30.04 ps, hold -4.14 to +14.88 ps with 75 slew, 15 setup and 5,521 plus 105 hold buffers.
Detailed routing counted 25,673, 2,859, 1,435, 26 and 0 violations.

The ECO stage read setup -3.17 ps at SS and hold -0.37 ps at FF on its extraction, made the 37 threshold-voltage swaps
of eco-5 (setup +7.30 ps, hold +5.04 ps on the worst paths) and found no routed repair needed, so it ran no router. The
router's count after the last routing is therefore the route stage's: **0** (``5_route_drc.rpt``). The final stage's
pass found nothing to swap (setup 7.30, hold 5.04).

.. list-table:: Time of each stage
   :header-rows: 1

   * - stage
     - time
     - peak memory
   * - synthesis
     - 1 min 37 s
     - 0.9 GB
   * - floorplan, macros, taps, grid
     - 1 min 12 s
     - 1.2 GB
   * - placement (global, resizing, detailed, scan stitch)
     - 12 min 3 s
     - 2.1 GB
   * - clock trees
     - 9 min 23 s
     - 2.1 GB
   * - global routing
     - 4 min 52 s
     - 2.8 GB
   * - repair ahead of detailed routing, detailed routing
     - 50 min 41 s
     - 37.0 GB
   * - ECO stage
     - 2 min 17 s
     - 3.0 GB
   * - fill, final stage with its swap pass, GDS
     - 7 min 52 s
     - 5.2 GB
   * - sign-off, eight jobs
     - 45 min
     - 
   * - own checks and their bad inputs
     - 15 min
     - 

From the start to the GDS the flow took 1 h 35 min, and ``make signoff`` ended without an error after 2 h 35 min 37 s
(37.0 GB at its peak, in detailed routing). Clean-14's route stage had taken 1 h 19 min, with other work on the
machine.

Sign-off
--------

``signoff run signoff/pru.toml -j 8 --record`` from ``make signoff`` (``runs/rel1/signoff.txt``): **SIGNOFF PASS**, 28
checks pass, none open or failed, ``lock`` compared and passed, 17 figures written to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - clean-14
     - rel-1
   * - setup, ``func`` at SS (ps)
     - +9.7
     - +7.3
   * - setup, ``shift`` at SS (ps)
     - +385.5
     - +385.6
   * - hold at TT / FF, both modes (ps)
     - +15.4 / +2.3
     - +14.9 / +2.3
   * - cell area (um2)
     - 13,645.7
     - 13,643.6
   * - power on the workload (mW)
     - 149.8
     - 149.8
   * - static drop, VDD / VSS
     - 1.17% / 2.34%
     - 1.17% / 2.34%
   * - port registers against their clock's mean, worst (ps)
     - 
     - 36.4 (``rx_fclk2`` at SS)
   * - clock-pin slew at TT, worst (ps)
     - 
     - 45.8

The worst setup at SS is the enable of the cell queue's entry 4 clock gates (``u_icg_leaf18``, from
``u_merge.u_egress_skid.beat_ready``), next to entry 1's that the swaps mended. The worst hold at FF is an ingress
input against its port budget, ``ing_data[390]`` into ``g_slice[3].second_slice[6]`` at +2.3 ps, then clean-14's
``ing_data[283]`` at +2.4. Coverage is 99.56% of lines and
99.37% of branches, 28 of 30 mutants and 19 of 20 in control are caught, and the gate-level bench passes all 24 runs on
the synthesized and final netlists.

Own checks
----------

On the same database, netlist and SPEF, from ``make signoff`` after the sign-off (``runs/rel1/own_checks.txt``), every
own check passes.

- Scan shift through all 16 chains of the final netlist: SCAN SHIFT PASS.
- Four-state reset: RESET X PASS. Test mode: RESET TEST MODE PASS, each of the six synchronized resets held high.
- Clock report: ``core_clk`` skew 46.6 ps at SS (256.6 to 303.2 ps) and 46.4 ps at FF (169.6 to 216.0). CLOCKS PASS
  at both corners.
- Capture report: CAPTURE PASS at both corners, latest at SS 182.8, 191.0, 189.9 and 187.7 ps, earliest at FF 129.8,
  124.0, 121.2 and 132.1 ps, spreads 4.4 to 10.6 ps. These are clean-14's figures to within 0.1 ps, since the trees and
  their wires are the same.
- Layout check: SLVT 7,225 of 88,294 cells (8.2%), the M7 stripes, layers and pins: LAYOUT PASS.
- Floorplan check on the run's own placement: FLOORPLAN PASS.

The bad inputs (``make signoff-cases``, which ``make signoff`` ran after the own checks, ``runs/rel1/cases.txt``)
each failed with the miss lines they must show: the broken scan chain (chain 2, 382 of 756 bits wrong), the reset-X
case (4,373 unknown control outputs), the test-mode case (``held.rx_rst_n_sync3``, 34 of 37), the clock report with
one SRAM clock pin disconnected (23 of the 24 SRAM clock pins reached), the capture report with a narrowed window
(setup -148.0 to -162.9 ps at SS) and the layout check's bad database (a pin on the wrong edge, the header pins out of
order, an M7 shape in a reserved stripe). ``make signoff`` ended without an error.

After the run
-------------

On the same database, after ``make signoff``:

- ``signoff run signoff/pru.toml --release -j 8 --out build/signoff/release`` in the same clone, with the pending list
  of ``c02b4ee`` and the ``runs/signoff.csv`` that the run had just recorded: **SIGNOFF PASS**, 29 checks, ``record``
  comparing 19 figures, 44 min (``runs/rel1/release.txt``).
- ``make handoff`` in a clone of ``0f36891`` whose build folder was rel-1's, at the same time as the ``--release``
  run: every view written and read back, LEF, LIBERTY, GDS and SDC PASS, the stand-alone SDC files equal to the
  sign-off's port delays and worst slacks, and both SDC bad inputs and the cut LEF failing as they must
  (:doc:`handoff`). ``make -n`` showed beforehand that nothing of the flow would be rebuilt there.
- ``make route-image`` in the same clone drew ``runs/route/final.png``.
- ``make reset-cross`` on the release commit's RTL, which ``make signoff`` does not run: 8 of the 10 runs pass, and
  ``ports`` (``ports_first_edge``, 12 of 167) and ``register`` (``ack_after_core_reset``, 9 of 56, and
  ``register_outcome_over_core_reset``, 5 of 56) fail as the listed misses of the interface specification.

Not run: ``make phase-gates`` on rel-1's netlist (the sign-off's ``gatesim`` ran the eight phase runs on it), and the
Murphi models.

