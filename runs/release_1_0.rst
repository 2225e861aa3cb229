Release 1.0
===========

Release 1.0 of CARPO-MD is commit ``44a3139``, built by one ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout (run record "make signoff from
a clean checkout"). Its sign-off runs were the release runs themselves:

.. code-block:: text

   SIGNOFF PASS md_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS carpo_md: 30 passed; not applicable: lock, frozen, antenna, rebuilt

The hand-off views are those that ``make handoff`` wrote in that run (README,
table of hand-off views). The crossing reports, the divider alignment tables
and the top's pin order in runs/reports were written by the same run.

Closed
------

- Both levels rebuilt from committed files alone, ECOs included, to GDS, and
  signed off under the release bars.
- Every own check passed in the same run: flat timing at SS and FF (with one
  open finding, below), scan flush through all 20 chains, SLVT share and
  utilization, floorplan and scan targets, four-state power-up, divider
  alignment on the RTL and on the final netlist, latency at 2, 4 and 6 lanes
  and at the rated input, each with its fault case.
- The engine's scan target restated from its built size and met; the die
  area goal met; the throughput rating measured.

Open
----

- ``flat_timing/spread_clk_core``: 184.8 ps at SS against 80 (run record
  "clk_core sink spread"). One attempt was built and reverted, and two more
  are owed. The block is therefore not signed off in full.
- The top's Liberty views carry no arcs on the ``clk_half`` and ``clk_qtr``
  ports (CARPO-MD integration notes, Hand-off views).
- Bench weaknesses: the mutants that change nothing the interface specifies
  (run record "Testbench, mutants and the launch-edge fault").

Figures
-------

The targets table of the README holds every figure of this release with the
run that made it. The main ones, all from the release run:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup / hold, engine alone
     - +2.2 / +35.8 ps at SS, +5.6 ps hold at FF
   * - setup / hold, top with engine views
     - +89.5 ps at SS; hold +5.2 ps FF (func), +4.1 ps FF (shift)
   * - flat setup / hold
     - +2.2 ps at SS; +18.1 ps SS, +5.2 ps FF
   * - insertion, flat, SS
     - ``clk_core`` 346.4, ``clk_half`` 292.8, ``clk_qtr`` 354.8 ps
   * - worst crossing skew, SS / FF
     - 56.6 / 41.5 ps over 2,885 register pairs
   * - throughput
     - 11,242 core cycles per CTU on the workload (4K120), 18,148 at the
       most bins (4K60)
   * - latency
     - 30 core cycles against 32
   * - power at TT
     - 65.4 mW
   * - die area
     - 35,831.8 um2 against the goal of 36,760
