Plan of the packet rebuild unit
===============================

The packet rebuild unit parks the payload of each packet in a cell memory while its header makes the round trip over the
die-to-die link. When the rewritten header comes back on the four forwarded-clock clusters, we look the packet up by its
handle, read its cells in order, join header and payload by byte rotation and send the packet to the MAC. The block is one
flat level, ``pru``, in ASAP7 at 1.0625 GHz (941 ps in the constraints), an estimated 50,000 instances and 24 SRAMs. What is seen
at the ports and registers is in the interface document. This document says how the block is built.

Subsystems
----------

The top, ``pru``, holds the six reset synchronizers and four subsystems. Each subsystem is a module of its own with its units
below it.

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - units
     - clocks
   * - ``u_cell_core``
     - ``pru_cell_core``
     - ingress writer, cell allocator, link memory, packet table, data array, scheduler, handle table
     - core
   * - ``u_link``
     - ``pru_link``
     - four cluster receivers, aligner with descriptor queue, header buffer, link control (credits, restart, quarantine)
     - ``rx_fclk0`` to ``rx_fclk3``, core
   * - ``u_merge``
     - ``pru_merge``
     - header prefetch, cell queue, byte rotator, egress skid buffer
     - core
   * - ``u_regs``
     - ``pru_regs``
     - register port, handshake into the core, counters
     - ``reg_clk``, core

The macros sit at these instance paths, which the floorplan script finds by query:

.. list-table::
   :header-rows: 1

   * - store
     - macro
     - instance
   * - data
     - ``fakeram_256x128``
     - ``u_cell_core.u_data_array.g_bank[B].g_slice[S].u_ram.u_macro``
   * - link memory
     - ``fakeram7_256x32``
     - ``u_cell_core.u_link_memory.g_bank[B].u_ram.u_macro``
   * - packet table
     - ``fakeram7_256x32``
     - ``u_cell_core.u_packet_table.g_half[H].u_ram.u_macro``
   * - header buffer
     - ``fakeram7_64x256``
     - ``u_link.u_header_buffer.g_half[H].u_ram.u_macro``

Slice S of a cell is bytes 16S to 16S+15, which is bits [128S+127:128S] of ``ing_data`` and of the cell. Header buffer half
H holds bits [256H+255:256H] of the stored word.

Interfaces between subsystems
-----------------------------

Every signal below is in the core domain and is driven from a register unless the table says otherwise. Each subsystem
takes the synchronized core reset ``core_rst_n_sync`` as a synchronous reset, and ``scan_en`` for its clock gates.

Descriptors, from ``u_link`` to ``u_cell_core``. The aligner writes one descriptor for every accepted header word, in the
order in which the words are accepted, into a 64-entry queue.

.. list-table::
   :header-rows: 1

   * - signal
     - dir (from link)
     - meaning
   * - ``desc_valid``
     - out
     - the queue head is valid
   * - ``desc_handle[8:0]``
     - out
     - its handle
   * - ``desc_drop``
     - out
     - its header carries the drop flag
   * - ``desc_ready``
     - in
     - the scheduler takes the head in this cycle

Handle check, from ``u_link`` to ``u_cell_core``. A query in cycle t is answered in cycle t+1. The aligner then either
takes the handle in that same cycle t+1 or lets it go. The handle table never reclaims a handle that is under query or
being taken, so the answer still holds when the take arrives.

.. list-table::
   :header-rows: 1

   * - signal
     - dir (from link)
     - meaning
   * - ``check_valid``, ``check_handle[8:0]``
     - out
     - query the state of a handle
   * - ``check_ok``
     - in
     - one cycle later: the handle is writing or parked
   * - ``take_valid``, ``take_handle[8:0]``
     - out
     - the header is accepted: the handle becomes taken and loses its age mark

Header words, from ``u_link`` to ``u_merge``, in acceptance order, valid and ready. ``hdr_word[463:0]`` is bits [463:0] of
the header word (bytes, length, handle, drop flag). The header buffer hides its read latency and counts a word as having
left the buffer, for the credit, when it is read from the macro.

Cells, from ``u_cell_core`` to ``u_merge``. The scheduler sends, for every descriptor it takes, either the packet's cells
in order or a single skip entry. The merge pairs each SOP cell or skip entry with the next header word and discards the
header on a skip. The merge holds a queue of ``MERGE_CELL_DEPTH`` (8) entries and returns a credit pulse for each entry it
pops. The scheduler starts an entry only while it holds a credit, counting the entries in flight.

.. list-table::
   :header-rows: 1

   * - signal
     - dir (from cell core)
     - meaning
   * - ``cell_valid``
     - out
     - an entry in this cycle
   * - ``cell_skip``
     - out
     - the entry carries no data: discard one header
   * - ``cell_data[511:0]``
     - out
     - the cell
   * - ``cell_sop``, ``cell_eop``
     - out
     - first and last cell of the payload
   * - ``cell_bytes[6:0]``
     - out
     - payload bytes in this cell, 1 to 64
   * - ``cell_credit``
     - in
     - the merge popped one entry

Link control to the cell core: ``quarantine`` keeps ``ing_ready`` low, and ``aging_hold`` clears every age mark and
restarts the aging period (the partner may be out of credits). The register block gives ``aging_enable`` and
``aging_period[31:0]`` (already at least 4,096) to the cell core.

Events, one-cycle pulses into the register block's counters: ``ev_ing_packet``, ``ev_ing_error`` (cell core),
``ev_drop`` with ``drop_handle[8:0]`` and ``drop_reason[1:0]`` (cell core, reason 1 drop flag, 2 errored payload,
3 reclaim), ``ev_egr_packet`` (merge), ``ev_hdr_word``, ``ev_hdr_bad``, ``ev_hdr_overflow``, ``ev_hdr_lost``,
``ev_realign`` (link). Status levels: ``free_cells[10:0]``, ``free_handles[9:0]`` (cell core), ``credits_owed[6:0]``,
``restart``, ``quarantine`` (link), ``ing_ready``. ``ev_drop`` with reason 3 also counts in ``RECLAIMS``.

