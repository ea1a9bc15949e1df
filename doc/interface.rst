Interface of the packet rebuild unit
====================================

The packet rebuild unit (``pru``) takes the payload of every packet from the splitter, parks it in a cell memory and hands
the splitter a packet handle. The header crosses the die-to-die link to be rewritten and comes back on four forwarded-clock
clusters with its handle. We then look the packet up, join the rewritten header to its payload and send the packet to the
MAC. This document gives everything that is seen at the ports and registers. A testbench written from it needs nothing else.

Byte 0 of every 512-bit bus is bits [7:0] and is first on the wire. A beat carries 64 bytes.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0625 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ing_valid``, ``ing_ready``
     - in, out
     - 1, 1
     - core
     - ingress handshake
   * - ``ing_data``
     - in
     - 512
     - core
     - ingress payload beat
   * - ``ing_sop``, ``ing_eop``
     - in
     - 1, 1
     - core
     - first and last beat of a payload
   * - ``ing_empty``
     - in
     - 6
     - core
     - unused bytes at the top of an EOP beat
   * - ``hnd_valid``
     - out
     - 1
     - core
     - a handle is returned
   * - ``hnd_handle``
     - out
     - 9
     - core
     - the returned handle
   * - ``hnd_credit``
     - out
     - 1
     - core
     - one header credit for each cycle high
   * - ``hnd_restart``
     - out
     - 1
     - core
     - link restart request
   * - ``rx_fclkN``
     - in
     - 1
     -
     - forwarded clock of cluster N (N = 0 to 3)
   * - ``rx_rst_nN``
     - in
     - 1
     - async
     - reset of cluster N, active low
   * - ``hdrN_data``
     - in
     - 128
     - ``rx_fclkN``
     - header slice of cluster N
   * - ``hdrN_frame``
     - in
     - 1
     - ``rx_fclkN``
     - the slice of this cycle is valid
   * - ``egr_valid``, ``egr_ready``
     - out, in
     - 1, 1
     - core
     - egress handshake
   * - ``egr_data``
     - out
     - 512
     - core
     - egress packet beat
   * - ``egr_sop``, ``egr_eop``
     - out
     - 1, 1
     - core
     - first and last beat of a packet
   * - ``egr_empty``
     - out
     - 6
     - core
     - unused bytes at the top of an EOP beat
   * - ``reg_clk``
     - in
     - 1
     -
     - register clock, 250 MHz, asynchronous to the rest
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1, 1
     - ``reg_clk``
     - four-phase request and acknowledge
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - the request is a write
   * - ``reg_addr``
     - in
     - 16
     - ``reg_clk``
     - byte address
   * - ``reg_wdata``, ``reg_rdata``
     - in, out
     - 32, 32
     - ``reg_clk``
     - write and read data
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - scan shift enable and test mode, both low in operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     -
     - scan chains

Inputs are sampled on the rising edge of their clock, outputs change after it. The header link is the exception and is
described below.

Ingress
-------

A beat moves when ``ing_valid`` and ``ing_ready`` are both high at a rising edge of ``core_clk``. While ``ing_valid`` is high
and ``ing_ready`` low the splitter holds the beat. ``ing_ready`` does not depend on ``ing_valid``.

A payload is one or more beats, the first with ``ing_sop`` and the last with ``ing_eop`` (one beat may carry both). Every
beat but the last carries 64 bytes. The EOP beat carries 64 minus ``ing_empty`` bytes in its low bytes. A payload is 1 to
9,216 bytes, which is 1 to 144 beats. Each beat is stored as one 64-byte cell.

For every accepted SOP beat the block returns a packet handle: ``hnd_valid`` is high for one cycle with ``hnd_handle``,
one to four cycles after the SOP beat moved. Handles come back in the order of their SOP beats. A returned handle is one
that is not in use. Handles are taken group by group around the 512, 32 at a time, so a freed handle is reused late. The
order within a group and across a pause is free, and a handle freed behind the point of allocation may wait a further
lap. A handle is free again once its last cell has been read, which can be before its packet has left egress. After core
reset the first handle is 0.

``ing_ready`` is low while the core is in reset, during the quarantine after a core reset, and whenever the block cannot
take a beat. Outside a payload it is high only while two handles and at least 144 cells are free, so that every
payload that starts can finish without waiting for a cell. Inside a payload it can also stay low while egress is held or
no handle is free. The splitter must not rely on any upper bound for how long it stays low.

Ingress errors set ``ERRORS.ingress`` and count in ``ING_ERRORS``, once for each case below:

- A beat without ``ing_sop`` outside a payload is discarded.
- An SOP beat inside a payload ends the open payload as errored and starts a new one. If fewer than 144 cells are free
  once the open payload has been closed, the new payload keeps only its SOP beat and is errored too, and its later beats
  are discarded without a further count.
