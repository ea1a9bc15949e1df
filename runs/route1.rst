Placement density and the first detailed route, run route-1
=============================================================

Run route-1 is ``make route`` on the RTL of ``0306ff4`` with the flow of ``11abfcf``: synthesis to global routing at
seven threads, detailed routing at ten, stopped in its fourth pass. Trials grt-5 and grt-6 ran beside it on the same
synthesis and were stopped once route-1 reached zero overflow. Figures come from the flow's logs, from the project's
clock and capture checks on ``4_cts.odb`` (placement parasitics, one corner per session) and from OpenSTA sessions on
``5_1_grt.odb`` with global-route parasitics, one corner each (``estimate_parasitics -global_routing``, then
``report_worst_slack`` and ``report_tns``; the repair script prints the same figures for route-1). Detours were counted by
comparing each signal net's global-route guides, as summed length, with the box of its pins.

Cause of the overflow
---------------------

Global routing of cts-1 left 24 overflow at the mouths of the data array channels. Its placement picture showed the
channels and the middle channel packed to the placement density of 0.55, while the corners of the west band and most of
the east band stayed empty. The cells take about a quarter of the area between the macros, so the placer had room to
spread them but was held only to the target density. Lowering the density to 0.33 spreads the logic over the whole core
and leaves the channel tracks to the buses that pass through them.

.. list-table::
   :header-rows: 1

   * - run
     - change against cts-1
     - placement WNS at SS (ps)
     - after the trees, setup / hold (ps)
     - overflow after 5, 10, 15, 20 passes
     - result
   * - cts-1 (grt-4)
     - none
     - -8.6
     - +0.6 / -73.4
     - 1,842, 627, 327, 127 (24 after 30)
     - stage stopped on the overflow
   * - grt-5
     - density 0.40
     - -18.6
     - -0.6 / -118.8 (hold repair stalled on a scan input)
     - 586, 234
     - stopped at pass 14
   * - grt-6
     - density 0.40, data array channels 20.8 um (west band 48.7 um), SLVT clock buffers
     - not read
     - -7.8 / -26.8
     - not reached
     - stopped after the trees
   * - route-1
     - density 0.33, SLVT clock buffers
     - -36.2
     - -0.1 / +4.3
     - 330, 135, 53, 3 (zero after 21)
     - 29 minutes of global routing, 2,316,008 um of wire (cts-1: 2,152,299 um)

The SLVT clock buffers took the ``core_clk`` insertion at SS from 387.4 to 593.4 ps (grt-5, LVT) to 382.2 to 552.6 ps,
and the skew from 206.0 to 170.5 ps (the two runs also differ in density); both still miss the limits of 80 and 350 ps.

Detours after global routing
----------------------------

With global-route parasitics the first timing of route-1 read a setup WNS of -506.3 ps at SS (TNS -43.5 ns, 1,021
endpoints) and hold -89.9 ps at FF. The worst path ends at the header buffer's output register::

    place13623/Y (BUFx2_ASAP7_75t_L)      86.5 fF  slew 545.8   81.2   1190.2
    u_link.u_header_buffer.u_out_head.q[23]$_DFF_P_/D  slew 1447.8  478.4  1668.6
                                                              -506.3   slack (VIOLATED)

The net joins a driver at x = 76.7 um to the register at x = 169.5 um on the same row (93.6 um apart), but its guides go
west to x = 20 um, north to y = 171 um over the data macros and back through the middle channel, about 596 um. Of 95,193
signal nets, 1,966 are longer than 50 um and twice their bounding box, and 698 longer than 100 um and three times. The
header word leaves its buffer on the west face and must cross the header buffer and the link-memory columns, a wall of
59 um on which only M6 runs east and west, so the router sends it round. The floorplan, not the router, is the cause:
the header buffer faces away from the merge that reads it.

