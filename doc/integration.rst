Integration of the packet rebuild unit
======================================

The packet rebuild unit (``pru``) goes to chip integration as one routed, flat ASAP7 block, one for each 400GbE port of
the I/O die. The splitter sits to its north, the die-to-die PHY's receive slices to its west, the MAC to its east and
the register host to its south. What the block does at its ports is in the interface specification. This note gives what
the top needs to place, power, clock, constrain and test it.

The run of record is now clean-14 (``1d72eec``): SIGNOFF PASS with every own check passing, ``core_clk`` skew 46.6 ps
at SS, capture insertion 178.3 to 191.1 ps at SS and 121.1 to 136.9 at FF, setup +9.7 ps at SS and hold +2.3 ps at
FF (README, ``runs/clean14.rst``); its hand-off views were written and read back (``runs/handoff.rst``). This note was
not brought to it: every figure below is clean-8's unless a table names another source, and the top should take the
port timing from clean-14's views.

Clean-8 passed the sign-off (SIGNOFF PASS) and was not signed off by its own checks: ``core_clk``'s skew at SS was
90.8 ps against 80 (section Clocks). Figures of the routed block are those of run clean-8, the run of record then: ``make signoff`` in a clean clone of ``472e679`` (run clean-7) brought to ``dfd869c``, which ran the flow again
from the ECO stage on clean-7's routed database and then the whole sign-off, unless a table names another source. Setup
and hold pass at every corner in both modes, no pin exceeds a Liberty limit, every clock pin is within 60 ps of slew at
TT, every port register is within its budget, and all four header link clusters hold the capture insertion window.

Hand-off views
--------------

``make handoff`` builds the views from the final database of the flow into ``build/handoff/``, running the flow first if
that database is missing, and then runs ``make handoff-check``. Clean-6's views were built this way.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``pru.gds``
     - routed layout
   * - ``pru.lef``
     - abstract with outline, signal pins, supply pins and obstructions
   * - ``pru_slow.lib``
     - timing model at SS, 0.63 V, 100 C
   * - ``pru_fast.lib``
     - timing model at FF
   * - ``pru.v``
     - routed netlist, scan chains included
   * - ``pru.spef``
     - parasitics of the routed block
   * - ``pru_func.sdc``, ``pru_shift.sdc``
     - constraints of the ``func`` and ``shift`` modes
   * - ``header_pins.csv``
     - header link pin order with layer and position

The LEF carries the block's own wires and shapes as obstructions, layer by layer, rather than covering each layer whole.
It leaves the twelve reserved M7 stripes (below) open. Over them it has only the M8 and M9 supply straps, and clean-8's
LEF has 3,488 M7 obstructions, none of them in a stripe.

Each timing model is written in a session of its own that loads only its corner's libraries, because with both corners
loaded the fast model would carry the slow clock-to-output times. The session reads the SPEF, propagates the clocks and
applies the ``func`` constraints without the SDC's driving cell, so the top's own drivers set the input transitions. The
models therefore contain the block's clock insertion and describe the ``func`` mode only. They carry no OCV, because the
model writer sets the SDC's derates aside. A top that times the block from the models must derate their arcs itself, or
time the block flat from the netlist and SPEF with the block's SDC. On clean-8's header link the models give 6.8 to
15.6 ps more setup slack and 9.8 to 10.6 ps more hold slack than the flat capture report with its 5% derate. Arcs
through an SRAM rest on the SRAM's typical-only view and are estimates.

The kit has one set of extraction rules, which sign-off also uses at SS, TT and FF, so one SPEF serves both corners.
Scan shift is covered by the netlist and SPEF with ``pru_shift.sdc``, which the top reads to time the block flat in its
``shift`` mode, as sign-off does. The kit has no layout for its SRAMs, so the GDS holds them as empty cells
(``fakeram_256x128``, ``fakeram7_256x32``, ``fakeram7_64x256``). A top that streams out the block must allow exactly
these cells to be empty.

