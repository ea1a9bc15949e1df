Run rel-1.1: release 1.1's first layout, stopped in the ECO stage
==================================================================

Rel-1.1 took release 1.1's RTL (``cf27996``: the output gates, the register port's view of the core reset, the scrub
under header traffic, and the flow's false setup path from ``test_mode``) through ``make final`` in a clean clone, from an
empty build folder, at the Makefile's thread counts (FLOW_THREADS 7, ROUTE_THREADS 10). It routed clean and then stopped
in the ECO stage, so there is no final database, GDS or sign-off for release 1.1.

An earlier start on ``6f0588c`` was stopped in its placement repair, whose worst path stayed at -296.6 ps for 2,000
iterations. That path ran from ``test_mode`` (50% input budget) through the new output gate to ``egr_valid`` (50% output
budget), which no mode has, since sign-off holds ``test_mode`` by case analysis. ``cf27996`` makes setup from
``test_mode`` false from the floorplan on, as the clock-tree stage already did.

.. list-table:: Stage times, rel-1.1
   :header-rows: 1

   * - stage
     - time (s)
     - peak memory (MB)
   * - synthesis
     - 22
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
   * - ECO stage
     - 170, stopped
     - 3,703

.. list-table:: Timing through the run (ps; SS setup, FF hold)
   :header-rows: 1

   * - point
     - setup
     - hold
   * - placement repair, end (flow's own view with scan_en free)
     - -31.8
     -
   * - global-route estimate, before the repair
     - -20.99
     - -5.10
   * - global-route estimate, after the repair
     - +30.20
     - +13.29
   * - routed and extracted, ECO stage's first reading
     - +4.31
     - -2.40
   * - after the ECO stage's 39 threshold-voltage swaps
     - +13.96
     - +2.68

Detailed routing ended with 0 violations and no antenna violation (``5_route_drc.rpt`` empty). Rel-1 of release 1.0
read -3.17 and -0.37 ps at the same point, so the route stage of this RTL lands better on setup and 2 ps worse on hold.

The ECO stage then found one pin over its slew limit, which sends it to the routed repair, and stopped at the first
command of that repair::

    ECO vt: 39 swaps; worst paths: setup 13.96 ps, hold 2.68 ps
    ECO routed repair needed: setup 0 hold 0 slew 1
    [ERROR EST-0104] inconsistent parasitics state
    Error: fillcell.tcl, 16 EST-0104

Rel-1 never entered that branch (no slew violator), so the branch had last run on the machine before this one, with
another OpenROAD build (clean-14's eco-6). The stage's swaps were read again by hand on ``5_2_route.odb`` with the same
extraction, and ``report_check_types -max_slew -violators`` then lists 20 clock-gate test enables (``SE``) of the cell
queue, fed by ``scan_en``, at 323 to 343 ps against their limit of 320 ps::

    u_merge.u_cell_queue.g_entry[0].u_gate.u_icg_leaf63/SE  320.00  343.41  -23.41 (VIOLATED)
    u_merge.u_cell_queue.g_entry[6].u_gate.u_icg_leaf62/SE  320.00  343.40  -23.40 (VIOLATED)

These are the nets that the stage's slew split was written for (a buffer driving many test enables). Its failure on
this OpenROAD, at ``global_route -start_incremental`` after extracted parasitics were read, is open. Not run: the final stage, the GDS, the sign-off, the own checks on the
layout and the hand-off views.
