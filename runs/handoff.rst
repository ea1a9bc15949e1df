Hand-off views and their read-back
==================================

``make handoff`` writes the views that chip integration takes from the routed block, then reads each one back in the
tool that the top would use (``make handoff-check``). The views of record are release 1.2's: ``make handoff`` on the
final database of run rel-1.2, after its sign-off, in the rel-1.2 clone at ``e47581e``. Their read-back follows in the
section Rel-1.2. The sections after it keep the figures of rel-1.1, rel-1, clean-14, clean-8 and earlier runs, each
named where it is given.

Rel-1.2
-------

``make handoff`` took 19 min at two threads beside a sign-off run, from 15:04 to 15:23 UTC, and every read-back passed.
The abstract: 393.120 x 198.720 um, 1,701 signal pins (1,118 input, 583 output), all of the routed block's at the same
layer and position, the 12 M7 stripes open from V6 to V7 with only the M8 and M9 supply straps over them, the header
pin order as in ``pru.lef`` (``header_pins.csv`` byte for byte equal to rel-1.1's): **LEF PASS**. The timing models,
read as the two corners of one session around ``pru.v``'s ports::

    cluster 0 slow: 129 inputs read, setup slack 102.1 ps, hold slack 411.0 ps
    cluster 0 fast: 129 inputs read, setup slack 80.3 ps, hold slack 456.0 ps
    cluster 1 slow: 129 inputs read, setup slack 104.8 ps, hold slack 391.6 ps
    cluster 1 fast: 129 inputs read, setup slack 66.0 ps, hold slack 458.1 ps
    cluster 2 slow: 129 inputs read, setup slack 96.4 ps, hold slack 395.6 ps
    cluster 2 fast: 129 inputs read, setup slack 73.1 ps, hold slack 455.3 ps
    cluster 3 slow: 81 inputs read, setup slack 120.7 ps, hold slack 395.2 ps
    cluster 3 fast: 81 inputs read, setup slack 86.9 ps, hold slack 451.1 ps
    ingress inputs slow: 522 checked, setup slack 781.5 ps, hold slack -198.1 ps at the clock edge
    ingress inputs fast: 522 checked, setup slack 845.9 ps, hold slack -157.6 ps at the clock edge
    register inputs slow: 48 checked, setup slack 3678.6 ps, hold slack -2.9 ps at the clock edge
    register inputs fast: 48 checked, setup slack 3830.6 ps, hold slack -14.4 ps at the clock edge
    core outputs slow: 534 timed, clock to output 375.5 to 566.0 ps
    core outputs fast: 534 timed, clock to output 240.9 to 349.1 ps
    register outputs slow: 33 timed, clock to output 175.5 to 194.8 ps
    register outputs fast: 33 timed, clock to output 96.1 to 107.7 ps
    LIBERTY PASS

The GDS: top cell ``pru`` 393.120 x 198.720 um, 24 SRAM instances of three empty cells, outline as in the LEF: **GDS
PASS**. Each stand-alone SDC, timed flat on ``pru.v`` and ``pru.spef`` in OpenSTA::

    func SS: 3378 port delays as sign-off's, setup +6.257 ps (sign-off +6.257), hold +11.829 ps (sign-off +11.829)
    func FF: 3378 port delays as sign-off's, setup +55.922 ps (sign-off +55.922), hold +4.991 ps (sign-off +4.991)
    shift SS: 3378 port delays as sign-off's, setup +362.174 ps (sign-off +362.174), hold +11.829 ps (sign-off +11.829)
    shift FF: 3378 port delays as sign-off's, setup +410.912 ps (sign-off +410.912), hold +4.991 ps (sign-off +4.991)

**SDC PASS** in all four sessions. The two bad inputs (``make handoff-sdc-case``) failed as they must:
``pru_func_fast.sdc`` without the ingress inputs' hold budget with ``miss: 1042 of sign-off's 3378 port delays
missing, 1042 others``, and ``pru_func_slow.sdc`` without its derates with setup +62.227 ps against +6.257 and
``miss: worst slack more than 0.5 ps from sign-off's``. The cut LEF of ``make handoff-check-case`` was not run on
rel-1.2's views. The four stand-alone files and ``header_pins.csv`` of rel-1.2 are kept in ``runs/rel1_2/handoff/``.

Rel-1.1
-------

``make handoff`` took 20 min at two threads beside the ``--release`` run, from 20:12 to 20:32 UTC, and every read-back
passed. The abstract: 393.120 x 198.720 um, 1,701 signal pins (1,118 input, 583 output), all of the routed block's at
the same layer and position, the 12 M7 stripes open from V6 to V7 with only the M8 and M9 supply straps over them, the
header pin order as in ``pru.lef`` (``header_pins.csv`` equal to rel-1's): **LEF PASS**. The timing models, read as the
two corners of one session around ``pru.v``'s ports::

    cluster 0 slow: 129 inputs read, setup slack 117.1 ps, hold slack 396.9 ps
    cluster 0 fast: 129 inputs read, setup slack 93.6 ps, hold slack 443.0 ps
    cluster 1 slow: 129 inputs read, setup slack 111.6 ps, hold slack 394.2 ps
    cluster 1 fast: 129 inputs read, setup slack 81.9 ps, hold slack 451.7 ps
    cluster 2 slow: 129 inputs read, setup slack 97.9 ps, hold slack 393.3 ps
    cluster 2 fast: 129 inputs read, setup slack 72.1 ps, hold slack 452.2 ps
    cluster 3 slow: 81 inputs read, setup slack 112.6 ps, hold slack 400.8 ps
    cluster 3 fast: 81 inputs read, setup slack 81.2 ps, hold slack 457.0 ps
    ingress inputs slow: 522 checked, setup slack 797.9 ps, hold slack -222.1 ps at the clock edge
    ingress inputs fast: 522 checked, setup slack 837.2 ps, hold slack -166.8 ps at the clock edge
    register inputs slow: 48 checked, setup slack 3670.6 ps, hold slack 2.0 ps at the clock edge
    register inputs fast: 48 checked, setup slack 3814.9 ps, hold slack -13.1 ps at the clock edge
    core outputs slow: 534 timed, clock to output 383.9 to 573.5 ps
    core outputs fast: 534 timed, clock to output 247.8 to 354.6 ps
    register outputs slow: 33 timed, clock to output 180.4 to 195.1 ps
    register outputs fast: 33 timed, clock to output 99.0 to 107.7 ps
    LIBERTY PASS

The GDS: top cell ``pru`` 393.120 x 198.720 um, 24 SRAM instances of three empty cells, outline as in the LEF: **GDS
PASS**. Each stand-alone SDC, timed flat on ``pru.v`` and ``pru.spef`` in OpenSTA::

    func SS: 3378 port delays as sign-off's, setup +13.936 ps (sign-off +13.936), hold +7.246 ps (sign-off +7.246)
    func FF: 3378 port delays as sign-off's, setup +66.009 ps (sign-off +66.009), hold +4.733 ps (sign-off +4.733)
    shift SS: 3378 port delays as sign-off's, setup +385.880 ps (sign-off +385.880), hold +7.246 ps (sign-off +7.246)
    shift FF: 3378 port delays as sign-off's, setup +433.572 ps (sign-off +433.572), hold +4.733 ps (sign-off +4.733)

**SDC PASS** in all four sessions. The two bad inputs (``make handoff-sdc-case``) failed as they must:
``pru_func_fast.sdc`` without the ingress inputs' hold budget with ``miss: 1042 of sign-off's 3378 port delays
missing, 1042 others``, and ``pru_func_slow.sdc`` without its derates with ``miss: worst slack more than 0.5 ps from
sign-off's``. The cut LEF of ``make handoff-check-case`` was not run on rel-1.1's views. The four stand-alone files and
``header_pins.csv`` of rel-1.1 are kept in ``runs/rel1_1/handoff/``.

Rel-1
-----

``make handoff`` took 21 min at two threads beside the ``--release`` run, from 22:24 to 22:45 UTC, and every read-back
passed. The abstract: 393.120 x 198.720 um, 1,701 signal pins (1,118 input, 583 output), all of the routed block's at
the same layer and position, the 12 M7 stripes open from V6 to V7 with only the M8 and M9 supply straps over them, the
header pin order as in ``pru.lef``: **LEF PASS**. The timing models, read as the two corners of one session around
``pru.v``'s ports::

    cluster 0 slow: 129 inputs read, setup slack 108.7 ps, hold slack 405.2 ps
    cluster 0 fast: 129 inputs read, setup slack 87.0 ps, hold slack 450.3 ps
    cluster 1 slow: 129 inputs read, setup slack 107.2 ps, hold slack 399.0 ps
    cluster 1 fast: 129 inputs read, setup slack 78.1 ps, hold slack 456.2 ps
    cluster 2 slow: 129 inputs read, setup slack 107.7 ps, hold slack 395.7 ps
    cluster 2 fast: 129 inputs read, setup slack 75.5 ps, hold slack 453.4 ps
    cluster 3 slow: 81 inputs read, setup slack 100.0 ps, hold slack 400.7 ps
    cluster 3 fast: 81 inputs read, setup slack 83.3 ps, hold slack 448.1 ps
    ingress inputs slow: 522 checked, setup slack 760.5 ps, hold slack -189.9 ps at the clock edge
    ingress inputs fast: 522 checked, setup slack 846.4 ps, hold slack -158.4 ps at the clock edge
    register inputs slow: 48 checked, setup slack 3604.8 ps, hold slack -8.8 ps at the clock edge
    register inputs fast: 48 checked, setup slack 3781.5 ps, hold slack -18.1 ps at the clock edge
    core outputs slow: 534 timed, clock to output 364.3 to 558.8 ps
    core outputs fast: 534 timed, clock to output 232.9 to 351.7 ps
    register outputs slow: 33 timed, clock to output 167.5 to 195.0 ps
    register outputs fast: 33 timed, clock to output 93.4 to 105.7 ps
    LIBERTY PASS

The GDS: top cell ``pru`` 393.120 x 198.720 um, 24 SRAM instances of three empty cells, outline as in the LEF: **GDS
PASS**.

The stand-alone SDC files (``pru_func_slow.sdc``, ``pru_func_fast.sdc``, ``pru_shift_slow.sdc``,
``pru_shift_fast.sdc``) are written by ``scripts/handoff_sdc.tcl`` in one session per mode and corner. Each takes the
flow's SDC of its mode, drops the line that sources the sign-off tool's SDC procedures and the ideal-clock section
that needs ``clock_tree_built``, and names the reference pin of each port budget, the register clock pin nearest its
clock's mean arrival at that corner, with its latency in a comment. The reference pins differ by corner, so there is
one file per corner. The read-back (``scripts/handoff_sdc_check.tcl``) times the hand-off netlist and SPEF flat in
OpenSTA with the file alone, the kit's libraries with the sign-off's own copies of the sequential ones, the SRAM views,
on-chip variation and the sign-off's recovery, removal and gated-clock checks. It requires the port delays as read to
equal the sign-off's exactly and the worst setup and hold to lie within 0.5 ps of the sign-off's. Both sessions time
the same netlist, parasitics and constraints, so only the timer's arithmetic may differ, and 0.5 ps is well under the
smallest slack::

    func SS: 3378 port delays as sign-off's, setup +7.301 ps (sign-off +7.301), hold +14.885 ps (sign-off +14.885)
    func FF: 3378 port delays as sign-off's, setup +64.453 ps (sign-off +64.453), hold +2.267 ps (sign-off +2.267)
    shift SS: 3378 port delays as sign-off's, setup +385.586 ps (sign-off +385.586), hold +14.885 ps (sign-off +14.885)
    shift FF: 3378 port delays as sign-off's, setup +430.345 ps (sign-off +430.345), hold +2.267 ps (sign-off +2.267)
    SDC PASS

The bad inputs (``make handoff-sdc-case``, run by ``make handoff``): ``pru_func_fast.sdc`` without the ingress
inputs' hold budget failed with ``miss: 1042 of sign-off's 3378 port delays missing, 1042 others``, and
``pru_func_slow.sdc`` without its derates failed with setup +67.012 ps against +7.301 and ``miss: worst slack more
than 0.5 ps from sign-off's``. The LEF cut after 200,000 bytes (``make handoff-check-case``)
failed the LEF read-back with ``miss: pru.lef does not read: ODB-0292`` and passed the Liberty, GDS and SDC
read-backs, as the target requires. The four stand-alone files and ``header_pins.csv`` of rel-1 are kept in
``runs/rel1/handoff/``.

Clean-14
--------

``make handoff`` took 448 s at two threads beside the end of the sign-off and its own checks, from the copy of the GDS
to the last read-back log, read from the times at which its views and logs were last written. Every read-back passed.
The abstract: 393.120 x 198.720 um, 1,701 signal pins (1,118 input, 583 output), all of the routed block's at the same
layer and position, the 12 M7 stripes open from V6 to V7 with only the M8 and M9 supply straps over them, the header
pin order as in ``pru.lef``: **LEF PASS**. The timing models, read as the two corners of one session around
``pru.v``'s ports::

    cluster 0 slow: 129 inputs read, setup slack 108.7 ps, hold slack 405.2 ps
    cluster 1 slow: 129 inputs read, setup slack 107.3 ps, hold slack 398.9 ps
    cluster 2 slow: 129 inputs read, setup slack 107.6 ps, hold slack 395.8 ps
    cluster 3 slow: 81 inputs read, setup slack 99.9 ps, hold slack 400.7 ps
    cluster 2 fast: 129 inputs read, setup slack 75.4 ps, hold slack 453.5 ps
    ingress inputs slow: 522 checked, setup slack 760.5 ps, hold slack -189.9 ps at the clock edge
    ingress inputs fast: 522 checked, setup slack 846.4 ps, hold slack -158.4 ps at the clock edge
    register inputs fast: 48 checked, setup slack 3781.7 ps, hold slack -18.2 ps at the clock edge
    core outputs slow: 534 timed, clock to output 364.3 to 558.8 ps
    core outputs fast: 534 timed, clock to output 232.9 to 351.7 ps
    register outputs slow: 33 timed, clock to output 167.7 to 195.4 ps
    register outputs fast: 33 timed, clock to output 93.5 to 106.0 ps
    LIBERTY PASS

The GDS: top cell ``pru`` 393.120 x 198.720 um, 24 SRAM instances of three empty cells, outline as in the LEF: **GDS
PASS**. The bad input (``make handoff-check-case``, the LEF cut after 200,000 bytes) failed the LEF read-back with
``miss: pru.lef does not read: ODB-0292`` and passed the other two, as the target requires.

Views
-----

All views go to ``build/handoff/``, and the logs of the sessions that wrote and read them to ``build/handoff/logs/``.

=================== ============================================================ ======================================
file                contents                                                     written by
=================== ============================================================ ======================================
``pru.gds``         routed layout                                                the flow's final stage (copied)
``pru.lef``         abstract: outline, signal pins, VDD and VSS straps as pins,  ``write_abstract_lef`` in
                    obstructions, the twelve M7 stripes open                     ``flow/handoff.tcl``
``pru_slow.lib``    timing model of the ``func`` mode at SS                      ``write_timing_model`` in
                                                                                 ``flow/handoff.tcl``, SS alone
``pru_fast.lib``    timing model of the ``func`` mode at FF                      the same, FF alone
``pru.v``           routed netlist without physical-only cells                   the flow's final stage (copied)
``pru.spef``        extracted parasitics                                         the flow's final stage (copied)
``pru_func.sdc``    constraints of the ``func`` mode                             ``constraints/`` (copied)
``pru_shift.sdc``   constraints of the ``shift`` mode                            ``constraints/`` (copied)
``pru_MODE_CORNER`` constraints of ``func`` or ``shift`` at SS (``slow``) or FF    ``scripts/handoff_sdc.tcl``, one
``.sdc``            (``fast``), reference pins named, nothing sourced            session per mode and corner
``header_pins.csv`` header link pin order, north to south                        ``scripts/pin_order.py``
=================== ============================================================ ======================================

The kit has one extraction model. Sign-off extracts once with it and uses that SPEF at SS, TT and FF, and on clean-4
its SPEF matched ``pru.spef`` byte for byte after the date line (not compared on clean-6), so one SPEF serves both
corners.

The timing models describe the ``func`` mode only. Scan shift is covered by ``pru.v`` and ``pru.spef`` with
``pru_shift.sdc``, which the top reads for a flat timing run of the block in its ``shift`` mode, as sign-off does.

Faults found and their fixes
----------------------------

This section is kept as history, because the three faults were found on views written from clean-2's database
(``make signoff`` from a clean clone of ``c0ba0ea``), and its table gives clean-2's figures. The views that an earlier
``make handoff`` had written from that database had these faults.

The M7 stripes were closed in the abstract. ``flow/reserve.tcl`` makes the twelve stripes as routing obstructions of
the block, and ``write_abstract_lef`` copies every obstruction of the block into the LEF. The LEF session now deletes
the twelve M7 obstructions from its copy of the database before writing, and stops if it does not find twelve. The block
wires and straps that lie outside the stripes stay in the abstract as before.

The timing models still carried the SDC's driving cell. The session had followed the SDC with ``set_drive 0``, but
OpenSTA keeps a driving cell over a drive resistance, so the BUFx4 at the clock port was added to every clock to output
arc. The session now sources a copy of ``pru_func.sdc`` without ``set_driving_cell`` (``logs/pru_func_model_slow.sdc``
and ``_fast.sdc``). On the core outputs the clock to output times fell by 14.4 to 14.6 ps at SS and 6.2 to 6.3 ps at FF,
hold margin that the top would have counted on without having it.

``header_pins.csv`` began with OpenROAD's banner and a warning, five lines ahead of the column titles. ``make handoff``
now runs that session with ``-no_splash -no_init``, and the rows themselves are unchanged.

================================================ =============================== ===============================
read-back figure (clean-2)                       earlier views                   fixed views
================================================ =============================== ===============================
M7 obstruction shapes in ``pru.lef``             3,114, of which 615 over the    3,010, none over the stripes
                                                 stripes
core outputs, clock to output at SS (ps)         482.4 to 692.3                  468.0 to 677.7
core outputs, clock to output at FF (ps)         300.1 to 451.3                  293.9 to 445.0
register outputs, clock to output at SS (ps)     176.7 to 211.8                  165.6 to 200.7
register outputs, clock to output at FF (ps)     96.8 to 113.2                   92.1 to 108.5
first line of ``header_pins.csv``                ``OpenROAD 26Q2``               ``order,port,layer,x_um,y_um``
================================================ =============================== ===============================

Read-back
---------

OpenROAD reads the kit's technology and cell LEFs, the three SRAM LEFs and ``pru.lef``, as a top's flow would, and
compares the macro with the routed database: size, every signal pin's layer and position, the M7 stripes, and the
header pin order in ``header_pins.csv``. Over the stripes the abstract has only the M8 and M9 supply straps, which are
also its supply pins. ::

    [INFO ODB-0227] LEF file: .../build/handoff/pru.lef, created 1 library cells
    macro pru: class BLOCK, 393.120 x 198.720 um
    signal pins: 1701 (1118 input, 583 output)
    signal pin shapes by layer: M5 655 M4 525 M6 521
    power pin shapes by layer: M8 18 M9 36
    ground pin shapes by layer: M8 18 M9 36
    obstructions by layer: LVTN 22664 LVTP 22662 RVTN 19609 RVTP 19612 SLVTN 5854 SLVTP 5854 M1 36 M2 1886 M3 7884 M4 10201 M5 5902 M6 4549 M7 3488 M8 36 M9 36
    pins: all 1701 of the routed block, same layer and position
    M7 stripes: 12, open from V6 to V7; 48 obstructions over them on M8 and M9, all supply straps
    header pin order: 524 pins, north to south, as in pru.lef
    LEF PASS

The implant layers among the obstructions come from the kit's own cell LEFs, which carry them too.

OpenSTA reads both models as the two corners of one session, builds a top with the one instance and the ports that
``pru.v`` declares, and times the block's ports at its pins. The header link gets the window of the block's
constraints (120 to 450 ps after the ``rx_fclk`` edge), and the other ports are timed at the clock edge, so that their
slack is the time left to the top. ::

    netlist: 1701 port bits, all in the model, which also has 2 supply pins
    cluster 0 slow: 129 inputs read, setup slack 111.6 ps, hold slack 402.5 ps
    cluster 3 fast: 81 inputs read, setup slack 95.2 ps, hold slack 437.3 ps
    ingress inputs slow: 522 checked, setup slack 754.5 ps, hold slack -155.5 ps at the clock edge
    ingress inputs fast: 522 checked, setup slack 829.0 ps, hold slack -136.8 ps at the clock edge
    register inputs slow: 48 checked, setup slack 3604.2 ps, hold slack -8.9 ps at the clock edge
    register inputs fast: 48 checked, setup slack 3779.8 ps, hold slack -18.1 ps at the clock edge
    core outputs slow: 534 timed, clock to output 358.1 to 526.8 ps
    core outputs fast: 534 timed, clock to output 227.1 to 332.4 ps
    register outputs slow: 33 timed, clock to output 167.6 to 195.3 ps
    register outputs fast: 33 timed, clock to output 93.5 to 105.8 ps
    LIBERTY PASS

A negative hold slack at the clock edge is the least input delay that the top must give, which the block's own clock
insertion explains. Cluster 3 leaves its 48 reserved data bits unread, so 81 of its inputs are timed. The read-back
fails where an input that the netlist reads has no check at either corner, and where the FF model's latest clock to
output is not below the SS model's.

KLayout (``klayout -b``) opens the GDS and compares its outline with the LEF. ::

    top cell pru: 393.120 x 198.720 um from (0.000, 0.000), dbu 0.00025 um
    219 cells, 1365955 instances in pru, 47 layers
    outline as in pru.lef (393.12 x 198.72 um)
    SRAMs: 24 instances of 3 empty cells (fakeram7_256x32, fakeram7_64x256, fakeram_256x128)
    GDS PASS

The kit has no layout for its SRAMs, so the GDS holds them as empty cells, and the flow allows exactly these to be
empty. A top that streams out the block must allow the same cells.

Before the read-backs, ``make handoff-check`` fails on any view that is missing or empty, and on a SPEF whose design is
not ``pru``.

The header link from the models
-------------------------------

The models carry no OCV, because ``write_timing_model`` sets the SDC's derates aside. Against the flat capture report of
clean-8 (extracted parasitics, 5% derate), they give 6.8 to 15.6 ps more setup slack at SS and 9.8 to 10.6 ps more hold
slack at FF on the header link (clean-6: 7 to 19 and 10 to 11).

======= ======================== ======================== ======================== ========================
cluster setup at SS, flat (ps)   setup at SS, model (ps)  hold at FF, flat (ps)    hold at FF, model (ps)
======= ======================== ======================== ======================== ========================
0       104.8                    111.6                    437.5                    447.8
1       90.8                     97.7                     438.2                    448.0
2       81.5                     97.1                     441.9                    451.7
3       104.6                    112.9                    426.7                    437.3
======= ======================== ======================== ======================== ========================

A top that times the block from the models must therefore derate their arcs itself. The models' arcs through an SRAM
rest on its typical view, so their figures there are estimates. The model's tables are indexed by output load only, so
the top's transition at an input pin does not change the block's own delays.

Bad input
---------

``make handoff-check-case`` copies the views into ``build/handoff_case/`` with ``pru.lef`` cut after 200,000 bytes
and runs the read-back on them. On clean-8's views, as on clean-6's, it failed the LEF read-back with ``miss: pru.lef
does not read: ODB-0292`` and passed the other two, as the target requires. On clean-4's views, as on clean-2's, the cut fell at line 10,321, within the pin list,
and OpenROAD rejected the file, the LEF read-back failed, and the other two passed, as the target requires::

    [WARNING ODB-0219] Error: ERROR (LEFPARS-1): Lef parser has encountered an error in file .../build/handoff_case/pru.lef at line 10321, on token ;.
    [ERROR ODB-0292] LEF data from .../build/handoff_case/pru.lef is discarded due to errors
      miss: pru.lef does not read: ODB-0292
    LEF FAIL

Clean-2's earlier views failed as well. The LEF read-back stopped on their abstract with ``615 obstructions of pru.lef
lie over the M7 stripes on M7 or above, other than supply straps``, and on their ``header_pins.csv`` with a row that
named no port.

Time
----

On clean-8, ``make handoff`` took about 252 s at two threads from the copy of the GDS to the last read-back log, read
from the times at which its views and logs were last written. On clean-6, ``make handoff`` took about 283 s at two threads from the copy of the GDS to the last read-back log, read
from the times at which its views and logs were last written; the read-back was then run once more by itself.
On clean-4, ``make handoff`` took about 287 s at two threads, from the copy of the GDS to the last read-back log, as
read from the times at which its views and logs were last written. The abstract took 18 s, the SS model 121 s, the FF
model 131 s, the pin order 2 s and the read-back 16 s (LEF 6 s, Liberty 1 s, GDS 8 s). The sessions' memory was not
recorded on clean-4. On clean-2, no session exceeded 1.7 GB.

Not checked
-----------

No top has yet routed over the abstract or timed the block in a
design of its own. The read-back reads ``pru.spef`` only for its header, and reads ``pru_shift.sdc`` and
``pru_func.sdc`` in no tool, so the ``shift`` mode has no read-back from the views. Sign-off reads the same netlist, an
identical SPEF and both SDC files on the routed database.
