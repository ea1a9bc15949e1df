Design review
=============

Before design work started, the plan was reviewed by engineers who had no part in it and worked only from the
requirements and the plan, tracing concrete cases through it and recomputing its budgets. Every finding below is backed
by a case that fails, and R2-1 to R2-6 come from a second review of the revised plan and the interface document.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - At 128-byte packets one header write and one read every two cycles fill the single port of the header buffer.
       Headers arriving in bursts of 16 every 32 cycles take the port for 16 cycles, and egress falls to about 20 beats
       in 32 cycles while the buffer fills past 64 words.
     - serious
     - The link spaces header words at least two cycles apart. A header goes straight to the merge when the buffer is
       empty, and the merge keeps two words prefetched.
     - ``test=workload`` at the minimum header spacing, with the goal ``bench_egress_beats_per_kcycle`` of at least
       1,000
   * - DR-2
     - The handle was only in the header word. The header read, packet-table read, bank read, cell register, array
       crossing, two rotator stages and egress register then took 8 cycles against the 7 allowed.
     - serious
     - The aligner writes handle, length and drop flag into a 64-entry descriptor queue, so the lookup and the walk
       start before the header-buffer read. The plan's Latency section gives the count.
     - ``make latency-check``: ``test=latency`` under ``pru_latency_tb`` measures 7 cycles from the header-buffer read
       to the first egress beat on every uncontended packet, and ``make latency-check-case`` shows the check failing at
       a bound of 6
   * - DR-3
     - With 128-byte packets at 400 Gb/s (0.32 per cycle) and ``egr_ready`` low for 250 cycles, about 80 headers
       arrive while the buffer and prefetch hold 66, so 14 packets are lost. A longer hold-off brings up to 512 headers,
       overflows the 8-entry reclaim queue and leaks over 400 handles and 800 cells.
     - serious
     - Header words are sent against 64 credits returned on ``hnd_credit``. A word that still finds the buffer full is a
       protocol error, counted in ``HDR_OVERFLOW``, and its handle goes to the aging scrub. The reclaim queue is gone.
     - ``test=errors``, long MAC hold-offs after which free cells, free handles and credits are back at their full
       counts, and a partner that ignores credits
   * - DR-4
     - Packet C in bank 1 is walked in cycles 500 to 503 while the link write for cell n0 of the next packet, also in
       bank 1, waits behind those reads. At 504 the walk reads the stale entry of n0, sends the wrong payload and
       corrupts a free list.
     - serious
     - A walk read whose address matches a queued link write takes the queued entry.
     - The Murphi model of the scheduler and writer pipeline (``make model``), and ``test=corners``, which leaves free cells
       in one bank only and returns headers before their EOP there, so that walk reads meet queued link writes
   * - DR-5
     - ``rx_rst_n2`` falls in mid-traffic and clears cluster 2's write pointer, which is not a single Gray step, so stale
       slices can be popped. Slices of the other clusters still in their synchronizers survive the flush, and after the
       release every word joins slices of two headers. A stopped forwarded clock overflows the other three FIFOs
       unnoticed.
     - serious
     - The write side detects a full FIFO. A realignment silences the partner, clears each FIFO on both sides through a
       request and acknowledge, and then resumes.
     - ``test=resets`` with a reset of each cluster at each cycle of a header sequence, ``test=errors`` with one
       forwarded clock stopped, and the Murphi message model
   * - DR-6
     - Headers lost in a cluster reset are counted, but nothing frees their packets. Seven lost 9 KB packets hold 1,008
       of the 1,024 cells, and ingress stalls until a core reset.
     - serious
     - The aging scrub marks each handle still waiting for its header once per aging period and reclaims it at the next
       pass, freeing its chain through the drop path.
     - ``test=errors`` with the headers of some handles withheld, checking ``RECLAIMS``, ``FREE_CELLS`` and
       ``FREE_HANDLES``
   * - DR-7
     - After a core reset alone the link still delivers headers for handles issued before it. The first new packet gets
       handle 0 and the stale header for handle 0 is joined to it.
     - serious
     - After a core reset the block discards arriving headers and keeps ``ing_ready`` low for a quarantine that ends 4,096
       cycles after ``hnd_restart`` falls, longer than the round trip. Credits restart through ``hnd_restart`` (R2-4).
     - ``test=resets``, a core reset alone in mid-traffic with headers in flight
   * - DR-8
     - Packet P with handle h leaves and h is freed. A second header for h then waits for an EOP that has gone, which
       stops egress, or, once h belongs to packet Q, sends Q's payload behind P's header.
     - serious
     - Two state bits per handle are checked at the aligner, and a header whose handle is not waiting for one is
       discarded and counted in ``HDR_BAD``. Handles are allocated round-robin, so a freed one is reused as late as
       possible. A duplicate that arrives after reuse cannot be detected, and the interface says so.
     - ``test=errors`` with a header for a free handle and a duplicate header
   * - DR-9
     - The SRAM clock lead is cell delay. At 60 ps at FF it is 101 to 119 ps at SS and breaks the 80 ps core_clk skew.
       Held to 60 ps at SS it is 30 to 36 ps at FF, and the macros' 50 ps hold fails by 6 to 26 ps on each of the 2,988
       SRAM inputs.
     - serious
     - The SRAM clock pins count in the 80 ps skew. The lead is what the skew leaves after the flops' own spread (about
       45 ps at SS and 25 ps at FF), and hold buffers make up the rest at FF, about two per SRAM input. The plan's
       Clocking section derives it.
     - The clock report of skew and insertion over all core_clk sinks at SS and FF, and hold at FF in sign-off
   * - DR-10
     - The registers of the plan come to about 9,500 scan flops (3,480 um2) and the selects to about 800 um2, before
       control, repeaters, clock trees and hold buffers, against an estimate of 6,000 um2 in all.
     - minor
     - The plan assumes 8,500 um2 of standard cells and a core of about 373 by 187 um, and the floorplan recomputes the
       outline from the first synthesis.
     - Cell area of the first synthesis and utilization at the floorplan
   * - DR-11
     - Side by side, the two header buffer macros are 66.5 um wide in a 70 um centre, and each has 521 signal pins on
       one 46.8 um edge that need an escape channel of 15 to 18 um.
     - minor
     - The macros are stacked north to south with their pins facing west across a channel of at least 16 um.
     - The first placement run and its layout picture, and macro legality in the CI flow
   * - R2-1
     - A MAC pause of 84 us (the longest 802.1Qbb pause at 400 Gb/s, about 89,000 cycles) leaves the partner out of
       credits and holding the headers of parked packets. With ``AGING_PERIOD`` at 32,768 one pass marks those handles
       and the next reclaims them, and their late headers are then discarded as ``HDR_BAD``.
     - serious
     - Aging hold. Every mark is cleared and the period restarts in each cycle in which the partner may be out of
       credits, that is when the credits owed plus those returned in the last 128 cycles reach 64.
     - ``test=errors``, a MAC hold-off longer than two aging periods with ``AGING_PERIOD`` at 4,096, after which
       ``RECLAIMS`` is still zero
   * - R2-2
     - At 128-byte packets the partner needs a header every two cycles, and 64 credits last 128 cycles at that rate. The
       splitter carried credits back with its own headers, so the loop had no bound. A loop of 200 cycles carries 0.32
       headers and 0.64 beats per cycle, and without ingress traffic no credit returns at all.
     - serious
     - Interface rule. The partner's side of the loop, from ``hnd_credit`` to the word it lets through, is at most 112
       cycles on a path that needs no header traffic, and the block's own part at most 16, so the whole loop stays
       within 128 cycles and 64 credits carry one header every two cycles.
     - ``test=workload`` with the partner's part of the loop at 111 cycles, and the goal
       ``bench_egress_beats_per_kcycle``
   * - R2-3
     - Phase drift across a core_clk edge, or a first synchronizer stage that resolves late for one word and not the
       next, brings two header words to the aligner in consecutive cycles. If the merge is refilling its two prefetch
       slots in those cycles, the first word waits in the single holding register and the second finds it still full.
     - serious
     - A two-entry write queue in front of the header buffer, whose writes take the port ahead of reads when the queue
       is full.
     - ``test=phase +phase=0`` to ``7``, with the phase drifting across a core_clk edge while the buffer drains
   * - R2-4
     - During a MAC hold-off the partner is out of credits and holds up to 448 rewritten headers. A core reset clears the
       block's count of credits owed, so those headers wait past the 4,096-cycle quarantine, and once credits flow again
       the stale header for handle 0 meets the reissued handle 0.
     - serious
     - ``hnd_restart``, a new output. While it is high, during a core reset and for at least 256 cycles after it, the
       partner drops every header waiting for a credit, and on its fall it reloads 64 credits. The quarantine ends
       4,096 cycles after the fall.
     - ``test=resets``, a core reset during a MAC hold-off with the partner holding headers
   * - R2-5
     - Cluster 2 is reset, and the clear of the FIFOs reaches cluster 0 a few cycles before cluster 2. A word framed in
       between is dropped by cluster 0 but kept by cluster 2, so every later word joins cluster 2's slice of the word
       before.
     - serious
     - ``hnd_restart`` silences the partner for the realignment, arriving slices are discarded, and joining resumes only
       after all four FIFOs have stayed empty together for 16 cycles.
     - ``test=resets`` with a reset of each cluster at each cycle of a header sequence, and the Murphi message model
   * - R2-6
     - A long MAC hold-off fills the cell memory while packet P has written 60 of its 144 cells, and P's header returns
       and reaches the head of the line. Headers of complete packets that hold the other 964 cells return after it and
       queue behind it, so P waits for cells that only they can free, and egress and ingress stop until a core reset.
     - serious
     - Ingress accepts an SOP only with a reserve of 144 free cells and returns the unused part when the payload closes,
       so a payload that has started always finishes without waiting for a cell, and the head of the line always gets its
       EOP. The scheduler also serves reclaims while the head waits. The Murphi pipeline model found the same deadlock
       without the reserve and passes with it.
     - ``test=errors``: seven 144-beat payloads parked with their headers held back, then an eighth
       whose header returns first; ``make model``