Cell core
---------

A cell id is {bank[1:0], index[7:0]}. The data array holds 16 ``fakeram_256x128`` macros, four banks of four slices. One
bank address holds a whole 64-byte cell. Every macro is single-port, so in each cycle a bank serves either the one write of
the ingress writer or the one read of the scheduler. The allocator holds one ready cell per bank and gives each ingress cell
a bank other than the one that the scheduler reads in that cycle. The scheduler's address queue makes that bank known one
cycle ahead.

Each link memory bank (``fakeram7_256x32``) holds, for every cell of its data bank, the next cell id (10 bits). Free cells
are threaded through the same entries. The walk counts cells against the packet table entry, so it never needs the last
cell's link and the byte count and end flag of the architecture plan are not stored. Each bank has a short recycle queue of
freed cells that the allocator uses before the free list, so that at full rate in both directions a link bank sees only the
walk read and the entry write of each cell. Link writes pass through a queue of four slots per bank and yield to walk reads. A walk
read whose address matches a queued write takes the queued entry one cycle later: the comparison runs on registered
addresses, off the loop from the link macro's read data to the next link address, and the walk holds for that cycle.
The slot retires on the hit. Free-list pops and pushes use idle link cycles. After core
reset the cells of each bank are handed out from a counter until first use, so the link memory needs no initialization.

The packet table is two ``fakeram7_256x32`` macros split by handle bit 8. An entry holds the head cell (bits [9:0]), the
cell count ([17:10]), the bytes of the last cell ([24:18]) and an error flag ([25]), and is written when the payload's EOP beat (or the error that ends it) is written.

The handle table holds two state bits per handle (free, writing, parked, taken) and an age mark, allocates in rising order around the 512 handles (it takes a snapshot of one group of 32 at a time, lowest free first, so
a handle freed just behind the pointer waits one more lap), and runs the aging scrub. Handles move free to writing at SOP, writing to parked at EOP, writing or
parked to taken when a header is accepted or the scrub reclaims them, and taken to free when the scheduler has freed the
packet's last cell.

The scheduler takes descriptors in order, reads the packet table, walks the cell chain through the link memory, issues one
data-bank read per cycle in packet order and frees each cell after its read. The walk runs ahead of the data reads through
a short address queue and looks up the next packet while the current one is read, so back-to-back packets leave without a
bubble. A descriptor whose packet is still being written waits at the head of the line until its EOP is written. While it
waits, between packets and up to two ahead of the packet being read, the scheduler serves reclaims from the scrub, which
free a chain without data reads. Drops and errored payloads free their chain the same way and send one skip entry to the
merge.

Ingress takes a reserve of 144 cells at each SOP and gives back the unused part when the payload closes, so an accepted
payload never waits for a cell. Without it a packet whose header waits at the head of the line for its EOP could wait for
cells that the packets behind it hold (the Murphi pipeline model found this deadlock, and the second review's case R2-6
is a form of it). ``hnd_valid`` follows the SOP transfer by one cycle, and the first ``cell_valid`` of a packet follows
``desc_valid`` by six cycles: packet table read, chain register, walk, address queue, bank read and the register after the
4:1 bank select.

Link
----

Each cluster receiver captures its 129 inputs on the falling edge of ``rx_fclkN``, writes framed slices on the next rising
edge into a crossing FIFO of ``CROSS_DEPTH`` entries and passes its write pointer to the core through a two-stage
synchronizer. The pointers are Johnson codes, which change one bit per step at any depth from 3 to 6 and decode an entry
with one XOR. They have no domain reset and are cleared only by the clear handshake below. The read pointer goes back the same way, and the write side flags a write into a full FIFO. The aligner pops
the four heads together when all four hold a slice, checks the word and the handle, writes the accepted word to the header
buffer and its descriptor to the queue. The header buffer is two ``fakeram7_64x256`` macros used as one 64-word FIFO, with a
two-entry write queue in front. Writes take priority over the merge's reads when the queue is full, since phase drift can
bring two words one cycle apart.

Link control owns ``hnd_credit``, ``hnd_restart``, the quarantine after core reset, realignment and the aging hold. A FIFO is
cleared on both sides through a request and acknowledge between the domains, so that a pointer is never cleared while the
other side reads it.

Merge
-----

The merge keeps two header words prefetched, takes cells from its queue, and joins header and payload by rotating each
cell up by the header length across two stages. An egress beat is the rotated high part of the previous cell joined with the
rotated low part of the current one, and the header fills the low bytes of the first beat. A packet needs one beat more than
it has cells when the header length and the last cell's bytes add up to more than 64. The empty count is recomputed from the
total length, unused bytes are zero, and a two-entry skid buffer drives the egress port.

Register block
--------------

The register port runs on ``reg_clk``. Each access crosses into the core by a four-phase handshake: the request and its
address and data are held stable, the request bit passes through a synchronizer, the core side performs the access, holds the
read data, and returns an acknowledge through a synchronizer. Registers and counters are in the core domain.

Floorplan
---------

The outline is a 2:1 rectangle, short edges west and east, sized for 52% utilization of macros and standard cells.

.. list-table::
   :header-rows: 1

   * - store
     - macro
     - size (um)
     - count
     - area (um2)
   * - data
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 16
     - 22,471.7
   * - link memory and packet table
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 6
     - 2,106.7
   * - header buffer
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 2
     - 3,112.2
   * - total
     -
     -
     - 24
     - 27,690.6

Until the first synthesis gives the real figure we plan 8,500 um2 of standard cells. The core then needs
(27,690 + 8,500) / 0.52 = 69,600 um2, and a 2:1 rectangle of that area is sqrt(69,600 / 2) = 186.5 um high, so the core
is about 373 by 187 um. With the frozen netlist's 39,330 um2 of cells and macros the same arithmetic gives a core of
388.8 by 194.4 um in whole 0.27 um rows and 0.054 um sites, and a die of 393.12 by 198.72 um (78,121 um2) with its
2.16 um margin. The floorplan script holds these figures fixed, so added cells cannot move the outline, and the region
widths below scale with them.

