Plan of the packet rebuild unit
===============================

The packet rebuild unit parks the payload of each packet in a cell memory while its header makes the round trip over the
die-to-die link. When the rewritten header comes back on the four forwarded-clock clusters, we look the packet up by its
handle, read its cells in order, join header and payload by byte rotation and send the packet to the MAC. The block is one
flat level, ``pru``, in ASAP7 at 1.0625 GHz (941 ps in the constraints), about 50,000 instances and 24 SRAMs. What is seen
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

Each link memory bank (``fakeram7_256x32``) holds, for every cell of its data bank, the next cell id (10 bits), the bytes in
the cell (7 bits) and an end flag. Free cells are threaded through the same entries. Each bank has a short recycle queue of
freed cells that the allocator uses before the free list, so that at full rate in both directions a link bank sees only the
walk read and the entry write of each cell. Link writes pass through a small queue per bank and yield to walk reads. A walk
read whose address matches a queued write takes the queued entry. Free-list pops and pushes use idle link cycles. After core
reset the cells of each bank are handed out from a counter until first use, so the link memory needs no initialization.

The packet table is two ``fakeram7_256x32`` macros split by handle bit 8. An entry holds the head cell, the payload length
in bytes and an error flag, and is written when the payload's EOP beat (or the error that ends it) is written.

The handle table holds two state bits per handle (free, writing, parked, taken) and an age mark, allocates round-robin from
the last handle issued, and runs the aging scrub. Handles move free to writing at SOP, writing to parked at EOP, writing or
parked to taken when a header is accepted or the scrub reclaims them, and taken to free when the scheduler has freed the
packet's last cell.

The scheduler takes descriptors in order, reads the packet table, walks the cell chain through the link memory, issues one
data-bank read per cycle in packet order and frees each cell after its read. The walk runs ahead of the data reads through
a short address queue and looks up the next packet while the current one is read, so back-to-back packets leave without a
bubble. A descriptor whose packet is still being written waits at the head of the line until its EOP is written. While it
waits, and between packets, the scheduler serves reclaims from the scrub, which free a chain without data reads. Drops and
errored payloads free their chain the same way and send one skip entry to the merge.

Link
----

Each cluster receiver captures its 129 inputs on the falling edge of ``rx_fclkN``, writes framed slices on the next rising
edge into a crossing FIFO of ``CROSS_DEPTH`` entries and passes a Gray write pointer to the core through a two-stage
synchronizer. The read pointer goes back the same way, and the write side flags a write into a full FIFO. The aligner pops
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