Closure review
--------------

After run clean-2 the block still missed its clock, timing, capture, routing and grid targets. Each class was traced to
its cause in the run records, and the core_clk distribution that replaced the tree builder's tree was reviewed before
its first full run against the requirements and the plan alone, working the far corners, the SRAM taps, a gated branch
and the M7 stripes through it. The findings and what was done about them follow. Figures name the run that gave them.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CL-0
     - The outline followed the synthesized cell area, so cloned clock gates, buffers or a synthesis setting could move
       it, while the specification now holds the die to 78,000 to 78,250 um2.
     - moderate
     - The floorplan script fixes the core at 388.8 x 194.4 um (7,200 sites, 720 rows), the die at 393.12 x 198.72 um
       (78,121 um2), and the limits take the locked goal.
     - sign-off ``goals`` (``die_area_um2``) and the floorplan check's starting utilization, run clean-3
   * - CL-1
     - core_clk in clean-2: skew 202.9 ps at SS and 168.2 ps at FF against 80, insertion up to 538.9 and 386.6 ps
       against 350, port registers up to 142.9 ps off the mean against 47.1, 30 clock pins at 115 ps of slew at TT. The
       builder spent about 250 ps before the first clock gate, hung gated branches three or four levels below their
       gate, and let the gates' clock pins spread 136 ps.
     - serious
     - A scripted distribution (plan, core_clk): a top tree from the pin with repeaters, pads on early regions, region
       drivers, and leaf drivers that are clock-gate clones or buffers, each sized toward the median arrival, again with
       the global routes. The builder takes only the other clocks.
     - trials V1 to V8 on clean-2's placement (runs/clock_trials.rst), the own clock report and sign-off ``clocks`` on
       the run of record
   * - CL-2
     - Setup -33.1 ps at SS on eight ingress inputs from the late branches' hold buffers, and hold -9.9 ps at FF on
       ``scan_in[12]``. The ECO stage stopped in detailed routing on DRT-1231, a pin without an access point on a net it
       had not touched.
     - serious
     - The new tree removes the late branches. The ECO stage reads the router's log for DRT-1231, removes the wires of
       that pin's cell and routes again, up to four times; with CL-8 it is part of the flow.
     - sign-off ``slack`` and ``electrical`` on the run of record (clean-6: both pass, hold +1.2 ps at FF); ECO trial
       eco-4 on clean-4's database (runs/clean4.rst)
   * - CL-3
     - Capture insertion at FF 114.5 to 128.6 ps against the 120 ps floor in clusters 2 and 3 (clean-2), since the
       trunk calibration works on placement estimates and routing took the wire part down.
     - moderate
     - Offsets fed back, now the mean of clean-2's, clean-3's and clean-6's measures (CL-7, ``472e679``). Clean-6 had
       clusters 0 and 2 inside; clean-7 and clean-8 have all four inside at both corners, the nearest ends 0.5 ps (cluster
       3 at SS) and 0.8 ps (cluster 2 at FF) from the window's. A cluster's routed figure moves 10 to 20 ps against the
       estimate from run to run, so the flow's aim of 10 ps from each end is not held; cluster 1's spread
       is CL-15.
     - own capture report on clean-7 and clean-8 (pass); clean-13 fails at SS, clusters 1 and 2 at 213.0 and 210.2 ps
       over the 200 ps ceiling, since the column buffer of CL-15 came with clean-8's far-buffer offsets; clean-14,
       aimed with offsets measured on clean-13's own trees (``f466269``), passes at both corners: 178.3 to 191.1 ps at
       SS and 121.1 to 136.9 at FF, the nearest ends 1.1 ps (cluster 2 at FF) and 8.9 ps (cluster 1 at SS) from the
       window's. Clusters 1 and 2 span 67.0 and 68.7 ps from their earliest flop at FF to their latest at SS, so no
       aim keeps them 10 ps from both ends of the 80 ps window (pending)
   * - CL-4
     - Two M4 spacing violations in clean-2 and route-2. Link bank 0 sat on bank 1 and packet-table half 0 on half 1
       with no gap, and the upper macro's lowest pin (``rd_out[0]``) was 0.048 um from the lower macro's edge, which
       M4's wide-metal rule wants at 0.072 um. No route to that pin could be legal.
     - moderate
     - Link bank 1 and packet-table half 0 step one M4 pitch (0.048 um) away, with a blockage over the gap. The
       floorplan check holds every macro's M4 pins at that spacing from other macros and fails on clean-2's placement.
     - a routing test of the two macro pairs (2 violations before, none after), sign-off ``routing`` on the run of
       record
   * - CL-5
     - Static drop 2.83% on VDD and 2.99% on VSS against 3%. The worst point was a 57 uW clock buffer at a row end that a
       macro's halo cut off, 8.8 um of rail from the channel's only stacked pair, and most of the drop was in the rail.
     - moderate
     - An M5 pair with its stack to M8 at every row end cut off by a macro with no fed pair within 2.5 um (13 pairs).
       The same placement and power estimate 1.32% and 1.29%.
     - sign-off ``ir`` and ``drc`` on the run of record
   * - CL-6
     - Clean-2 compared no locked targets (``lock`` N/A), and its own clock and capture reports had no verdict.
     - moderate
     - The run of record runs from a clean checkout beside the locked targets.
     - the run of record
   * - CL-7
     - Clean-4's forwarded-clock calibration read the trunks at M6's wire resistance (11.9 ohm/um), which
       ``flow/cts_core.tcl`` had left set, while they route on M4 and M5 (about 20 ohm/um extracted): segments of 129 to
       171 um against clean-3's 93 to 127, capture flops 55 to 70 ps above the estimate and up to 68.9 ps off their
       clock's mean arrival, and hold -21.4 ps at FF on ``scan_in[12]``, whose input delay is referred to that mean.
     - serious
     - The trunks are sized at M5's resistance, set ahead of ``flow/cts_rx.tcl``; the calibration keeps each cluster's
       best round (``605d437``).
     - clean-6: port registers within budget, forwarded-clock slew 61.1 ps at worst (131.4 in clean-4)
   * - CL-8
     - The ECO stage stalled in eco-4: legalisation moved cells up to 19 um, clock gates among them, and every net of a
       changed cell went back to the router, clock nets with the tree's double-spacing rule included.
     - serious
     - Cells are locked during the ECO's legalisation but for new and resized ones, and only the nets that changed on
       a cell's pins are rerouted (``195cf90``; dry runs on clean-4's database: 119 nets, no clock net, against 389).
       The stage is on by default (``545efd2``).
     - clean-6: the stage took hold at FF from -7.5 to +1.2 ps; see CL-10 for its router count
   * - CL-9
     - ``core_clk``'s tree was sized with clock wires at M6's resistance, while most of it routes on M4 and M5.
     - moderate
     - Sized at M5's (``545efd2``): trial V14 with global routes 64.5 ps wide at SS and 41.5 at FF, against 71.7 and 56.2.
     - clean-6: 86.3 ps at SS (miss), 67.7 at FF; see CL-11
   * - CL-10
     - The ECO stage's detailed routing ended clean-6 with 165 markers in its own count: 141 between rails and nets with
       the tree's double-spacing rule that the stage had not touched and whose wires the route stage had left clean, 24
       on the new buffers' nets. It also met DRT-1231 on the same flop's ``SE`` pin as in eco-4 and routed the die twice.
     - moderate
     - Not changed. The sign-off's ``routing`` (which holds such nets to the LEF's spacing), ``drc`` and ``lvs`` pass
       on clean-6. In clean-7 and clean-8 the stage met no DRT-1231 and its detailed routing ended with 0 violations
       (606 and 608 nets routed again), in 30 minutes; the cause of clean-6's markers was not found, and taking the rule
       off untouched nets was not tried. Clean-13 met DRT-1231 on the same flop's ``SE`` pin a third time (no cell that
       its ECO added stands within 9 um of that flop), routed again and ended with 132 markers: 130 spacing markers
       and two M2 shorts at the output pins of two new hold buffers. Read from clean-13's marker list (the box of each
       spacing marker spans the gap): 113 of the spacing markers lie between a supply rail and a net with the double-
       spacing rule, 41 on M1 at 0.018 um, 71 on M2 at 0.027 (a via's landing beside the rail) and one on M1 at 0.025,
       all at or over the LEF's minimum spacing of 0.018 um on M1 and M2 and under the rule's 0.036; 14 more are
       between such a net and a signal net or a flop at 0.018 um across the box, two inside a forwarded-clock gate
       between the cell's own shapes and its output net (0.007 um), and one 0.001 um wide box between ``net17145`` and
       a gated-clock net, not read further. The router first counts them in its first pass over the whole die, on
       wires that the route stage had left with none, and the DRT-1231 came in its third pass, in cluster 1's write
       entries, among the gated-clock nets that carry most of these markers. In the final database's DEF the two
       nets of each short have no M2 wire that meets: on the marker's track the hold buffer's output net ends at
       x 378.513 um and the other net starts at 378.657 (``net30677``), and 55.557 against 55.845 (``net30669``), with
       the marker's box in that gap; via enclosures and the cells' own shapes were not read. Clean-14 met DRT-1231 on
       the same pin a fourth time and ended with 148 markers of the same kinds (130 to rails at 0.017 to 0.027 um, two
       M2 shorts). ``871c8c7`` adds ``PRU_ECO_FREE_NDR``, which takes the double-spacing rule off the nets that the
       stage does not route again for its detailed routing. Eco-6 ran clean-14's ECO stage with it on clean-14's route
       stage: 104, 3, 3 and 0 violations, no DRT-1231, 35 minutes (runs/eco_order.rst). The pin's access was lost to
       a repair box of the router's second pass whose edge cut the pin between the net's wire end and the pin's one
       access point; that box ran only because the rule's rail markers lay in it, and no ruled wire comes within
       2.7 um of the pin. Since ``6a057ed`` the stage swaps flavors first and routes only what the swaps leave, so in
       release 1.0's flow it routes nothing and the router's count after the last routing is the route stage's.
       ``PRU_ECO_FREE_NDR`` stays off in that flow.
     - sign-off ``routing``, ``drc`` and ``lvs`` on clean-6, clean-7, clean-8, clean-13 and clean-14; eco-6's router
       count
   * - CL-12
     - In clean-6 three forwarded-clock pins had 61.1 ps of slew at TT against 60. Their leaf drove three synchronizer
       flops and four of the tree builder's dummy loads (three CKINVDCx20), which the trunk script had taken for sinks
       when it removed the builder's tree above the clock gates.
     - moderate
     - The trunk script removes the dummy loads with the builder's buffers (``a8de4cd``); trial V15: the clock's worst
       pin at SS from 85.3 to 40.1 ps with placement parasitics.
     - sign-off ``clocks`` on clean-7 and clean-8: every clock pin within 60 ps at TT
   * - CL-11
     - In clean-6 the SRAM clock pins arrived at 227.0 to 273.9 ps at SS beside flops at 236.8 to 313.2 (the clock
       report's figures, OCV derates set aside), skew 86.3 ps over all sinks against 76.4 over the flops alone: ten SRAM
       pins lay ahead of the earliest flop. Compared at the same derated figures as trial V14's global routes (same
       placement and tree), routing took the earliest sinks of both kinds about 33 ps earlier and the latest about 6
       (medians: SRAM pins 20, flops 25). A first reading compared the report's figures with V14's derated ones and
       gave 40 ps for the SRAM leaves and 20 for the flops; that was wrong.
     - moderate
     - The clock-tree stage aims the SRAM pins 5 ps ahead of the median flop (``PRU_SRAM_LEAD``, ``472e679``), 15 ps
       later than before, so that the earliest SRAM pins lie inside the flops' range.
     - own clock report on clean-7: SRAM pins 240.6 to 295.5 ps at SS inside the flops' 235.1 to 325.9; the skew is
       now the flops' own (CL-14)
   * - CL-13
     - The ECO stage's view of a routed net that it changes is a placement estimate. In clean-7 its ``repair_design``
       reported the test enable of 58 clock-gate clones in the cell queue (a ``BUFx24``, 147 um of wire) over its
       slew limit once the hold buffers had loaded it, and left it as it was; the sign-off's ``electrical`` failed five
       of its pins at 320.8 to 322.2 ps against 320 at FF. The same stage closed a clock-gating setup miss of -8.07 ps
       at SS (the cell queue's entry-3 gate enable behind 249 um of wire that global routing had left at over +30 ps)
       by buffering that net.
     - serious
     - The stage reads slew again after its timing repair, runs ``repair_design`` and, on a net still over its limit,
       puts a ``BUFx12f`` over the farther half of its loads (``dfd869c``; dry run on clean-7's database: 29 of 58
       loads moved, no pin over its limit).
     - sign-off ``electrical`` on clean-8
   * - CL-14
     - In clean-7 ``core_clk``'s skew at SS is 90.8 ps over flops alone (235.1 to 325.9 ps). The latest flops are the
       cell queue's gated entries under ``cts_core_region_1685``, a region that took two pads at the clock-tree stage
       and whose ``ICGx5`` leaves (the largest clone) read 344 ps at SS with global routes (derated), about 30 ps over
       the stage's estimate while the median moved 10; routing then took the top sinks about 6 ps earlier and the
       median about 25.
     - moderate
     - Causes read on clean-8's database (runs/clean11.rst): a pad of that region carried two SRAM leaves hung after
       the pad balance (42.3 ps against 22 to 25), and the west branch of the top tree routed about 29 ps earlier than
       estimated, the north-east about 6 ps later. Pads are no SRAM taps any more, and the balance adds each branch's
       measured routed change, ``PRU_CORE_ROUTED_OFFSET`` (``e49304c``).
     - own clock report on clean-13: skew 47.6 ps at SS (256.2 to 303.8 ps) and 44.8 ps at FF, PASS
   * - CL-15
     - Cluster 1's capture flops spread 18.7 ps at SS in clean-7 (18.9 in clean-6) against the plan's 15 ps (the
       requirement's 25 ps is met). Its six capture leaves stand in a column 38 um tall fed from the trunk's
       far buffer 30 um south of it, so they arrive in order of height; cluster 0's column is 21 um tall (4.4 ps).
     - minor
     - Where the leaves' column is over 25 um tall (clusters 1 and 2), they hang on a ``BUFx16f`` at their centroid
       (``8adb494``). Trial V16 before it trimmed the leaves on placement estimates and oscillated (runs/clean7.rst).
     - own capture report on clean-13: spreads 4.4 to 10.6 ps at SS and 4.6 to 8.5 at FF (cluster 1 8.9 at SS); the
       window itself fails at SS (CL-3)
   * - CL-16
     - In clean-11 the ECO stage's reading of the extracted parasitics warned 574 times (STA-1652) that pins such as
       ``rx_trunk2_column:102`` were not found: ``8adb494`` had given the capture column's buffer and its net one name,
       and the reader, which takes NAME:N for a pin of instance NAME where such an instance exists, dropped the inner
       nodes of the nets of clusters 1 and 2, so their capture flops were timed without that wire.
     - moderate
     - The column's net is ``rx_trunk${n}_column_clk`` (``affae18``), and the clock-tree stage stops with FLW-0947 on
       any net named like an instance (``flow/net_names.tcl``; it fails on clean-11's clock-tree database with 2 nets
       and passes on clean-9's).
     - clean-13: no STA-1652 in the ECO stage or the sign-off's parasitics; own capture report
   * - CL-17
     - In clean-14 the ECO stage's routed result read setup -7.46 ps at SS and hold -2.13 ps at FF, where its repair had
       estimated +6.39 and +5.07 with placement parasitics on the nets it changed, and the sign-off's ``slack`` failed
       with the same figures: four clock gates' enables in the cell queue behind a chain of six buffers, and an SRAM's
       write data behind a new hold buffer. A second routed repair would cost another detailed routing of the die.
     - serious
     - The final stage mends the last misses by threshold-voltage swaps alone, which change no wire
       (``flow/eco_vt.tcl``, ``03118dc``): cells on the worst setup path go to SLVT where their pins' hold slack allows,
       cells and the launching flop on the worst hold path go to RVT where their pins' setup slack allows. On clean-14
       it made six swaps (setup +9.72 ps, hold +5.07 ps on its paths).
     - sign-off ``slack`` on clean-14 after the pass: setup +9.7 ps at SS, hold +2.3 ps at FF (on an input port's path;
       the pass had read +5.07 on its worst path with the flow's constraints), every corner in both modes. Since
       ``6a057ed`` the ECO stage itself swaps flavors before it adds a buffer; on clean-14's route stage (eco-5) 37
       swaps gave setup +7.30 ps and hold +5.04 with no wire changed
   * - CL-18
     - Detailed routing takes about 33 ps of setup and 15 ps of hold off the figures that the repair ahead of it works
       to (clean-14: setup +30.04 to -3.17 ps at SS, hold +14.88 to -0.37 at FF). Setup is lost in the data wires of
       long buffered nets with many sinks (wire arcs +16.3 ps on paths with the same pins, mostly coupling), hold in
       the ``core_clk`` tree, whose branches the global-route estimate still spreads over 24 ps by the offsets that aim
       them while the routed branches agree to 5 ps. The estimate's layer RC is not the cause (runs/route_loss.rst).
     - moderate
     - Not changed in release 1.0, whose run of record routes as clean-14 did; the ECO stage's swaps close the rest.
       For the next flow: a late derate of 1.15 on data net delays in the repair's session (predicted +3.8 ps of setup
       after routing), and the branches' routed-to-estimated ratios applied to their clock in the repair, whose trial
       on all four branches did not yet apply as intended.
     - trial grt-8: the setup derate routed on rel-1's global-route database landed at setup +25.02 ps and hold
       +1.01 ps after routing (runs/route_loss.rst); the hold fix is not routed

Run rel-1.2, release 1.2's run of record (a new layout in a clean clone, ``make signoff`` at ``e47581e``,
runs/rel1_2.rst), gives SIGNOFF PASS with every own check passing, setup +6.3 ps at SS and hold +5.0 ps at FF. Its ECO
stage went into the routed repair for one hold miss and one net over its slew limit, and routed to zero. CL-3 came back
in cluster 1, whose routed tree landed 14 ps earlier than in rel-1.1 (112.8 ps at FF), and cluster 2 stood 0.2 ps over
the floor. Buffer flavors set in the final stage on both trees (``PRU_RX_CLOCK_VT``) brought the earliest flops at FF to
122.3 and 122.4 ps with the latest at SS at 196.4 and 191.9 ps. The raised mean of ``rx_fclk2`` leaves one of its port
registers 46.5 ps off it at SS, 0.5 ps inside the sign-off's limit. ``core_clk`` skew is 72.1 ps at SS (CL-1, CL-14).

Run rel-1.1, release 1.1's run of record (a new layout in a clean clone, ``make signoff`` at ``b152593``,
runs/rel1_1.rst), gives SIGNOFF PASS with every own check passing, setup +13.9 ps at SS and hold +4.7 ps at FF. Its ECO
stage went into the routed repair for the first time on this OpenROAD, for 20 ``scan_en`` test enables over their slew
limit, and with ``PRU_ECO_FREE_NDR`` now on it routed to zero, so CL-10's markers do not arise. CL-3 came back in
cluster 3, whose routed tree landed 17 ps earlier than its estimate (117.6 ps at FF), as CL-3 describes a cluster
moving from run to run. RVT trunk buffers set in the final stage brought it to 125.0 ps, and the routed offsets stay
release 1.0's. ``core_clk`` skew is 72.8 ps at SS, inside the 80 ps limit (CL-1, CL-14), and its cause was not read.

Run rel-1, release 1.0's run of record (``make signoff`` from an empty build folder in a clean clone of ``c02b4ee``,
runs/rel1.rst), gives SIGNOFF PASS with every own check passing, setup +7.3 ps at SS and hold +2.3 ps at FF. Its ECO
stage made 37 swaps and routed nothing, so the router's count after its last routing is zero and CL-10 no longer
arises in the release flow, though the rule's markers would come back with a routed repair unless
``PRU_ECO_FREE_NDR`` is set. CL-18 stays open for the next flow. The capture window holds at both corners, with
cluster 2 1.2 ps over the floor at FF (CL-3).

Run clean-14 (``make signoff`` in a clean clone from the clock-tree stage on clean-13's placement, its final stage
and sign-off again at ``1d72eec``, runs/clean14.rst) closes CL-3's window at both corners (the 10 ps aim stays
pending) and CL-17, with SIGNOFF PASS and every own check passing; CL-10 stays open.

