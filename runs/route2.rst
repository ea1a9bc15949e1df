Routed block and the first whole sign-off, run route-2
=====================================================

Run route-2 carries trial grt-7 (the committed floorplan, RTL ``0306ff4``, synthesis to global routing at seven threads
with the flow as committed in ``5cfd501``) through ``make route`` and ``make final`` with the flow of ``060ba57`` at ten
threads: the repair with global-route parasitics, detailed routing capped at 8 passes, filler cells, the final
database, extraction and the GDS. ``make signoff SIGNOFF_RECORD=--record`` then ran the whole sign-off on it
(``signoff run signoff/pru.toml``, six jobs, both modes at SS, TT and FF) and the project's own checks with their bad
cases. ``make route-image`` drew the picture and ``make handoff`` wrote the hand-off views. Figures come from the flow's
logs, the sign-off report (``runs/route2/signoff.txt``) and the own checks' output (``runs/route2/own_checks.txt``).

.. image:: route/final.png

Detailed routing
----------------

The repair ahead of detailed routing gave the same result as in grt-7 (setup +0.04 ps at SS, hold -5.86 ps at FF with
global-route parasitics, 4,837 hold buffers, 660 s). Detailed routing converged in five passes; the last three found the
same two violations and changed nothing.

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
     - time (min)
     - memory peak (GB)
   * - 0
     - 41,316 (route-1: 60,941)
     - 36.6
     - 39.8
   * - 1
     - 6,918 (route-1: 19,621)
     - 43.9
     - 42.0
   * - 2
     - 4,372 (route-1: 16,244)
     - 23.0
     - 42.0
   * - 3
     - 116
     - 11.8
     - 42.0
   * - 4
     - 8
     - 2.1
     - 42.0
   * - 5 to 7
     - 2
     - under 1 each
     - 42.0

Detailed routing took 1 h 59 min, the whole route stage 2 h 16 min. Wire 1,953,405 um (M2 227,474, M3 651,806, M4
215,030, M5 433,883, M6 186,007, M7 239,205; none on M1, M8 or M9), 1,212,381 vias, no antenna violation (the kit has
no antenna rules). The final stage took 7 minutes and the GDS merge under half a minute.

The two violations left are M4 spacing at macro edges: a wire on ``u_link_memory.g_bank[0].macro_data[0]`` against the
edge of link-memory bank 1 at (125.83, 154.54) um, and one on ``u_packet_table.g_half[0].u_ram.read_data[0]`` against
packet-table half 1 at (135.24, 44.18) um. In both, the pin of one macro lies next to its neighbour in the stack.

Sign-off
--------

