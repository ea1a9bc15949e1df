Flow settings and the runs behind them
======================================

Several settings of the pru flow were chosen from what a run measured. The scripts and ``flow/config.mk`` give only a
short reason for each, and this note gives the runs behind them, stage by stage. Every figure names the run that
measured it, and the record named beside it holds the reports.

Floorplan and power grid
------------------------

The outline is fixed as figures. Run clean-2 measured 39,330 um2 of cells and macros on the frozen netlist, and the 2:1
core that gives 52% starting utilization was written into ``flow/floorplan.tcl`` in whole rows and sites, so that later
clock gates, buffers or synthesis settings cannot move it (:doc:`clean2`).

Row ends beside the macros get an M5 pair of their own when no fed pair lies within 2.5 um. In clean-2 a 57 uW clock
buffer at such an end, 8.8 um of rail from its pair, set the static drop of both supply nets.

The M8 straps are 0.6 um wide. At 1.6 um every one of route-2's 2,622 stacks from M5 to M8 left a 1.536 um M6 pad,
against the 0.64 um that the deck's M6.W.2 allows, and the deck found 272 M6.W.2 markers on the 160 windows it ran on
(:doc:`route2`). The strap centres did not move with the width.

Placement and scan chains
-------------------------

Cts-1 was placed at a density of 0.55. Its placer packed the data array's channels and the middle channel, and global
routing left 24 overflow at their mouths while the corners of the west band and most of the east band stayed empty. At
0.33 the cells, which take about a quarter of the area between the macros, spread over the whole core (:doc:`route1`).

The scan stitch sorts by position along each band first and by band last, because ``lsort`` is stable. Up to route-2
and clean-1 the two sorts ran the other way round, so each chain was ordered by x alone. On clean-1's placement the
18,999 scan links averaged 47.3 um, nearly all north-south, and added up to 898 mm. With the sort fixed, trial scan-1
measured 3.2 um a link and 60 mm in all (:doc:`clean1`).

Every scan input gets a buffer beside its pin. Route-2 had ``scan_in[8]`` and ``scan_in[12]`` to ``scan_in[15]``
straight into logic, because placement buffers only the ports that have loads.

Clock trees
-----------

core_clk
~~~~~~~~

The builder's own tree for ``core_clk`` spent about 250 ps at SS and twelve buffer levels before the first clock gate
in clean-2, and balanced the gated branches coarsely (plan, core_clk), so ``flow/cts_core.tcl`` builds the tree with
fixed levels. ``PRU_CTS_CORE=0`` still gives the builder's tree as in clean-2. Its unbalance ratio is 0.75, because in
trial U2 the default of 0.6 sent the merge's excess sinks west and back over 300 um (:doc:`clean2`).

The clock gates of ``core_clk`` are raised to ``ICGx3`` in SLVT. In trial U2 the RTL's ``ICGx1`` took up to 110 ps at SS
into the root buffer of its gated branch, against about 20 ps for ``ICGx3``.

The tree is estimated with clock wires at M5's resistance. Clean-4's extraction showed it routing mostly on M4 and M5,
with the region and lower trunk nets almost wholly there and the top trunk's 170 um half on M6. On the same placement
and with global routes, the tree sized at M5's resistance was narrower at both corners:

.. list-table::
   :header-rows: 1

   * - trial
     - wire estimate
     - width at SS (ps)
     - width at FF (ps)
   * - V13
     - M6
     - 71.7
     - 56.2
   * - V14
     - M5
     - 64.5
     - 41.5

Routing does not move the arrivals alike over the die, because the router gives the long trunk wires other layers than
the estimate. Under the west branch of the top tree the region drivers' inputs routed 28 to 29 ps earlier than the
clock-tree stage estimated, and under the north-east branch 5 to 7 ps later. Clean-6 and clean-8 agreed to within 5 ps,
and the spread inside a branch was 3 to 5 ps. Clean-8's routed skew at SS was set by the west regions, whose earliest
flops came at 246.9 ps against 282.2 ps at global routing. ``PRU_CORE_ROUTED_OFFSET`` is the mean of the two runs:

.. list-table::
   :header-rows: 1

   * - branch
     - clean-6 (ps)
     - clean-8 (ps)
     - setting (ps)
   * - west
     - -28.1
     - -29.4
     - -28.8
   * - centre-west
     - -10.6
     - -15.4
     - -13.0
   * - south-east
     - -11.6
     - -12.2
     - -11.9
   * - north-east
     - +5.3
     - +6.5
     - +5.9

Each run took the mean over its branch's region-driver inputs, from the clock-tree stage's database with placement
parasitics and from the final database with the sign-off parasitics.

The leaf sizing runs only in the clock-tree stage. Trial V8 ran it again with global routes ahead of detailed routing.
Two rounds left the range as it was (266 to 334 ps at SS), and the repair after them stopped with EST-0104
(:doc:`clock_trials`).

SRAM clock pins
~~~~~~~~~~~~~~~

