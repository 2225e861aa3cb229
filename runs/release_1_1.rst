Release 1.1
===========

Release 1.1 of CARPO-MD is commit ``e23f149``, built by one ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout at ``THREADS=8`` (run record
"make signoff from a clean checkout", release candidate 1.1). Its sign-off
runs were the release runs themselves:

.. code-block:: text

   SIGNOFF PASS md_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS carpo_md: 30 passed; not applicable: lock, frozen, antenna, rebuilt
   FLAT TIMING PASS SS (0 failed, 0 open)
   FLAT TIMING PASS FF (0 failed, 0 open)
   14 passed, 0 failed

Sign-off's lock check is not applicable in a clone in a cache folder, which
has no locked limits beside it; ``signoff lock`` in the working copy passes
on the same limits files. The hand-off views are those that ``make handoff``
wrote in that run (README, table of hand-off views). The crossing reports,
the divider alignment tables and the top's pin order in runs/reports were
written by the same run, and the report excerpts and routed pictures come
from its build folder. The placed pictures and the IR drop maps in
runs/pictures were made from the same build folder afterwards (``make
pictures pictures-ir``); the engine's placed picture came out unchanged.

What changed since release 1.0
------------------------------

- Engine clock: the clock gate is copied to each cluster of at most 16
  gated registers before the tree, and the tree is built on the clock
  port's net alone (run record "clk_core sink spread", attempt 2).
- Top clock: the floor takes SRAM leaves and the divider's count and hold
  flops, 70 ps under ``clk_qtr``'s mean; two BUFx12 on each side of the
  engines' trunk (same record).
- Top ECO: drivers of nets over 90% of the slew limit sized on extracted
  wires (run record "Top ECO for slew on extracted wires").
- The RTL is unchanged (frozen at ``440e073``).

Closed
------

- Every own target that release 1.0 left open: the spread of all
  ``clk_core`` sinks is 66.1 ps at SS and 49.7 ps at FF against 80 (was
  184.8 and 117.9), and signoff/pending is empty.
- Both levels rebuilt from committed files alone, ECOs included, to GDS, and
  signed off under the release bars; every figure equals the development
  build's.
- Every own check passed in the same run: flat timing at SS and FF with
  nothing open, scan flush through all 20 chains of the top and the 4 of the
  engine, SLVT share and utilization, floorplan and scan targets,
  four-state power-up, divider alignment on the RTL and on the final
  netlist, latency at 2, 4 and 6 lanes and at the rated input, each with its
  fault case.

Open
----

- The top's Liberty views carry no arcs on the ``clk_half`` and ``clk_qtr``
  ports (CARPO-MD integration notes, Hand-off views).
- Bench weaknesses: the mutants that change nothing the interface specifies
  (run record "Testbench, mutants and the launch-edge fault").
- Hold at FF is +2.5 ps at the top and flat, from the memory arbiter's
  ``line_ce`` register to the line-buffer SRAM's ``ce_in``, whose view is
  typical only, so the figure is an estimate.
- Not run: gate-level simulation with delays, chip-level timing with the
  hand-off views, and test pattern generation.

Figures
-------

The targets table of the README holds every figure of this release with the
run that made it. The main ones, all from the release run:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup / hold, engine alone
     - +6.8 / +31.3 ps at SS, +7.3 ps hold at FF
   * - setup / hold, top with engine views
     - +147.1 ps at SS; hold +2.5 ps at FF (func and shift)
   * - flat setup / hold
     - +8.5 ps at SS; +17.1 ps SS, +2.5 ps FF
   * - insertion, flat, SS
     - ``clk_core`` 335.8, ``clk_half`` 290.7, ``clk_qtr`` 360.7 ps
   * - spread of all sinks, flat, SS / FF
     - ``clk_core`` 66.1 / 49.7, ``clk_half`` 8.3 / 7.0, ``clk_qtr``
       12.0 / 13.3 ps
   * - worst crossing skew, SS / FF
     - 63.7 / 42.5 ps over 2,885 register pairs
   * - throughput
     - 11,242 core cycles per CTU on the workload (4K120), 18,148 at the
       most bins (4K60)
   * - latency
     - 30 core cycles against 32
   * - power at TT
     - 65.8 mW
   * - IR drop, engine / top
     - 0.86% VDD, 1.05% VSS / 0.39% VDD, 0.42% VSS
   * - die area
     - 35,831.8 um2 against the goal of 36,760