.. list-table::
   :header-rows: 1

   * - region, west to east
     - width (um)
     - contents
   * - west band
     - 55
     - cluster receivers, cluster 0 in the north quarter to cluster 3 in the south, capture flops beside their pins, then
       the aligner and link control
   * - centre
     - 75
     - the two header buffer macros, one north and one south of the middle channel, with their pins facing west across
       a 16 um escape channel toward the aligner, link memory and packet table macros in two columns around the
       scheduler (two above the channel and one below in the west column, one above and two below in the east),
       ingress writer control at the north and the register block at the south
   * - data array
     - 198
     - four slice groups, each with two columns of two data macros whose pins face a 16 um channel holding the slice's
       write data, 4:1 read mux and registers
   * - east band
     - 45
     - merge, rotator and egress skid buffer beside the egress pins

The data array is 4 x (16.72 + 16 + 16.72) = 198 um wide. The centre is 33.25 + 16 + 2 x 8.36 + 9 = 75 um, the last
9 um being the scheduler between the two small-macro columns. The merge gets 45 um, and the west band takes the rest,
373 - 198 - 75 - 45 = 55 um. In each slice group one macro row is flush with the north edge and one with the south, which
leaves 187 - 2 x 84 = 19 um between the rows as a routing channel. If a smaller outline ever takes that gap under 14 um it
gets a placement blockage, since rows that short get no tap cells. The slice read buses and the header bus cross the
array on M6 over the macros, with repeaters and pipeline registers in the channels.

The centre's macros leave the data array's middle channel open, so one horizontal channel of 26 um runs from the west
band to the east band. The header bus leaves the header buffers on their west face and takes that channel east. With
the header buffers stacked about the middle instead, it had to pass the header buffer and the link-memory columns, 59 um
on which only M6 runs east and west, and global routing sent about 2,000 nets far around them (run route-1).

Placement runs at a target density of 0.33. The cells fill only about a quarter of the area between the macros, and at
0.55 the placer packed the channels so full that global routing overflowed at their mouths. The flow repairs timing once
more with global-route parasitics before detailed routing.
On this floorplan detailed routing converged to two violations in five passes (run route-2, 2 h at ten threads).

.. list-table:: Pins
   :header-rows: 1

   * - edge
     - layers
     - ports
     - count
   * - west
     - M4, M6
     - ``hdrN_data``, ``hdrN_frame``, ``rx_fclkN``, ``rx_rst_nN`` for N = 0 to 3
     - 524
   * - north
     - M5
     - ``ing_*``, ``hnd_*``
     - 534
   * - east
     - M4, M6
     - ``egr_*``
     - 522
   * - south
     - M5
     - ``reg_*``, ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 121

Slice S of ``ing_data`` (bits 128S to 128S+127, bit 128S furthest west) enters the north edge at 0.096 um pitch, 12.3 um
in all, centred over the channel of slice group S, so write data needs no horizontal run. The ingress control pins and
``hnd_*`` sit over the centre band above the ingress writer control. On the east edge ``egr_data`` runs from bit 0 at the
north to bit 511 at the south, with the control pins between bits 255 and 256, at 0.288 um pitch alternating between M4
and M6 (0.576 um on each layer), 150 um in all and centred on the edge. On the south edge ``core_clk`` is at the middle,
which falls over a data macro of slice group 1, so its first buffer sits in that group's channel. The register port is
below the register block, and each chain's ``scan_in`` and ``scan_out`` are below the region that holds its flops.

The header link's pin order is part of the hand-off. Each cluster has 131 pins at 0.192 um pitch (25.2 um), alternating
between M4 at even positions and M6 at odd ones, so each layer has a pin every 0.384 um. The group is centred on its
quarter of the west edge, which puts ``rx_fclkN`` at (7 - 2N) / 8 of the edge height from the south (173.9, 124.2, 74.5
and 24.8 um in the 198.7 um die of the first synthesis).

.. list-table:: Header link pins of cluster N, north to south
   :header-rows: 1

   * - position
     - pin
   * - 0 to 63
     - ``hdrN_data[0]`` to ``hdrN_data[63]``
   * - 64
     - ``hdrN_frame``
   * - 65
     - ``rx_fclkN``
   * - 66
     - ``rx_rst_nN``
   * - 67 to 130
     - ``hdrN_data[64]`` to ``hdrN_data[127]``

Signals use M1 to M7. M7 runs north to south, and a third of its tracks are kept free for the I/O die's feedthroughs over
the slice row. The floorplan script places 12 evenly spaced stripes of M7 routing blockage, each a third of its 32.4 um
period, which reserves 2,025 of the 6,075 M7 tracks across the core's 388.8 um, counted over the core as the layout
check counts them (over the whole die it is 2,025 of 6,143). With twelve stripes
every free gap is about 21 um wide, so no M7 route has far to go around one.

The power grid has M1 and M2 rails on every row, M9 straps running north to south and M8 straps running east to west as
the block's supply pins, and via stacks from M9 down to the rails. Over the SRAMs, M5 straps pick up the macros' M4 supply
pins and connect up to M8. No grid via lands on M7 inside a reserved stripe. The M9 straps come in VDD and VSS pairs
every 10.8 um, three to a stripe period, each over an M5 pair, and the pair over each stripe carries no via stack, so a
rail is fed every 10.8 or 21.6 um. M8 straps are every 10.8 um (40 rows) and 0.6 um wide, because an M5 to M8 stack
leaves an M6 pad as tall as the strap is wide and M6 may be at most 0.64 um tall (deck rule M6.W.2; route-2's 1.6 um
straps broke it at every stack). Where a macro's halo cuts the rows off, the regular pairs can leave a row end most of a
channel away from a fed pair. Every row end of 40 rows or more with no fed pair within 2.5 um therefore gets an M5 pair
of its own, moved out beside the stripe if the end lies in one. There are 13 of them, at the ends of the data array's
channels, beside the header buffer and link memory columns and at the east band's edge.

