Trial placement, runs place-1 to place-3
========================================

The first full synthesis (CROSS_DEPTH 4) gave 70,623 cells and 37,324 um2 with the macros, which is 9,634 um2 of standard
cells against the plan's estimate of 8,500. The floorplan script sized the core from that at 52% and placed all 24 macros
in their regions. The same settings at the other allowed depths gave these counts on the RTL of ``37218f9``:

.. list-table::
   :header-rows: 1

   * - CROSS_DEPTH
     - cells
     - flops
   * - 3
     - 70,547
     - 18,637
   * - 4
     - 70,969
     - 19,125
   * - 5
     - 70,582
     - 19,613
   * - 6
     - 72,208
     - 20,101

None comes near the planned 50,000, because the merge's queues and the link's FIFOs and write queues hold about twice the
plan's 9,500 flops. Depth 3 is below the minimum that the plan derives, so depth 4 stays.

place-1
-------

The worst paths ended on scan outputs, the first logic paths on the ingress port::

  Startpoint: u_merge.u_egress_skid.egr_data[90]$_DFF_P_
  Endpoint: scan_out[6] (output port clocked by core_clk)
                              -472.3   slack (VIOLATED)
  Startpoint: ing_sop (input port clocked by core_clk)
  Endpoint: u_cell_core.u_ingress.spare_cells[9]$_SDFF_PN0_
                               -94.5   slack (VIOLATED)

The chains were stitched by location but ended wherever the last flop lay, here at the east edge, with the scan-out pin
on the south edge. The ingress path came from a spare-cell count computed from the port.

place-2 and place-3
-------------------

For place-2 the cell core moved the spare-cell count off the port path, and the header inputs' launch was still
counted at the ideal register clock pins. For place-3 the flow changed four things. Each chain now runs north and back
south so that both ends lie above its own scan pins, with a buffer at the scan-out pin. The rx register clock pins get the
120 ps earliest forwarded-clock insertion while clocks are ideal, so that the header inputs are timed against the pin
edge as the interface states. The SDC is read again after the scan swap, and setup repair runs after detailed placement.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
   * - place-1
     - -472.3
     - -69,736
   * - place-2
     - -274.6
     - -914
   * - place-3
     - +2.7
     - 0

place-3 meets the trial bar of -47 ps. Its worst path is the ingress skid buffer's second-entry select into the head
slice registers of slice 3 (+2.7 ps). Hold reads -125 ps with ideal clocks and is left to the clock-tree stage. Three slew
misses of up to 2.6 ps remain on scan-in pins. Not run: clock trees, routing, and the ``shift`` mode beyond the early
sign-off run.