The run took 55 minutes. Its verdict was FAIL only because 16 rows of the pending list had nothing left under them
(placement, macros, grid, antenna, power, ir, lvs, gatesim, equiv, rtl, corners, parasitics, sdc, constrained,
exceptions, record); those rows were removed after the run. Lock, design, bench, coverage, mutants, size, structure,
crossings and goals passed outright; frozen, rebuilt, levels and faults had nothing to judge. What fails:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - routing
     - the two M4 spacing violations above
   * - drc
     - M6.W.2 (M6 taller than 0.64 um) 272 markers and V7.M7.EN.1 (V7 enclosure by M7) 37, on 160 of 800 windows;
       50,810 markers in the 17 rules that stock blocks also break are not judged. The markers lie on the rows of the M8
       supply straps, so the M5 to M8 supply via stacks are the likely cause; their shapes were not yet inspected.
   * - slack
     - setup -78.0 ps at SS in func (156 endpoints, -1.94 ns in all; worst from the data array's output register
       ``g_out[0].registered[65]`` to the merge's ``stage1_data[1]``); hold -12.1 ps at FF (99 endpoints, scan inputs)
       and -5.5 ps at TT (``scan_in[11]``), the same in shift. Setup in shift +253.9 ps at SS.
   * - clocks
     - port registers off their clock's mean arrival by more than 47.1 ps: ``core_clk`` up to 68.4 ps at SS (268 of
       1,668), the capture flops of each cluster 62.6 to 92.4 ps at SS; clock-pin slew at TT up to 229 ps on 58 pins
       against 60. The mean is taken over all of a clock's sinks: the trunk leaves the capture flops at 179 to 198 ps on
       average (within their 120 to 200 ps window), while each cluster's other 340 to 532 sinks, the FIFO entries,
       average 253 to 307 ps at SS (sink arrivals in the sign-off's ``timing/func/SS/sta.tsv``)
   * - electrical
     - slew over Liberty's 320 ps on 4,927 pins at SS (128 at TT, 107 at FF), mostly scan inputs on long chain links,
       worst 572 ps; ``scan_in[8]`` and ``scan_in[12]`` to ``scan_in[15]`` reach logic with no port buffer

Passed figures of note: LVS (metal and vias traced to every pin, supplies and wells included; the SRAMs as black
boxes), grid, power 155.3 mW on the workload (98.96 mW of it in the SRAMs' Liberty), static IR drop 2.51% (17.5 mV) fed
from the 36 M9 pin shapes of each supply, gate-level simulation of the final netlist (24 of 25 items pass; the one
failing item was the stale pending row), equivalence and RTL match with ``scan_en`` and ``test_mode`` at 0, clock
periods and every SDC rule. Utilisation 56.4% of the core, 98,872 placed cells, 14,628 um2 of cell area.

Own checks
----------

Scan shift passes through all 16 chains of the final netlist (19,015 flops, 106 s in Verilator) and the reset check
passes. The layout check passes: SLVT 8,672 of 98,872 cells (8.8%), the M7 reservation holds 2,025 of 6,075 tracks,
signals on M2 to M7, supply on M1, M2, M5, M8 and M9, pins on their sides in the header link order, and all 100,409
signal nets routed. With routed parasitics ``core_clk`` spans 349.9 to 577.0 ps at SS (skew 227.1 ps) and 236.3 to
411.3 ps at FF (175.0 ps), against 80 and 350 ps; the routed wires added about 25 ps of insertion and 57 ps of skew
against route-1's tree with placement parasitics. The capture flops stay within 2.3 to 10.5 ps of each other in every
cluster, with setup slack of at least 71.3 ps and hold slack of at least 365.6 ps against the capture window, but
cluster 1's insertion reaches 207.0 ps at SS, over the 200 ps bound.

ECO stage
---------

``flow/eco.tcl`` is the ECO stage on the routed database. It extracts the routed wires (the platform's rules, one
SPEF read for each corner), and where setup or hold still fail it repairs slew and capacitance, then setup by threshold
swaps, sizing and pin swaps and hold by buffers, legalises the changed cells, removes the wires of every net whose
cells changed, and lets detailed routing route those nets with the rest left in place. Rebuffering is left out, since
it builds its trees from the global routes kept in the database, which no longer match the routed wires (it stopped
with RSZ-0074 on a net of the data array's output registers).

Three trials ran on copies of route-2's routed database, none of which reached a routed result.

A run of its repair alone on route-2's routed database, in a separate session that writes nothing, read the same
setup and hold as the sign-off (-78.04 ps at SS, -12.08 ps at FF). Repair fixed 1,485 slew violations with 2,404
buffers, resized 32 cells and inserted 660 hold buffers, and left setup at +1.47 ps and hold at +5.00 ps with
placement estimates on the changed nets. It changed 8,000 cells and 17,797 nets, 14,675 of which had wires to remove.

With the slew repair, the stage in the flow (``make route`` on a copy, ``PRE_FILLCELL_TCL`` set on the command line)
spent over 20 minutes in the global router's incremental step on those 17,797 nets, single-threaded in maze routing,
and was stopped. Without it (``PRU_ECO_SLEW=0``), repair met setup (+0.14 ps) by 59 threshold swaps, 6 upsizes and 8 pin
swaps and hold (+5.0 ps) by 450 buffers, all with placement estimates on the changed nets; 1,225 cells and 2,346 nets
changed, of which 1,252 had wires to remove, and the incremental global route took under a minute. Its detailed routing
then ran in the same session and was killed by the kernel for lack of memory at 20% of its first pass (46.4 GB of the
machine's 47; the full route peaked at 42 GB), since that session also holds the extracted parasitics, the timer and
the global router. The next version writes the repaired database and routes it in a session of its own.