The limit is 3% of the 0.7 V supply on each of VDD and VSS, 21 mV. In the check each SRAM draws its Liberty power at the
workload, about 3.0 mW, plus the specification's figure, so the macros take 98.9 mW of clean-2's 148 mW. Their own straps
feed them from M8, and they see about 2 mV. The drop is set in the rows, where a rail (M1 and M2 in parallel) has about
28 ohm per um and the stack from a rail to M5 about 20 ohm. A uniform load costs little, but a clock buffer is a point
load of up to 57 uW, and in clean-2 it added about 1.8 mV for each um of rail to its pair. One such buffer at a
channel's row end, 8.8 um from its pair, read 19.8 mV on VDD and 20.9 mV on VSS (2.83% and 2.99%), most of it in the
rail. With the row-end pairs the same placement and power read 9.2 and 9.1 mV (1.32% and 1.29%, an estimate from the
check's own analysis on a grid rebuilt by the flow's script). The IR check at sign-off uses the cell power of the
workload run.

Clocking
--------

Header link capture
~~~~~~~~~~~~~~~~~~~

The PHY changes ``hdrN_data`` and ``hdrN_frame`` between 120 and 450 ps after the rising edge of ``rx_fclkN`` at the pin,
so they are stable from 450 ps to 941 + 120 = 1,061 ps. A capture flop on the falling edge with insertion L from the pin
samples at 470.5 + L. Before the flop's own setup and hold times and the short wire from the pin to its D input, with the
28 ps and 8 ps of uncertainty:

- setup slack = 470.5 + L - 28 - 450 = L - 7.5 ps
- hold slack = 1,061 - (470.5 + L) - 8 = 582.5 - L ps

.. list-table::
   :header-rows: 1

   * - case
     - insertion L (ps)
     - worst setup slack (ps)
     - worst hold slack (ps)
   * - requirement
     - 120 to 200
     - 112.5
     - 382.5
   * - SS, planned
     - 165 to 190
     - 157.5
     - 392.5
   * - FF, planned
     - 130 to 138
     - 122.5
     - 444.5

The kit's falling-edge flops need under 10 ps of setup and a few tens of ps of hold, and the capture flops sit beside
their pins, so both margins stay large. A rising-edge capture would sample at 941 + L, on top of the next change, and
miss hold by 8 to 88 ps plus the flop's hold time on each of the 516 inputs. From the capture flops the FIFO write on the
next rising edge has half a cycle, 470.5 - 28 = 442.5 ps, for clock-to-Q and the write select.

Forwarded-clock trees
~~~~~~~~~~~~~~~~~~~~~

Every capture flop of a cluster must see an insertion of 120 to 200 ps at both SS and FF, and the flops must lie within
25 ps of each other. Cell delay at SS is 1.7 to 1.9 times that at FF, while wire delay is the same at both corners. With
W the wire part, C the cell part at FF and s the spread over the cluster's flops at SS, the earliest flop at FF and the
latest at SS give W + C >= 120 and W + 1.9 C + s <= 200, so 0.9 C <= 80 - s. A tree of cells alone (W = 0) would need
C >= 120 ps at FF, which is 204 to 228 ps at SS. We plan s = 15 ps, and the flow aims to keep 10 ps from each end of
the window, so C = (80 - 15 - 20) / 0.9 = 50 ps and W = 130 - 50 = 80 ps.

.. list-table::
   :header-rows: 1

   * - corner
     - wire (ps)
     - cells (ps)
     - spread (ps)
     - insertion (ps)
   * - FF
     - 80
     - 50
     - 8
     - 130 to 138
   * - SS
     - 80
     - 85 to 95
     - 15
     - 165 to 190

Each tree is a scripted trunk from the ``rx_fclkN`` pin with three LVT buffer levels (a ``BUFx16f`` at the pin, one at
the far end of the trunk, and ``BUFx8`` leaf drivers over groups of about 20 flops) of about 17 ps each at FF, and two
wire segments between them, out to the far buffer and back to the leaves. Where the capture flops' leaves stand in a
column taller than 25 um (``PRU_RX_COLUMN``; clusters 1 and 2, 38 and 31 um), they hang on one more ``BUFx16f`` at
their centroid (``8adb494``): fed straight from the far buffer, cluster 1's leaves arrived in order of height and spread
18.7 ps at SS in clean-8. The extra buffer widens the estimate's window between the latest arrival at SS and the
earliest at FF by about 7 ps, so clusters 0 and 3 (21 and 12 um) keep their leaves on the far buffer. By
Elmore's estimate with the kit's M4 figures (20.3 ohm and 0.19 fF per um) a segment of length l adds
0.5 x r x c x l x l, about 0.0019 ps per um2, so 40 ps takes about 145 um, folded within the cluster's quarter of the west
band. The header buffer macros face clusters 1 and 2 from the east, so each segment runs 40 um east and then along the
band, south from clusters 0 and 1 and north from clusters 2 and 3. The clock script sets each segment's length in four
rounds of placement estimates at both corners, legalizing each round, so that the nominal insertion (derates taken out)
lies midway between the latest at SS and the earliest at FF at 160 ps; the clock report then checks insertion and spread
for every cluster on the routed block. The cluster's other flops (write pointer, read-pointer synchronizer) hang on the
end of the trunk. The FIFO entries sit behind four clock gates per cluster, whose trees the builder makes and which add
about 100 ps at SS, so the gates' leaf driver hangs on the start of the segment: the entries then see about the capture
flops' insertion, the half-cycle path from the capture flops into the FIFO sees little skew, and the capture flops lie
near their clock's mean sink arrival (4 to 13 ps from it at SS in trial rx-1, against 83 to 116 ps with the gates on
the trunk's end in clean-1's clock-tree stage).

