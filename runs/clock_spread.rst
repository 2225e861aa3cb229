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

Not tried
---------

The root clock gates set the all-sink figure, and only a change inside the
engine can move them: one gate per leaf cluster, behind the ungated tree,
would put the gates' clock pins some 20 to 30 ps ahead of their registers.
That means a new engine tree, a new engine sign-off and a new top, and it was
not tried in this pass. A second top attempt would keep the SRAM leaves and
divider flops under the floor, measure the floor from the latest ``clk_qtr``
registers instead of their mean, and raise leaves that sit within a few ps of
it; it was not built either. The row ``flat_timing/spread_clk_core`` stays in
signoff/pending with the release candidate's figure.
