Runs
====

Every run below was made with ``make place`` at six threads, with the RTL of the commit named and the flow scripts as they
were then (place-3's flow is the one committed in ``1d84e57``). WNS and TNS are setup at SS in the
``func`` mode with ideal clocks, 5% derates (10% on the SRAMs), uncertainty and placement parasitics. Hold is the same
session's hold slack, before any clock tree. No run has reached global routing, so overflow and DRC counts do not exist
yet.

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