How far a tree can stand from both ends follows from how its insertion scales between the corners. Take r as the tree's
latest capture arrival at FF over its latest at SS, and s_FF as its capture flops' spread at FF. A tree whose latest
flop at SS stands m under 200 ps has its earliest flop at FF at r (200 - m) - s_FF, which must stand m over 120 ps. The
most that a tree can hold at both ends is therefore::

    m = (200 r - 120 - s_FF) / (1 + r)

Taken over the earliest flops instead, with s_SS the spread at SS, the same bound reads
m = (200 r - 120 - r s_SS) / (1 + r). The planned split above (138 ps at FF against 190 ps at SS, r = 0.73, s_FF = 8 ps)
gives m = 10.0 ps, which is the flow's aim. The routed trees scale further apart. In run clean-14 the latest capture
flop at FF over the latest at SS came to 0.68 for clusters 1 and 2, whose capture leaves hang on the column buffer, and
to 0.73 and 0.74 for clusters 3 and 0 (own capture report at both corners). With r = 0.68 a tree with no spread holds at
most (200 x 0.68 - 120) / 1.68 = 9.5 ps from each end, and the FF spreads of clusters 1 and 2 (6.3 and 8.5 ps) bring
their bounds down to 6.0 and 4.8 ps. No offset can keep those two clusters 10 ps from both ends, while clusters 0 and 3
could hold 12 to 13 ps. The margin that each cluster holds in the release run is given in the README's list of known
weaknesses.

core_clk
~~~~~~~~

``core_clk`` enters at the middle of the south edge and reaches 16,659 flops, three quarters of them behind 97 clock
gates, and the 24 SRAM clock pins. Its skew must stay within 80 ps over all of them and its insertion within 350 ps, at
both corners, and every port register must lie within 47.1 ps of the clock's mean sink arrival. The tree builder's tree
missed all three (run clean-2: 336 to 539 ps at SS). It spent about 250 ps and twelve buffer levels before the first
clock gate, hung the gated branches three or four levels below their gates, and gave the gates' own clock pins a spread
of 136 ps. We therefore build the tree by script in the clock-tree stage, with every sink at the same depth.

Distribution
^^^^^^^^^^^^

The farthest flops sit in the west band's north corner and the east band's north corner, about 355 um of Manhattan
distance from the pin. The tree has four kinds of stage. Every flop sees exactly one region driver and one leaf driver
below the top tree, and gated and free-running flops see the same number of stages.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - drives
     - SS budget (ps)
     - FF budget (ps)
   * - top tree
     - ``BUFx16f`` SLVT nodes and repeaters
     - four child nodes, or up to four region drivers
     - 235 to the latest region
     - 135
   * - pads
     - ``BUFx4`` SLVT, 22 ps each at SS
     - one region driver
     - none on the latest region
     -
   * - region driver
     - ``BUFx24`` SLVT
     - up to 12 leaf drivers and SRAM clock pins within 35 um
     - 30
     - 17
   * - leaf driver
     - a clone of the flops' clock gate (``ICGx1`` to ``ICGx5`` SLVT) or a buffer (``BUFx2`` to ``BUFx12`` SLVT)
     - up to 24 flops within 25 um
     - 35
     - 20
   * - insertion
     -
     -
     - 300 (limit 350)
     - 172 (limit 350)

The top tree is built from the top down. Each node splits its regions at the median of the longer side, twice, and
drives the four quarters' nodes. A node sits at the point of its regions' box nearest its parent, so no branch doubles
back, and the root sits at the pin. A wire longer than 100 um gets repeaters every 80 um or less along its L. On M6 a
hop of 80 um costs about 35 ps at SS with a ``BUFx16f``, so the latest regions are seven stages from the pin. The
regions near the pin arrive up to 130 ps early, and pads ahead of their drivers bring every region's mean flop arrival
to the latest one's, in two measured rounds. The script measures the tree with clock wires at M5's resistance, since
the router put it mostly on M4 and M5 in run clean-4; trial V14 with global routes came out 64.5 ps wide at SS against
71.7 ps measured at M6's. Routing does not change the estimate alike over the die: under the west branch of the root
the region drivers' inputs routed 28 to 29 ps earlier than estimated and under the north-east branch 5 to 7 ps later, in
clean-6 and clean-8 alike within 5 ps, with 3 to 5 ps of spread inside a branch (the root's run west routes partly on
M6). ``PRU_CORE_ROUTED_OFFSET`` gives each branch's measured change, in the order the split makes the branches (west,
centre-west, south-east, north-east), and the pad rounds, the SRAM taps and the leaf sizing compare arrivals with it
added (``e49304c``); without it clean-8's west regions were the earliest flops, 35 ps ahead of their global-route
figure.

Groups of leaves and of flops are made by halving the longer side at its median until a group fits its size and span,
and a group with members on both sides of a macro is halved again, since its wire would have to go round the macro. At
the leaf level each clock gate is cloned, one clone for each group of its flops, and every clone takes the gate's
enable and test enable. Flops of one leaf share one gate's enable, so the netlist stays equivalent and sign-off proves
each clone as an enable. A gate whose flops spread over the east band, such as a cell queue entry's, gets up to 90
clones, and its enable then fans out over 200 um. That net is buffered by the repair in the same stage, and its setup
to the clones' clock pins is timed like any other path.

The leaf drivers then are sized toward the median arrival. A clone over two flops is about 15 ps faster than one over
twenty, and a gate is slower than a buffer of the same drive. Each round moves every leaf whose flops' mean arrival lies
over 5 ps from the median one size toward it, and a leaf early at the smallest size gets a ``BUFx2`` pad. A leaf whose
flops see over 45 ps of slew at SS is sized up in any case, which keeps the clock pins under the 60 ps limit at TT.
The clock-tree stage runs four rounds with placement estimates. Sizing again with the global routes, which differ most
where a region's wire has to go round a macro, left the range as it was in trial V8, and the repair after it stopped on
EST-0104, so the flow sizes in the clock-tree stage only.

