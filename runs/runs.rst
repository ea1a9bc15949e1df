Runs
====

Runs place-1 to place-3 were made with ``make place`` at six threads, place-4 and cts-1 at eight, route-1 and grt-7 at
seven up to global routing (route-1's detailed routing at ten), with the RTL of the commit named and the flow scripts as
they were then (place-3's flow is the one committed in ``1d84e57``, cts-1's in ``8ab40cb``, route-1's in ``11abfcf``;
grt-7 is that flow with the centre macros beside the middle channel, as committed after it). WNS and TNS are setup at SS
in the ``func`` mode, 5% derates (10% on the SRAMs), uncertainty and placement parasitics, with ideal clocks up to
placement and propagated after the clock trees; route-1 and grt-7 also give them with global-route parasitics. Hold is
the same session's hold slack. Global routing and the trials that led to it are in :doc:`route` and :doc:`route1`.
Route-1's detailed routing was stopped; route-2 carried grt-7's database through detailed routing (at ten threads,
flow of ``060ba57``), the final stage and a whole sign-off run (:doc:`route2`). Its WNS, TNS and hold are the sign-off's,
with extracted parasitics, and its DRC column is the router's count. Clean-1, route-3 and scan-2 came after
route-2 (:doc:`clean1`): each reached global routing and the repair ahead of detailed routing with the flow of the
commit named, at seven threads up to global routing except route-3's clock trees (four). Clean-2 is ``make signoff``
from a clean clone of ``c0ba0ea`` at seven threads up to global routing and ten from the repair ahead of detailed
routing on, with the sign-off's figures; eco-2 took clean-2's routed database through the ECO stage of ``45aa49a``
(ten threads) and a sign-off run, eco-3 through that of ``6909db6``; trial U4 ran the clock-tree changes of ``6760e72`` on scan-2's placed database at four threads
(:doc:`clean2`). Clean-3 and clean-4 are ``make signoff`` from clean clones of ``e505172`` and ``f5748a6`` beside the
locked targets, at the same thread counts (:doc:`clean4`); trials V1 to V12 ran the clock-tree stage alone at four
threads, V2 and V8 also global routing, and V8 the repair ahead of detailed routing (:doc:`clock_trials`,
:doc:`clean4`). Clean-5 and clean-6 are ``make signoff`` from clean clones of ``605d437`` and ``81ce0a9`` beside the
locked targets at the same thread counts, clean-6 with the ECO stage in the flow; clean-5 was stopped in the repair
ahead of detailed routing. Clean-6b took clean-6's routed database through the final stage of the same commit without
the ECO stage (``PRU_ECO=0``) and a sign-off run at four jobs. Trials V13 and V14 ran the clock-tree stage, global
routing and the repair ahead of detailed routing on clean-4's placed database at four threads, V15 the clock-tree stage
alone (:doc:`clean6`). Clean-7 is ``make signoff`` from a clean clone of ``472e679`` beside the locked targets at the
same thread counts; clean-8 is ``make signoff`` in clean-7's clone brought to ``dfd869c``, which ran the flow again
from the ECO stage on clean-7's routed database, then the whole sign-off and the own checks. Trial V16 ran the
clock-tree stage of ``472e679`` with a capture-leaf trim on clean-4's placed database at four threads and was stopped
(:doc:`clean7`). Trials W1 and W2 ran the clock-tree stage, global routing and the repair ahead of detailed routing on
clean-7's placed database at four threads, W1 with the ``core_clk`` changes of ``e49304c`` alone (stopped in the
repair), W2 with the whole commit; W3 ran the clock-tree stage of ``8adb494`` alone on the same database.
Clean-9 is ``make signoff`` from a clean clone of ``050f850`` beside the locked targets at the same thread counts as
clean-7; clean-10, from a clean clone of ``e49304c``, was stopped at detailed routing when ``8adb494`` followed;
clean-11, from a clean clone of ``8adb494``, was stopped in its ECO stage once its parasitics were seen to drop the
nodes of two forwarded-clock nets; clean-12, from a clean clone of ``affae18``, was cut off by the machine's shutdown in
its ECO stage's detailed routing, and clean-13 is ``make signoff`` from a clean clone of ``affae18`` on a new machine
(:doc:`clean11`). Clean-14 is ``make signoff`` in a clean clone of ``f466269`` whose build started from clean-13's
synthesis, floorplan and placement; its final stage and sign-off ran again at ``1d72eec`` (:doc:`clean14`). Eco-5 ran
the ECO stage of ``6a057ed`` on clean-14's route-stage database at four threads, without routing, and eco-6 the ECO
stage of ``ed0ba9a`` with ``PRU_ECO_FREE_NDR=1`` on the same database at eight threads (:doc:`eco_order`). Rel-1,
release 1.0's run of record, is ``make signoff`` from an empty build folder in a clean clone of ``c02b4ee`` beside the
locked targets at the same thread counts as clean-7 (:doc:`rel1`). Grt-8 ran the route stage of ``c02b4ee`` with a
data net derate in the repair on rel-1's global-route database (:doc:`route_loss`). Rel-1.1, release 1.1's run of
record, is ``make final`` from an empty build folder in a clean clone of ``cf27996`` up to detailed routing, the ECO
and final stages again in the same clone at ``35df49c`` and ``b152593``, and ``make signoff`` there at ``b152593``
beside the locked targets, at the same thread counts as clean-7 (:doc:`rel1_1`). Rel-1.2, release 1.2's run of
record, is ``make final`` from an empty build folder in a clean clone of ``e5876cb``, the final stage again in the same
clone at ``e47581e``, and ``make signoff`` there at ``e47581e`` beside the locked targets, at the same thread counts
(:doc:`rel1_2`). The flow
settings that these runs chose, and the figures behind each, are gathered by stage in :doc:`flow_notes`.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - std-cell area (um2)
     - record
   * - place-1
     - ``10dcef7``
     - detailed placement
     - -472.3
     - -69,736
     - -82.7
     - not routed
     - not routed
     - 9,634 (synthesis)
     - :doc:`place`
   * - place-2
     - ``33fe1a9``
     - detailed placement
     - -274.6
     - -914
     - -83.7
     - not routed
     - not routed
     - about 9,650
     - :doc:`place`
   * - place-3
     - ``37218f9``
     - detailed placement
     - +2.7
     - 0
     - -125.2
     - not routed
     - not routed
     - 9,677 (synthesis), 53.4% utilization placed
     - :doc:`place`
   * - place-4
     - ``0306ff4``
     - detailed placement, timing at SS and FF
     - -8.6
     - -67
     - -129.2
     - not routed
     - not routed
     - 53.4% utilization placed
     - :doc:`route`
   * - cts-1
     - ``0306ff4``
     - clock trees and repair at SS and FF
     - +0.6
     - 0
     - -73.4
     - 24 after 30 passes (grt-3)
     - not routed
     - 97,126 cells, SLVT 4.2%
     - :doc:`route`, :doc:`clock_trials`
   * - route-1
     - ``0306ff4``
     - detailed routing stopped in its fourth pass (16,244 violations after the third)
     - -94.1 (global route, after repair)
     - -447
     - -13.2 (FF, global route)
     - 0 after 21 passes
     - not finished
     - 97,165 cells after the trees, SLVT 9.0%
     - :doc:`route1`
   * - grt-7
     - ``0306ff4``
     - repair ahead of detailed routing; detailed routing stopped in its first pass
     - +0.04 (global route, after repair; -97.9 before)
     - 0
     - -5.9 (FF, global route)
     - 0 after about 10 passes
     - not routed
     - 53.7% utilization placed
     - :doc:`route1`
   * - route-2
     - ``0306ff4``
     - routed, GDS, whole sign-off run
     - -78.0 (extracted)
     - -1,943
     - -12.1 (FF, extracted)
     - 0 (grt-7)
     - 2 (router); deck: 272 M6.W.2 and 37 V7.M7.EN.1 markers
     - 98,872 cells, 14,628 um2, 56.4% utilization, SLVT 8.8%
     - :doc:`route2`
   * - clean-1
     - ``0306ff4``
     - ``make signoff`` from a clean clone of ``129bb13``; stopped in the hold repair ahead of detailed routing
     - +29.1 (global route, after setup repair; -57.3 before)
     - not read
     - -9.5 (FF, global route, repair stopped)
     - 0
     - not routed
     - not read
     - :doc:`clean1`
   * - route-3
     - ``0306ff4``
     - rx-1's clock trees, repair of ``e10d6cd``; stopped in the hold repair
     - +31.0 (global route, after setup repair; -61.9 before)
     - not read
     - -15.0 (FF, global route, repair stopped)
     - 0
     - not routed
     - not read
     - :doc:`clean1`
   * - scan-2
     - ``0306ff4``
     - scan chains per clock net (``ef26f9f``), global routing and the repair run alone (scan-2b, 5 ps hold margin: -82.0; scan-2c, the repair's second round: -9.7, TNS -12.3, hold +12.8)
     - -80.5 (global route, after the whole repair; +27.0 after its setup step)
     - -1,170
     - -10.6 (FF, global route)
     - 0, 1,205,714 um of wire
     - not routed
     - not read
     - :doc:`clean1`
   * - clean-2
     - ``0306ff4``
     - ``make signoff`` from a clean clone of ``c0ba0ea``: routed, GDS, whole sign-off run, own checks
     - -33.1 (extracted)
     - -96.9
     - -9.9 (FF, extracted)
     - 0, 1,205,714 um
     - 2 (router); deck: none judged
     - 93,822 cells, 13,990 um2, SLVT 10.0%
     - :doc:`clean2`
   * - eco-2
     - ``0306ff4``
     - clean-2's routed database through the ECO stage of ``45aa49a`` (every wire routed again), final stage, GDS, whole sign-off run
     - +6.4 (extracted; -47.2 before in the stage's own session)
     - 0
     - -1.5 (FF, extracted, one endpoint)
     - 0 (clean-2)
     - 2 (router); sign-off: 30,130 M2 minimum-area and other routing violations, 29,125 deck markers, 22 M2 shapes missing from the GDS, all from patches that the stage's extraction dropped
     - not read
     - :doc:`clean2`
   * - U4
     - ``0306ff4``
     - clock trees of ``6760e72`` and the repair ahead of detailed routing, on scan-2's placed database
     - +30.2 (global route, after repair; -35.6 before)
     - 0
     - +4.2 (FF, global route)
     - 0, 1,203,015 um
     - not routed
     - not read
     - :doc:`clean2`
   * - eco-3
     - ``0306ff4``
     - clean-2's routed database through the ECO stage of ``6909db6`` (child-session extraction, touched nets routed again); stopped by ``DRT-1231`` in the third pass of detailed routing
     - -47.2 before (the stage's own session)
     - not read
     - -10.6 before (FF)
     - 0 (clean-2)
     - 2,308 after the first pass, 959 after the second
     - not read
     - :doc:`clean2`
   * - V2
     - ``0306ff4``
     - scripted core_clk distribution, clock-tree stage on clean-2's placed database
     - -21.5 (placement)
     - not read
     - -22.0 (placement)
     - not routed; core_clk 267.7 to 359.0 ps at SS with global routes
     - not routed
     - not read
     - :doc:`clock_trials`
   * - V8
     - ``0306ff4``
     - as V2 with region and leaf sizing, groups clear of macros, SRAM leaves; clock-tree stage and the repair ahead of detailed routing
     - +13.8 (global route, after repair)
     - 0
     - +10.5 (global route)
     - 0; core_clk 269.9 to 334.4 ps at SS with global routes
     - not routed
     - not read
     - :doc:`clock_trials`
   * - clean-3
     - ``0306ff4``
     - ``make signoff`` from a clean clone of ``e505172`` beside the locked targets: routed, GDS, whole sign-off run, own checks
     - +4.3 (extracted)
     - 0
     - -5.2 (FF, extracted)
     - 0
     - 2 (router); deck: none judged
     - 93,548 cells, 13,985 um2
     - :doc:`clean4`
   * - clean-4
     - ``0306ff4``
     - ``make signoff`` from a clean clone of ``f5748a6`` beside the locked targets: routed, GDS, whole sign-off run, own checks (run of record)
     - +0.4 (extracted)
     - 0
     - -21.4 (FF, extracted)
     - 0, 1,196,769 um
     - 0 (router); deck: none judged
     - 88,989 cells, 13,693 um2, SLVT 7.8%
     - :doc:`clean4`
   * - V12
     - ``0306ff4``
     - clock-tree stage of ``edb871e`` on clean-2's placed database
     - +0.4 (placement)
     - not read
     - +4.7 (placement)
     - not routed; all core_clk sinks 267.3 to 333.4 ps at SS with global routes
     - not routed
     - not read
     - :doc:`clean4`
   * - eco-4
     - ``0306ff4``
     - clean-4's routed database through the ECO stage of ``edb871e``: DRT-1231 in the first routing, wires removed and routed again; ended with 141 violations, final stage not run
     - +0.11 (extracted, the stage's view; +0.38 before)
     - not read
     - -8.06 (FF, the stage's view; -22.59 before)
     - 0 (clean-4)
     - 141 (router)
     - not read
     - :doc:`clean4`
   * - V13
     - ``0306ff4``
     - clock-tree stage, global routing and part of the repair of ``605d437`` on clean-4's placed database (stopped)
     - -47.2 (global route, before repair)
     - not read
     - -4.9 (global route, before repair)
     - 0; core_clk sinks 255.2 to 326.9 ps at SS, 71.7 ps wide
     - not routed
     - not read
     - :doc:`clean6`
   * - V14
     - ``0306ff4``
     - as V13 with core_clk's tree sized at M5's wire resistance (``545efd2``), through the repair ahead of detailed routing
     - +30.1 (global route, after repair)
     - not read
     - +15.0 (global route, after repair)
     - 0; core_clk sinks 270.7 to 335.2 ps at SS, 64.5 ps wide
     - not routed
     - not read
     - :doc:`clean6`
   * - clean-5
     - ``0306ff4``
     - ``make signoff`` from a clean clone of ``605d437`` beside the locked targets, hold margin 25 ps at global route; stopped in the hold repair ahead of detailed routing after 16,123 buffers
     - -47.2 (global route, before repair)
     - not read
     - +11.8 held against the 25 ps margin (global route)
     - 0
     - not routed
     - +2.9% in hold buffers when stopped
     - :doc:`clean6`
   * - clean-6
     - ``0306ff4``
     - ``make signoff`` from a clean clone of ``81ce0a9`` beside the locked targets, ECO stage in the flow: routed, GDS, whole sign-off run, own checks (run of record)
     - +12.4 (extracted)
     - 0
     - +1.2 (FF, extracted)
     - 0
     - 0 (router, route stage); 165 (router, ECO stage; sign-off ``routing`` passes); deck: none judged
     - 87,606 cells, 13,599 um2, SLVT 8.1%
     - :doc:`clean6`
   * - clean-6b
     - ``0306ff4``
     - clean-6's routed database, final stage of ``81ce0a9`` with ``PRU_ECO=0``, whole sign-off run
     - not read
     - not read
     - -4.1 (FF, extracted)
     - 0
     - 0 (router)
     - not read
     - :doc:`clean6`
   * - V15
     - ``0306ff4``
     - clock-tree stage of ``a8de4cd`` (the builder's dummy loads removed from the forwarded-clock trees) on clean-4's placed database
     - not read
     - not read
     - not read
     - not routed; worst rx_fclk3 clock-pin slew 40.1 ps at SS with placement parasitics (V14: 85.3)
     - not routed
     - not read
     - :doc:`clean6`
   * - clean-7
     - ``0306ff4``
     - ``make signoff`` from a clean clone of ``472e679`` beside the locked targets, ECO stage in the flow: routed, GDS, whole sign-off run, own checks
     - +7.2 (extracted)
     - 0
     - +0.96 (FF, extracted)
     - 0
     - 0 (router, route stage and ECO stage); deck: none judged
     - 88,286 cells, 13,643 um2, SLVT 8.0%
     - :doc:`clean7`
   * - V16
     - ``0306ff4``
     - clock-tree stage of ``472e679`` with capture leaves trimmed toward their cluster's median, on clean-4's placed database; stopped after the trim
     - not read
     - not read
     - not read
     - not routed; capture-leaf means oscillated (cluster 2: 7.3, 19.5, 6.8, 18.5 and 13.9 ps wide)
     - not routed
     - not read
     - :doc:`clean7`
   * - clean-8
     - ``0306ff4``
     - ``make signoff`` in clean-7's clone brought to ``dfd869c``: the ECO stage and later again on clean-7's routed database, whole sign-off run, own checks (run of record)
     - +7.5 (extracted)
     - 0
     - +1.0 (FF, extracted)
     - 0
     - 0 (router, route stage and ECO stage); deck: none judged
     - 88,287 cells, 13,643 um2, SLVT 8.0%
     - :doc:`clean7`
   * - W1
     - ``0306ff4``
     - clock-tree stage and global routing of ``e49304c`` without its forwarded-clock change, on clean-7's placed database; stopped in the repair ahead of detailed routing
     - -56.0 (global routes, before repair)
     - -1,861
     - -4.1 (global routes, before repair)
     - 0
     - not routed
     - not read
     - :doc:`clean11`
   * - W2
     - ``0306ff4``
     - clock-tree stage of ``e49304c``, global routing and the repair ahead of detailed routing on clean-7's placed database; stopped at detailed routing
     - -56.0 before repair, +30.3 after it (global routes)
     - -1,841 before repair
     - +14.9 after the repair (global routes; -4.0 after its first hold pass)
     - 0
     - not routed
     - not read
     - :doc:`clean11`
   * - clean-9
     - ``0306ff4``
     - ``make signoff`` from a clean clone of ``050f850`` beside the locked targets, the whole flow with the ECO stage, whole sign-off run, own checks
     - +7.5 (extracted)
     - 0
     - +1.0 (FF, extracted)
     - 0
     - 0 (router, route stage and ECO stage); deck: none judged
     - 88,287 cells, 13,643 um2, SLVT 8.0%
     - :doc:`clean11`
   * - W3
     - ``0306ff4``
     - clock-tree stage of ``8adb494`` alone on clean-7's placed database; stopped after the stage
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - :doc:`clean11`
   * - clean-10
     - ``0306ff4``
     - ``make signoff`` from a clean clone of ``e49304c``; stopped at the start of detailed routing when ``8adb494`` followed (the same database as trial W2 up to there)
     - +30.3 (global routes, after repair)
     - 0
     - +14.9 (global routes, after repair)
     - 0
     - not routed
     - not read
     - :doc:`clean11`
   * - clean-11
     - ``0306ff4``
     - ``make signoff`` from a clean clone of ``8adb494``; routed, stopped in the ECO stage's detailed routing (parasitics of two nets broken, design review CL-16)
     - -2.9 (SS, ECO stage's reading before repair)
     - -4.5
     - +0.8 (FF, same)
     - 0
     - 0 (router, route stage); ECO stage stopped at 132
     - not read
     - :doc:`clean11`
   * - clean-12
     - ``0306ff4``
     - ``make signoff`` from a clean clone of ``affae18``; routed, cut off by the machine's shutdown in the ECO stage's detailed routing
     - -2.9 (SS, ECO stage's reading before repair)
     - not read
     - +0.8 (FF, same)
     - 0
     - 0 (router, route stage); ECO stage cut off at 132
     - not read
     - :doc:`clean11`
   * - clean-13
     - ``0306ff4``
     - ``make signoff`` from a clean clone of ``affae18`` beside the locked targets, the whole flow with the ECO stage, sign-off, own checks; own clock report PASS (``core_clk`` skew 47.6 ps at SS), capture report FAIL at SS (clusters 1 and 2 at 213.0 and 210.2 ps)
     - +6.2 (extracted)
     - 0
     - +3.1 (FF, extracted)
     - 0
     - 0 (router, route stage); 132 (router, ECO stage); sign-off ``routing`` and ``lvs`` pass
     - 13,645
     - :doc:`clean11`
   * - clean-14 (ECO result)
     - ``0306ff4``
     - ``make signoff`` in a clean clone of ``f466269`` beside the locked targets, from the clock-tree stage on clean-13's placement; routed with the ECO stage; sign-off stopped once ``slack`` failed (17 checks reported)
     - -7.5 (extracted)
     - -25.6 (ECO stage's reading)
     - -2.1 (FF, extracted)
     - 0
     - 0 (router, route stage); 148 (router, ECO stage); sign-off ``lvs`` pass
     - 13,645
     - :doc:`clean14`
   * - clean-14
     - ``0306ff4``
     - the same clone at ``1d72eec``: final stage again with the threshold-voltage pass (six swaps), sign-off, own checks; capture report PASS at both corners, clock report PASS
     - +9.7 (extracted)
     - 0
     - +2.3 (FF, extracted)
     - 0
     - 0 (router, route stage); 148 (router, ECO stage); sign-off ``routing``, ``drc`` and ``lvs`` pass
     - 13,646
     - :doc:`clean14`

   * - eco-5
     - ``0306ff4``
     - ECO stage of ``6a057ed`` on clean-14's route-stage database, swaps first, no routing; read again in a new session
     - +7.3 (flow's extraction)
     - 0
     - +5.0 (FF, flow's extraction)
     - 0
     - none routed
     - 
     - :doc:`eco_order`
   * - eco-6
     - ``0306ff4``
     - ECO stage of ``ed0ba9a`` with ``PRU_ECO_FREE_NDR=1`` on clean-14's route-stage database
     - -7.5 (flow's extraction)
     - 
     - -2.1 (FF, flow's extraction)
     - 0
     - 0 (router, ECO stage)
     - 
     - :doc:`eco_order`
   * - rel-1
     - ``0306ff4``
     - ``make signoff`` from an empty build folder in a clean clone of ``c02b4ee`` beside the locked targets: release
       1.0's run of record; SIGNOFF PASS, every own check passing
     - +7.3 (extracted)
     - 0
     - +2.3 (FF, extracted)
     - 0
     - 0 (router, route stage; the ECO stage routed nothing); sign-off ``routing``, ``drc`` and ``lvs`` pass
     - 13,644
     - :doc:`rel1`
   * - grt-8
     - ``0306ff4``
     - route stage of ``c02b4ee`` on rel-1's global-route database with a late data net derate of 1.15 in the repair
       ahead of detailed routing, at ten threads; extracted and read in a new session
     - +25.0 (flow's extraction)
     - 0
     - +1.0 (FF, flow's extraction)
     - 0
     - 0 (router, route stage)
     - 
     - :doc:`route_loss`
   * - rel-1.1
     - ``6f0588c``
     - new layout of release 1.1: ``make final`` of ``cf27996`` to detailed routing, ECO and final stages of
       ``35df49c`` and ``b152593`` on its route-stage database, ``make signoff`` at ``b152593`` beside the locked
       targets: release 1.1's run of record; SIGNOFF PASS, every own check passing
     - +13.9 (extracted)
     - 0
     - +4.7 (FF, extracted)
     - 0
     - 0 (router, ECO stage's routed repair); sign-off ``routing``, ``drc`` and ``lvs`` pass
     - 13,575
     - :doc:`rel1_1`
   * - rel-1.2
     - ``e5876cb``
     - new layout of release 1.2: ``make final`` of ``e5876cb`` to the final database, final stage of ``e47581e`` again
       in the same clone, ``make signoff`` at ``e47581e`` beside the locked targets: release 1.2's run of record;
       SIGNOFF PASS, every own check passing
     - +6.3 (extracted)
     - 0
     - +5.0 (FF, extracted)
     - 0
     - 0 (router, ECO stage's routed repair); sign-off ``routing``, ``drc`` and ``lvs`` pass
     - 13,633
     - :doc:`rel1_2`
