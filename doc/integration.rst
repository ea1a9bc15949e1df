Integration of the packet rebuild unit
======================================

The packet rebuild unit (``pru``) goes to chip integration as one routed, flat ASAP7 block, one for each 400GbE port of
the I/O die. The splitter sits to its north, the die-to-die PHY's receive slices to its west, the MAC to its east and
the register host to its south. What the block does at its ports is in the interface specification. This note gives what
the top needs to place, power, clock, constrain and test it.

Every figure here comes from run rel-1.2 unless another run is named. Rel-1.2 is the run of record of release 1.2,
whose layout was built in one clean clone and signed off there at ``e47581e`` with ``make signoff``. It gave SIGNOFF
PASS (28 checks pass, none fail) in both modes at SS, TT and FF, and every one of the project's own checks passed on
the same database. Setup and hold pass at every corner in both modes, no pin exceeds a Liberty limit, every clock
pin is within 60 ps of slew at TT, every port register is within its budget, and all four header link clusters hold
the capture insertion window.

Hand-off views
--------------

``make handoff`` builds the views from the final database of the flow into ``build/handoff/``, reads each one back
(``make handoff-check``) and shows the SDC read-back failing on its two bad inputs (``make handoff-sdc-case``).
Rel-1.2's views were built this way at ``e47581e`` on rel-1.2's final database, after its sign-off. Every read-back
passed, and both bad inputs failed as they must.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``pru.gds``
     - routed layout
   * - ``pru.lef``
     - abstract with outline, signal pins, supply pins and obstructions
   * - ``pru_slow.lib``
     - timing model of the ``func`` mode at SS, 0.63 V, 100 C
   * - ``pru_fast.lib``
     - timing model of the ``func`` mode at FF
   * - ``pru.v``
     - routed netlist, scan chains included
   * - ``pru.spef``
     - parasitics of the routed block
   * - ``pru_func_slow.sdc``, ``pru_func_fast.sdc``
     - constraints of the ``func`` mode at SS and at FF, to be read by the top
   * - ``pru_shift_slow.sdc``, ``pru_shift_fast.sdc``
     - constraints of the ``shift`` mode at SS and at FF, to be read by the top
   * - ``pru_func.sdc``, ``pru_shift.sdc``
     - the flow's own constraints of both modes, as the sign-off reads them
   * - ``header_pins.csv``
     - header link pin order with layer and position

The LEF carries the block's own wires and shapes as obstructions, layer by layer, rather than covering each layer whole.
It leaves the twelve reserved M7 stripes (below) open. Over them it has only the M8 and M9 supply straps, and rel-1.2's
LEF has 3,401 M7 obstructions, none of them in a stripe.

The kit has one set of extraction rules, which sign-off also uses at SS, TT and FF, so one SPEF serves both corners. The
kit has no layout for its SRAMs, so the GDS holds them as empty cells (``fakeram_256x128``, ``fakeram7_256x32``,
``fakeram7_64x256``). A top that streams out the block must allow exactly these cells to be empty.

Constraints for the top
~~~~~~~~~~~~~~~~~~~~~~~

A top reads the four stand-alone SDC files, one for each mode and corner. Each one reads on its own in OpenSTA or
OpenROAD once the libraries are loaded, and needs nothing else. Times are in ps and loads in fF, the units of the kit's
libraries, so a top whose first library has other units must convert them. The flow's ``pru_func.sdc`` and
``pru_shift.sdc`` cannot be read that way. They source the SDC procedures of the installed sign-off command, which pick
the reference pin of each port budget on the timed database, and ``pru_func.sdc`` needs the Tcl variable
``clock_tree_built`` set to 1 on a routed netlist, or it puts the ideal 120 ps latency of the clock-tree stage on the
capture flops' clock pins. The timing models cover ``func`` only, so the ``shift`` files with the netlist and SPEF are
how the top times the block in its ``shift`` mode.

The kit's sequential libraries give the clock gate's clock arcs a when condition on its enables, and OpenSTA then
passes no rising edge through a gate whose enable or test enable is held at 1, as ``scan_en`` is in ``shift``. The
registers behind such gates lose their clock, and the top would time them not at all. The sign-off times the block
with copies of those libraries whose ICG clock arcs carry no when condition, and so do the SDC generator and the
read-back below. Generated with the kit's files as they are, the ``shift`` files named other reference pins than the
sign-off's (3,208 of the 3,378 port delays differed, in a trial on clean-14's views). A top must therefore time the
block with such copies of the sequential libraries.

``scripts/handoff_sdc.tcl`` runs those procedures on the routed block in one session per corner, as the sign-off does,
and writes the register clock pin that they choose into the file by name. The chosen pin is the one nearest the clock's
mean arrival at the block's registers, so it differs between SS and FF. Each file lists its pins at its head with their
early and late clock latency. Both modes pick the same pins at a corner. In rel-1.2 they are:

