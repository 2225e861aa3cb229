md_engine ECO for slew and scan-out port buffers
================================================

The routed engine passed its full sign-off except for two electrical items.
Seven pins at SS were over the 320 ps slew limit, and ``scan_out[0]`` and
``scan_out[2]`` were driven straight by the last flop of their chain, which
also feeds logic. We fixed both with a script on a copy of the routed
database (``make engine-eco``, script flow/md_engine/eco.tcl), written to
build/md_engine_eco so that the engine's own results stay as the top reads
them.

Cause
-----

The seven pins lie on three nets. repair_design ran on global-route
parasitics with no slew margin, and the routed wires came out longer:

::

  _36271_/C                             320.00  366.78  -46.78 (VIOLATED)
  _36270_/Y                             320.00  355.56  -35.56 (VIOLATED)
  _33959_/A2                            320.00  333.84  -13.84 (VIOLATED)
  _33957_/Y                             320.00  321.92   -1.92 (VIOLATED)
  _23440_/B                             320.00  320.66   -0.66 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - loads
     - wire
     - fix
   * - ``_16194_``
     - INVx1 (``_36270_``)
     - 1
     - 22.0 fF, about 83 um
     - BUFx4 halfway along the net
   * - ``_14423_``
     - OAI21x1 (``_33957_``)
     - 1
     - 19.1 fF, about 68 um
     - BUFx4 halfway along the net (OAI21 has no stronger size)
   * - ``net2577``
     - BUFx5 (``place2578``)
     - 27
     - 26.5 fF, loads 73 um away
     - resized to BUFx10

The scan chains are stitched after the flow has placed its port buffers, so
the two chains whose last flop also drives logic reached their port with no
buffer. Each port now sits on a net of its own behind a BUFx4 placed next to
the pin. insert_buffer takes no port as a load, so the script moves the port
to the new net with odb calls.

Method
------

The script reads the routed 6_final.odb with sign-off's SS and FF
parasitics, so its slew and slack figures before the edits match sign-off's
exactly (+2.12 ps setup, +5.54 ps hold). It then removes the fillers, starts
an incremental global route, locks every placed cell, makes the edits, and
legalises only the five new or resized cells (largest move 3.1 um). The wires
of the ten nets on those cells are destroyed before the incremental global
route ends, and the detailed router, fillers and global_connect follow.

Note that after the edits the slew report still reads 349.6 ps on
``_36270_/Y``, because the old net keeps its extracted parasitics until the
database is routed and extracted again. Only sign-off on the routed ECO
database can show the new figure.

Results
-------

The detailed router reran its passes over the whole block rather than the
ten nets. The first pass ended with 50 violations and the later ones with
none, in 14 minutes on 6 threads:

::

  [INFO DRT-0199]   Number of violations = 50.
  ...
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 01:12:51, elapsed time = 00:14:12

Sign-off was run on the ECO database with ``--only`` and a scratch copy of the
engine configuration whose ``[files]`` name the ECO database and GDS. Every
item of electrical, slack, routing, placement and lvs passed. The electrical
group still reports FAIL, only because its three pending rows now have nothing
under them:

::

  slew/func/SS pass 0 pins over; worst _23481_/A 0.3086 ns (at most 0.32)
  port_buffers pass 0 ports meet logic with no buffer or pad between
  pending/port_buffers fail nothing fails under the pending row md_engine:electrical:port_buffers: remove the row

.. list-table::
   :header-rows: 1

   * - figure
     - routed engine
     - ECO database
   * - slew at SS, func and shift (limit 320 ps)
     - 7 pins over, worst 366.8 ps
     - 0 over, worst 308.6 ps
   * - scan-out ports without a buffer
     - 2
     - 0
   * - setup WNS, func, SS / FF
     - +2.1 ps / +317.8 ps
     - +2.2 ps / +317.8 ps
   * - hold WNS, func, SS / FF
     - +36.5 ps / +5.5 ps
     - +35.8 ps / +5.6 ps
   * - router violations, opens, shorts
     - 0, 0, 0
     - 0, 0, 0
   * - LVS (traced)
     - pass
     - pass
   * - cell area
     - 3,011.7 um2
     - 3,012.2 um2

The frozen check, with the routed engine as its start and logic, placement,
pins and outline kept, failed on one cell only: the resized ``place2578`` was
moved one site by legalisation (18.576 to 18.522 um), so an ECO configuration
must list it under ``except``. Not checked here: the DRC deck on the ECO GDS
was stopped after 31 of its 36 windows, and the equivalence, gate simulation, clocks and
IR checks were not run on the ECO database. The setup slack at SS is still
only +2.2 ps, on a path the ECO did not touch.

Full sign-off of the ECO database
---------------------------------

The ECO database became the engine's hand-off: the engine's sign-off
configuration names its database and GDS, the top reads views written from
it (``make engine-views``), and ``make handoff`` writes the engine's GDS, LEF,
Liberty at SS and FF, netlist, SPEF, SDC and pin order from it. A full run of
``signoff run signoff/md_engine.toml`` then passed every check except the
record, whose row was written with ``--record`` in a second full run. The
third full run gave ``SIGNOFF PASS md_engine: 28 passed``. Its figures:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, func, SS / TT / FF
     - +2.2 / +217.9 / +317.8 ps
   * - hold WNS, func, SS / TT / FF
     - +35.8 / +20.7 / +5.6 ps
   * - DRC (36 of 65 windows)
     - 0 judged, 12,629 markers in rules that stock blocks break too
   * - IR drop, power from the sustained workload
     - pass (SRAM power as specified, an estimate)
   * - coverage of the engine's RTL
     - 94.8% of lines, 92.2% of branches
   * - mutants
     - 27 of 30, 17 of 20
   * - gate-level simulation, synthesized and final netlists
     - workload passes from four start states