The SRAM leaves move to the tree net whose arrival comes nearest the lead. Left on their region's net, a late region
took them past the flops in trial V11 (SRAM pins 252 to 329 ps at SS with global routes against a flop median of 298 ps,
:doc:`clean4`). Pad nets are no taps. In clean-8 two SRAM leaves 31 and 33 um away from one of region 1685's four pads
took that pad from 22 to 42 ps at SS, which made the region's gated flops the latest on the die (342.2 ps, 13.5 ps over
any other region).

``PRU_SRAM_LEAD`` is 5 ps. Clean-6 aimed at 20 ps, and its routed SRAM pins spread over 227.0 to 273.9 ps with ten of
them ahead of the earliest flop (236.8 ps), so the skew over all sinks was 86.3 ps against the flops' own 76.4 ps
(:doc:`clean6`). Aiming 15 ps later puts every SRAM pin inside the flops' range.

The constraints are read again once the SRAM taps, the forwarded-clock trunks and the parasitics are in place, because
each port budget picks its reference register when the SDC is read. Read earlier in trial U2, the choice fell on a
register 100 ps from the mean, and repair chased setup misses on the ingress inputs that were not there while their hold
misses went unseen.

Forwarded clocks
~~~~~~~~~~~~~~~~

The clock gates of the FIFO entries hang on the start of the trunk segment. With them on the trunk's end, route-2's
capture flops stood 62.6 to 92.4 ps from their clock's mean sink arrival at SS. Trial rx-1, on clean-1's placement with
the gates on the segment's start, brought that to 4.0 to 13.4 ps (:doc:`clean1`).

The builder's dummy loads (``clkload*``) are removed with its tree. Kept as sinks in clean-6, they landed on the new
leaves, and a leaf of three synchronizer flops carried four of them (three ``CKINVDCx20``) and drove 61.1 ps of slew at
TT against the limit of 60.

The other flops of a cluster are cut into leaves no wider or taller than 20 um. Cut by height alone in clean-3, a leaf
drove flops 40 um away at 163 ps of slew at TT.

Capture leaves in a column taller than 25 um (``PRU_RX_COLUMN``) hang on a buffer of their own. In clean-8 cluster 1's
leaves stood in a 38 um column fed straight from the far buffer, and its capture flops routed 18.7 ps apart at SS, each
leaf within 3.5 ps and the leaves 15 ps apart along the column. Cluster 0's 21 um column gave 4.4 ps. Trial W2 found
that the extra buffer widens the estimate's window between the latest arrival at SS and the earliest at FF by about
7 ps, so the short columns of clusters 0 and 3 keep their leaves on the far buffer (:doc:`clean11`).

Each cluster keeps the segment length whose round came nearest its target. In clean-3 cluster 1 read 153.5, 167.2 and
153.5 ps against 160 ps at 93, 98 and 93 um, so the estimate moves by up to 14 ps for 5 um once the leaves are legalized
again, and the rounds do not settle on their own.

The trunks are sized with clock wires at M5's resistance, set again after the ``core_clk`` tree. In clean-4,
``flow/cts_core.tcl`` had left M6's 11.9 ohm/um set, while the trunks routed on M4 and M5 at about 20 ohm/um in the
extraction. The calibration set segments of 129 to 171 um (clean-3: 93 to 127 um), and the capture flops routed 55 to
70 ps above the estimate, where clean-3, without the scripted ``core_clk`` tree, routed them 6 to 18 ps below
(:doc:`clean6`).

``PRU_RX_ROUTED_OFFSET`` aims each cluster's middle (the latest flop at SS plus the earliest at FF, halved, as the
capture report reads them) above 160 ps by routing's drop. Clean-2, clean-3, clean-6 and clean-8 measured that drop with
clock wires at M5's resistance and on trees without the capture column. Clean-4 took clean-2's offsets but estimated the
trunks at M6's resistance, as above.

.. list-table::
   :header-rows: 1

   * - run
     - cluster 0 (ps)
     - cluster 1 (ps)
     - cluster 2 (ps)
     - cluster 3 (ps)
   * - clean-2
     - 6.0
     - -1.7
     - 11.5
     - 17.5
   * - clean-3
     - 11.2
     - 7.9
     - 6.0
     - 18.4
   * - clean-6
     - 6.3
     - 10.6
     - 2.7
     - -9.7
   * - clean-8
     - 9.0
     - 16.3
     - 15.2
     - -2.4
   * - clean-13
     - 7.4
     - -1.7
     - 0.3
     - 0.3

Clean-13 was the first routed run with the column on clusters 1 and 2. It aimed with clean-8's offsets, and its
estimated middles of 168.9, 176.5, 175.4 and 157.7 ps routed at 161.5, 178.2, 175.1 and 157.5 ps. The column's short net
left clusters 1 and 2 none of the drop that clean-8's long leaf nets had, and they ended 13.0 and 10.2 ps over the
200 ps ceiling (:doc:`clean11`). The setting is clean-13's row, which clean-14 aimed with (:doc:`clean14`).

Repair ahead of detailed routing
--------------------------------