.. list-table:: Reference pins of the port budgets in rel-1.2
   :header-rows: 1

   * - clock
     - SS pin
     - SS latency (ps)
     - FF pin
     - FF latency (ps)
   * - ``core_clk``
     - ``u_link.u_aligner.u_descriptor_queue.g_entry[13].u_entry.q[3]$_DFF_P_/CLK``
     - 259.8 to 301.5
     - ``u_merge.u_cell_queue.held_data[467]$_DFF_P_/CLK``
     - 176.7 to 205.9
   * - ``rx_fclk0``
     - ``u_link.g_cluster[0].u_cluster_rx.u_write.g_entry[0].u_entry.q[26]$_DFF_P_/CLK``
     - 151.5 to 181.3
     - ``u_rx_reset0.stages[0]$_DFF_PN0_/CLK``
     - 98.0 to 114.2
   * - ``rx_fclk1``
     - ``u_link.g_cluster[1].u_cluster_rx.u_write.g_entry[2].u_entry.q[70]$_DFF_P_/CLK``
     - 167.8 to 199.3
     - ``u_link.g_cluster[1].u_cluster_rx.u_write.g_entry[0].u_entry.q[125]$_DFF_P_/CLK``
     - 106.5 to 124.5
   * - ``rx_fclk2``
     - ``u_link.g_cluster[2].u_cluster_rx.u_write.g_entry[2].u_entry.q[103]$_DFF_P_/CLK``
     - 159.0 to 189.0
     - ``u_link.g_cluster[2].u_cluster_rx.u_write.g_entry[2].u_entry.q[37]$_DFF_P_/CLK``
     - 100.6 to 117.5
   * - ``rx_fclk3``
     - ``u_link.g_cluster[3].u_cluster_rx.u_write.g_entry[1].u_entry.q[76]$_DFF_P_/CLK``
     - 151.9 to 181.5
     - ``u_link.g_cluster[3].u_cluster_rx.u_write.g_entry[1].u_entry.q[76]$_DFF_P_/CLK``
     - 93.5 to 110.0
   * - ``reg_clk``
     - ``u_core_reset_reg.stages[1]$_DFF_PN0_/CLK``
     - 55.8 to 65.5
     - ``u_regs.port_state[2]$_DFF_P_/CLK``
     - 35.1 to 40.8

``make handoff-check`` reads each stand-alone file back in OpenSTA. It times ``pru.v`` and ``pru.spef`` flat with the
file alone, the kit's libraries of the corner (the sign-off's own copies where it has them, in which the clock gates'
clock arcs carry no when condition), the SRAM views, on-chip variation, and recovery, removal and gated-clock checks on.
Every port delay it then reads must equal the sign-off's, and its worst setup and hold must lie within 0.5 ps of the
sign-off's.

.. list-table:: Read-back of the stand-alone constraints, rel-1.2
   :header-rows: 1

   * - file
     - port delays as the sign-off's
     - worst setup, read back / sign-off (ps)
     - worst hold, read back / sign-off (ps)
   * - ``pru_func_slow.sdc``
     - 3,378 of 3,378
     - +6.3 / +6.3
     - +11.8 / +11.8
   * - ``pru_func_fast.sdc``
     - 3,378 of 3,378
     - +55.9 / +55.9
     - +5.0 / +5.0
   * - ``pru_shift_slow.sdc``
     - 3,378 of 3,378
     - +362.2 / +362.2
     - +11.8 / +11.8
   * - ``pru_shift_fast.sdc``
     - 3,378 of 3,378
     - +410.9 / +410.9
     - +5.0 / +5.0

In every session the read-back equals the sign-off to 0.001 ps.

Timing models
~~~~~~~~~~~~~

Each timing model is written in a session of its own that loads only its corner's libraries, because with both corners
loaded the fast model would carry the slow clock-to-output times. The session reads the SPEF, propagates the clocks and
applies the ``func`` constraints without the SDC's driving cell, so the top's own drivers set the input transitions. The
models therefore contain the block's clock insertion and describe the ``func`` mode only. They carry no OCV, because the
model writer sets the SDC's derates aside. A top that times the block from the models must derate their arcs itself, or
time the block flat from the netlist and SPEF with the stand-alone SDC. On rel-1.2's header link the models give 6.3 to
22.9 ps more setup slack at SS (the most on cluster 1) and 9.6 to 10.3 ps more hold slack at FF than the flat capture
report with its 5% derate. Arcs through an SRAM rest on the SRAM's typical-only view and are estimates.

``make handoff-check`` fails on a view that is missing or empty and on a SPEF of another design. OpenSTA reads both
models around a top of one instance and times every port at the block's pins. OpenROAD reads the LEF beside the kit's
LEFs and compares it with the routed database: size, every signal pin's layer and position, the open M7 stripes and the
header pin order. KLayout compares the GDS outline with the LEF and lists the empty cells. All three passed on rel-1.2's
views.

.. list-table:: Timing models of rel-1.2, read back at the block's pins
   :header-rows: 1

   * - ports
     - SS (ps)
     - FF (ps)
   * - core outputs, clock to output
     - 375.5 to 566.0
     - 240.9 to 349.1
   * - register outputs, clock to output
     - 175.5 to 194.8
     - 96.1 to 107.7
   * - ingress inputs, hold slack at the ``core_clk`` pin edge
     - -198.1
     - -157.6
   * - register inputs, hold slack at the ``reg_clk`` pin edge
     - -2.9
     - -14.4

A negative hold slack at the pin edge, taken as positive, is the least input delay that the top must give there. It
comes from the block's own clock insertion, which the top covers when it balances its tree as described under Clocks.

Outline and pins
----------------

The block is a 2:1 rectangle with the short edges west and east. The die is 393.120 by 198.720 um (78,121 um2). The core
is 388.8 by 194.4 um, 720 rows of 0.27 um by 7,200 sites of 0.054 um, inside a 2.16 um margin on every side. These are
fixed figures in the floorplan script, the core that 52% starting utilization gave the frozen netlist, so a change of
cells or synthesis settings does not move the outline.

Pins lie on the die edge. Positions are pin centres in die coordinates, read from rel-1.2's LEF.