- A payload longer than 144 beats is closed as errored at its 144th beat. The rest up to its EOP is discarded without a
  further count, with ``ing_ready`` as outside a payload, and an SOP in that rest starts a new payload.

An errored payload keeps its handle. When its header arrives the packet is dropped as if the header carried the drop flag,
or the aging scrub reclaims it.

Header link
-----------

Each cluster carries one slice of 128 bits and a frame bit per cycle of its forwarded clock. The PHY launches
``hdrN_data`` and ``hdrN_frame`` on the rising edge of ``rx_fclkN``. They are valid from 450 ps after that edge until 120 ps
after the next one, and the block samples them on the falling edge. ``hdrN_frame`` high marks a valid slice. A header word
is the four slices that the partner sends in one cycle, cluster N carrying bits [128N+127:128N].

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
   * - [447:0]
     - header bytes, byte 0 in [7:0]
   * - [453:448]
     - header length in bytes, 0 to 56
   * - [462:454]
     - handle
   * - [463]
     - drop
   * - [511:464]
     - reserved, sent as zero and ignored

The partner frames header words at least two ``rx_fclkN`` cycles apart on every cluster. The forwarded clocks run at the
``core_clk`` frequency with any phase, and the phase may drift by up to 400 ps either way from its value when
``hnd_restart`` last fell. A frame bit may only mark a header word in all four clusters in the same partner cycle. The
four slices of one word reach the block's pins within one ``core_clk`` cycle of each other.

Credits
~~~~~~~

Header words are sent against credits. After each link restart the partner holds 64, one for each word of the header
buffer, and may frame a word only while it holds a credit. For every framed word that the block receives outside a restart
it returns exactly one credit, except for a word that found the buffer full. A credit is one cycle of ``hnd_credit`` high,
so the block may return one per cycle, and returns it once the word has left the header buffer toward egress or has been
discarded.

The splitter carries ``hnd_credit`` and ``hnd_restart`` back to the partner on a path that needs no header traffic. The
partner's part of the credit loop, from a cycle of ``hnd_credit`` to the first header word that this credit lets through
at the ``hdrN`` pins, is at most 112 core cycles. The block's own part, from a word at the pins to its credit, is at most
16 cycles while egress keeps up, so the whole loop stays within 128 cycles. With 64 credits that sustains one header every
two cycles, which is the header rate of 128-byte packets at one beat per cycle.

Link restart
~~~~~~~~~~~~

While ``hnd_restart`` is high the partner stops framing words, discards every rewritten header still waiting for a credit,
and on the falling edge of ``hnd_restart`` sets its credits to 64. The block holds ``hnd_restart`` high for at least 256
cycles, which is twice the loop, so every word framed before the partner saw the request has arrived before it ends. Words
that arrive while ``hnd_restart`` is high are discarded, and those that reach the aligner are counted in ``HDR_LOST``.
Slices that a FIFO clear discards are not counted. No credit is returned for these words, and credits still owed are
dropped. Their handles go to the aging scrub.

The block raises ``hnd_restart``:

- during a core reset and for at least 256 cycles after it,
- for a realignment of the clusters.

A realignment starts on a reset of any cluster, on a slice written into a full crossing FIFO, or when one cluster holds
slices while another has received none for 16 cycles (a stopped forwarded clock). The block raises ``hnd_restart``,
discards arriving slices, clears each crossing FIFO on both sides, and then waits until all four FIFOs have stayed empty
together for 16 cycles and the header buffer has drained. Only then does ``hnd_restart`` fall. Each realignment counts in
``REALIGNS`` and sets ``ERRORS.realign``. The restart after a core reset does not count. A further cause while the FIFOs
are being cleared joins that realignment, and one after the clear starts another, which counts. A cluster whose
forwarded clock has stopped keeps the link in restart until its clock runs again. A forwarded clock that stops for fewer
than 16 cycles cannot be told from a quiet link, so the PHY must hold ``rx_rst_nN`` low for as long as ``rx_fclkN`` is
interrupted.

Three rules hold through every reset and realignment: slices of different words are never joined into one word, every word
that the partner frames returns exactly one credit unless a restart intervenes, and no header is joined to a packet of a
handle issued after the header's own packet.

Header checks
~~~~~~~~~~~~~

Each joined word is checked in this order, and the first failure discards it:

.. list-table::
   :header-rows: 1

   * - condition
     - outcome
     - counter
     - credit
   * - ``hnd_restart`` is high
     - discarded
     - ``HDR_LOST``
     - none
   * - header length over 56
     - discarded, handle left to the aging scrub
     - ``HDR_BAD``
     - returned
   * - handle not waiting for a header (free, taken for reclaim, or its header already taken)
     - discarded
     - ``HDR_BAD``
     - returned
   * - the header buffer already holds 64 words
     - discarded, handle left to the aging scrub, ``ERRORS.overflow`` set
     - ``HDR_OVERFLOW``
     - none
   * - none of these
     - accepted, counted in ``HDR_WORDS``
     -
     - returned when it leaves the buffer

