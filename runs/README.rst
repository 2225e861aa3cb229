Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2, std cells)
     - record
   * - engine, first placement
     - detailed placement
     - -184
     - -20,083
     - 64 misses (no tree)
     - not routed
     - not routed
     - 3,540 (68.3%)
     - engine_place.rst
   * - engine, configuration registered (``make engine-place``, b232294)
     - detailed placement
     - +83
     - 0
     - 64 misses (no tree)
     - not routed
     - not routed
     - 2,881 (68%)
     - engine_place.rst
   * - top (``make top-place``, b232294)
     - detailed placement
     - +35
     - 0
     - 0
     - not routed
     - not routed
     - 2,009 own, 52.9% flattened
     - top_place.rst

   * - engine routed (``make engine-final``, 50b49a6), full sign-off
     - GDS
     - +2.1 (SS)
     - 0
     - +36.5 SS, +5.5 FF
     - 0
     - 0 (12,611 stock markers)
     - 3,012 (70.6%)
     - engine_route.rst

   * - top clock tree and routing, first pass (b3f7173)
     - detailed route stopped
     - +1.1 (SS, after the tree)
     - 0
     - +37 SS, +10 FF
     - 129
     - 8 route violations when stopped
     - 2,009 own
     - top_route.rst

Other records: synthesis_lanes.rst (cell counts and the choice of LANES),
bench_and_mutants.rst (bench, coverage, mutants and the launch-edge fault).