.. list-table::
   :header-rows: 1

   * - edge
     - layers
     - pins
     - ports and their order along the edge
   * - west
     - M4, M6
     - 524
     - header link, cluster 0 in the north quarter to cluster 3 in the south, 131 pins a cluster at 0.192 um
   * - north
     - M5
     - 534
     - ``ing_data`` slice S (bits 128S to 128S+127, bit 128S furthest west) at 0.096 um over the channel of slice group
       S (x 162.5 to 325.1 um in all), ``ing_*`` control and ``hnd_*`` at 0.192 um over the centre band
       (x 103.5 to 107.6 um)
   * - east
     - M4, M6
     - 522
     - ``egr_data[0]`` at the north (y 174.4 um) to ``egr_data[511]`` at the south (y 24.3 um) at
       0.288 um, with the controls between bits 255 and 256
   * - south
     - M5
     - 121
     - register port at 0.192 um (x 97.5 to 113.6 um), ``core_clk`` at x 196.572 um, then
       ``core_rst_n``, ``scan_en`` and ``test_mode``, and each chain's ``scan_in`` and ``scan_out`` below the flops of
       its chain

West and east pins alternate between M4 at even positions and M6 at odd ones, so each layer has a pin every 0.384 um on
the west edge and every 0.576 um on the east edge.

The header link's pin order is part of the hand-off. Within cluster N the pins run north to south as ``hdrN_data[0]`` to
``hdrN_data[63]``, ``hdrN_frame``, ``rx_fclkN``, ``rx_rst_nN``, then ``hdrN_data[64]`` to ``hdrN_data[127]``. The clock
is at position 65, the middle of the group, and the group is centred on its quarter of the edge, which puts ``rx_fclkN``
at (7 - 2N) / 8 of the die height from the south. ``header_pins.csv`` is read from the routed database and lists all 524
pins north to south (columns ``order``, ``port``, ``layer``, ``x_um``, ``y_um``), so ``order`` is 131N plus the position
in the cluster. The PHY's receive slices should keep the same order, so that each cluster's data stays matched to its
clock.

.. list-table:: Header link clusters in rel-1.2
   :header-rows: 1

   * - cluster
     - pins, y (um)
     - ``rx_fclkN``, y (um)
   * - 0
     - 161.39 to 186.35
     - 173.90
   * - 1
     - 111.71 to 136.67
     - 124.18
   * - 2
     - 62.03 to 86.99
     - 74.51
   * - 3
     - 12.35 to 37.31
     - 24.85

Power grid
----------

The block has one supply, VDD, and its ground, VSS, and no ring. Its supply pins are the M9 and M8 straps, and the top
connects VDD and VSS to them from above. The M9 straps run the height of the core (y 2.151 to 196.569 um) and the M8
straps its width (x 2.16 to 390.96 um).

.. list-table:: Supply pins in rel-1.2's LEF
   :header-rows: 1

   * - net
     - layer
     - direction
     - width (um)
     - straps
     - first centre (um)
     - pitch (um)
   * - VDD
     - M9
     - north to south
     - 1.6
     - 36
     - x 8.36
     - 10.8
   * - VSS
     - M9
     - north to south
     - 1.6
     - 36
     - x 5.16
     - 10.8
   * - VDD
     - M8
     - east to west
     - 0.6
     - 18
     - y 10.76
     - 10.8
   * - VSS
     - M8
     - east to west
     - 0.6
     - 18
     - y 5.36
     - 10.8

Below the straps the block has its own via stacks down to M1 and M2 rails on every row, through an M5 strap under each
M9 strap, M5 straps over the SRAMs that pick up the macros' M4 supply pins, and 13 M5 pairs at row ends that a macro's
halo cuts off from the regular pairs. The M9 pair over each reserved M7 stripe has no stack and feeds only M8.

The specification limits static IR drop to 3% on each rail. In rel-1.2 the sign-off measured the block with ideal
supplies at its 36 M9 pin shapes of each net and the power of the workload run at TT, 149.1 mW. The drop was 1.25%
(8.74 mV) on VDD and 1.74% (12.2 mV) on VSS. The SRAMs' power is their Liberty figure plus the specification's, so both
drops are estimates. The drop of the top's grid down to these pins adds to the block's, and the levels share the limit.
Rel-1.2's block leaves the top 1.75% (12.3 mV) on VDD and 1.26% (8.8 mV) on VSS.

M7 reservation
--------------

M7 runs north to south, and a third of its tracks over the block are kept free for the I/O die's switch-core
feedthroughs over the slice row. The block carries twelve evenly spaced stripes of M7 routing blockage over the full
height of the die, each a third of its 32.4 um period (about 10.8 um) wide. Stripe k (0 to 11) is centred at
x = 18.36 + 32.4k um in die coordinates, and every free gap between stripes is about 21.6 um wide. The stripes hold
2,025 M7 tracks, a third of the 6,075 across the core and 32.96% of the 6,143 across the die (layout check, rel-1.2).

Inside a stripe the block puts no wire or via on M7, and the layout check finds no signal shape there on the routed
block. The grid's stacks between M5 and M8 are taken out there, so feedthroughs in a stripe see only the M8 straps above
them and the block's own routing on M6 and below. The LEF leaves the stripes open from V6 to V7, as the read-back
checks.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - ``func``
     - ``shift``
     - provided by the top
   * - ``core_clk``
     - south edge, middle
     - 941 ps
     - 5 ns
     - I/O die clock tree, 1.0625 GHz
   * - ``rx_fclkN``
     - west edge, position 65 of cluster N
     - 941 ps
     - 5 ns
     - forwarded by the PHY, one per cluster
   * - ``reg_clk``
     - south edge, west end of the register port
     - 4 ns
     - 5 ns
     - 250 MHz, asynchronous to the rest