The global router sends some long nets far round the centre macros to clear the channel mouths. In route-1 a net whose
driver and register stood 93.6 um apart on one row got guides of about 596 um, and the path through it read -506.3 ps
of setup at SS (:doc:`route1`). The placement estimate cannot foresee this, so timing is repaired again with
global-route parasitics.

Route-2 lost 78 ps of setup at SS and 17 ps of hold at FF between global-route and extracted parasitics, and had 4,927
pins over Liberty's 320 ps slew at SS. These were scan flops' ``QN`` outputs driving functional loads and the next scan
input over long wires (worst 572 ps), and the worst setup path was among them (:doc:`route2`). Slew and capacitance are
therefore repaired with the global routes, and setup and hold with margins.

The hold margin stays at 15 ps. Clean-4 left every endpoint at +12.9 ps or more here and ended with SRAM inputs at
-8.0 ps at FF, about 21 ps lost in routing because the SRAM clock wires routed longer than their global routes
(:doc:`clean4`). A margin of 25 ps sent 20,199 endpoints to the hold repair in clean-5, against 6,028 at 15 ps
(:doc:`clean6`), so the ECO stage repairs what routing takes, with extracted parasitics.

Hold is repaired in three passes. In clean-1 the first three passes (1,340 iterations) took the shortfall against the
margin from 5,514 to 99 ps. The fourth added 3,851 buffers for 4 ps more, and a fifth had begun, well past
``-max_iterations``, when the run was stopped. One endpoint at -9.5 ps did not move in any pass (:doc:`clean1`).

The repair runs a second round once the touched nets are routed. In trial scan-2b setup read +27.0 ps after detailed
placement and -82.0 ps once those nets were routed, where a net of an ingress input's hold chain went from 1.0 to
5.1 fF (:doc:`clean1`).

The incremental repair with global-route parasitics is skipped. Cts-1 had already repaired both corners after the clock
trees (setup +0.6 ps), and in grt-3 that repair reached 18,000 of 101,000 nets in 20 minutes and was stopped
(:doc:`route`).

Detailed routing
----------------

Detailed routing stops after 8 passes. Route-1's first passes took 30 to 40 minutes each, and the stage has to end
within a working session even where it has not converged. What is left is listed from ``5_route_drc.rpt``.

ECO stage
---------

Eco-2, on clean-2's routed database, lost the router's patches to an extraction in the stage's own session, so the
extraction now runs in a child session (:doc:`clean2`). Eco-4, on clean-4's database, moved clock gates in legalization
and sent their clock nets back to the router, which stalled at 141 spacing markers. Cells are now locked except new and
resized ones, and only the changed nets are routed again (:doc:`clean4`).

An extraction rewrites every wire of the database it reads and drops the router's patches. In eco-2, clean-2's net
``_001679_`` went from 57 wire codes with 2 patches to 29 with none, detailed routing then counted 1,411,306 markers at
40% of its first pass, and once every wire was routed again 22 M2 shapes were missing from the GDS and the deck found
27,218 V1.M2.EN.2 markers (:doc:`clean2`).

Slew is repaired first, because long scan connections break Liberty's transition limit at SS after routing. Leaving it
out (``PRU_ECO_SLEW=0``) kept route-2's rerouting to 2,346 nets against 17,797 (:doc:`route2`). In clean-7 the new hold
buffers left five clock-gate test-enable pins of the cell queue 0.8 to 2.2 ps over the 320 ps limit at FF, behind a
BUFx24 over 58 clones that ``repair_design`` reported and left alone, and the sign-off's electrical check failed them.
The stage reads slew again after the hold repair and splits such a net with a BUFx12f of its own (:doc:`clean7`).

A cell left in place sends only its changed nets to the router. In a dry run on clean-4's database, sending every net
of a touched cell sent seven clock nets, an SRAM's among them, back to the router (:doc:`clean4`). DRT-1231 stopped the
ECO's detailed routing on an ``SI`` pin beside new hold buffers in eco-3, and on the ``SE`` pin of
``u_link.g_cluster[1].u_cluster_rx.u_write.g_entry[3].u_entry.q[5]`` in eco-4, clean-6, clean-13 and clean-14. In
clean-13 the router, reading the route stage's clean wires again, counted 130 spacing markers on nets with the tree's
double-spacing rule in its first pass (113 to a rail at 0.018 to 0.027 um, at or over the LEF's 0.018 and under the
rule's 0.036), which ``PRU_ECO_FREE_NDR`` addresses (:doc:`clean11`).

Clean-14's ECO stage read setup -7.46 ps and hold -2.13 ps after its routing. On that database the final stage's pass
of four swaps to SLVT on a clock-gate enable chain and the hold path's launching flop to RVT gave +9.72 and +3.36 ps.
The ECO stage swaps flavors first since then (:doc:`eco_order`).

Parasitics and net names
------------------------

No net may share its name with an instance. In clean-11 the nets ``rx_trunk1_column`` and ``rx_trunk2_column``, named
like their drivers, lost 574 nodes when the ECO stage read the parasitics (STA-1652), because the reader took each node
``NET:N`` for a pin of the instance of that name (:doc:`clean11`).