A handle waits for its header from its SOP until its header is accepted or the scrub takes it for reclaim. A duplicate
header that arrives after its handle has been reissued cannot be told from the real one and is joined to the new packet.
The new packet's own header then finds its handle taken and is discarded, or, if it comes after a further reissue,
behaves as a duplicate itself.

Egress
------

A beat moves when ``egr_valid`` and ``egr_ready`` are both high at a rising edge of ``core_clk``. While ``egr_valid`` is
high the beat and its flags stay unchanged until it moves. ``egr_ready`` may stay low for any time.

Each packet on egress is its header bytes (``hlen`` of them, 0 to 56) followed by its payload bytes. It takes
ceil((hlen + payload length) / 64) beats, with ``egr_sop`` on the first, ``egr_eop`` on the last, and ``egr_empty`` the
unused bytes at the top of the EOP beat. Unused bytes are zero, and ``egr_empty`` is zero on other beats.

Packets leave in the order in which their headers were accepted. A packet whose header is accepted before its EOP beat
has been written waits at the head of the line, and later packets wait behind it. A packet whose header carries the drop
flag, or whose payload is errored, is not sent. Its cells and handle are freed and it is counted in ``DROPS``.

With packets of 128 bytes and longer, headers at the minimum spacing and ``egr_ready`` high, egress carries one beat in
every cycle. In an idle block whose payload EOP has been written, the first beat of a packet is on ``egr_data`` at most 24
``core_clk`` cycles after the ``rx_fclk`` edge that launches the last of its header slices.

Aging scrub
-----------

A handle whose header is lost would hold its cells for ever. The scrub makes one pass over all handles, which takes
1,536 cycles without header traffic and up to 2,048 while header words arrive, then waits ``AGING_PERIOD`` core cycles
before the next pass. A write to ``AGING_PERIOD`` takes effect
after the pass that follows it. A pass marks each parked handle (EOP written, header not yet accepted) and
reclaims each handle that was already marked: its cells and handle are freed exactly as for a dropped packet, and it is
counted in ``RECLAIMS``. A handle loses its mark when its header is accepted.

The partner may hold many rewritten headers while it is out of credits, for example through a long MAC hold-off. Such
headers are late but not lost. The block therefore clears every mark, and starts the period again, in each cycle in which
the partner may be out of credits, that is when the credits owed plus those returned in the last 128 cycles reach 64.
A handle is reclaimed only after a whole period without such a cycle. Header words at the full rate of one every two
cycles keep the credits near that sum, so a sustained full rate can hold the scrub in this way. ``AGING_PERIOD`` must exceed the longest round trip
plus the 1,024 cycles that a backlog of 512 headers takes to arrive. Its reset value is 32,768.

Writing handles (SOP accepted, EOP not yet written) are not aged.

A pass stops at each handle that it takes for reclaim until the scheduler takes the reclaim. The scheduler takes reclaims
between packets, while it waits for an EOP, and up to two ahead of the packet whose cells it reads, and it frees their
cells and handles in turn. ``DROPS``, ``RECLAIMS``, ``ERRORS.reclaim`` and ``DROP_STATUS`` count a drop or reclaim when
the scheduler takes it. A handle that the scrub has taken for reclaim is reclaimed even if ``CONTROL[0]`` is cleared
before the scheduler takes it.

Register port
-------------

Accesses follow a four-phase handshake on ``reg_clk``:

1. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable.
2. The block completes the access and raises ``reg_ack``. For a read, ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack``, and the host may then start the next access.