Run clean-13 (``make signoff`` from a clean clone of ``affae18``, runs/clean11.rst) closes CL-14 (``core_clk`` skew
47.6 ps at SS and 44.8 at FF) and CL-15's spread, and breaks CL-3's window at SS in clusters 1 and 2; setup +6.2 ps at
SS and hold +3.1 ps at FF, static drop 1.17% on VDD and 2.34% on VSS. The paragraph below describes clean-8.

Run clean-8, the run of record before it, shows where each stands: SIGNOFF PASS in both modes at every corner. The die area meets
its goal (CL-0). core_clk meets its insertion limit at both corners (235.1 to 325.9 ps at SS) and its port-register
budget, its SRAM pins lie inside the flops' range (CL-11), and it misses the skew limit at SS by 10.8 ps over the flops
alone (CL-1, CL-14). Setup and hold pass at every corner in both modes after the ECO stage, and no pin exceeds a
Liberty limit (CL-2, CL-8, CL-13). Every forwarded-clock pin is within the slew limit (CL-12), and the capture window
holds in all four clusters with little margin (CL-3, CL-7, CL-15). Detailed routing ends with no violation in the route
stage and in the ECO stage (CL-4, CL-10), and the drop is 1.94% on VSS and 1.17% on VDD (CL-5). ``lock`` was compared
and passed (CL-6). Clean-6's figures are in runs/clean6.rst, clean-4's in runs/clean4.rst.