Every clock carries 28 ps of setup and 8 ps of hold uncertainty in both modes. ``rx_fclk0`` to ``rx_fclk3`` run at the
``core_clk`` frequency with any phase against it, and the phase may drift by up to 400 ps either way from its value when
``hnd_restart`` last fell. They meet ``core_clk`` only through the block's crossing FIFOs. ``reg_clk`` meets it only
through the register port's four-phase handshake.

Each clock has its own tree inside the block. ``core_clk`` is distributed by the flow's own script (plan, section
core_clk) to every core flop and all 24 SRAM clock pins, and the specification asks for skew within 80 ps and insertion
of at most 350 ps at SS and FF. Each forwarded-clock tree must bring the capture flops of its cluster within 25 ps of
each other, 120 to 200 ps after the ``rx_fclkN`` pin, at both corners.

The table gives rel-1.2's insertion over all sinks from the clock report, with the SDC's derates taken out, the mean
arrival that the sign-off takes as the reference of the port budgets, and how far the farthest port register lies from
that mean.

.. list-table:: Clock insertion in rel-1.2
   :header-rows: 1

   * - clock
     - sinks
     - insertion, SS (ps)
     - insertion, FF (ps)
     - mean arrival, SS / TT / FF (ps)
     - port registers off the mean, SS / TT / FF (ps)
   * - ``core_clk``
     - 16,659 (24 SRAM)
     - 246.5 to 318.6
     - 165.7 to 219.1
     - 280.6 / 221.7 / 191.3
     - 21.3 / 20.2 / 19.5
   * - ``rx_fclk0``
     - 660
     - 144.7 to 176.4
     - 102.0 to 128.0
     - 166.4 / 127.8 / 106.2
     - 4.6 / 13.6 / 18.0
   * - ``rx_fclk1``
     - 660
     - 125.7 to 196.4
     - 82.7 to 126.5
     - 183.5 / 139.8 / 115.5
     - 7.4 / 8.2 / 7.4
   * - ``rx_fclk2``
     - 660
     - 129.4 to 191.9
     - 90.2 to 129.3
     - 174.0 / 132.1 / 109.0
     - 46.5 / 29.5 / 20.3
   * - ``rx_fclk3``
     - 420
     - 165.1 to 192.9
     - 98.6 to 133.3
     - 168.1 / 127.8 / 104.8
     - 19.7 / 23.8 / 24.9
   * - ``reg_clk``
     - 95
     - 60.7 to 64.2
     - 37.3 to 40.5
     - 60.7 / 45.9 / 37.9
     - 1.7 / 1.6 / 1.6

``core_clk`` meets its limits at both corners, with a skew of 72.1 ps at SS and 53.4 ps at FF. Its SRAM clock pins
arrive at 246.5 to 307.4 ps at SS and 165.7 to 210.7 ps at FF. The 1,669 ``core_clk`` port registers lie within 21.3 ps
of the mean, inside the 47.05 ps (5% of the period) that the sign-off allows. The forwarded clocks' port registers are
inside it too, but one has almost no room. At SS ``rx_fclk2`` reaches the clock pin of
``u_link.g_cluster[2].u_cluster_rx.u_write.write_pointer[3]`` at 127.4 ps, 46.5 ps ahead of its tree's mean of 174.0 ps.
The RVT leaves that the final stage sets in cluster 2 (Header link, below) delay the capture flops, and with them the
mean. The header link is timed from the ``rx_fclkN`` pin, so these offsets do not change its window. In ``func`` only
the scan ports of chains 8 to 15 have their budgets counted from the forwarded clocks' reference pins. The worst
clock-pin slew at TT is 40.8 ps (limit 60).

Balancing the top's tree
~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the reference pin of each clock, a register clock pin inside the block at the clock's mean
arrival, not from the block's clock pin. For the top, the block's ``core_clk`` pin is therefore a sink whose registers
see the edge 280.6 ps later at SS, 221.7 ps at TT and 191.3 ps at FF. The top's tree must reach that pin earlier than
its own registers by these figures, as it would for a macro with that much clock tree inside. The timing models carry
this insertion inside their arcs, so a top timed from them sees its effect without any latency set on the pin. With
``reg_clk`` the same holds for 60.7 ps at SS and 37.9 ps at FF, which its 2.0 ns budgets absorb easily.

The block's insertion scales by 0.68 from SS to FF. Where the top's own tree scales differently, one balance point
cannot serve both corners, and the difference comes off the port margins below. For example, a top whose own tree scales
by 0.60 and that is balanced at SS brings its registers' edge 23.0 ps ahead of the block's reference at FF. Its launches
into the block then arrive that much earlier, which comes off the hold margin of the block's inputs, where hold is
thinnest. Balanced at FF instead, its edge comes 38.3 ps late at SS, which comes off the setup margin of the same inputs
(+58.5 ps on the ingress inputs and +61.5 ps on ``egr_ready``). The top's tree to the pin should therefore scale like
the block's, and the top should check both corners flat.

The forwarded clocks come with their data from the PHY, and the block times the header link from the ``rx_fclkN`` pin
edge. The top must not buffer an ``rx_fclkN`` without giving its cluster's 129 inputs the same delay. Route each clock
with its inputs as one matched group.

Port timing
-----------