``make handoff-check`` reads each view back in the tool that the top would use, and fails on a view that is missing or
empty and on a SPEF of another design. OpenROAD reads the LEF beside the kit's LEFs and compares it with the routed
database: size, every signal pin's layer and position, the open M7 stripes and the header pin order. OpenSTA reads both
models around a top of one instance and times every port at the block's pins. KLayout compares the GDS outline with the
LEF and lists the empty cells. All three passed on clean-8's views (``runs/handoff.rst``).

.. list-table:: Timing models of clean-8, read back at the block's pins
   :header-rows: 1

   * - ports
     - SS (ps)
     - FF (ps)
   * - core outputs, clock to output
     - 358.1 to 526.8
     - 227.1 to 332.4
   * - register outputs, clock to output
     - 167.6 to 195.3
     - 93.5 to 105.8
   * - ingress inputs, hold slack at the ``core_clk`` pin edge
     - -155.5
     - -136.8
   * - register inputs, hold slack at the ``reg_clk`` pin edge
     - -8.9
     - -18.1

A negative hold slack at the pin edge, taken as positive, is the least input delay that the top must give there. It
comes from the block's own clock insertion, which the top covers when it balances its tree as described under Clocks.

Outline and pins
----------------

The block is a 2:1 rectangle with the short edges west and east. The die is 393.120 by 198.720 um (78,121 um2). The core
is 388.8 by 194.4 um, 720 rows of 0.27 um by 7,200 sites of 0.054 um, inside a 2.16 um margin on every side. These
are fixed figures in the floorplan script, the core that 52% starting utilization gave the frozen netlist, so a change
of cells or synthesis settings does not move the outline. Clean-4, clean-6, clean-7 and clean-8 were built with them.

Pins lie on the die edge. Positions are pin centres in die coordinates, read from clean-8's LEF and layout check (the same as clean-6's). They
are the same as in earlier runs.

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
       S (x 162.5 to 325.1 um in all), ``ing_*`` control and ``hnd_*`` at 0.192 um over the centre band (x 103.5 to
       107.6 um)
   * - east
     - M4, M6
     - 522
     - ``egr_data[0]`` at the north (y 174.4 um) to ``egr_data[511]`` at the south (y 24.3 um) at 0.288 um, with the
       controls between bits 255 and 256
   * - south
     - M5
     - 121
     - register port at 0.192 um (x 97.5 to 113.6 um), ``core_clk`` at x 196.572 um, then ``core_rst_n``,
       ``scan_en`` and ``test_mode``, and each chain's ``scan_in`` and ``scan_out`` below the flops of its chain

West and east pins alternate between M4 at even positions and M6 at odd ones, so each layer has a pin every 0.384 um on
the west edge and every 0.576 um on the east edge.

The header link's pin order is part of the hand-off. Within cluster N the pins run north to south as
``hdrN_data[0]`` to ``hdrN_data[63]``, ``hdrN_frame``, ``rx_fclkN``, ``rx_rst_nN``, then ``hdrN_data[64]`` to
``hdrN_data[127]``. The clock is at position 65, the middle of the group, and the group is centred on its quarter of the
edge, which puts ``rx_fclkN`` at (7 - 2N) / 8 of the die height from the south. ``header_pins.csv`` is read from the
routed database and lists all 524 pins north to south (columns ``order``, ``port``, ``layer``, ``x_um``, ``y_um``), so
``order`` is 131N plus the position in the cluster. The PHY's receive slices should keep the same order, so that each
cluster's data stays matched to its clock.

.. list-table:: Header link clusters in clean-8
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

.. list-table:: Supply pins in clean-8's LEF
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

The specification limits static IR drop to 3% on each rail. In clean-8 the sign-off measured the block with ideal
supplies at its 36 M9 pin shapes of each net and the power of the workload run at TT, 149.5 mW. The drop was 1.17%
(8.21 mV) on VDD and 1.94% (13.6 mV) on VSS. The SRAMs' power is their Liberty figure plus the specification's, so both
drops are estimates. The drop of the top's grid down to these pins adds to the block's, and the levels share the limit.
Clean-8's block leaves the top 1.83% (12.8 mV) on VDD and 1.06% (7.4 mV) on VSS.

M7 reservation
--------------