The review of the core_clk distribution in the plan found the following. CK-1 and CK-3 changed the plan before its
first full run; the rest are answered by the figures of the run of record or stay open as written.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CK-1
     - The SRAM clock pins hung on region drivers, one leaf stage (about 35 ps at SS) ahead of the flops, while they
       count in the tree's skew. With the flops' own spread the skew over all sinks comes to about 79 ps at SS.
     - serious
     - Every SRAM pin has a leaf driver of its own, sized 20 ps at SS ahead of the median flop, and a region of SRAM
       leaves alone is balanced as if its pins were 20 ps later.
     - own clock report (SRAM pins in the sink set) on the run of record
   * - CK-2
     - Pads balance the regions with cell delay at SS, while the far regions' extra delay is partly wire, which does not
       shrink at FF, so a tree balanced at SS has its far corner 8 to 18 ps late at FF.
     - serious
     - Open: the tree is balanced at SS only. Trial V8 measured 59 ps of skew at FF with global routes, within the 80 ps
       limit; routed, clean-4 had 73.8 ps and clean-6 67.7 ps at FF.
     - own clock report at FF on the run of record
   * - CK-3
     - The plan took the SRAM lead as a hold cost. The lead helps hold at the macro inputs, and the real shortfall is
       at FF on paths whose common point lies in the top tree.
     - serious
     - The plan's arithmetic is corrected (slack is clock-to-Q plus wire plus lead, less 50 ps of hold and 8 ps of
       uncertainty), and hold repair adds one to three ``BUFx2`` on each macro input.
     - sign-off ``slack`` (hold at FF) on the run of record
   * - CK-4
     - The skew budget left out the region term between two regions (twice half a pad step), OCV and the FF column.
     - moderate
     - The clock report measures the tree without the SDC's derates, as the requirement's skew is the tree's; OCV
       stays in every slack check. The budget is a guide, and the figures of trials and runs are the measure.
     - own clock report on the run of record
   * - CK-5
     - Port registers must lie within 47.1 ps of the mean, and the sizing aims at the median.
     - moderate
     - Accepted: the median and mean differ by a few ps in the trials, and sign-off ``clocks`` checks every port
       register at every corner.
     - sign-off ``clocks`` (port_skew) on the run of record
   * - CK-6
     - The insertion margin at SS rests on a stage count, not on the outline and region count.
     - moderate
     - The trials give the latest flop at 334 ps at SS with global routes (V8), over the 320 ps aim and inside the
       350 ps limit before routing's change.
     - own clock report on the run of record
   * - CK-7
     - The slew rule covers only the leaves.
     - moderate
     - Sign-off ``clocks`` checks every clock pin at TT against 60 ps. The other stages drive at most 12 inputs or one
       buffer; V8 had 57.9 ps at SS at worst.
     - sign-off ``clocks`` (slew at TT) on the run of record
   * - CK-8
     - The scan chains are stitched by clock net at placement, so neighbours in a chain can now sit on different clones.
     - moderate
     - Open: hold repair covers the shift paths (the flow leaves ``scan_en`` free). Reordering the chains by leaf after
       the clock tree is not done. In clean-6 hold passes in shift mode (+1.2 ps at FF) and the chains shift.
     - own scan shift and sign-off ``slack`` in shift mode on the run of record
   * - CK-9
     - The counts and the tree's depth were not stated.
     - minor
     - Trial V8: 1,622 leaf drivers (1,256 clock-gate clones, 24 SRAM leaves), 266 region drivers, five top-tree levels
       and five repeaters, 516 region pads.
     - runs/clock_trials.rst
   * - CK-10
     - The pin sits over a data macro of slice group 1, so the root cannot sit at the pin.
     - minor
     - The root is placed at the pin and legalized into the channel beside it.
     - trial V8
   * - CK-11
     - The read-path figures rest on the typical-only macro view, and the link memory's walk gets no lead.
     - minor
     - Both are stated in the plan, the access time as an estimate.
     - the plan, core_clk
   * - CK-12
     - The plan gave ``reg_clk`` about 40 flops where its scan chain has 85, and did not say in what order the builder
       and the trunk script run.
     - minor
     - The ``reg_clk`` section gives 85 flops, and core_clk states the order.
     - the plan