``reg_addr[1:0]`` is ignored. A read of an address not listed returns zero and a write to it, or to a read-only register,
does nothing. Either is still acknowledged. ``reg_rdata`` is zero while ``reg_ack`` is low.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x0000
     - ``ID``
     - RO
     - 0x70727531
     - block identifier
   * - 0x0004
     - ``CONTROL``
     - RW
     - 0x1
     - [0] aging enable
   * - 0x0008
     - ``AGING_PERIOD``
     - RW
     - 32768
     - aging period in core cycles, a write below 4,096 stores 4,096
   * - 0x000C
     - ``STATUS``
     - RO
     -
     - [0] ``hnd_restart``, [1] quarantine (from a core reset until 4,096 cycles after ``hnd_restart`` falls), [2] ingress
       ready
   * - 0x0010
     - ``ERRORS``
     - W1C
     - 0
     - sticky: [0] overflow, [1] realign, [2] ingress, [3] header check, [4] reclaim
   * - 0x0014
     - ``FREE_CELLS``
     - RO
     - 1024
     - cells not held by any packet
   * - 0x0018
     - ``FREE_HANDLES``
     - RO
     - 512
     - handles not in use
   * - 0x001C
     - ``CREDITS_OWED``
     - RO
     - 0
     - credits not yet returned for received words
   * - 0x0020
     - ``DROP_STATUS``
     - RO
     - 0
     - last packet dropped or reclaimed: [8:0] handle, [10:9] reason (1 drop flag, also on an errored payload, 2 errored
       payload, 3 reclaim), [31] valid
   * - 0x0040
     - ``ING_PACKETS``
     - RO
     - 0
     - SOP beats accepted
   * - 0x0044
     - ``EGR_PACKETS``
     - RO
     - 0
     - packets sent on egress (counted at their EOP beat)
   * - 0x0048
     - ``HDR_WORDS``
     - RO
     - 0
     - header words accepted
   * - 0x004C
     - ``HDR_BAD``
     - RO
     - 0
     - header words that failed the length or handle check
   * - 0x0050
     - ``HDR_OVERFLOW``
     - RO
     - 0
     - header words that found the buffer full
   * - 0x0054
     - ``HDR_LOST``
     - RO
     - 0
     - header words discarded during a restart
   * - 0x0058
     - ``DROPS``
     - RO
     - 0
     - packets dropped by their header's flag or an errored payload
   * - 0x005C
     - ``RECLAIMS``
     - RO
     - 0
     - handles reclaimed by the aging scrub
   * - 0x0060
     - ``ING_ERRORS``
     - RO
     - 0
     - ingress errors
   * - 0x0064
     - ``REALIGNS``
     - RO
     - 0
     - realignments of the clusters

Bits not listed read as zero. Counters are 32 bits, wrap, and are cleared only by a core reset. Registers and counters
belong to the core domain and keep their values through a register reset.

Resets
------

