clk_core sink spread
====================

Skew within a domain is read here as the spread of the arrival times of all
its sinks, flat, at SS and at FF: registers, SRAM clock pins, clock-gate clock
pins and the engines' sinks through their clock pins. The divider flops are
the divided clocks' sources and count in those clocks' insertion. The limit is
80 ps. ``make flat-timing`` now reports the spread of each domain, by kind of
sink and over all of them, as the finding ``spread_CLOCK``.

Where the spread comes from
---------------------------

On the top signed off at commit ``6138b48``, flat timing at SS gave:

.. list-table:: clk_core sinks at SS, top of ``6138b48`` (ps)
   :header-rows: 1

   * - kind
     - sinks
     - earliest
     - latest
     - spread
   * - registers
     - 14,411
     - 246.4 (``u_clocks.div_hold[*]``)
     - 342.7
     - 96.2
   * - SRAM clock pins
     - 14
     - 239.2 (snapshot SRAM)
     - 346.4 (engines' context SRAMs)
     - 107.2
   * - clock gates
     - 4
     - 161.6 (``u_engine*/u_gate.u_icg``)
     - 162.9
     - 1.3
   * - all sinks
     - 14,429
     - 161.6
     - 346.4
     - 184.8

Three causes stand behind the figure.

- The snapshot SRAM and the divider's count and hold flops are early because
  the top's clock floor (flow/carpo_md/post_cts.tcl, "Floor of the core
  tree") raised only register leaves. It measured the registers with the
  macros left out, which left the SRAM's own leaf alone, and it kept every
  ``u_clocks.div_*`` flop on its leaf, a rule written when the divider flops
  themselves still hung on a leaf.
- The engines' context SRAM clock pins are the engine's latest sinks because
  the SRAM stands 78.7 um from the engine's west edge, where its clock pin
  is, at the far end of the strip. Its clock is a copy of the nearest leaf
  buffer, and the context unit's registers around it are the engine's latest
  registers too (254 ps against a mean of 229 ps from the engine's pin at
  SS, engine sign-off run).
- Each engine's clock gate sits at the root of the engine's tree, right
  behind its clock pin, as the plan puts it (one gate per engine, enable from
  the scheduler). Its clock pin leads every sink it gates by the whole tree
  below it, about 185 ps at SS and 116 ps at FF. No balancing at the top can
  change that, since both ends lie inside the engine.

Attempt 1: SRAM leaves and divider flops under the floor
--------------------------------------------------------

The floor took in the SRAM clock pins (latencies of every register and macro
but the engines) and raised the divider's count and hold flops with their
leaf, leaving only ``div_half`` and ``div_qtr`` out (commit ``f1d3e88``, with
the top's ECO fix ``5114fb2``). At the tree, with placement parasitics, the
earliest clk_core register besides the divider flops moved from 239 to 288 ps.
The top was routed and given its ECO in the development build, and read with
sign-off's extraction and the engine's sign-off SPEF.

.. list-table:: Flat timing, before and after attempt 1 (ps)
   :header-rows: 1

   * - figure
     - ``6138b48``
     - attempt 1
   * - clk_core spread, registers, SS
     - 96.2
     - 74.3
   * - clk_core spread, SRAM clock pins, SS
     - 107.2
     - 72.6
   * - clk_core spread, all sinks, SS / FF
     - 184.8 / not measured
     - 184.3 / 116.6
   * - insertion, clk_core / clk_qtr, SS
     - 346.4 / 354.8
     - 349.0 / 365.0
   * - worst crossing skew, SS
     - 56.6
     - 92.8 (over 80)
   * - hold, FF
     - +5.2
     - -0.4
   * - setup, SS
     - +2.2
     - +2.2

The registers and SRAMs came within 80 ps, but two checks failed. The
collector's hand-off flags (``hand_valid``, ``loaded_seen``,
``out_valid_seen``, ``flush_pending``) sat at 288 ps after the tree, 6 ps under
the floor and so left alone, and the routed top put them at 272 ps while the
``clk_qtr`` output registers they talk to went from 355 to 365 ps, 92.7 ps
apart. At FF, a hold path inside engine 1 (``u_control.job_unit[41]`` to the
mode-map SRAM's ``wd_in[41]``) came out at -0.4 ps, where the engine alone
has +5.6 ps. The engine's netlist and SPEF were the same in both flat runs,
so the top around it moved that path; how was not traced. The attempt was
reverted, so the release candidate
carries the clock structure of ``6138b48``.

Attempt 2: clock gates at the engine's leaves
---------------------------------------------

The root clock gates set the all-sink figure, and only a change inside the
engine can move them. The RTL keeps its one gate per engine
(``u_gate.u_icg``, enable from the scheduler). Before the engine's tree is
built, flow/md_engine/gate_clusters.tcl splits the 2,539 gated registers
into clusters by place (k-means, then halving any cluster over 16) and gives
each cluster a copy of the gate, an SLVT ICGx4 at the cluster's centre, fed
from the same enable, test enable and clock. The tree is then built on the
clock port's net alone (``-clk_nets clk_core``), over the 544 ungated
registers and the 231 gates' clock pins, and each gate drives its 16
registers without a tree below it. An SRAM clock pin takes a copy of its
nearest leaf as before; where that leaf is a gate, the copy is an ICGx8DC,
since two SRAM clock pins load it like some sixty flops. The enable and the
test enable fan out to every gate, and are buffered with the flow's
``test_mode`` case lifted.

At the engine's tree, with clock wires estimated on M5 as the flow does,
the cluster size was chosen from four trees built from the same placed
engine (an own script, not committed):

.. list-table:: Engine sinks at the tree, SS, from the engine's clock port (ps)
   :header-rows: 1

   * - registers a gate
     - gates' clock pins
     - registers
     - gate to its latest register
     - all but SRAMs
   * - 24
     - 146.6 to 168.9
     - 166.7 to 198.9
     - 21.6 to 34.6
     - 52.3
   * - 24, macro clusters of 8 within 25 um
     - 145.9 to 164.0
     - 167.3 to 198.5
     - 23.0 to 36.6
     - 52.6
   * - 16
     - 163.9 to 174.4
     - 185.8 to 201.7
     - 19.7 to 29.0
     - 37.8
   * - 12
     - 164.3 to 176.9
     - 184.6 to 201.3
     - 17.2 to 25.7
     - 37.0

With 16 registers a gate and the SRAMs' own gates, the engine's tree stage
gave 164.0 to 215.1 ps over all 3,319 sinks (51.1 ps; registers 16.1 ps,
the context SRAM's write clock the latest), where the gate at the root had
led the engine's sinks by some 185 ps.

Two engine details came out of its first sign-off run, on the engine built
with the gates: the test enable's net, which the flow's SDC holds at 0, had
been left unbuffered by repair (235 gate pins, 2.28 ns of slew at SS), and
some 30 other pins came out of extraction up to 3% over the slew limit.
gate_clusters.tcl now lifts the case while it buffers the two enable nets,
repair after global routing aims 10% under the limit (``SLEW_MARGIN``), and
the engine's ECO runs ``repair_design`` and ``repair_timing`` in a session
that has read the extracted wires, in place of the fixes it named cell by
cell, which were
written for the engine's earlier tree. With those, the engine's setup at SS
read -5.23 ps before the ECO's repair and +5.70 ps after it (three cells to
SLVT), hold +8.42 ps.

At the top, with the engines' views from that engine, four settings were
judged at the tree and three dropped before routing:

- A floor from ``clk_qtr``'s latest register instead of its mean: at the
  tree ``clk_qtr`` reached 398 ps, the floor came to 338 ps, and ``clk_core``
  went to 377 ps, over the 350 ps insertion limit. (A BUFx4 behind the
  engines' root buffer in the same run drove the whole trunk, 23.7 fF, and
  put the engines' clock pins at 195 ps.)
- No delay on the engines' trunk, with the floor 70 ps under ``clk_qtr``'s
  mean (304 ps): the engines' clock pins came at 108 to 115 ps, so their
  gates at about 224 ps and their latest sinks at about 282 ps, against the
  top's floored registers at 304 to 338 ps, some 114 ps in all. The routed
  engine puts its sinks 105 to 166 ps behind its pin (its sign-off SPEF,
  SS). This top was stopped at global routing.
- An HB2 and a BUFx12 behind each side's engine buffer: 59 ps and 33 ps, the
  engines' pins at 197 ps.
- Two BUFx12 behind each side's engine buffer: the engines' pins at 156.5
  and 163.3 ps. This top was routed.

The top that was built raises the divider's count and hold flops and the
SRAMs' own leaves with the registers, raises every leaf more than 3 ps under
the floor (``TOP_CLOCK_FLOOR_SLACK``) instead of 12, puts the floor 70 ps
under ``clk_qtr``'s mean instead of 60 (304 ps at the tree, 182 leaves
raised), and gives each side's engine net two BUFx12 behind its buffer
(``TOP_CLOCK_ENGINE_DELAY``), so that the engines' sinks fall among the
top's. Its sign-off run found four pins up to 7% over the slew limit at SS.
The top's ECO then ran ``repair_design`` on wires extracted in a session of
their own, as the engine's does, which left one pin over (341 ps at the
INVx2 that drives engine read-data bit 48 to all four engines), and then on
parasitics estimated from placement (``ca4d17e``), which buffered two other
nets and left four over, that INVx2 the worst. The second form is the one
that the full sign-off run below judged, and it stays on main.

Result
~~~~~~

.. list-table:: Flat timing of attempt 2, SS and FF (ps), against release 1.0; make flat-timing's script on the development build at edf742f
   :header-rows: 1

   * - figure
     - SS
     - FF
     - release 1.0, SS / FF
   * - clk_core spread, all sinks
     - 65.4
     - 49.2
     - 184.8 / 117.9
   * - clk_core spread, registers
     - 45.3
     - 40.7
     - 96.2 / 65.1
   * - clk_core spread, SRAM clock pins
     - 32.0
     - 30.5
     - 107.2 / 69.7
   * - clk_core spread, clock gates
     - 35.6
     - 32.5
     - 1.3 / not listed
   * - earliest and latest clk_core sink
     - 270.0 to 335.4
     - 179.6 to 228.9
     - 161.6 to 346.4 (SS)
   * - clk_half / clk_qtr spread
     - 8.3 / 11.9
     - 7.0 / 13.2
     - 8.3 / 12.3, 7.2 / 13.4
   * - insertion clk_core / clk_half / clk_qtr
     - 335.4 / 291.4 / 361.2
     - not judged
     - 346.4 / 292.8 / 354.8 (SS)
   * - worst crossing skew
     - 63.3
     - 42.8
     - 56.6 / 41.5
   * - skew on timed paths within clk_core
     - 30.6
     - 30.5
     - 28.3 / 25.5
   * - setup, flat
     - 8.5
     - not judged
     - +2.2 (SS)
   * - hold, flat
     - 17.3
     - 1.9
     - +18.1 / +5.2

Flat timing passed at both corners with no finding open, and the engine's
sign-off passed in full (``SIGNOFF PASS md_engine``: setup +6.8 ps at SS,
hold +31.3 ps at SS and +7.3 ps at FF, mean clock arrival 184.1 ps and
skew 40.6 ps from its pin, IR drop 1.05%, 11.9 mW; runs/signoff.csv renewed
with ``--record``). The top's sign-off on the same databases gave ``SIGNOFF FAIL carpo_md``, 29 passed and
electrical failed: four pins over the slew limit at SS, worst 341 ps
against 320 on the INVx2 that drives engine read-data bit 48 to all four
engines. Top setup +147.1 ps at SS, hold +17.3 ps at SS and +1.9 ps at FF
(func and shift; the same ``line_ce`` path), IR drop 0.42%, 65.8 mW, DRC 0
(33,418 stock markers), LVS passed. The two slew rows were put in
signoff/pending while that run went on; runs/signoff.csv holds its figures
(``--record``).

The earliest ``clk_core`` sinks are now engine 1's gates (270.0 ps at SS)
and the latest the top's registers and SRAM clock pins (335.4 ps). Hold at
FF came out at +1.9 ps, where release 1.0 had +5.2 ps: the worst path runs
from the memory arbiter's ``line_ce`` register to the line-buffer SRAM,
whose leaf the floor now raises, and that SRAM's view is typical only.

The scan flush (``make levels``: 4 engine chains and 20 top chains of 835
bits), the divider's netlist run and the floorplan check passed on these
databases; the SLVT share is 10.6% and the top's utilization 55.7% final.

Where the row stands
--------------------

Attempt 2 brought the spread of every ``clk_core`` sink within 80 ps at
both corners, with insertion, hold, setup and every crossing within their
limits, so the row ``flat_timing/spread_clk_core`` left signoff/pending. The
figures come from the development build, stage by stage. Two things stand
before a release of this flow: the top's four slew pins (rows
``carpo_md:electrical:slew/*`` in signoff/pending; a driver sized for the
engines' shared read-data nets, or a repair that sees them, is owed), and
``make signoff`` from a clean checkout, which has not been run. Release 1.0
(``44a3139``) still carries the clock structure of ``6138b48``. Hold at FF,
+1.9 ps flat and at the top, is thinner than in release 1.0.

Both were done after this record: the slew pins by the top ECO of run record
"Top ECO for slew on extracted wires", and the clean run at ``e23f149``,
which reproduced the development build after that ECO byte for byte
(spread of all ``clk_core`` sinks 66.1 ps at SS and 49.7 ps at FF, hold at
FF +2.5 ps) and gave SIGNOFF PASS at both levels
(run records "make signoff from a clean checkout", release candidate 1.1,
and "Release 1.1").
