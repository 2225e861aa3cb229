md_engine clock tree, routing and first full sign-off
=====================================================

The engine went from placement to a routed database and GDS with the
project's back-end stages (``make engine-cts engine-route engine-final``), and
then through one whole ``signoff run signoff/md_engine.toml``.

Clock tree. RVT buffers gave about 350 ps of insertion at SS and LVT about
290 ps, so the tree uses SLVT BUFx12 with the clock wires estimated on M5.
The SRAM clock pins are taken off the net before the tree is built and hung
afterwards on a copy of the nearest leaf buffer, fed from the same parent: an
SRAM clock pin loads like about 30 flops, and straight on a leaf it overloaded
it. 670 hold misses before the tree were mended by 686 hold buffers.

Routing. The first detailed route stalled at 48 violations:

::

  [INFO DRT-0195] Start 8th stubborn tiles iteration.
      Completing 20% with 48 violations.

The M6 supply straps ended 25 nm from the M6 signal pins on the west and east
edges. A step before global route now pulls the straps and their supply pins
back 0.3 um from both core edges, and the next route came out with no
violation. Global route had no overflow (33.9% of capacity used).

.. list-table:: Sign-off figures of the routed engine (build/backend/so_full)
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - setup slack, func
     - +2.1 ps
     - +317.8 ps
   * - hold slack, func
     - +36.5 ps
     - +5.5 ps
   * - clock arrival (mean, from the clock pin)
     - 229 ps
     - 141 ps
   * - clock skew, port-register skew
     - 45.7 ps, 19.9 ps
     -
   * - clock slew at TT
     - 18.3 ps (limit 60)
     -

Other figures: 22,234 placed cells, 3,012 um2 of cells, 70.6% of the core,
no router violation, no DRC violation beyond the 12,611 markers of the rule
classes that every stock ASAP7 block shows, LVS traced, static IR drop 0.74%
(limit 1.5%, SRAM power as the specification gives it, so an estimate),
11.8 mW. Equivalence, gate simulation, crossings, coverage (94.8% lines and
92.2% branches at this level) and mutants pass.

The run's verdict was SIGNOFF FAIL on three checks: ``structure`` (the
candidate bits that only the top reads and the record bits that are zero by
the layout, now listed under ``[[allow]]`` with their reasons; a rerun of
``--only structure`` passes), ``electrical`` (7 pins over the 320 ps slew limit,
worst 367 ps on an INVx1 driving an 83 um net; ``scan_out[0]`` and
``scan_out[2]`` without a port buffer, because the chains are stitched after
the port buffers are placed) and ``record`` (no row in runs/signoff.csv yet).
The last two are listed in signoff/pending. The setup slack at SS is thin
(+2.1 ps); flat timing inside the top may read a few ps worse.
