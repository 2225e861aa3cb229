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

The detailed router rerouted the whole block rather than the ten nets. Its
first pass ended with 50 violations, and it was still converging when this
record was written:

::

  [INFO DRT-0199]   Number of violations = 50.
  [INFO DRT-0195] Start 1st optimization iteration.

.. list-table::
   :header-rows: 1

   * - figure
     - routed engine
     - ECO database
   * - slew at SS (limit 320 ps)
     - 7 pins over, worst 366.8 ps
     - not measured
   * - scan-out ports without a buffer
     - 2
     - 0 (by construction)
   * - setup WNS, func, SS
     - +2.1 ps
     - not measured
   * - hold WNS, func, SS / FF
     - +36.5 ps / +5.5 ps
     - not measured
   * - router violations, DRC
     - 0, 0
     - not measured

Still open: the ECO's detailed route must finish clean, and then
``signoff run`` with ``--only electrical,slack,routing,drc,lvs,placement`` on a
scratch copy of the engine configuration whose ``[files]`` name the ECO
database. Until that passes, the ECO database does not replace the engine's
final one.