.. list-table:: Skew budget at SS with global-route parasitics
   :header-rows: 1

   * - source
     - ps
   * - region means after pads (half a pad step)
     - 11
   * - leaf means after sizing
     - 10
   * - flops of one leaf
     - 5
   * - global routes against the estimates of the clock-tree stage
     - 20
   * - total (target 60 at global route, limit 80 routed)
     - 46

Each SRAM clock pin has a leaf driver of its own (a buffer) beside the leaves of its region, and the leaf sizing aims it
ahead of the median flop by a lead that ``PRU_SRAM_LEAD`` sets for the clock-tree stage's estimate, 5 ps at SS. After
the pads, each such leaf moves to the region, trunk or repeater net within 40 um whose arrival fits the lead best; a
pad's net is no tap, since a pad is a ``BUFx4`` balanced for its region alone (in clean-8 two SRAM leaves on one pad
took it from 22 to 42 ps and made that region's flops the latest on the die).
The SRAM pins count in the tree's skew like any sink, so the lead is kept small. Runs clean-4 and clean-6 aimed
at 20 ps; after routing, the SRAM pins of clean-6 spread over 227.0 to 273.9 ps at SS and ten of them lay ahead of the
earliest flop (236.8 ps), so the skew over all sinks was 86.3 ps against the flops' 76.4. The figures below keep the
20 ps of the first design as the case that the hold arithmetic was made for; a smaller lead costs a buffer more on
some macro inputs. The macros need 50 ps of hold at every corner, since their views are typical-only, and the lead
helps there: a path into a macro input has a hold slack of clock-to-Q plus wire plus lead, less the 50 ps and 8 ps of
uncertainty. At FF a flop in the same region, with 30 ps (LVT) to 38 ps (RVT) of clock-to-Q, is then 8 to 16 ps short,
and one from another region, whose common point with the macro lies in the top tree, another 15 to 30 ps for OCV and
skew. Hold repair makes it up with one to three ``BUFx2`` of 13 to 15 ps at FF on each macro input, out of the
941 - 20 - 28 ps that such a path has at SS for clock-to-Q, logic, buffers and the macro's own setup time. A region of
SRAM leaves alone is balanced as if its pins were 20 ps later, so that it keeps the same lead. The lead also gives
every macro read path 20 ps at SS, leaving 941 + 20 - 218 - 28 = 715 ps before the capturing flop's setup time (the
218 ps access time is the typical-only view's, an estimate). The link memory's walk goes from a macro to the same
macro and gets no lead.

The tree's nets use the clock layers M4 to M7 with default width, and the global router keeps them out of the twelve
reserved M7 stripes as it does any signal. The forwarded-clock trees and ``reg_clk`` are left to the tree builder, which
is told their nets only, and ``flow/cts_rx.tcl`` then sets the forwarded-clock trunks.

reg_clk
~~~~~~~

``reg_clk`` has a tree of one or two buffer levels beside the register port for its 85 flops (the length of its scan chain). At 4 ns with 2.0 ns
of port budget each way it has no tight path, and it meets the core only through the four-phase handshake and its
synchronizers.

Crossing FIFO depth
-------------------

Each framed slice takes one FIFO entry, and the entry is free again only once the write side has seen the read pointer
pass it. The link cannot be stalled, so ``CROSS_DEPTH`` must cover every entry that can be in use while words arrive at
their minimum spacing of two cycles. All these clocks have the same period, so we count in cycles. Let p (0 to 1 cycle)
be the time from the ``rx_fclkN`` edge that writes an entry to the next ``core_clk`` edge. We take the skew between the
clusters, from the first to the last slice of one word reaching its FIFO, as under one cycle.

.. list-table::
   :header-rows: 1

   * - step
     - cycles, at most
   * - the write pointer of the latest of the four clusters is first sampled by ``core_clk``
     - p + 1
   * - its first synchronizer stage resolves late
     - 1
   * - second stage, then the aligner pops all four heads at the next edge
     - 2
   * - the read pointer is first sampled by ``rx_fclkN``
     - 1 - p
   * - its first stage resolves late
     - 1
   * - second stage, then the write that sees the entry free
     - 2
   * - total
     - 8

The phase terms of the two crossings add up to one cycle for any p. A drifting phase only matters where an edge of one
clock passes an edge of the other, and there it acts like a late first stage, which the table already counts. An entry is
therefore free at most 8 cycles after its write, and with writes at least 2 cycles apart at most 8 / 2 = 4 entries are in
use, so ``CROSS_DEPTH`` must be at least 4. Of the accepted range 3 to 6, depth 3 fails and 4, 5 and 6 meet it, and the
first synthesis chooses among those. Each further entry costs 129 flops per cluster, 516 for the block, and widens the
read select.

The count assumes that the aligner pops as soon as its synchronized pointers show all four slices, and that the write
side compares against its second synchronizer stage directly. One more register on either side makes the total 9 cycles
and the minimum 5. The aligner keeps each word for two cycles, so a word that reaches it one cycle after the previous one
is popped a cycle late. That pop still meets the bound, because the previous pop came at most p + 4 cycles after a write
at least two cycles earlier. Each further two cycles of skew between the clusters needs one more entry, so depth 6
covers up to 5 cycles. The FIFO never fills in operation, so throughput does not depend on the depth.

Memory access plan
------------------

Every macro is single-port. At full rate, one beat in at ingress and one out at egress in every cycle with 128-byte
packets, the stores see these accesses:

.. list-table::
   :header-rows: 1

   * - store
     - accesses per cycle at full rate
     - when two meet
   * - data, 16 macros in 4 banks
     - one cell write and one cell read, each on the four macros of one bank
     - They never meet. The allocator gives the write a bank other than the one read in that cycle, which the address
       queue makes known a cycle ahead.
   * - link memory, one macro per bank
     - one walk read and one entry write, one of each per cell
     - The write waits in its bank's queue and the walk read goes first. A walk read whose address matches a queued
       write takes the queued entry.
   * - packet table, 2 macros split by handle bit 8
     - one write at each EOP and one lookup per packet, each every second cycle
     - The write goes first and the lookup follows in the next cycle.
   * - header buffer, 2 macros as one 512-bit word
     - one write per header, at most every second cycle, and one read per packet, only while words wait in it
     - The read goes first and the write waits in the two-entry queue, unless the queue is full, in which case the write
       goes first.

