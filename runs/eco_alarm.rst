ECO: the link-quality alarm on the routed quad
==============================================

Release 1.1 adds ``LQM_ALARM_LIMIT`` (0x108) and ``LQM_ALARM`` (0x10C) to the
top as an ECO on the signed-off 1.0.1 quad. The registers are specified in
the interface specification (section Link-quality alarm). The frozen RTL,
bench, model, constraints and flow stages of 1.0.1 are untouched, so ``make``
still rebuilds 1.0.1's databases, and the change lives in ``eco/``:

- ``1_alarm_rtl.patch`` adds the two registers to ``sod_core_regs``, the
  period-end compare to ``sod_lqm``, the two offsets to the register file's
  list of core registers (so they answer SLVERR during the core reset) and
  the wires in ``sod_quad``;
- ``2_alarm_bench.patch`` and ``3_alarm_model.patch`` add the bench phases and
  the model, written from the interface specification;
- ``sod_alarm_eco.sv`` is the same change expressed at the routed netlist's
  registers, which the ECO stage places as cells.

``make eco-src`` copies ``rtl/``, ``tb/`` and ``model/`` to
``build/sod_quad_eco/src`` and applies the patches there; the flow's own
``flow/synth.tcl`` synthesizes the patched top (``build/sod_quad_eco/1_synth.v``,
the netlist that signoff's ``equiv`` compares with) and, with the same
settings, ``sod_alarm_eco.sv`` alone.

How the cells are joined
------------------------

The routed netlist has no net for the monitor's period end or for a lane's
running low count: synthesis merged them into the accumulators' D logic. So
``sod_alarm_eco.sv`` forms them again from the monitor's registers
(``sum_valid``, ``sum_lane``, ``sum_low``, ``low_count``, ``period_beats``
and ``LQM_BEATS``), which is the largest part of its 777 cells. Its inputs are
QN nets of registers that 1.0.1 already has, and its outputs replace the D
nets of four kinds of register-file flops (``core_write``, ``csr_bresp[1]``,
``csr_rresp[1]`` and ``csr_rdata[19:0]``): each new D is the old one ORed with
the cases that 1.1 adds, so every cell of 1.0.1 keeps its function.

``flow/eco_alarm.py`` (stage ``6_1_alarm.odb``) finds every register by its
name in the routed database and every new register's name in the patched
synthesis, creates the cells and nets, places each new cell at the mean of
the pins it joins and legalizes only the new cells, with every cell of 1.0.1
locked. The 24 new flops are SDFHx1 scan flops on the nearest ``core_clk``
leaves (at most four on a leaf), stitched into a ``core_clk`` chain before
the existing flop nearest to them. Then the nets whose pins changed, and the
signal nets of the cells within 3 um of a new cell, are routed again.
``flow/eco_alarm_repair.tcl`` (stage ``6_2_repair.odb``) repairs setup and
hold on the extracted wires, with moves that leave every cell of 1.0.1 in its
place: buffers, and Vt or size swaps within a cell's footprint.

Trials
------

Three trials of ``6_1_alarm.odb`` were run on the rebuilt 1.0.1 quad of the
release run (``final.odb`` byte for byte quad-16's). Each routed clean: no
violation left by the router, no antenna violation.

eco-1. The 777 cells hung straight on the registers' QN nets. The route took
45.7 min (3,632 nets rerouted) and setup failed by 31.8 ps at SS, over 223
endpoints, none of them new::

    worst slack max -31.79
    worst slack min 4.54
    tns max -2895.31
    u_lqm.sum_lane[0]_reg/QN (SDFHx4_ASAP7_75t_SL)   fanout 18, 17.65 fF
    u_lqm.low_count[1][11]_reg/D   -31.79 (VIOLATED)

The monitor's own accumulator paths start at ``u_lqm.sum_lane``, whose QN net
carries the lane select to the whole accumulator mux. The ECO added its mux
inputs to that net, 7.4 fF, and the path lost 48 ps against 1.0.1's +16.5 ps.
The new paths themselves had slack to spare (``u_core_regs.alarm[3]_reg``
+99.2 ps). Fix: every register net that the ECO reads gets one BUFx2 beside
its flop, the ECO's only load on it (208 tap buffers).

eco-2. With the tap buffers, 985 cells, the route took 38.2 min (6,153 nets
rerouted, since the tap buffers stand beside flops all over the strip's
middle), and setup still failed by 14.1 ps on the same endpoint (TNS
-445.5 ps). The tap itself adds 0.6 fF to ``u_lqm.sum_lane[0]``'s net; the
rest of the loss is in rerouted 1.0.1 nets along the path, which gained 1.3
to 1.4 fF each (``load_slew1147``, ``_44993_``, ``load_slew308``), 30 ps in
all. The repair stage then found the path with seven Vt swaps and one hold
buffer (setup +10.2 ps on its timing, before its reroute), but this trial's
tap buffers had the same name as their nets. The netlist writer then wrote
Verilog that Icarus rejects, and OpenSTA read those nets' SPEF nodes as pins
(over 1,000 STA-1652 warnings), so the repair stage had timed them without
their wires. The run was stopped during the repair stage's route. Fix: the
tap nets are named ``eco_alarm_tap_<signal>_out``. The repair stage's router
also stopped once with DRT-1231 at ``u_llr_buffer3.g_slot[14].drops[5]_reg/D``,
the pin that the quad's hold stage lists; the stage now routes that cell's nets
in its first round.

eco-3. The same edit with the tap nets renamed routed the same way (the same
violation counts in every router pass, 30.0 min on 12 threads) with the same
slack, and is the run that the repair stage, the final stage and signoff
continue.

Repair stage
------------

On eco-3's routed wires the repair stage found the monitor's 83 failing
endpoints (-14.1 ps) and mended them with seven Vt swaps on the path from
``u_lqm.sum_lane`` (three BUFx24 on its select net, two AND2, a NAND2 and an
AOI21), +10.2 ps, and no cell moved. Three runs of the stage failed on the way:

- the first asked for one hold buffer on a scan input at +4.5 ps (the quad's
  5 ps margin), and with it the swapped cells' neighbours within 3 um, 2,125
  nets. The router stopped with DRT-1231 at ``u_stream_arb.skid_count[2]_reg/SE``,
  and its retry, which strips every net of the first round again, left 515
  violations on the LLR buffers' gated slot clocks and ECO nets by the supply
  rails after 64 passes;
- the second, with the hold buffer's neighbourhood alone (465 nets), stood
  at 214 violations after three passes and was stopped. Hold met by 4.5 ps
  before any repair, and 1.0.1 had been signed off at +3.3 ps, so the stage now
  repairs hold only where it fails;
- the third left the swapped cells' wires as they were, which signoff's
  routing and LVS checks found open on 15 nets: an SLVT cell's pins are not
  drawn where its LVT twin's are. The stage now routes the swapped cells' own
  nets and those of the cells they touch again (144 nets).

Sign-off of the third repair run
--------------------------------

``signoff run signoff/sod_quad_eco.toml`` on that layout (the swapped cells
with their old wires) passed 27 checks, among them ``equiv``, ``frozen``,
``slack``, ``goals``, ``gatesim``, ``mutants``, ``coverage`` and ``drc``, and
failed ``routing``, ``lvs`` and ``parasitics``::

    FAIL  routing      5 of 6 items passed
            fail opens: 15 of 32837 signal nets open: _23537_ (_45004_/A on M1 ...
    SIGNOFF FAIL sod_quad_eco (not signed off): 27 passed; failed: routing, lvs, parasitics, record

Every open net belonged to one of the seven swapped cells. The ``record``
error was the first run of a new configuration.

eco-4: the swapped cells' nets routed again
-------------------------------------------

The repair stage as committed routes the swapped cells' own nets and those of
the cells that they touch again (144 nets, with the listed access pin's
cell). Its first run was stopped after three router passes that stood at 618,
292 and 270 violations, about 210 of them M1 and M2 spacing markers between
clock wires (``delaynet_*``, ``clknet_0_u_llr_buffer1.g_slot[*].slot_clk``)
and the VDD and VSS rails along rows 150 to 170 um. We took them for markers
that the router could not clear. They are not: the edit stage's route shows
the same kind in the same passes (81, 65 and 61 on M1, 280, 178 and 172 on M2)
and clears them in its fourth pass, the first with the router's stricter
costs. The run had been stopped just before that pass.

Run again unchanged (same commit, 12 threads), the stage repeated the first
three passes exactly and then ended clean::

    [INFO DRT-0199]   Number of violations = 270.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    worst slack max 7.97
    worst slack min 4.52

The stage took 23 min. Setup came out at +8.0 ps, 2.2 ps below the repair's
estimate on the old wires, since the swapped cells' new wires are slightly
longer.

Sign-off
--------

``signoff run --record signoff/sod_quad_eco.toml`` on eco-4 gave SIGNOFF PASS
with 30 checks (``runs/sod_quad_eco_signoff.txt``), and wrote the ECO's row
to ``runs/signoff.csv``::

    PASS  equiv        6 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  frozen       5 of 5 items passed
    PASS  goals        5 of 5 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS sod_quad_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0.1 (quad-16)
     - ECO (eco-4)
   * - setup slack, func at SS
     - +7.2 ps
     - +8.0 ps
   * - hold slack, FF
     - +3.3 ps
     - +4.5 ps
   * - placed cells, lanes excluded
     - 31,297
     - 32,282
   * - cell area
     - 4,727.9 um2
     - 4,827.0 um2
   * - utilization (signoff)
     - 79.2%
     - 79.4%
   * - SLVT share
     - 1.48%
     - 1.46%
   * - hold-buffer share of cell area
     - 4.58%
     - 4.49%
   * - power at the workload (estimate)
     - 145.8 mW
     - 145.9 mW
   * - static IR drop, quad's share (estimate)
     - 1.18% VDD
     - 1.18%
   * - wire length
     - 211,177 um
     - 221,664 um
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     -
     - 985, 0, 0, 7
   * - nets routed again
     -
     - 5,635
   * - mutants, all and control
     - 30 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - line and branch coverage
     -
     - 99.8%, 99.3%

The ECO's estimate, made before the first trial, was 824 cells (777 of its
synthesis and one hold buffer for each of the 47 D pins that it drives). It
added 985, the 777 and 208 tap buffers, within the goal of twice the
estimate (1,648). No hold buffer was needed.

The project's checks on eco-4 (``build/signoff_checks_eco``) all passed:

- scan shift, 48 of 48 chains, 18,857 flops, chain 42 with the 24 new flops;
- four-state on the patched RTL;
- cells, SLVT 1.46% and hold buffers 4.49%;
- clocks at SS, ``core_clk`` 244.4 to 323.7 ps with 73.3 ps of skew outside
  its offsets, hierarchy insertion 320.5 to 347.5 ps and skew 70.8 to 82.2 ps
  across the lane clocks, every limit met;
- flat timing with the lane's signoff netlist and parasitics, func setup
  +8.0 ps at SS (``u_lqm.sum_lane[1]`` to ``u_lqm.low_count[1][11]``),
  hold +16.1 ps at SS and +4.5 ps at FF, shift hold +4.5 ps at FF.

``make skew-schedule`` gave the ECO's section of ``doc/skew_schedule.rst``
(the quad's 87 offsets with eco-4's routed figures), and ``make handoff``
wrote the ECO's views in ``build/handoff/sod_quad_eco`` beside the lane's and
the quad's and read them back (``check_handoff: PASS``, the ECO's GDS box
equal to its LEF outline, 345 port slacks within 0.004 ps in shift), with
its bad sets refused (``check_handoff_test: PASS``).

Mutants. Survivor 99 is 1.0.1's (``runs/bench_101.rst``). Survivor 13 is new
to this draw, which the RTL patch's text moved: ``slicer_sign[1]`` stuck at
0 in ``slicer_sign != 2'b00`` of ``sod_ffe_lms``. ``sod_ted`` forms
``slicer_sign`` as ``{y < level, y != level}``, so bit 1 is never set
without bit 0 and the mutant changes no output; signoff's proof did not
decide it within its minute on the quad. No test can catch it. The bench's
own draws on the ECO's lines (seeds 1 to 3, with every other module kept
unmutated) caught all nine mutants there.

Three cases of the design review (rows A1, A3 and A4) were not in the
bench of eco-4's sign-off: a write of 1 to ``LQM_ALARM`` meeting a period end
at or below the limit, ``LQM_BEATS`` written equal to the running count, and
the edges at which the monitor reads ``LQM_BEATS`` and ``LQM_THRESH``.
Commit 406fcb4 adds them to the ``drops`` run's alarm phases, written from the
interface specification. ``signoff run --only
lock,design,bench,mutants,coverage`` passed with them (12 runs, 10.7 s of
simulation), with mutants 29 of 30 and 19 of 20 and coverage 99.8% and 99.3%
unchanged, and three further draws on the monitor, the core registers and the
top (seeds 1 to 3) gave the same survivors with and without them, so they
caught no new mutant. Each was seen to fail when its expected edge was moved
by one. A first release run of 1.1 (commit 4983731) had the earlier bench;
the release run of commit 204a05d has these phases (``release.rst``).