M7 runs north to south, and a third of its tracks over the block are kept free for the I/O die's switch-core
feedthroughs over the slice row. The block carries twelve evenly spaced stripes of M7 routing blockage over the full
height of the die, each a third of its 32.4 um period (about 10.8 um) wide. Stripe k (0 to 11) is centred at
x = 18.36 + 32.4k um in die coordinates, and every free gap between stripes is about 21.6 um wide. The stripes hold
2,025 M7 tracks, a third of the 6,075 across the core and 32.96% of the 6,143 across the die (layout check, clean-8).

Inside a stripe the block puts no wire or via on M7, and the layout check finds no signal shape there on the routed
block. The grid's stacks between M5 and M8 are taken out there, so feedthroughs in a stripe see only the M8 straps
above them and the block's own routing on M6 and below. The LEF leaves the stripes open from V6 to V7, as the read-back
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
``core_clk`` frequency with any phase against it, and the phase may drift. They meet ``core_clk`` only through the
block's crossing FIFOs. ``reg_clk`` meets it only through the register port's four-phase handshake.

Each clock has its own tree inside the block. ``core_clk`` is distributed by the flow's own script (plan, section
core_clk) to every core flop and all 24 SRAM clock pins, and the specification asks for skew within 80 ps and insertion
of at most 350 ps at SS and FF. Each forwarded-clock tree must bring the capture flops of its cluster within 25 ps of
each other, 120 to 200 ps after the ``rx_fclkN`` pin, at both corners.

The port budgets count from each clock's mean arrival at the block's registers, not from the clock pin. The top
therefore balances its ``core_clk`` tree to the pin arrival plus that mean, and the timing models carry the block's
insertion. The table gives clean-8's insertion over all sinks from the clock report, with the SDC's derates taken out,
and the mean arrival that the sign-off's clocks check takes as the reference of the port budgets, with the farthest port
register from it.

.. list-table:: Clock insertion in clean-8
   :header-rows: 1

   * - clock
     - sinks
     - insertion, SS (ps)
     - insertion, FF (ps)
     - mean arrival, SS / TT / FF (ps)
     - port registers off the mean, SS / TT / FF (ps)
   * - ``core_clk``
     - 16,659 (24 SRAM)
     - 235.1 to 325.9
     - 157.1 to 221.6
     - 264.5 / 209.5 / 181.4
     - 27.5 / 29.0 / 30.3
   * - ``rx_fclk0``
     - 660
     - 150.3 to 196.3
     - 108.3 to 136.8
     - 182.0 / 140.9 / 117.7
     - 32.5 / 18.2 / 15.0
   * - ``rx_fclk1``
     - 660
     - 160.1 to 190.5
     - 113.2 to 138.4
     - 179.8 / 139.4 / 116.4
     - 13.7 / 13.8 / 18.3
   * - ``rx_fclk2``
     - 660
     - 157.4 to 182.1
     - 99.9 to 132.1
     - 165.9 / 127.4 / 105.8
     - 11.3 / 19.3 / 22.7
   * - ``rx_fclk3``
     - 420
     - 159.6 to 199.5
     - 104.2 to 147.6
     - 170.4 / 132.9 / 111.4
     - 24.2 / 30.4 / 32.8
   * - ``reg_clk``
     - 90
     - 60.8 to 66.7
     - 37.3 to 42.7
     - 61.8 / 46.8 / 38.8
     - 2.9 / 2.8 / 2.8

``core_clk`` meets its insertion limit at both corners and its skew at FF (64.4 ps), but its skew at SS is 90.8 ps,
from a flop of the aligner at 235.1 ps to a flop of the cell queue at 325.9 ps; the SRAM clock pins arrive at 240.6 to
295.5 ps at SS, inside the flops' range. The sign-off holds the block to its port budgets, which count from each
clock's mean arrival: the 1,670 ``core_clk`` port registers lie within 30.3 ps of the mean, inside the 47.1 ps (5% of
the period) that the sign-off allows, and so do the forwarded clocks' port registers, mainly the capture flops
(32.8 ps at most, cluster 3 at FF). The header link is timed from the ``rx_fclkN`` pin, so these offsets do not change
its window. Only the scan ports of chains 8 to 15 have their budgets counted from the forwarded clocks' means. The
worst clock-pin slew at TT is 44.7 ps (limit 60). Clean-6's figures are in runs/clean6.rst.