At full rate in both directions the recycle queues supply the allocator, so the free lists are not touched. Free-list
pops and pushes use link cycles that neither the walk nor a queued write needs. A handle becomes parked in the cycle in
which its packet-table entry is written, and the scheduler looks up only parked handles, so a lookup never reads an entry
before its write. At 128-byte packets the header buffer's port would be full with one write and one read every two
cycles, but in steady traffic each header goes straight to the merge and the buffer is not accessed. After a MAC hold-off
the merge's reads drain it at one word per packet. Phase drift or a late synchronizer can bring two words one cycle apart
while the merge refills its two prefetch slots, which is why the write queue holds two.

Latency
-------

The scheduler takes each descriptor ahead of its header, so the packet-table read and the start of the walk are done by
the time the header buffer is read, and that read is timed to meet the first cell at the merge. Without contention the
first egress beat then leaves within 7 cycles of the header-buffer read:

.. list-table::
   :header-rows: 1

   * - cycle
     - header
     - first cell
   * - 1
     - header-buffer read
     - data-bank read
   * - 2
     - registered at the header buffer macros
     - registered at its bank's macros
   * - 3
     - output stage of the header buffer
     - slice buses across the data array
   * - 4
     - header prefetch register in the merge
     -
   * - 5
     - rotator, first stage
     -
   * - 6
     - rotator, second stage
     -
   * - 7
     - egress register, first beat on ``egr_data``
     -

The count is at the bound with no cycle in hand: ``make latency-check`` measures 7 on every uncontended packet it
sees. A header word is read from the macros only when four or more words are ahead of it, so the measured case needs
drops ahead of it. In an idle block the header does not pass through the buffer at all. It goes straight to
the merge and waits there for its first cell, and the interface bounds the whole path at 24 cycles from the
``rx_fclkN`` edge that launches the last slice to the first beat on ``egr_data``. We share those cycles out as follows:

.. list-table::
   :header-rows: 1

   * - part
     - steps, in cycles
     - planned
     - budget
   * - crossing
     - falling-edge capture and FIFO write (1), first synchronizer stage with a late resolution (up to 2), second stage
       (1), pop of the four heads (1)
     - 5
     - 6
   * - aligner
     - handle query (1), answer and decision (1), header word to the merge and descriptor into the queue (1)
     - 3
     - 4
   * - cell core
     - descriptor taken and packet table read (1), head cell registered (1), data-bank read (1), cell registered at its
       macros (1), slice buses across the array (1)
     - 5
     - 9
   * - merge
     - two rotator stages (2), egress register (1)
     - 3
     - 5
   * - total
     -
     - 16
     - 24

Throughput
----------

One 64-byte beat per cycle at 1.0625 GHz is 64 x 8 x 1.0625 = 544 Gb/s, against the port's 400 Gb/s. The margin pays for
the partly filled last beat of each packet. From 128 bytes up the worst case is a 129-byte packet, which takes 3 beats
while the line gives it the time of 129 + 20 bytes (preamble and minimum gap). At 400 Gb/s that is
3 x 400 / (149 x 8) = 1.007 beats per ns, within the 1.0625 available. Shorter packets are not promised full rate.

At one beat per cycle, back-to-back 128-byte packets need a header every two cycles, which is the link's minimum
spacing. Each word spends a credit, and 64 credits last 128 cycles at that rate, so every credit must be back within
128 cycles of the word that spent it. That loop has two parts. The block's part, from the last slice at the pins to the
credit on ``hnd_credit``, is about 10 cycles when the block is waiting for headers: the crossing (5), the aligner (3), the
scheduler taking the descriptor (1) and the credit register (1). The interface gives the
partner's part, from ``hnd_credit`` to the word that the credit lets through, at most 112 cycles and the block's part at
most 16, so the loop stays within 128 cycles and 64 credits carry one header every two cycles. Packets of 129 bytes and
longer need a header at most every third cycle and have margin. The workload run sets the partner's part to 111 cycles
and measures 1000 beats per 1000 cycles.

Size
----

The requirement puts the block at about 50,000 instances, and that figure stays its estimate. The frozen RTL, with
``CROSS_DEPTH`` at 4, the smallest depth that the derivation above allows, synthesizes to 70,945 standard cells beside
the 24 macros (run clean-2). Of these, 19,125 are flops, 5,514 are buffers and two are tie cells, and the sign-off's
size check counts the other 65,429. The flops alone are twice the 9,500 that the design review counted for the plan's
registers (DR-10). Nothing was added to reach a count, and nothing was cut to come nearer the estimate.

The depth moves the count little. The syntheses recorded with the trial placements, on the RTL of ``37218f9`` with the
same settings, gave 70,547 cells with the macros at depth 3, 70,969 at depth 4, 70,582 at depth 5 and 72,208 at
depth 6, and each entry adds 488 flops.