Each reset is asserted asynchronously and released in step with its own clock, whose clock must run for at least the
minimum low time before the release (``rx_fclkN`` may stop while ``rx_rst_nN`` is low). Every input port behind a reset
is ignored while that logic is in reset. Every ready and valid output, and ``reg_rdata``, is low from the fall of its
reset input until its logic leaves reset. These outputs are gated by the reset input itself, so they fall without waiting
for a clock edge, within 400 ps of the reset at the pins (the ``func`` mode's constraints).

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what a reset of this domain alone does
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - Clears every packet, cell, handle, header, counter and register. ``ing_ready``, ``egr_valid``, ``hnd_valid``
       and ``hnd_credit`` are low and ``hnd_restart`` is high. After release the block keeps ``hnd_restart`` high for at least 256 cycles
       while it realigns the clusters. It keeps ``ing_ready`` low from the reset until 4,096 cycles after ``hnd_restart``
       falls, longer than the longest round trip, and this is the quarantine. Headers for handles issued before the
       reset arrive in that time, find their handles free and are discarded. A register access meets a core reset as
       the Where requests meet table says.
   * - ``rx_rst_nN``
     - 16 ``rx_fclkN`` cycles
     - Cluster N ignores its inputs. The block realigns the clusters, so words in flight are lost and their handles go to
       the aging scrub. Ingress, egress and the register port go on.
   * - ``reg_rst_n``
     - 16 ``reg_clk`` cycles
     - ``reg_ack`` and ``reg_rdata`` go low. An access in flight either completes in the core domain or does not, and
       no side waits for ever. A new access may start in the first ``reg_clk`` cycle after the release. Register contents are kept.

Resets may also be applied together and in any order. ``test_mode`` high holds every synchronized reset inactive for
scan. The synchronizers still take their reset inputs in test mode, so a reset input that is low when ``test_mode`` falls,
or was released fewer than three edges of its clock before, asserts its synchronized reset at once.

The minimum low time covers what a reset has to clear. The synchronizer asserts at once, the logic behind it is cleared
at the first rising edge of its clock, and the release takes three rising edges. A level that leaves the domain must
also have settled on the far side before the domain leaves reset. The slowest such level is the acknowledge of a register
access that a register reset abandons. The request level falls at the first ``reg_clk`` edge, the core sees the fall
through two ``core_clk`` stages and drops its acknowledge, and the port sees that through two ``reg_clk`` stages, about
four ``reg_clk`` cycles in all. Sixteen cycles is four times that, so the first access after a register reset never waits
for an old acknowledge. The same figure serves the core and cluster resets, whose synchronizers need three edges.

The register port sees the core reset through the core reset's second synchronizer, on ``reg_clk``, and two further
``reg_clk`` stages. That synchronizer asserts at once, so its output falls between edges, and the two stages make the
port read it only at rising edges, all of its flops from the same sample. The core's side of the handshake has no reset.
Its acknowledge follows the request level, so a core reset of any length neither repeats an acknowledged access nor
leaves the port without an acknowledge.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests in one cycle
     - outcome
   * - a header accepted for a handle that the scrub would reclaim in the same cycle
     - the header wins and the handle is not reclaimed
   * - a write of 1 to an ``ERRORS`` bit and a new error of that kind
     - the bit stays set
   * - a write to ``AGING_PERIOD`` during a pass or a wait
     - the new period applies after the next pass
   * - a counter read and its increment
     - the read returns the value before or after the increment, either may occur
   * - a header for a packet whose EOP beat is written in the same cycle
     - the packet is sent, with the payload complete
   * - a register access and a core reset, ``core_rst_n`` low at the ``reg_clk`` edge two before the one at which
       ``reg_ack`` would rise
     - the access completes after the reset, so a write stays and a read returns the reset value. The port withdraws
       the request and makes it again once it sees the core out of reset, so ``reg_ack`` does not rise in the first
       five ``reg_clk`` edges after ``core_rst_n`` rises
   * - a register access and a core reset, ``core_rst_n`` still high at that edge
     - ``reg_ack`` rises as it would without the reset, up to two ``reg_clk`` periods after the fall. The access is
       complete and is not done again, so a read returns the value from before the reset and the reset clears a
       write. ``reg_ack`` stays high until ``reg_req`` falls

The edge that decides between the last two rows is the rising edge of ``reg_clk`` two before the acknowledge, at which
the first of the port's two stages samples the core reset. A fall that reaches that stage before the edge gives the
first row, and one that reaches it after the edge gives the second. The outcome is decided two ``reg_clk`` edges
before ``reg_ack`` would rise, so ``reg_ack`` can rise with ``core_rst_n`` already low, up to two ``reg_clk`` periods and
the delay to the stage after the fall. The window in which either outcome can occur is the setup and hold window of
that stage around the deciding edge. A fall in it may leave the stage metastable, and the second stage gives it a
full ``reg_clk`` period to settle. Every flop of the port reads the second stage's output, so all of them take the
same outcome, and the port goes on to the next access in both.

``make regs-timing`` measures the boundary in a timing simulation of the register block, ``pru_regs`` with its three
reset synchronizers, on ASAP7 RVT cells at TT with cell delays from OpenSTA and no wires. It sweeps the fall of
``core_rst_n`` in 2 ps steps from 40 ps after to 400 ps before the acknowledge edge E and from 7,600 to 8,600 ps
before E, across the edge E-2, and in 50 ps steps from 1,000 ps after to 13,000 ps before E, for a write and a read. In run rel-1.2, a fall up to 8,070 ps before E gave the second row and one from 8,072 ps before E
the first, for the write and the read alike, with no trial of neither outcome and no hang. The boundary, 8,071 ps
before E, is the deciding edge E-2 plus 71 ps for the fall to reach the first stage. Icarus models no setup, hold or
metastability, so the run shows where the boundary lies, not the width of the window around it. Its delays are at
TT without wires. In the layout of run rel-1.2 (``make core-reset-path``, with the sign-off's extracted parasitics)
the fall reaches the stage 181.8 ps after ``core_rst_n`` at SS and 96.0 ps at FF, through ``u_core_reset_reg``'s last
stage, and ``reg_clk`` reaches the stage's clock pin 62.3 and 38.7 ps after ``reg_clk``. At the block's pins the
boundary therefore lies about 8,120 ps before E at SS and 8,057 ps at FF.

Reset and crossing tests
------------------------

Each rule of the Resets section, and each transfer between clocks that a reset can cut, is shown by a named run.
``make reset-cross`` builds the top-level testbench once under Verilator, with ``tb/reset/reset_cross_tb.sv`` as its top,
and runs it once for each name below. The runs drive the block through the testbench's own splitter, link partner and
register host, and its scoreboard checks every egress byte, handle, credit and counter, so a word joined from two headers
or a stale header joined to a new packet fails any run. Each run also prints one ``RESET CHECK`` line for each of its own
checks, with trials and misses, and passes on ``BENCH PASS`` with no failing check. Every reset that a run applies after
power-up is low for exactly its minimum of 16 cycles, except the core resets over an acknowledged write in ``register``,
which last 16 to 20. Phase drift and jitter are off, so that a reset can be placed in a chosen quarter cycle of a
transfer.

A port is judged at each clock edge at which its reset input is low. A transfer there is a beat with valid and ready high,
a cycle of ``hnd_valid`` or ``hnd_credit``, ``reg_ack`` high, or a framed slice sampled on the falling edge of its
forwarded clock. Every run also checks each rise of ``reg_ack`` against ``core_rst_n`` as the port sees it
(``ack_in_core_reset``). ``reg_ack`` must not rise at a ``reg_clk`` edge if ``core_rst_n`` was low at the rising edge two
before, nor in the first five edges after ``core_rst_n`` rises. A word
with a slice sampled in reset is followed to egress when its header has at least 16 bytes, enough to recognize it there.

.. list-table:: Runs
   :header-rows: 1

   * - run
     - what it does
     - resets
     - time
   * - ``alone``
     - each reset alone in mid-traffic: the register reset over a handshake, each cluster reset with a word framed in
       the cluster's first cycle after it, the core reset with headers in flight and ingress offered through it, and an
       access at every port in the first cycle after each reset ends
     - 9
     - 1.9 s
   * - ``ports``
     - core resets 120 ps before an edge at which an ingress and an egress beat move, register resets 200 ps before an
       edge with ``reg_ack`` high, cluster resets between a slice's launch and its sampling edge
     - 16
     - 2.9 s
   * - ``fifo_rx``
     - a cluster reset in each quarter cycle from the launch of a word's slice to five cycles after its FIFO write, on
       each cluster, one word in flight
     - 96
     - 2.6 s
   * - ``fifo_core``
     - the same with the core reset, on words of payloads parked beforehand
     - 96
     - 2.2 s
   * - ``clear_rx``
     - a cluster reset in each ``core_clk`` cycle 0 to 20 after the FIFO clear request of a realignment rises, for each
       cluster
     - 84
     - 3.1 s
   * - ``clear_core``
     - the same with the core reset
     - 21
     - 1.0 s
   * - ``register``
     - a register reset in each half ``reg_clk`` cycle, and a core reset in each ``core_clk`` cycle, from the rise of
       ``reg_req`` to past the fall of ``reg_ack``, reads and writes in turn, then 24 writes of ``AGING_PERIOD`` or
       ``CONTROL`` held acknowledged for 40 ``reg_clk`` cycles with a core reset 0 to 115 core cycles into the hold
     - 108
     - 2.4 s
   * - ``minimum.1`` to ``minimum.3``
     - from a random state (Verilator's random reset, seeds 1 to 3) with every reset input high, each reset alone in a
       random order, then all six together twice within 3 ns, each followed by traffic
     - 18 each
     - 1.1 to 1.2 s

The build takes about 2 to 3 minutes on two threads, and the ten runs take about 2 minutes three at a time on a loaded
machine.
``make reset-cross-NAME`` runs one of them.

.. list-table:: Rules and the runs that show them
   :header-rows: 1

   * - rule
     - shown by
     - result
   * - resets assert asynchronously, so no port takes a transfer from the fall of its reset input
     - ``ports``, check ``ports_first_edge``
     - pass, none at 167 edges
   * - no ready or valid output is high at any later edge of a reset
     - ``ports_in_reset`` in every run, and the testbench's own check from the third cycle
     - pass, none at 4,400 edges
   * - a slice sampled while its cluster's reset input is low is ignored
     - ``slice_in_reset_ignored`` in ``fifo_rx`` and ``ports``, ``slice_in_reset_not_sent`` in every run
     - pass, 16 directed slices, and 38 of the 43 slices sampled in reset over all runs followed to egress
   * - an ingress beat offered during a core reset returns no handle and is not counted
     - ``alone``, and ``test=phase +phase=4`` of the bench
     - pass
   * - each reset is low for at least 16 cycles of its own clock, which is enough for what it clears
     - every reset of these runs at exactly 16 cycles, ``minimum.1`` to ``minimum.3``
     - pass
   * - a core reset alone clears the block, restarts the link and keeps the quarantine, and stale headers are discarded
     - ``alone`` (``core_reset_alone``, ``first_cycle_ports``, ``first_access_register``), ``test=resets``,
       ``test=phase +phase=4``
     - pass
   * - a cluster reset alone realigns once, and ingress, egress and the register port go on
     - ``alone`` (``cluster_reset_alone``, ``realign_counted``), ``fifo_rx``, ``clear_rx``, ``test=resets``
     - pass
   * - a register reset alone lowers ``reg_ack``, completes or abandons the access in flight, keeps the registers and
       leaves the link alone
     - ``alone`` (``register_reset_alone``), ``register`` (``register_reset_over_access``), ``test=phase +phase=1``
     - pass, 20 accesses completed and 8 abandoned
   * - an access at each port in the first cycle after each reset ends
     - ``alone`` (``first_cycle_ports``, ``first_access_register``), ``minimum``
     - pass
   * - resets at their minimum length alone and together, in any order, from a random state
     - ``minimum.1`` to ``minimum.3``, and ``test=resets`` for resets together of 16 to 19 cycles
     - pass
   * - a reset in each cycle of a FIFO word's and pointer's crossing
     - ``fifo_rx``, ``fifo_core``
     - pass
   * - a reset in each cycle of the FIFO clear handshake
     - ``clear_rx``, ``clear_core``
     - pass
   * - a reset in each cycle of a register request and acknowledge
     - ``register``
     - pass
   * - a register access and a core reset (Where requests meet)
     - ``register`` (``ack_after_core_reset``, ``register_outcome_over_core_reset``,
       ``register_acknowledged_over_core_reset``), ``ack_in_core_reset`` in every run
     - pass, 56, 56 and 24 trials
   * - a core reset near the acknowledge edge gives one outcome, and the port goes on
     - ``make regs-timing`` (Where requests meet)
     - pass, 1,946 trials
   * - no synchronized reset reaches a flop that it does not reset
     - ``make reset-loads`` (below)
     - pass, 28 reset nets followed
   * - the three link rules hold through every reset and realignment
     - the scoreboard in every run, and ``make model``
     - pass
   * - no control output is unknown after a reset
     - ``make reset-x``
     - pass
   * - ``test_mode`` holds every synchronized reset inactive
     - ``make reset-test-mode`` (below)
     - pass, each of the seven synchronized resets high at every edge of its clock with its reset input low

The sweeps reached every step of each transfer. In each of ``fifo_rx`` and ``fifo_core`` a reset fell 8 times before
the slice was sampled, 8 times between sampling and the FIFO write, 10 times before the first ``core_clk`` stage took the
new pointer, 16 times in each of the two stages and 38 times after the aligner could see it. The clear sweeps hit the
request before, during and after its acknowledges, the four-cycle pointer hold, the release with its acknowledges still
high, falling and low, and the drain. In ``register``, 7 of the 56 core resets fell while the access was still in
flight, that is before the ``reg_clk`` edge two before that of ``reg_ack``. In 4 the acknowledge came at the first edge
after the fall, in 4 at the second, and in 41 before the fall.

Test mode
~~~~~~~~~

Each synchronizer drives its last stage ORed with ``test_mode``, so in test mode its output stays high while its three
stages still take the reset. ``make reset-test-mode`` shows this on the RTL, four-state under Icarus with
``tb/reset/reset_test_mode_tb.sv`` as its top, in about 18 s. After power-up it pulses each reset input alone with
``test_mode`` low, the core last. It then raises ``test_mode`` with ``scan_en`` low, pulses each input alone and then all
six together, and lowers ``test_mode`` again. Every pulse is 16 cycles of its own clock. The seven synchronizer outputs,
the core reset's second one on ``reg_clk`` among them, are read by hierarchy and judged at each rising edge of their own clock and at any change, so a fall between edges is seen.
The checks at the ports show that the logic behind each synchronizer never saw the reset.

.. list-table:: Checks of the test mode run
   :header-rows: 1

   * - check
     - judged
     - trials
     - result
   * - ``held.core_rst_n_sync``, ``held.rx_rst_n_sync0`` to ``3``, ``held.reg_rst_n_sync``
     - in test mode the synchronized reset is high at each edge of its clock with its input low, and at every change
     - 33 each
     - pass
   * - ``held.core_rst_n_reg``
     - the same for the core reset's synchronizer on ``reg_clk``, at its edges during the core pulses
     - 8
     - pass
   * - ``reached``
     - the three stages of the pulsed synchronizer are cleared at the end of each pulse in test mode
     - 14
     - pass
   * - ``reference``
     - with ``test_mode`` low a pulse asserts its own synchronized resets at once and no other
     - 13
     - pass
   * - ``core_ports``
     - a beat offered in a core pulse moves and its handle returns before the pulse ends, and ``ING_PACKETS`` counts
       every beat after each pulse
     - 9
     - pass
   * - ``cluster_ports``
     - ``REALIGNS`` is unchanged after each pulse and ``hnd_restart`` stays low in test mode
     - 8
     - pass
   * - ``register_ports``
     - a read of ``ID`` started in a register pulse, or in a core pulse, is acknowledged before the pulse ends
     - 3
     - pass
   * - ``status``
     - ``STATUS`` reads 0x4 (ingress ready, no restart, no quarantine) after the quarantine and after each pulse
     - 8
     - pass
   * - ``leave``
     - ``test_mode`` falls ten ``reg_clk`` cycles after the last release and asserts no reset, and ``STATUS`` and
       ``ING_PACKETS`` are unchanged
     - 3
     - pass

Reset loads
~~~~~~~~~~~

A synchronized reset falls between clock edges, so a flop that reads one as data, rather than being cleared by it, can
take the fall at a different edge from its neighbours. ``make reset-loads`` reads the RTL into Yosys, flattens it and
maps its memories, and follows the output of each reset synchronizer and each reset input through the logic to every
flop that it reaches (``scripts/reset_loads.py``). A flop passes if the reset drives its reset pin, or if the reset held
low alone enables it and makes its next state a constant, as in a flop that the reset gates to a fixed value. A reset
may also reach the first stage of a two-stage synchronizer, which is then followed in turn and may reach only its second
stage. A flop reached in any other way fails, and so does a memory or a cell that the check cannot read. The check takes
about 2 minutes and passes with 28 reset nets followed and no flop failing.

Bad inputs
~~~~~~~~~~

``make reset-cross-case`` removes the reset of ``ing_ready`` and its gate by ``core_rst_n`` and expects
``ports_in_reset`` of ``alone`` to fail (10 of 114, beats taken at later edges of a core reset). ``make reset-test-mode-case`` ties the ``test_mode`` input of cluster 3's
synchronizer low and expects ``held.rx_rst_n_sync3`` to fail and every other held check to pass. It fails 34 of 37, and
``cluster_ports`` and ``status`` fail after it because the cluster reset starts a realignment. Every other check was
seen to fail once on a changed copy of the RTL or with a fault plusarg of the testbench.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - seen
   * - ``slice_in_reset_ignored``, ``slice_in_reset_not_sent``
     - the aligner accepts words while ``hnd_restart`` is high
     - 8 of 8 each in ``fifo_rx``
   * - ``realign_counted``
     - no realignment event to ``REALIGNS``
     - 84 of 84 in ``clear_rx``
   * - ``first_access_register``, ``register_reset_alone``, ``register_reset_over_access``
     - the register reset also clears the core's registers
     - 4 of 9, 4 of 8, 28 of 38
   * - ``core_reset_alone``, ``core_reset_over_word``
     - counters not cleared by the core reset
     - 1 of 1 in ``alone``, 96 of 96 in ``fifo_core``
   * - ``minimum.1`` to ``minimum.3``
     - the FIFO read pointer never cleared, so a random start leaves it off the write pointer
     - every seed, the link never leaves restart
   * - ``clear_rx``, ``clear_core``
     - the release step of the clear never completes
     - both runs, at the realignment after power-up
   * - ``word_framed``, ``first_cycle_ports``
     - ``+reset_fault=no_frame``, the partner frames nothing in the chosen slot
     - 96 of 96 in ``fifo_rx``, 5 of 10 in ``alone``
   * - ``cluster_reset_alone``
     - ``+reset_fault=stop_egress``, the MAC holds egress off during each cluster reset
     - 4 of 4
   * - ``reached``
     - cluster 3's synchronizer fed with ``rx_rst_n3`` ORed with ``test_mode``
     - 2 of 12
   * - ``held.core_rst_n_reg``
     - the ``test_mode`` input of ``u_core_reset_reg`` tied low
     - 9 of 12
   * - ``ports_first_edge``
     - release 1.0's RTL, whose outputs are flops without the gate
     - 12 of 167 in ``ports``
   * - ``ack_in_core_reset``, ``ack_after_core_reset``, ``register_outcome_over_core_reset``,
       ``register_acknowledged_over_core_reset``
     - release 1.0's RTL, whose register port does not see the core reset
     - 9 of 348, 9 of 56, 5 of 56 and 24 of 24 in ``register``, with release 1.1's form of the checks
   * - ``ack_in_core_reset``, ``ack_after_core_reset``
     - release 1.1's RTL, whose register port reads the core reset between edges and resumes as soon as it is released
     - 56 of 336 and 15 of 56 in ``register``
   * - ``make regs-timing``
     - release 1.1's register block (``make regs-timing-case``)
     - ``outcome``, ``hang``, ``edge`` and both ``switch`` checks fail. The port hangs for a fall 118 to 134 ps before
       E. From 136 to 296 ps before E ``reg_ack`` still rises at E, yet a write is done again after the reset, and a
       read at 296 ps returns 0
   * - ``make reset-loads``
     - release 1.1's register block (``make reset-loads-case``)
     - ``port_state``, ``reg_ack``, ``reg_rdata`` and the request level of ``u_regs`` reached by ``core_rst_n_reg``
       without being reset by it
   * - ``reference``
     - the reset inputs of clusters 2 and 3 swapped at their synchronizers
     - 4 of 12
   * - ``core_ports``, ``register_ports``, ``status``, ``leave``
     - no synchronizer ORs in ``test_mode``
     - 9 of 9, 2 of 2, 7 of 8, 2 of 3

The ``minimum_together`` check, one register read in the first cycle after all resets, was not seen failing on its own.
A register port that does not wait for an old acknowledge to fall before its next request passes ``alone`` and
``register``, because a 16-cycle register reset outlasts that acknowledge, as the minimum length above intends.