Port timing
-----------

Every budget below is the part of the period that the top takes, counted from the reference clock edge. For an input it
is the latest arrival at the block's pin, and the earliest is the edge itself (minimum delay 0). For an output it is
what the top's path from the pin to its register may take, setup included, and the top asks no hold time beyond the
edge. The reference is the mean arrival of the port's clock at the block's registers, except on the header link.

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
     - release within one period of the reset's own clock

In ``shift`` every budget is 40% of 5 ns (2.0 ns) against the mean arrival of the port's clock, the header link
included, and each reset release is bounded by one shift period. The block's SDC drives every input from a
``BUFx4_ASAP7_75t_R`` and loads every output with 4 fF.

In clean-8 every port meets its budget for setup and hold at every corner in both modes. The worst setup slack of the
block is +7.5 ps at SS and the worst hold slack +1.0 ps at FF, after the ECO stage; the top must not bring any input
earlier than its budget's earliest edge.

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

.. list-table:: Capture at the header link, clean-8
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
     - 181.1 to 185.5
     - 4.4
     - 104.8
     - 386.6
     - yes
   * - 1
     - SS
     - 129
     - 170.7 to 189.4
     - 18.7
     - 90.8
     - 385.5
     - yes
   * - 2
     - SS
     - 129
     - 171.6 to 182.1
     - 10.5
     - 81.5
     - 389.7
     - yes
   * - 3
     - SS
     - 81
     - 193.8 to 199.5
     - 5.7
     - 104.6
     - 372.4
     - yes
   * - 0
     - FF
     - 129
     - 132.2 to 136.8
     - 4.6
     - 84.2
     - 437.5
     - yes
   * - 1
     - FF
     - 129
     - 122.1 to 138.4
     - 16.3
     - 72.2
     - 438.2
     - yes
   * - 2
     - FF
     - 129
     - 120.8 to 132.1
     - 11.4
     - 68.6
     - 441.9
     - yes
   * - 3
     - FF
     - 81
     - 142.8 to 147.6
     - 4.8
     - 89.0
     - 426.7
     - yes

Cluster 3 has 81 capture flops, because synthesis removes the 48 that would hold the reserved bits [511:464], which no
logic reads. Every cluster meets the 25 ps spread, has positive slack against the window at both corners, and lies
inside the specification's insertion window of 120 to 200 ps at both corners, so the block captures any data that
keeps to the 120 to 450 ps window. The margins are small: cluster 3 ends 0.5 ps under the ceiling at SS and cluster 2
starts 0.8 ps over the floor at FF.

The trunks are calibrated at the clock-tree stage against an estimate, with an offset per cluster for routing's change
(runs/clean7.rst). A cluster's routed figure has moved 10 to 20 ps against that estimate from run to run, about as
much as the window leaves between its SS ceiling and its FF floor, so a new layout of the block must be checked again.

Resets and link restart
-----------------------

Each reset is asserted asynchronously and released in step with its own clock by one of the six reset synchronizers at
the top of the block, each of three flops. Its clock must run while it is low. ``test_mode`` holds the six synchronized
resets inactive.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - synchronizer
     - minimum low time
   * - ``core_rst_n``
     - ``core_clk``
     - ``u_core_reset``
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
specification, section Resets. After a core reset ``hnd_restart`` stays high for at least 256 cycles, and once it falls
``ing_ready`` stays low through a quarantine of 4,096 cycles, which the splitter must tolerate.

The reset and crossing tests of the interface specification (section Reset and crossing tests) have two listed misses
that the top must allow for until they are resolved.

- A port takes a transfer at the first edge of a reset. The ready and valid outputs are flops reset through the
  synchronizer, so at the first rising edge after a reset input falls they still show their value from before it. An
  ingress beat, an egress beat or ``reg_ack`` taken at that edge is lost, because the logic behind the port is already
  in reset. The splitter, the MAC and the register host should therefore take nothing at that edge as delivered, or the
  top should assert a reset only while the ports it affects are idle.