Within this run the flow repairs timing with global-route parasitics ahead of detailed routing
(``flow/grt_repair.tcl``). The repair took setup from -506.3 to -93.5 ps (14 endpoints left, TNS -0.49 ns) and hold to
+5.0 ps with 7,312 buffers. Its first attempt stalled on scan inputs for 2,000 iterations (hold TNS stuck at -21.9 ns),
because the flow times the scan inputs' setup at the ``core_clk`` period; with that setup left out, as shift runs at
5 ns, hold closed. After legalizing and rerouting the changed nets, setup read -94.1 ps and hold -13.2 ps.

Detailed routing
----------------

Detailed routing started from the repaired global routes at ten threads and was stopped in its fourth pass, 1 h 45 min
in, because at that rate it could not end in time for the final stage and a sign-off run.
No routed database was written. The router's own figures, from its log:

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
     - shorts on M2 / M3
     - end-of-line keep-out on M2 / M3
     - time (min)
     - peak memory (GB)
   * - 0
     - 60,941
     - 4,633 / 8,414
     - 10,968 / 5,613
     - 30.5
     - 41.2
   * - 1
     - 19,621
     - 811 / 3,533
     - 2,553 / 2,749
     - 40.5
     - 43.9
   * - 2
     - 16,244
     - 679 / 2,680
     - 1,794 / 2,325
     - 24.9
     - 43.9

Most violations are shorts and end-of-line spacing on M2 and M3, and they fell by only a sixth in the second pass.
Where they lie was not mapped, since no database was written; the 7,312 hold buffers and the 1,966 detoured nets are
the likely crowding, which is an inference, not a measurement. The next step is a floorplan that gives the header bus a
straight way east (the centre-channel trial below) before more routing passes are spent.

Centre-channel trial, grt-7
---------------------------

Trial grt-7 is the flow of route-1 with one change: the header buffer halves and the link-memory and packet-table
macros stand north and south of the data array's middle channel (y = 86.2 to 112.5 um), so that this channel runs
straight from the west band to the east band. The header buffers keep their west-facing pins, the two small-macro
columns keep facing each other across the scheduler, and the floorplan check passes. It ran ``make grt`` at seven
threads on the same synthesis.

.. list-table::
   :header-rows: 1

   * - figure
     - route-1
     - grt-7
   * - placement WNS / TNS at SS (ps)
     - -36.2 / not read
     - -33.0 / -434.9
   * - after the trees, setup / hold (ps)
     - -0.1 / +4.3
     - -40.2 / -125.6 (hold repair stalled on scan inputs, 907 buffers)
   * - global-routing overflow after 5 and 10 passes
     - 330, 135
     - 85, 1 (zero at the end)
   * - global routing time, wire
     - 29 min, 2,316,008 um
     - 6.5 min, 2,137,562 um
   * - nets over 50 um and twice their box / over 100 um and three times
     - 1,966 / 698
     - 1,580 / 563
   * - longest detour
     - 596 um for a 94 um box
     - 330 um for a 127 um box
   * - setup WNS / TNS at SS, global-route parasitics, before the repair (ps)
     - -506.3 / -43,549
     - -97.9 / -12,833
   * - hold WNS at FF, same (ps)
     - -89.9
     - -133.3
   * - after the repair and reroute, setup at SS / hold at FF (ps)
     - -94.1 / -13.2
     - +0.04 / -5.9

The route stage of grt-7 was then started at ten threads. Its repair with global-route parasitics took 9.5 minutes
(route-1: 27) and left setup at +0.04 ps at SS and hold at -5.9 ps at FF after the changed nets were rerouted, with
4,837 hold buffers (route-1: -94.1 and -13.2 ps, 7,312 buffers). Detailed routing was stopped in its first pass to
make room for other work, so no violation count exists yet.

The channel takes the worst detours away, cuts global routing to a quarter of the time and lets the repair meet setup,
so the flow now places the centre macros this way. The hold repair after the trees stalls on scan inputs
in some runs (grt-5, grt-6, grt-7) because the flow times their setup at the ``core_clk`` period; the repair ahead of
detailed routing leaves that setup out and closed hold in route-1, and the same exception belongs in the clock-tree
stage next.