Every budget below is the part of the period that the top takes, counted from the reference clock edge. For an input it
is the latest arrival at the block's pin, and the earliest is the edge itself (minimum delay 0). For an output it is
what the top's path from the pin to its register may take, setup included, and the top asks no hold time beyond the
edge. The reference is the arrival of the port's clock at its reference pin, except on the header link.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - budget in ``func``
   * - ingress
     - ``ing_valid``, ``ing_data``, ``ing_sop``, ``ing_eop``, ``ing_empty`` in, ``ing_ready`` out
     - ``core_clk``
     - 40%, 376.4 ps
   * - handle return
     - ``hnd_valid``, ``hnd_handle``, ``hnd_credit``, ``hnd_restart`` out
     - ``core_clk``
     - 45%, 423.5 ps
   * - egress
     - ``egr_valid``, ``egr_data``, ``egr_sop``, ``egr_eop``, ``egr_empty`` out, ``egr_ready`` in
     - ``core_clk``
     - 50%, 470.5 ps
   * - register port
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` in, ``reg_ack``, ``reg_rdata`` out
     - ``reg_clk``
     - 2.0 ns
   * - test controls
     - ``scan_en``, ``test_mode`` in
     - ``core_clk``
     - 50%, 470.5 ps
   * - scan ports
     - ``scan_in[i]``, ``scan_out[i]``
     - the clock and edge of chain i
     - 50% of that clock's period
   * - header link
     - ``hdrN_data``, ``hdrN_frame`` in
     - ``rx_fclkN`` at its pin
     - input delay 120 ps min, 450 ps max
   * - resets
     - ``core_rst_n``, ``rx_rst_nN``, ``reg_rst_n`` in
     - none
     - release within one period of the reset's own clock, and 400 ps plus the output's budget from ``core_rst_n``
       to ``ing_ready``, ``hnd_valid``, ``hnd_credit`` and ``egr_valid`` and from ``reg_rst_n`` to ``reg_ack`` and
       ``reg_rdata``

In ``shift`` every budget is 40% of 5 ns (2.0 ns) against the reference pin of the port's clock, the header link
included, and each reset release is bounded by one shift period. The block's SDC drives every input from a
``BUFx4_ASAP7_75t_R`` and loads every output with 4 fF. ``scan_en`` and ``test_mode`` are held constant by case analysis
in each mode, so no path from them is timed, and the top must keep them static while the block runs in either mode.

Margins at the top
------------------

The margin that the top has is the slack that the block leaves inside its budgets. We read it from a flat timing in
OpenSTA of ``pru.v`` and ``pru.spef`` with each stand-alone SDC, read as ``make handoff-check`` reads it (the kit's
libraries with the sign-off's copies, the SRAM views, on-chip variation, recovery, removal and gated-clock checks), and
take the worst path from or to each group of ports. An output's row counts the paths from its registers, and the
paths from a reset input to an output have a row of their own. The worst setup and hold of these sessions equal the
sign-off's (table above). A positive figure is time that the top may spend beyond its budget, and a negative one
would be a violation inside the block.

.. list-table:: Margin inside the budgets, rel-1.2, ``func`` unless named
   :header-rows: 1

   * - interface
     - ports
     - setup at SS (ps)
     - hold at FF (ps)
   * - ingress from the splitter
     - ``ing_valid``, ``ing_data``, ``ing_sop``, ``ing_eop``, ``ing_empty``
     - +58.5
     - +5.1
   * - ingress ready
     - ``ing_ready``
     - +285.2
     - +108.9
   * - handle return and credits
     - ``hnd_valid``, ``hnd_handle``, ``hnd_credit``, ``hnd_restart``
     - +183.5
     - +92.0
   * - egress ready from the MAC
     - ``egr_ready``
     - +61.5
     - +16.9
   * - egress to the MAC
     - ``egr_valid``, ``egr_data``, ``egr_sop``, ``egr_eop``, ``egr_empty``
     - +272.7
     - +38.0
   * - register port inputs
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - +1591.1
     - +15.6
   * - register port outputs
     - ``reg_ack``, ``reg_rdata``
     - +1821.3
     - +47.1
   * - header link, cluster 0
     - ``hdr0_data``, ``hdr0_frame``
     - +95.8
     - +446.1
   * - header link, cluster 1
     - ``hdr1_data``, ``hdr1_frame``
     - +81.9
     - +448.5
   * - header link, cluster 2
     - ``hdr2_data``, ``hdr2_frame``
     - +84.3
     - +445.7
   * - header link, cluster 3
     - ``hdr3_data``, ``hdr3_frame``
     - +114.0
     - +440.8
   * - scan inputs
     - ``scan_in``
     - +201.4
     - +8.1
   * - scan outputs
     - ``scan_out``
     - +203.0
     - +31.8
   * - scan inputs, ``shift``
     - ``scan_in``
     - +2730.9
     - +8.1
   * - scan outputs, ``shift``
     - ``scan_out``
     - +2732.5
     - +31.8
   * - reset release (recovery)
     - ``core_rst_n``, ``rx_rst_nN``, ``reg_rst_n``
     - +867.5
     - not timed
   * - reset to output
     - ``core_rst_n``, ``reg_rst_n``
     - +56.9
     - not timed

.. list-table:: Margin by capture clock, rel-1.2, ``func``, internal paths and ports together
   :header-rows: 1

   * - clock
     - setup at SS (ps)
     - worst setup path
     - hold at FF (ps)
     - worst hold path
   * - ``core_clk``
     - +6.3
     - internal, from the held copy in ``u_merge.u_cell_queue`` to a data input in ``u_merge``
     - +5.0
     - internal, from a link-memory register to a data pin of bank 3's link-memory SRAM
   * - ``rx_fclk0``
     - +67.7
     - internal, a clock gate's enable in ``u_link.g_cluster[0]``
     - +12.3
     - internal, a scan input in ``u_link.g_cluster[0]``
   * - ``rx_fclk1``
     - +42.8
     - internal, a clock gate's enable in ``u_link.g_cluster[1]``
     - +9.3
     - from ``scan_in[13]``, the scan input of a capture flop in ``u_link.g_cluster[1]``
   * - ``rx_fclk2``
     - +57.9
     - internal, a clock gate's enable in ``u_link.g_cluster[2]``
     - +13.0
     - internal, a scan input in ``u_link.g_cluster[2]``
   * - ``rx_fclk3``
     - +45.7
     - internal, a clock gate's enable in ``u_link.g_cluster[3]``
     - +13.8
     - internal, a scan input in ``u_link.g_cluster[3]``
   * - ``reg_clk``
     - +146.5
     - from ``reg_rst_n`` to ``reg_rdata[4]``, the reset-to-output bound
     - +14.6
     - internal, a scan input in ``u_regs``

The figures hold with the SDC's ``BUFx4_ASAP7_75t_R`` on every input and 4 fF on every output. Setup has room on every
interface. The least is on the reset-to-output bound, +56.9 ps at SS (``core_rst_n`` to ``egr_valid``), then on the
ingress inputs, +58.5 ps (``ing_sop``), and on ``egr_ready``, +61.5 ps. The block's own worst setup, +6.3 ps on
``core_clk``, lies inside the block between the cell queue and the merge's first stage, where the top does not reach.

Hold at FF is thin on the ingress inputs. The worst is +5.1 ps, from ``ing_data[26]`` into the ingress flop
``u_cell_core.u_ingress.g_slice[0].second_slice[26]``. The block's own worst hold, +5.0 ps, lies inside it, at the data
pin ``wd_in[3]`` of bank 3's link-memory SRAM, and rests on the SRAM's typical-only view. At FF 48 endpoints have less
than 6 ps of hold, 24 of them behind an ``ing_data`` port and 24 inside the block. Of the other inputs, the scan inputs
have +8.1 ps, the register inputs +15.6 ps and ``egr_ready`` +16.9 ps.

The sign-off tool's notes on closing (section asap7, at 20,000 cells and more) report a block's hold reading 4 to 6 ps
worse in a flat timing inside a top than alone, where the top's own tree, drivers and loads replace the block's
assumptions. The margins above do not cover that. The top must therefore
leave that margin, by bringing the ingress inputs at least 6 ps after the reference edge (a minimum input delay of 6 ps
where the block's SDC has 0), or time the block flat inside the top with its own tree and drivers and repair hold there.

Header link
-----------

The PHY launches each cluster's data and frame on the rising edge of its forwarded clock. At the block's pins they
change between 120 and 450 ps after that edge, so they are stable from 450 to 1,061 ps. The block samples them on the
falling edge, at 470.5 ps plus the capture flop's insertion. The top must keep each cluster's data and frame within this
window of their own ``rx_fclkN`` edge at the block's pins, so the clock and its 129 inputs should be routed as one
matched group. The interface specification, section Header link, adds what the partner must meet. The four slices of one
word reach the pins within one ``core_clk`` cycle of each other, and words are framed at least two cycles apart.

The capture report times every cluster's capture flops from the ``rx_fclkN`` pin on the routed block. Insertion and
spread are measured without the SDC's derates. Setup and hold slack are taken against the 120 to 450 ps window with the
derates, the uncertainties and the flops' own setup and hold times.

.. list-table:: Capture at the header link, rel-1.2
   :header-rows: 1

   * - cluster
     - corner
     - capture flops
     - insertion (ps)
     - spread (ps)
     - setup slack (ps)
     - hold slack (ps)
     - insertion within 120 to 200 ps
   * - 0
     - SS
     - 129
     - 171.7 to 176.4
     - 4.6
     - 95.8
     - 395.6
     - yes
   * - 1
     - SS
     - 129
     - 190.1 to 196.4
     - 6.3
     - 81.9
     - 375.6
     - yes
   * - 2
     - SS
     - 129
     - 180.5 to 191.9
     - 11.5
     - 84.3
     - 380.7
     - yes
   * - 3
     - SS
     - 81
     - 189.1 to 192.9
     - 3.8
     - 114.0
     - 378.8
     - yes
   * - 0
     - FF
     - 129
     - 123.4 to 128.0
     - 4.6
     - 75.7
     - 446.1
     - yes
   * - 1
     - FF
     - 129
     - 122.3 to 126.5
     - 4.2
     - 55.9
     - 448.5
     - yes
   * - 2
     - FF
     - 129
     - 122.4 to 129.3
     - 7.0
     - 63.6
     - 445.7
     - yes
   * - 3
     - FF
     - 81
     - 129.1 to 133.3
     - 4.2
     - 82.1
     - 440.8
     - yes

Cluster 3 has 81 capture flops, because synthesis removes the 48 that would hold the reserved bits [511:464], which no
logic reads. Every cluster meets the 25 ps spread, has positive slack against the window at both corners, and lies
inside the specification's insertion window of 120 to 200 ps at both corners, so the block captures any data that keeps
to the 120 to 450 ps window. The margins are small. Cluster 1 ends 3.6 ps under the ceiling at SS, and at FF cluster 1
starts 2.3 ps and cluster 2 2.4 ps over the floor.

The trunks are calibrated at the clock-tree stage against an estimate, with an offset per cluster for routing's change,
measured on the routed trees of run clean-13 (plan, section Forwarded-clock trees). A cluster's routed figure has moved
10 to 20 ps against that estimate when its tree changed, about as much as the window leaves between its SS ceiling and
its FF floor. The final stage therefore sets single buffers of the routed trees to another threshold voltage, which
changes no wire. Cluster 3's routed tree came early in rel-1.1, so its two trunk buffers are RVT
(``PRU_RX_SLOW_TRUNK``). In rel-1.2 cluster 1's routed tree came 14 ps earlier than in rel-1.1, with its capture flops
at 112.8 to 119.1 ps at FF as routed, and cluster 2's earliest stood at 120.2 ps. Cluster 1's far trunk and column buffers are
therefore RVT and its leaf 5, which holds its latest flops at SS, is SLVT, and cluster 2's leaves 1 to 3, which hold
its earliest flops at FF, are RVT (``PRU_RX_CLOCK_VT``). These settings give the figures above. A new layout of the
block must be checked again.

Resets and link restart
-----------------------

Each reset is asserted asynchronously and released in step with its own clock by one of the reset synchronizers at
the top of the block, each of three flops. Its clock must run for at least the minimum low time before the release
(``rx_fclkN`` may stop while ``rx_rst_nN`` is low). The core reset has a second synchronizer on ``reg_clk``, which the
register port reads through two further ``reg_clk`` stages. ``test_mode`` holds all seven synchronized resets
inactive, which ``make reset-test-mode`` shows on the RTL (interface specification, section Test mode).

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - synchronizer
     - minimum low time
   * - ``core_rst_n``
     - ``core_clk``, and ``reg_clk`` for the register port
     - ``u_core_reset``, and ``u_core_reset_reg`` with ``u_regs.u_core_reset_sync`` behind it
     - 16 ``core_clk`` cycles
   * - ``rx_rst_nN``
     - ``rx_fclkN``
     - ``u_rx_reset0`` to ``u_rx_reset3``
     - 16 ``rx_fclkN`` cycles
   * - ``reg_rst_n``
     - ``reg_clk``
     - ``u_reg_reset``
     - 16 ``reg_clk`` cycles

The resets may come in any order, alone or together. What a reset of one domain alone does is in the interface
specification, section Resets. After a core reset ``hnd_restart`` stays high for at least 256 cycles, and ``ing_ready``
stays low from the reset until 4,096 cycles after ``hnd_restart`` falls (the quarantine), which the splitter must
tolerate.

The ready and valid outputs (``ing_ready``, ``hnd_valid``, ``hnd_credit``, ``egr_valid``, ``reg_ack``) and
``reg_rdata`` are gated by their reset input, so they fall as the reset falls rather than at the next edge. The
constraints bound that path at 400 ps from the reset pin to the output pin, and the port's own output budget comes on
top. A reset that reaches the block pins that much ahead of an edge of the splitter, the MAC or the register host
therefore takes effect at that edge, and a transfer at an earlier edge is complete. The register port is the
exception. It samples the core reset at the ``reg_clk`` edge two before the one at which ``reg_ack`` would rise, so
``reg_ack`` can still rise up to two ``reg_clk`` periods after ``core_rst_n`` falls. Such an access is complete and is
not done again, and the reset clears its write. An access whose sample shows the reset is done after it, so a write
stays and a read returns the reset value (interface specification, section Where requests meet). In either case every
access ends in one handshake, and the register host needs no retry. The deciding edge, and the delay from
``core_rst_n`` to the stage that samples it there, are given in the interface specification, section Where requests
meet.

The block raises ``hnd_restart`` during a core reset and after it, and for every realignment of the clusters. A
realignment starts on a reset of any cluster, on a slice written into a full crossing FIFO, or when one cluster holds
slices while another has received none for 16 cycles. While ``hnd_restart`` is high the partner stops framing words, and
on its falling edge the partner sets its credits to 64 (interface specification, section Link restart). A forwarded
clock that stops for fewer than 16 cycles cannot be told from a quiet link, so the PHY must hold ``rx_rst_nN`` low for
as long as ``rx_fclkN`` is interrupted.

Credits
-------

Header words are sent against 64 credits, one for each word of the header buffer. The block returns one on
``hnd_credit`` for each framed word that it receives outside a restart, except a word that found the buffer full, once
the word has left the header buffer or been discarded. ``hnd_credit`` and ``hnd_restart`` leave on the north edge (x
107.4 and 107.6 um) and must reach the link partner through the splitter on a path that needs no header traffic.

The loop must close within 128 core cycles, because 64 credits then carry one header every two cycles, the header rate
of 128-byte packets at one beat per cycle. The interface gives the block's part, from a word at the pins to its credit,
at most 16 cycles, and the partner's part, from ``hnd_credit`` to the first word that the credit lets through at the
``hdrN`` pins, at most 112 cycles. The top's wires and the splitter's registers on that path count in the partner's
part. The bench's workload run sets the partner's part to 111 cycles and measures 1000 egress beats per 1000 cycles
(rel-1.2's sign-off).

Scan and test controls
----------------------

The block has 16 scan chains, one set per clock domain and edge, so no chain crosses a clock or an edge and none needs a
lockup latch. ``scan_in[i]`` and ``scan_out[i]`` are on the south edge on M5, below the flops of chain i. The lengths
and inversions below are those of the scan shift check on rel-1.2's final netlist. Of the 19,130 flops, 19,015 are on
the chains, and the 115 flops of the synchronizers stay out.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - edge
     - flops per chain
     - ``scan_out`` against ``scan_in``
   * - 0
     - ``core_clk``
     - rising
     - 2,368
     - same
   * - 1 to 6
     - ``core_clk``
     - rising
     - 2,369
     - inverted
   * - 7
     - ``reg_clk``
     - rising
     - 85
     - inverted
   * - 8 to 10
     - ``rx_fclk0`` to ``rx_fclk2``
     - rising
     - 518
     - same
   * - 11
     - ``rx_fclk3``
     - rising
     - 326
     - same
   * - 12 to 14
     - ``rx_fclk0`` to ``rx_fclk2``
     - falling
     - 129
     - inverted
   * - 15
     - ``rx_fclk3``
     - falling
     - 81
     - inverted

Every scan flop passes its inverted output (QN) to the next, so the data inverts once per flop, and the test patterns
must take each chain's polarity from the netlist they are written for.

Shift runs at 200 MHz on every clock pin, with ``scan_en`` and ``test_mode`` both high. ``test_mode`` holds the seven
synchronized resets inactive and the output gates open, and ``scan_en`` enables every clock gate through its test
enable. Both are low in operation. The longest chain needs 2,369 cycles, 11.8 us per load. Chains 12 to 15 capture on the falling edge, and
their scan ports are timed against it.

What the top keeps of the block's constraints
---------------------------------------------

The top times the block in two modes, ``func`` and ``shift``, at SS and FF, with the stand-alone file of each mode and
corner. When it writes its own constraints around the block rather than reading the files as they stand, it must keep
the following, each of which the block's figures assume.

.. list-table::
   :header-rows: 1

   * - constraint
     - ``func``
     - ``shift``
     - why
   * - clocks
     - ``core_clk`` and ``rx_fclk0`` to ``rx_fclk3`` at 941 ps, ``reg_clk`` at 4 ns
     - all six at 5 ns
     - the block is closed at these periods
   * - uncertainty
     - 28 ps setup, 8 ps hold, every clock
     - the same
     - the block's slacks were taken with it, so it must cover the top's jitter at the pins
   * - clock propagation
     - every clock propagated
     - the same
     - the figures are those of the routed trees, and no ideal latency stands for them
   * - derates
     - 0.95 early and 1.05 late on cell and net delay, 0.90 and 1.10 on the SRAMs' cells
     - the same
     - the 5% OCV of the sign-off, doubled on the SRAMs because their views are typical only
   * - case analysis
     - ``scan_en`` and ``test_mode`` at 0
     - ``scan_en`` and ``test_mode`` at 1
     - ``func`` times the paths of operation with scan and the reset bypass off, ``shift`` the chains with every clock
       gate enabled
   * - port budgets
     - the input and output delays of the Port timing table, with the reference pin of the corner
     - 2.0 ns max and 0 min on every port, with the reference pin of the corner
     - the block's port paths were closed against them
   * - header link window
     - 120 ps min and 450 ps max from the ``rx_fclkN`` pin
     - 2.0 ns max and 0 min from the reference pin
     - the PHY's launch window, timed at the pin because clock and data arrive together
   * - drivers and loads
     - ``BUFx4_ASAP7_75t_R`` on every input, 4 fF on every output
     - the same
     - the block's input slews and output loads were closed with them, so a weaker driver or a heavier load needs a flat
       timing
   * - reset release
     - ``set_max_delay -ignore_clock_latency`` of one period of the reset's clock from each reset port, no hold
     - one shift period, no hold
     - the synchronizers absorb removal, and release must settle within a period
   * - reset to output
     - ``set_max_delay`` of 400 ps plus the output's budget from ``core_rst_n`` to the core's ready and valid outputs
       and from ``reg_rst_n`` to ``reg_ack`` and ``reg_rdata``
     - no such path, since ``test_mode`` holds the gates open
     - these outputs fall with the reset input, and the top counts on that bound for the edge at which a reset takes
       effect
   * - receive crossings
     - ``rx_fclkN`` to ``core_clk`` and back, one destination period, no hold
     - one shift period, no hold
     - Johnson-coded pointers cross through two-stage synchronizers, and a word is read only after its pointer
   * - register handshake
     - ``reg_clk`` to ``core_clk`` and back, one destination period, no hold
     - one shift period, no hold
     - request and acknowledge pass synchronizers, and the data stays stable while they are up

The block has no multicycle path. The sign-off counts 32 exceptions over 2,647 endpoints, each with a written reason,
and finds none that matches no path. Every crossing between clocks is inside the block, and every synchronous port is
timed on exactly one clock. When the top times the netlist and SPEF, it keeps the bounds on the crossings and limits
them to the block's instance. A false path or asynchronous clock group between these clocks at the top takes precedence
over the bounds and would drop them, so the top's own exceptions between ``core_clk``, ``rx_fclkN`` and ``reg_clk`` must
name its own logic only.

What was not run
----------------

- No top has timed the block flat with its own paths, and no top has been placed or routed over the LEF. The reservation
  of the M7 stripes has been checked only on the block's own database and in the LEF read-back.
- The margins above are the block's alone, with the SDC's drivers and loads at its pins. The 4 to 6 ps by which a flat
  timing inside a top can read hold worse is not in them.
- The timing models have not been compared with a flat timing of the netlist and SPEF, except on the header link
  (above). They do not cover ``shift``.
- No IR analysis includes a top's grid. The block's figures assume ideal supplies at its M9 pins.
- The clock report gives insertion at SS and FF only. At TT only the sign-off's mean arrival of each clock is known.
- The ECO stage of rel-1.2 made 26 threshold-voltage swaps and a routed repair, which added 161 hold buffers and 3
  buffers on the two nets over their slew limit and rerouted 325 nets, with the double-spacing rule taken off the 38
  clock nets that it did not touch. Its detailed routing ended with no violation. The final stage's 4 timing swaps and
  8 forwarded-clock buffer settings change no wire, and the sign-off's routing, DRC and LVS checks passed on the
  result.
- The sign-off's DRC deck ran on 160 of the die's 800 windows, and LVS traced metal and vias to the cells' pins without
  extracting devices, since the kit has no LVS deck.
