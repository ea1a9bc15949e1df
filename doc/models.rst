Protocol models
===============

Two Murphi models check the parts of the block where requests meet on shared state before that RTL is written. The
message model follows cells, handles, header words and credits between the splitter, the link partner and the block,
through resets, realignment, the aging scrub and a misbehaving partner. The pipeline model runs the ingress writer, the
cell allocator and the read scheduler cycle by cycle with all their tables, where one stage reads the link memory that
another stage writes later. Both are checked with rumur. ``make -f mk/model.mk model`` generates each verifier, compiles
it with ``-O2 -mcx16``, runs it on four threads and fails if any run finds an error. It runs outside CI and takes about
six minutes, and every run stays under five.

Every model uses the smallest size at which the requests it checks can collide. Registers that hold nothing are left
undefined, so that idle state does not multiply the state count. Every property is an invariant or an assertion, except
deadlock. In the message model a deadlock is a state from which no rule leads anywhere (rumur's stuttering check). In
the pipeline model one rule is the clock and is always enabled, so a liveness property asks that from every state the
block can still reach an empty state. ``cover`` statements show that the stalls, bypasses and faults named below
actually occur. A cover that is never reached is reported as an error.

Message model
-------------

``model/pru_link.m`` has one rule per event: a beat from the splitter, the partner rewriting or framing a header, a
slice captured by a cluster, a word joined by the aligner, a credit or restart edge reaching the partner, a header
buffer read, a scheduler step, a merge step, a scrub pass and each fault. Time is not modelled, so the timing rules of
the interface become guards on these events:

.. list-table::
   :header-rows: 1

   * - timing rule
     - how the model applies it
   * - ``hnd_restart`` stays high for twice the credit loop
     - the restart ends only after the partner has seen it rise and no slice is on the wire or in a FIFO
   * - the quarantine is longer than the longest round trip
     - the quarantine ends only when no header from before the core reset is left outside the block
   * - ``AGING_PERIOD`` exceeds every header delay while the partner holds credits
     - a scrub pass waits until every header outstanding at the previous pass has arrived or been lost, unless the
       partner had no credit, none on its way and no word in flight in between
   * - a lost slice is detected within 16 cycles
     - the scrub does not count a partner out of credits behind a lost slice as starved
   * - the aligner pops a word as soon as all four slices are there
     - a cluster never writes into a full FIFO while the aligner could pop
   * - a cluster reset lasts 16 cycles, longer than its synchronizer
     - a cluster reset starts the realignment in the same step

Credits and restart edges share one ordered return path. The partner may reorder the headers it holds, mark any of
them for drop or send a bad length. Cluster 0 carries the header fields of each slice, and every slice carries a tag,
so the aligner can tell whether it joined slices of one word. Each header carries ghost bits that say whether its
packet is still the current one for its handle and whether it has a twin.

.. list-table:: Sizes
   :header-rows: 1

   * - item
     - model
     - block
   * - handles
     - 2
     - 512
   * - cells
     - 3
     - 1,024
   * - payload
     - 1 or 2 beats
     - 1 to 144 beats
   * - credits and header buffer words
     - 2
     - 64
   * - header words prefetched by the merge
     - 1
     - 2
   * - descriptor queue
     - 3
     - 66
   * - clusters, FIFO depth
     - 2, 1
     - 4, ``CROSS_DEPTH``
   * - cell queue to the merge
     - 1 entry
     - 8 entries
   * - faults in one run
     - 1
     - any

The faults are a core reset, a reset of one cluster, a stopped forwarded clock, a word framed without a credit, a
duplicated header and an SOP inside a payload. The model does not count cells individually, only how many each handle
holds; the pipeline model follows each cell. A second run of the same file uses three handles, four cells, one credit
and no faults. That is the smallest size at which accepted headers can outnumber the header buffer, which the first
size cannot reach because it has fewer handles than buffer words plus prefetch.

Properties:

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - ownership
     - a handle is allocated only when free, a free handle holds no cell and a live one holds at least one, at most one
       live header exists for each handle
   * - data
     - the aligner never joins slices of different words, and an accepted header belongs to the current packet of its
       handle unless it is a duplicate
   * - order
     - the merge pairs each header with the first cell or skip entry of the same acceptance, which is also the order in
       which packets leave
   * - credits
     - outside a restart, the partner's credits plus those on the return path, the words in flight and the credits
       owed equal 64 (2 here), plus one for a word framed without a credit, and a word framed against a credit never
       finds the buffer full
   * - aging
     - whenever the partner is starved of credits the aging hold is on, or a restart is
   * - queues
     - neither the descriptor queue, the cell queue nor the return path overflows
   * - deadlock
     - in a copy of every state with no fault left, some rule can still fire

Pipeline model
--------------

``model/pru_cell_core.m`` has a single rule, one ``core_clk`` cycle, with the inputs of that cycle as its parameters:
an ingress beat (none, a beat, or an EOP beat), a header from the aligner for any handle that is writing or parked
(with or without the drop flag) or a reclaim of a parked handle from the scrub, and whether the merge pops an entry.
Headers may arrive in any order and before their EOP. Each cycle applies, in hardware order, the decisions taken from
the registers at its start:

#. The data read takes the head of the address queue if the merge has room and the freed cell of the last cycle has
   somewhere to go.
#. The walk reads the link memory, ahead of everything else on that bank. A walk read whose address matches a queued
   write takes the youngest matching entry.
#. Queued link writes drain on banks the walk leaves idle.
#. The freed cell goes to its bank's recycle queue, or is pushed onto the free list if the bank's link port is idle,
   or else waits.
#. The ingress writer takes a ready cell in a bank other than the read bank, round-robin among the rest, and queues the
   link writes of the beat (the previous cell's pointer, and the end entry at EOP). It also writes the packet table at
   EOP.
#. Each empty ready register refills from the recycle queue, then from the first-use counter, then by a free-list pop
   on an idle link port.
#. The scheduler, when idle and the packet table is free, takes the head descriptor once its EOP has been written, or
   serves a pending reclaim while the head waits or between packets. Drops and reclaims walk the chain and free each
   cell without a data read, and start only when no data read is pending.

.. list-table:: Sizes
   :header-rows: 1

   * - item
     - model
     - block
   * - banks
     - 2, of 3 and 2 cells
     - 4, of 256 cells
   * - handles
     - 2
     - 512
   * - payload
     - 1 to 3 cells
     - 1 to 144 cells
   * - link write queue per bank
     - 2
     - 2
   * - recycle queue per bank
     - 1
     - at least 1
   * - address queue
     - 2
     - 2
   * - descriptor queue
     - 2
     - 66
   * - merge cell queue
     - 1
     - 8

One bank has more cells than its ready register and recycle queue can hold, so the free list is used. Cells of a packet
can lie in one bank, so the walk can hold a port for consecutive cycles.

Properties:

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - stale pointer (design review DR-4)
     - every walk read returns the entry that the writer built for that cell
   * - ownership
     - every cell is either owned by exactly one packet or in exactly one free place (ready register, recycle queue,
       free list, first-use range, freed-cell register), a data read or a free step touches only cells of its own
       packet, a free handle owns no cell, and every free list stays in its bank and ends
   * - queues
     - no link write queue or descriptor queue overflows, and a freed cell never has nowhere to go
   * - deadlock
     - from every state the block can reach a state with no packet and no open payload, which covers a packet written
       while others hold most cells, headers out of order and reclaims while the head waits

What the models leave out
-------------------------

The message model has no cycle timing. Its timing rules are those of the table above, and the budgets that make them
true (the 256-cycle restart against the 128-cycle loop, the 4,096-cycle quarantine, the aging period) are for the
testbench. It allows one fault per run, so a fault during the recovery from another, for example a core reset during a
realignment, is left to the reset runs of the testbench. The handle check is a single step, so the one-cycle query and
take between the aligner and the handle table are not modelled. With two clusters and a FIFO of one slice it cannot show
how deep ``CROSS_DEPTH`` must be. The merge takes whole cells, not bytes.

The pipeline model leaves out resets, the aligner and the contents of cells and headers. A header is an input that
names a handle. A header and a reclaim never arrive in the same cycle there, because the message model covers that
meeting in the handle table. The rotator and the merge are a one-entry credit queue. At this size no cell can have two
link writes queued at once, so the youngest-match rule of the bypass is a decision the model does not exercise. The
walk follows one cell per cycle, and a slower walk changes throughput but none of the properties above.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
     - result
   * - ``pru_link``
     - 25,557,052
     - 121,669,430
     - 166 s
     - pass
   * - ``pru_link_queues``
     - 12,165,792
     - 54,024,192
     - 95 s
     - pass
   * - ``pru_cell_core``
     - 661,842
     - 6,246,663
     - 75 s
     - pass

The times are on four threads. Each finding below was a failing run before its rule was added. Each model keeps a
constant that turns its rule off, and the failing case comes back with it. Every case is also a directed test for the
testbench.

Findings
--------

Head-of-line cell deadlock
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both models deadlock when an SOP is taken with one free cell. In the message model, packet A (handle 0, two cells) is
parked and packet B (handle 1) takes the last free cell with its SOP beat. B's header arrives first and waits at the
head of the line for B's EOP. A's header is accepted behind it. B's next beat needs a cell, A cannot leave before B,
and neither handle can be aged because both are taken. At full size, seven parked 144-beat packets hold 1,008 cells, a
further 144-beat packet starts on the last 16, and the partner returns its header before theirs.

Rule: outside a payload, ``ing_ready`` is high only with a free handle and at least 144 free cells, so the packet being
written can always finish. Inside a payload one free cell is enough. ``SOP_RESERVE`` turns the rule off in both models.

Testbench case: write seven 144-beat payloads and withhold their headers, then start an eighth 144-beat payload,
return its header, and then the other seven. Every packet must leave, and the eighth SOP must wait until 144 cells are
free.

Descriptor queue depth
~~~~~~~~~~~~~~~~~~~~~~

A header that finds the buffer empty goes straight to the merge, and its credit is returned at once, while its
descriptor stays queued until the scheduler takes it. The partner spends that credit on a further word, so the accepted
descriptors outnumber the buffer words. In the queue-size run, packet A's word is accepted into the merge prefetch, the
returned credit lets packet B's word into the buffer, and the descriptor queue holds two entries for one buffer word. At
full size the buffer holds 64 words and the merge two more whose descriptors the scheduler may not have taken, for
example while it still reads a long packet with ``egr_ready`` low.

Rule: the descriptor queue has 66 entries, the 64 buffer words plus the two prefetched by the merge. ``DESC_DEPTH`` set
to ``CREDITS`` shows the overflow.

Testbench case: hold ``egr_ready`` low while a 144-beat packet is being read, with its successors' headers arriving at
the minimum spacing until the partner is out of credits. All 66 accepted packets must leave in order once
``egr_ready`` rises.

Freed cell with no place to go
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A dropped two-cell packet lies in one bank and its header arrived before its EOP. The drop walk starts right after the
EOP, while the link write of the EOP cell's own end entry is still queued. The first freed cell fills the bank's recycle
queue. The second finds the queue full and the bank's port draining that queued write, so it can be neither queued nor
pushed. A push ahead of the queued write would be wrong, because the late write would then overwrite the free-list
pointer of the same cell.

Rule: a freed cell that finds its recycle queue full waits until its bank's link port is idle (no walk read and no
queued write), and meanwhile the scheduler holds its next data read or free step. ``FREE_STALL`` turns the rule off.

Testbench case: a header with the drop flag for a multi-cell payload whose cells fall in one bank, arriving before its
EOP, followed at once by more payloads. The free-cell count must return to 1,024 and every later packet must be intact.

Full link write queue
~~~~~~~~~~~~~~~~~~~~~

An EOP beat queues two link writes, and a walk through consecutive cells of one bank keeps that bank's queue from
draining. With a one-entry queue the model overflows at once. With two entries it does not at the model's size, but at
full size a walk can hold a bank for many cycles.

Rule: ``ing_ready`` is low while the queues cannot take the writes of the next beat, taken as an EOP. The model checks
that this stall cannot deadlock, even with a one-entry queue.

Stale walk pointer (design review DR-4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without the bypass the model fails as the review found. A two-cell packet has both cells in bank 0 and its header
arrives before its EOP. At EOP both link writes are queued in bank 0. The walk starts one cycle later and reads the EOP
cell's entry in the next, when the walk itself holds bank 0's port and the write is still queued. With the bypass the
walk takes the queued entry. ``BYPASS`` turns it off. The directed test of the design review covers this case.

Handle state while the header waits for an EOP
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A header can be accepted while its payload is still being written, so the handle is taken before its EOP. The
scheduler must still learn when that EOP has been written, possibly while the descriptor is not yet at the head. The
four states free, writing, parked and taken cannot record this. Both models keep an EOP-written bit for each handle
beside the two state bits, which the handle table needs as well. The packet table cannot provide it without a second
write for each packet.

Brief stop of a forwarded clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If a forwarded clock stops for one header slot and runs again, its cluster loses one slice and then receives the next
word's slice before the 16-cycle detection. The aligner then joins cluster 0's slice of word A with cluster 1's slice
of word B. Nothing in the slices can tell them apart, because every bit of clusters 0 to 2 carries header bytes.
``BRIEF_CLOCK_STOP`` allows such stops and shows the misjoin.

Rule: the PHY asserts ``rx_rst_nN`` whenever ``rx_fclkN`` is interrupted, until it runs again. The model allows a stop
that loses a slice only to end after the realignment has started.

Testbench case: stop ``rx_fclk1`` for three cycles with ``rx_rst_n1`` low while headers arrive at the minimum spacing.
The block must realign, count the lost words and never join slices of two headers.

Duplicate headers in a chain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface allows a duplicate that arrives after its handle has been reissued to be joined to the new packet. The
model shows a second step. The partner sends the header of packet P (handle 1) twice. The first copy is accepted, P
leaves and handle 1 goes to packet Q. The second copy is accepted for Q, Q leaves with it, handle 1 goes to packet R,
and Q's own header then arrives and is joined to R. A header displaced by
a duplicate becomes a duplicate itself.

Rule: the interface says that a packet whose handle took a duplicate leaves its own header to arrive late, with the same
outcome as a duplicate. The model counts a displaced header as a twin.

Testbench case: with round-robin allocation, send a header twice so that the second copy arrives after its handle has
been reissued, and again after the next reissue. The counters and the egress stream must match the reference model's
outcome for this chain.

SOP inside a payload with no handle free
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Inside a payload ``ing_ready`` does not look for a free handle, so an SOP beat there can find none, or fewer than 144
free cells. The model discards that new payload up to its EOP and counts it in ``ING_ERRORS``. The interface should say
so. The open payload is still ended as errored.

What held without a change
~~~~~~~~~~~~~~~~~~~~~~~~~~

The credit count survives every single fault, and a word framed against a credit never finds the buffer full. A word
framed without a credit earns the partner one extra credit if it is accepted. The next word that finds the buffer full
returns none and cancels it, so no extra restart is needed. The aging hold, taken as the credits owed plus those still
on their way, is on whenever the partner is really starved. A partner without credits during a restart, or behind a lost
slice, is not starved, since the restart or the detection ends it within the loop time, and the hold does not count
that time. Headers from before a core reset reach the quarantine and are discarded, and a core reset, a cluster reset
or a stopped clock never leaves the link unable to restart.