- A register access can be acknowledged across a core reset. When ``core_rst_n`` falls 6 to 14 ``core_clk`` cycles after
  ``reg_req`` rises, the core has already taken the access, and ``reg_ack`` can rise while the core is still in reset.
  A write acknowledged this way has been undone by the reset, and a read returns the value from before it. The register
  host should not count on an access that overlaps a core reset, and should repeat it after the reset.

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
the word has left the header buffer or been discarded. ``hnd_credit`` and ``hnd_restart`` leave on the north edge
(x 107.4 and 107.6 um) and must reach the link partner through the splitter on a path that needs no header traffic.

The loop must close within 128 core cycles, because 64 credits then carry one header every two cycles, the header rate
of 128-byte packets at one beat per cycle. The interface gives the block's part, from a word at the pins to its credit,
at most 16 cycles, and the partner's part, from ``hnd_credit`` to the first word that the credit lets through at the
``hdrN`` pins, at most 112 cycles. The top's wires and the splitter's registers on that path count in the partner's
part. The bench's workload run sets the partner's part to 111 cycles and measures 1000 egress beats per 1000 cycles
(clean-8's sign-off run).

Scan and test controls
----------------------

The block has 16 scan chains, one set per clock domain and edge, so no chain crosses a clock or an edge and none needs a
lockup latch. ``scan_in[i]`` and ``scan_out[i]`` are on the south edge on M5, below the flops of chain i. The lengths
and inversions below are those of the scan shift check on clean-8's final netlist (the same as clean-6's). Of the 19,125 flops, 19,015 are on
the chains, and the 110 flops of the synchronizers stay out.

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

Shift runs at 200 MHz on every clock pin, with ``scan_en`` and ``test_mode`` both high. ``test_mode`` holds the six
synchronized resets inactive and ``scan_en`` enables every clock gate through its test enable. Both are low in
operation. The longest chain needs 2,369 cycles, 11.8 us per load. Chains 12 to 15 capture on the falling edge, and
their scan ports are timed against it.

Constraints at the top
----------------------

The top times the block in two modes, ``func`` and ``shift``, as the two SDC files do. Its constraints must carry over
the clocks and uncertainties above, ``scan_en`` and ``test_mode`` held low in ``func`` and high in ``shift``, the header
link window, and the bound of one period on each reset release.

Every crossing between clocks is inside the block, and every synchronous port is timed on exactly one clock. The block's
constraints bound the crossings (``rx_fclkN`` and ``core_clk`` each way, ``reg_clk`` and ``core_clk`` each way) to one
period of the destination clock with no hold check. When the top times the netlist and SPEF rather than the models, it
keeps these bounds and limits them to the block's instance. A false path or asynchronous clock group between these
clocks at the top takes precedence over the bounds and would drop them.

Both SDC files source the SDC procedures of the installed sign-off command (``/opt/signoff/sdc.tcl``), which take as
the reference of each port budget the register clock pin nearest the mean arrival. Before ``pru_func.sdc`` is read on the
routed netlist, the Tcl variable ``clock_tree_built`` must be set to 1. Otherwise the file puts the ideal 120 ps latency
on the capture flops' clock pins.

What was not run
----------------

- The figures are those of clean-8 (``dfd869c``), whose stages before the ECO stage ran in clean-7 (``472e679``) with
  the same inputs; no clean clone of ``dfd869c`` has been taken through the whole flow.
- No top has timed the block flat with its own paths, and no top has been placed or routed over the LEF. The
  reservation of the M7 stripes has been checked only on the block's own database and in the LEF read-back.
- The timing models have not been compared with a flat timing of the netlist and SPEF, except on the header link
  (above). They do not cover ``shift``.
- No IR analysis includes a top's grid. The block's figures assume ideal supplies at its M9 pins.
- The clock report gives insertion at SS and FF only. At TT only the sign-off's mean arrival of each clock is known.
- The ECO stage ran in clean-8, closed a setup miss at SS and hold at FF and split one net over its slew limit; its
  detailed routing ended with no violation in the router's own count, and the sign-off's routing, DRC and LVS checks
  passed on the result (runs/clean7.rst).
- That ``test_mode`` holds every synchronized reset inactive is not shown by any test run.
- The sign-off's DRC deck ran on 160 of the die's 800 windows, and LVS traced metal and vias to the cells' pins without
  extracting devices, since the kit has no LVS deck.
