Post-route repair ordered by what it disturbs
=============================================

Clean-14's ECO stage repaired the route stage's misses with hold buffers and sizing, estimated the changed nets from
placement, and routed them again. It put in 28 hold buffers, sent 60 nets back to the router, met DRT-1231 on the
``SE`` pin of ``u_link.g_cluster[1].u_cluster_rx.u_write.g_entry[3].u_entry.q[5]`` and ended with 148 markers in the
router's count. The routed result read worse than the repair's estimate, and the final stage's six threshold-voltage
swaps then mended it with no wire changed (:doc:`clean14`).

Since ``6a057ed`` the stage swaps flavors first. A setup miss at SS takes the cells of its worst path to SLVT where
hold has room, and a hold miss at FF takes its cells, the launching flop included, to RVT where setup has room. A
flavor swap keeps the footprint and every pin shape, so the routed wires stay valid. Buffers, sizing and routing are
tried only where a slack is still under ``PRU_ECO_ROUTE_FLOOR`` (0 ps) afterwards.

Dry run on clean-14's route stage
---------------------------------

In eco-5 we ran the stage of ``6a057ed`` on clean-14's ``5_2_route.odb`` (four threads) with the routed repair held
back, wrote the database, and read it again in a new session with its own extraction. Figures are the flow's, with the
sign-off parasitics' rules at both corners.

.. list-table::
   :header-rows: 1

   * - 
     - setup at SS (ps)
     - TNS (ps)
     - hold at FF (ps)
     - cells changed
     - nets routed again
     - router's markers
   * - route stage
     - -3.17
     - -8.44
     - -0.37
     - 
     - 
     - 0
   * - clean-14's ECO stage
     - -7.46
     - 
     - -2.13
     - 28 buffers added, 30 changed
     - 60
     - 148
   * - eco-5, swaps first
     - +7.30
     - 0.00
     - +5.04
     - 37 swaps
     - 0
     - 0 (no routing)

The four setup swaps sit on the enable chain of the cell queue's entry 1 clock gates
(``u_merge.u_cell_queue.g_entry[1].u_gate.u_icg_leaf21/ENA``): an INVx4 and three buffers to SLVT. The 33 hold swaps
took 27 scan flops from LVT to RVT, most of them launching into the egress skid and the merge's stage registers, and two
AO21 and four buffers ahead of SRAM address and write-data pins to RVT. After the swaps the routed repair was not
needed (``ECO routed repair needed: setup 0 hold 0 slew 0``), and no slew or capacitance limit was broken. The swaps
took four minutes with the extraction, and the check two.

The router is not run again, so its count after the last routing is the route stage's. DRT-1231 on the ``SE`` pin
above came only from ECO routing. Its cause is still open (design review CL-10), and ``PRU_ECO_FREE_NDR`` is written
for the case where the routed repair is needed.

The routed repair with the double-spacing rule taken off
--------------------------------------------------------

Eco-6 ran clean-14's ECO stage as it was at ``ed0ba9a`` (hold buffers and sizing with placement estimates, then
detailed routing of the changed nets) on the same ``5_2_route.odb`` at eight threads, with ``PRU_ECO_FREE_NDR=1``: the
38 routed nets with the tree's double-spacing rule that the stage did not route again lost the rule for its detailed
routing and got it back after. The repair was clean-14's (58 instances added or changed, 60 nets routed again).

.. list-table::
   :header-rows: 1

   * - 
     - router's count after each pass
     - DRT-1231
     - markers at the end
     - stage time
     - peak memory
   * - clean-14, rule kept
     - 249, 148, then after DRT-1231 397, 302, 302, 150, 148
     - on the ``SE`` pin above
     - 148
     - 1 h 25 min
     - 39.5 GB
   * - eco-6, rule taken off
     - 104, 3, 3, 0
     - none
     - 0 (``5_eco_drc.rpt`` empty)
     - 35 min
     - 38.1 GB

With the rule off, the rail spacings that clean-14's router counted on untouched nets were gone and the ``SE`` pin kept
its access. The timing after routing was clean-14's (setup -7.46 ps at SS, hold -2.14 at FF), since the repair itself
was the same, which is why the stage now swaps flavors before it adds a buffer. ``PRU_ECO_FREE_NDR`` stays off by
default in release 1.0's flow, whose ECO stage routes nothing.

Why the ``SE`` pin lost its access
----------------------------------

No wire with the double-spacing rule comes near the pin. Read on clean-14's ``5_2_route.odb``, the flop is an
``SDFHx1_ASAP7_75t_L`` at (60.750, 128.790) um, flipped (MX), and none of its five nets carries a rule. The flop's
clock is a leaf net, and leaves get none. Its ``SE`` pin is an M2 strap from x 60.961 to 61.979 um with an M1 leg at
each end, and its one stored access point is on M1 at the east end (61.965, 128.979). The net ``net19446`` reaches the
pin on M2 from the west and ends on the strap at x 60.981. Of the 60 nets routed within 1 um of the pin, none is ruled,
and the nearest ruled shapes lie about 2.7 um away.

The router's repair passes work in boxes of 7 by 7 gcells of 0.570 um, shifted from pass to pass, and a box takes in a
pin where a wire end of its net inside the box lands on it, keeps only the pin's access points inside the box, and
stops with DRT-1231 when none is left. A box with no marker at the start of a pass is skipped first. In the second pass,
shifted by five gcells, one box ends at x 60.990: the wire end at 60.981 lies inside it and the access point at 61.965
outside, and the log's error comes in that pass. With the rule kept, six of the rail spacing markers on the ruled
``gated_clk`` trunks of cluster 1's write entries lie in that box, for example VDD against
``clknet_0_...g_entry[0].u_entry.gated_clk`` at (58.986, 130.959), so the box runs and stops on the pin. With the rule
taken off there is no marker, the box is skipped, and the pin is never taken in. The box edges were computed from the
gcell grid and the router's default shifts, not printed by a run, and the full list of the pin's access points could
not be read from the database's scripting interface.

So the fix lies with the markers, not at the pin. A padding or a blockage around the flop would change nothing, since
no ruled wire is near it, and removing ``net19446``'s wire ahead of routing mends only this pin. ``PRU_ECO_FREE_NDR=1``
takes the markers away. New ECO wires then keep the LEF's spacing of 0.018 um to the 38 ruled nets rather than the
rule's 0.036, which the extraction after the ECO accounts for. The retry on DRT-1231 stays as a fallback, because any
wire that ends on a pin away from its access points can be cut by a box the same way.
