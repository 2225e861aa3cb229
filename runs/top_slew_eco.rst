Top ECO for slew on extracted wires
===================================

Cause
-----

With the clock structure of attempt 2 (run record "clk_core sink spread"),
the top's sign-off at ``ca4d17e`` failed electrical alone: four pins over
the 320 ps slew limit at SS, on two nets.

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - wire, pins
     - slew at SS, extracted
     - slew, estimated from placement
   * - ``engine_mem_rdata[48]``, to all four engines
     - ``_13161_`` INVx2
     - 39.9 fF, 2.0 fF
     - 341.1 ps at the driver, 389.7 ps at engine 3's pin
     - 208.0 ps
   * - ``_00175_``, to a scan input 60 um away and an AND4
     - ``u_collector.rec_valid_q[1]`` SDFHx1 (QN)
     - 20.2 fF, 1.1 fF
     - 338.3 ps
     - 245.5 ps

The top's flow skips repair after global routing (the flow settings' note on
global routing), so the ECO was the only repair on routed wires. Its
``repair_design -slew_margin 5`` ran on parasitics estimated from placement,
which put these nets some 100 ps under their extracted slew, and so did not
see them. Loaded in a session of its own, the flow's extraction (the kit's
rules) gives the same four pins and the same slews to 0.1 ps as sign-off's
extraction.

Fix
---

The top's ECO (flow/carpo_md/eco.tcl, section "Slew") now reads wires
extracted from the routed top in a session of its own
(flow/scripts/eco_parasitics.tcl, which the engine's ECO uses too). Every net
with a pin over 90% of the limit (288 ps), the engines' input pins included,
gets the next stronger drive of its driver's cell family, one step at a time,
until every pin of the net is under 288 ps in the same session; each sized
cell is then the only kind besides the ECO's own that may move in
legalisation, and its nets are routed again. A net that no stronger drive
brings under the target, or a driver marked dont_touch, is reported by
message and left to sign-off; none was.

Results (development build, ``bbb08ed``)
-----------------------------------------

The ECO ran on the routed top of the development build (the one in the
attempt-2 rows) in 22 minutes at 8 threads: 80 pins over 288 ps before
sizing, 28 drivers sized (27 inverters on engine read-data, candidate-data
and configuration nets, INVx2 to INVx3 and ``_13161_`` to INVx4, and the
flop to SDFHx2), 0 pins over 320 ps afterwards on the same wires, 0
violations after detailed routing.

``signoff run signoff/carpo_md.toml --record`` on it gave ``SIGNOFF PASS
carpo_md: 30 passed`` (not applicable: frozen, antenna, rebuilt, and record,
whose figures it wrote): top setup +147.1 ps at SS, hold +2.5 ps at FF
(was +1.9), cell area 2,373.4 um2 (was 2,373.3), 65.8 mW, IR drop 0.42%,
DRC 0 with 33,443 stock markers not judged. runs/signoff.csv was renewed
from it (``e23f149``).

Flat timing (``scripts/flat_timing.sh``) on that top and the attempt-2
engine: PASS at SS and FF, nothing open. Spread of all ``clk_core`` sinks
66.1 ps at SS and 49.7 ps at FF (was 65.4 and 49.2), ``clk_half`` 8.3 / 7.0,
``clk_qtr`` 12.0 / 13.3 ps; insertion ``clk_core`` 335.8, ``clk_half``
290.7, ``clk_qtr`` 360.7 ps; worst crossing skew 63.7 ps at SS
(``clk_qtr`` to ``clk_core``) and 42.5 ps at FF; setup +8.5 ps; hold +17.1
ps at SS and +2.5 ps at FF.