The flow synthesizes the block flat, so the count by unit comes from a second synthesis with the same settings that
keeps every unit as a module of its own. ``scripts/unit_size.py`` runs it (``make synth`` into ``build/unit_size``, with
``scripts/unit_hierarchy.tcl`` as the canonicalization hook) and prints the table below. The figures come from a
checkout of ``e505172``, whose RTL (``0306ff4``) and synthesis settings are clean-2's. The flow's own synthesis of that
checkout gives clean-2's 70,945 again, and a second run of the script in a fresh folder gave the same table. The kept
units come to 72,061 cells and 19,388 flops, 1,116 cells and 263 flops more than the flat netlist, because no logic is
optimized across a kept boundary. 240 of those flops are the capture flops and FIFO entries that cluster 3 keeps for the
reserved bits [511:464] of the header word. The flat synthesis removes them, since nothing reads them. Shares are of the
72,061 cells.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - share
     - what sets the size
   * - ingress writer
     - 3,759
     - 1,196
     - 5.2%
     - The two-entry skid buffer holds two 512-bit beats (1,024 flops). The rest is beat sorting, the spare-cell
       promise and the open payload's state.
   * - cell allocator
     - 2,532
     - 441
     - 3.5%
     - Each bank has a recycle queue of eight 8-bit cell indices (256 flops in all), a ready cell, a first-use counter
       and a free-list head, and the bank is chosen against the scheduler's read.
   * - link memory
     - 2,115
     - 319
     - 2.9%
     - Four write slots per bank, each an 8-bit index and a 10-bit next cell, are compared with every walk read, and
       each macro's port is shared by walk reads, slot drains and free-list accesses.
   * - packet table
     - 104
     - 1
     - 0.1%
     - The macros hold the entries, so only the address and write selects of the two halves are left.
   * - data array
     - 2,379
     - 516
     - 3.3%
     - Each 128-bit slice has a 4:1 bank select and an output register (512 flops in all), and each bank an address
       select for its four macros.
   * - scheduler
     - 2,100
     - 364
     - 2.9%
     - Three short queues (two descriptors, two chains and four addresses), the walk and issue state and the merge
       credits.
   * - handle table
     - 13,126
     - 1,704
     - 18.2%
     - Three bits for each of the 512 handles (1,536 flops), each bit with its own next-state logic fed by three
       512-line decoders, and 512-way selects for the check and the scrub. 1,469 of the cells are buffers on these
       wide fanouts.
   * - cluster receivers (4)
     - 7,044
     - 2,692
     - 9.8%
     - Each cluster has 129 capture flops and four FIFO entries of 129 bits, which with its pointers and
       synchronizers make 673 flops, and the 4:1 read select. Each entry of ``CROSS_DEPTH`` adds 129 flops to a
       cluster and widens the select.
   * - aligner
     - 3,280
     - 1,141
     - 4.6%
     - The 464-bit word register and the 64-entry descriptor queue of 10-bit entries (640 flops) with its 64-way
       select.
   * - header buffer
     - 6,112
     - 1,887
     - 8.5%
     - A two-entry write queue and a two-entry output stage of 464-bit words (1,856 flops), and the selects among the
       aligner, the macros and the bypass.
   * - link control
     - 736
     - 194
     - 1.0%
     - A 128-cycle window of returned credits (128 flops), the credit counts and the restart, settle and quarantine
       counters.
   * - merge cell queue
     - 9,166
     - 4,300
     - 12.7%
     - Eight entries of a 512-bit cell and 10 flag bits (4,176 flops), the select of the oldest entry and 16 copies of
       its control to drive 512 bits.
   * - header prefetch
     - 2,407
     - 913
     - 3.3%
     - Two prefetched words of 448 header bits, the length and the drop flag (910 flops).
   * - byte rotator
     - 6,297
     - 0
     - 8.7%
     - Two rotators of three 2:1 levels over 512 bits, by 8, 16 and 32 bytes and by 1, 2 and 4 bytes. 1,615 of the
       cells are buffers that carry the rotate amount to 512 selects a level.
   * - merge stages
     - 5,232
     - 2,167
     - 7.3%
     - The registers after each rotator, 512 bits of data and 448 of header after the first and 512 of data and the
       448-bit carry after the second (1,920 flops), and the byte-lane selects among header, carry and cell that form
       each beat.
   * - egress skid buffer
     - 2,760
     - 1,043
     - 3.8%
     - The output register and one spare entry, each a 512-bit beat with SOP, EOP and the empty count, and the select
       between them.
   * - register block
     - 2,846
     - 492
     - 3.9%
     - Ten 32-bit counters (320 flops) with their incrementers, the aging period, drop status and error bits, the held
       request and read data of the handshake, and the read select.
   * - top and reset synchronizers
     - 66
     - 18
     - 0.1%
     - Six reset synchronizers of three flops each.
   * - block
     - 72,061
     - 19,388
     - 100%
     -

Four units hold half of the cells: the handle table, the merge cell queue, the cluster receivers and the byte rotator.
The registers on the 512-bit and 464-bit paths (ingress writer, aligner, header buffer, header prefetch, merge cell
queue, merge stages and egress skid buffer) hold 12,647 of the 19,388 flops.

Scan
----

The flow builds 16 chains, one set per clock domain and edge, so no chain crosses a clock or an edge and none needs a
lockup latch. The counts are those of the scan insertion in run place-3, where 19,015 flops were swapped and 92
synchronizer flops were left plain.

.. list-table::
   :header-rows: 1

   * - set
     - chains
     - flops per chain
   * - ``core_clk``, rising
     - 7
     - 2,368 to 2,369
   * - ``reg_clk``, rising
     - 1
     - 85
   * - ``rx_fclkN``, rising (FIFO entries and pointers), clusters 0 to 2
     - 3
     - 518
   * - ``rx_fclk3``, rising
     - 1
     - 326
   * - ``rx_fclkN``, falling (capture flops), clusters 0 to 2
     - 3
     - 129
   * - ``rx_fclk3``, falling
     - 1
     - 81

Cluster 3 carries the reserved bits [511:464] of the header word, which no logic reads, so synthesis removes 48 of its
capture flops and their FIFO storage. The longest chain sets the shift time, 2,369 cycles at 5 ns or 11.8 us per load.
Each chain runs north from its scan-in pin and back south, so both ends lie above its own pins on the south edge. Within
each half of its share the flops of one clock net (a clock gate's output or the ungated net) are taken together, the nets
in a serpentine of 8 um bands by their centres and each net's flops in the same serpentine, so that a scan link, which
has almost no wire delay, joins two flops of one clock subtree (trial scan-2: links 5.0 um on average, clock arrivals
1.7 ps apart). Each scan input drives a buffer beside its pin. The
reset synchronizers' flops keep their own reset pins and stay out of the chains, and no chain ends on a synchronizer's first stage. In ``test_mode`` the
synchronized resets are held inactive, and ``scan_en`` enables every clock gate through its test enable.
