Quad: the misses of quad-7 (runs quad-8 to quad-11)
===================================================

Run quad-7 was OPEN in five checks (``quad_route.rst``). Run quad-8 took the
layout from the floorplan again with four changes, run quad-9 from global
placement with two more, and run quad-10 from the tree's repair stage with
three more.

Changes in quad-8
-----------------

Gate-level simulation. The lane runs as RTL inside the quad's gate-level
runs, which start from random and all-ones states, and ``sod_ted``'s check for
a single winner fired at time 0, before the lane's synchronized reset had
acted::

    [0] %Error: sod_ted.sv:88: Assertion failed in sod_quad_tb.dut.u_u_lane1.u_ted: 'assert' failed.

Each checking module (``sod_ted``, ``sod_acs_fwd``, ``sod_window_ctrl``) now
holds its assertions until it has seen reset, in simulation only, and
``sod_window_ctrl`` also checks that the SRAM controls are known after reset.
Both levels' synthesized netlists came out byte for byte the same as the routed
ones, and ``flow/run.sh`` now keeps the date of an output that comes out the
same, so the routed lane was not rebuilt. Its whole signoff run on the new RTL
(lane-16) is SIGNOFF PASS with the figures of lane-15.

IR drop. Each LLR SRAM draws 3 mW through its M4 bars, and in quad-7 only two
M5 straps crossed each one, under the top's M6 and M7 at a 10.8 um pitch. The
SRAMs now have M5, M6 and M7 straps of their own at 2.16, 2.7 and 2.7 um,
landing on the M8 strap above them. In a diagnostic run of OpenROAD's solver
on the bare grid with only the SRAMs drawing current, the SRAM nodes' drop fell
to about a third (two-fifths with M6 and M7 at 5.4 um, which we did not take).

SRAM clock pins. The west SRAM's read clock had joined a core_clk leaf 60 um
away (``SKEW_SRAM_REACH``), the SRAM's 25 fF pin stretching that net. Each SRAM
clock pin now gets a BUFx8 beside it, fed from a tree net that arrives about
50 ps early. At the skew stage the pins see 36 ps at SS and the read clocks
arrive at 233 to 249 ps (target about 219, 296 to 321 ps before).

Scan budget. Flat timing had found a scan input path into lane 3 that took
half a period outside the quad and half inside the partition. We gave the
quad's scan ports 40% in func; signoff's ``sdc`` check then failed, since it
wants at least half a period on every func-mode port that the limits do not
list, so quad-9 has half a period again and the flat-timing path stays open.

Quad-8 before its sizing ECO
----------------------------

The route ended with no violation after 46.5 minutes. On the Vt-swap stage's
extraction setup read -6.6 ps and hold +1.2 ps (+3.5 ps with each corner's
parasitics read on their own), and 18 slew pins stayed over 320 ps, on drivers
that have no SLVT twin. We ran the whole signoff on this layout before the
sizing ECO, under a scratch configuration that points at it (not recorded):

.. list-table::
   :header-rows: 1

   * - check
     - quad-7
     - quad-8, no sizing ECO
   * - ir
     - VDD 3.57%, VSS 4.60%
     - passes
   * - gatesim
     - every test fails at time 0
     - 24 of 24
   * - electrical
     - 18 pins, worst 379.6 ps
     - 18 pins, worst 365.7 ps (``input117/Y``)
   * - slack
     - setup -6.2 ps on 2 endpoints
     - setup -6.6 ps on 5 endpoints
   * - clocks
     - 25 pins over 60 ps at TT, 83.8 ps
     - 25 pins, 84.8 ps
   * - sdc
     - passes
     - the 40% scan budget in func

The clock-pin misses were not the SRAMs' (their pins now see 26 ps at TT) but
two leaf nets along the north edge, ``clknet_leaf_14_core_clk_regs`` and
``clknet_leaf_6_reg_clk``, whose 20 sinks each spread over about 100 um, from
the core reset synchronizer at x = 42 um to the stream arbiter at x = 144 um.
Upsizing the leaf buffer to BUFx16f or BUFx24 only took the worst sink from
97 to 80 and 77 ps at SS on extracted wires: the wire, not the driver, sets
the slew.

Changes in quad-9
-----------------

Clock leaves. After the tree, a leaf whose sinks see more than 55 ps at SS on
placement estimates is cut into groups no wider than 30 um, each behind a BUFx8
of its own (``flow/cts_repair.tcl``, ``LEAF_SPLIT_*``). Five leaves split into
three to six groups; the worst register clock pin went from 104.7 to 49.9 ps
at SS on estimates, and setup and hold after repair stayed at +1.0 and
+9.7 ps.

Sizing ECO. A new stage, ``5_4_resize.odb``, reads the swap stage's SPEF,
runs ``repair_design`` and ``repair_timing`` with 5 ps of setup and 2 ps of
hold margin, legalizes only the new and resized cells, and reroutes their nets
and those of every cell within 3 um of them. On quad-8's routed database it
resized 16 cells and added 17, and rerouted 4,473 nets.
The router ended with no violation after five passes, and the stage took 50
minutes in all. On its own extraction afterwards setup read +9.5 ps (from
-6.6), hold +3.2 ps, and three slew pins stayed over their limit, worst
``_43810_/B1`` at 337.0 ps (from 18 pins), since the repair had judged the new
buffers' nets without wires. Quad-9 runs the stage with a 20% slew margin.

Quad-9 before its sizing ECO
----------------------------

Global routing ended with no overflow and -1.6 ps of setup after repair (quad-8:
-17.2 ps), and the route with no violation after 47 minutes. We ran the whole
signoff on the database before the sizing ECO, again under a scratch
configuration (not recorded): 26 checks pass, among them clocks' slew at TT,
IR, gate-level simulation, DRC and LVS, and three fail:

.. list-table::
   :header-rows: 1

   * - check
     - quad-9, no sizing ECO
   * - electrical
     - 19 pins over 320 ps, worst ``input117/Y`` at 372.0 ps
   * - slack
     - setup -3.4 ps on 10 endpoints (``u_lqm.sum_lane[0]_reg`` to
       ``lqm_mag[65]_reg``), hold +2.8 ps
   * - clocks
     - port skew: ``u_stream_arb.skid_count[3]_reg`` is clocked 64.9 ps after
       core_clk's mean at SS (limit 50)

The port-skew miss is the leaf split's: the arbiter's skid counters were the
far end of the stretched leaf, and their group now sits behind one more buffer.
A split that gives each group a copy of the leaf buffer on the parent net,
rather than a buffer after it, would keep the stage count; it needs a run from
the tree onwards, which this session had no time for.

Quad-9 after its sizing ECO
---------------------------

With the 20% slew margin the repair found 158 slew faults on its estimates and
39 setup endpoints, resized 63 cells and added 199 buffers, and 17,723 nets
went back to the router around 262 changed cells. The router needed five
passes and the stage 62 minutes::

    eco_resize.tcl: 63 cells resized, 199 added, 0 removed
    eco_resize.tcl: 17723 nets to reroute, with the cells within 3 um of 262 changed ones
    [INFO DRT-0199]   Number of violations = 10449.
    [INFO DRT-0199]   Number of violations = 0.

On the stage's own extraction setup read +10.5 ps, hold -0.05 ps and no slew
fault. The whole signoff run with ``--record`` (``runs/sod_quad_signoff.txt``)
agrees:

.. list-table::
   :header-rows: 1

   * - check
     - quad-9 before the ECO
     - quad-9 after the ECO
   * - electrical
     - 19 pins, worst 372.0 ps
     - passes
   * - slack
     - setup -3.4 ps on 10 endpoints, hold +2.8 ps
     - setup +8.9 ps, hold -0.05 ps on one scan endpoint
       (``u_llr_buffer3.g_word[2].word[39]_reg/SI``)
   * - clocks
     - port skew 64.9 ps (limit 50); slew at TT 57.4 ps
     - port skew 65.9 ps; slew at TT 60.4 ps on 2 pins
       (``u_llr_buffer2.write_count_binary[5]_reg``), which the rerouted
       wires moved over the limit

The project's own scripts on the routed quad-9: scan shift 48 of 48 chains
(18,833 flops); SLVT 1.51%; hold buffers 4.36% of cell area (2,811); strip
registers 16.0 to 30.7 ps off the partitions' mean at SS, 6.2 to 29.8 ps at
TT and 8.9 to 35.4 ps at FF (limit 15); core_clk insertion 342.1 ps and skew
100.3 ps at SS (limits 350 and 100).

What failed or went unchecked: the clock-pin slew miss was not in the pending
list when the run started, so the recorded verdict is FAIL rather than OPEN;
the row was added afterwards. A hold margin above 2 ps in the sizing stage, a
slew limit on clock nets in its reroute and a leaf split that keeps the tree's
depth are the next run's changes.

Flat timing of quad-9 with the four lanes (``scripts/flat_timing.tcl`` on
signoff's netlists and parasitics): func setup +2.3 ps at SS, now on the scan
input path into lane 3 that read -30.3 ps in quad-7; func hold -0.05 ps at FF
on the same endpoint that signoff's slack check reads; shift passes (hold
+4.9 ps at FF).

Changes in quad-10
------------------

Run quad-10 starts from quad-9's tree (``4_2_skew.odb``, byte for byte the
same) and changes three things (commits 039370c and e2fadde):

- Leaf split that keeps the tree's depth. The leaf buffer moves to the centre
  of the first group, and each other group gets a copy of the leaf buffer at
  its own centre, driven from the leaf's input net, in place of a buffer after
  the leaf. Leaves are split from 45 ps at SS on placement estimates (was 55),
  since a routed leaf had read 57.4 ps at TT where its estimate had been under
  55. Seven leaves split; on the tree stage's estimates the skid counters sit
  7 ps before core_clk's mean (65.9 ps after it in quad-9, routed), and the
  worst register clock pin reads 46 ps at SS.
- Sizing stage: 5 ps of hold margin (was 2), and clock nets keep their wires
  unless their own pins change.
- Sizing stage: a pin at which the router stops with DRT-1231 (no access
  point) joins a list whose cells' nets and neighbours' nets are routed again,
  and the router runs again, at most three rounds in all.

The last change came from this run. Its first sizing stage stopped twice on
``u_llr_buffer1.read_address[1]_reg/D``, the second time after every net within
9 um of a changed cell had been rerouted; the nearest changed cell stood
10.4 um away, so a wider reach around the changed cells could not reach it.
That pin now stands in ``RESIZE_ACCESS_PINS``, and the stage ran again from the
same input.

Global routing ended with no overflow; after repair setup read -29.4 ps on
global-route parasitics (TNS -416.5 ps; quad-9: -1.6 ps), on paths from
``u_llr_buffer3.nibble_offset[0]_reg`` across the strip to both end buffers'
word registers, where setup repair had reached +0.5 ps before hold repair and
legalization. The detailed route ended with no violation in 65 minutes. On the
Vt-swap stage's extraction setup read -5.95 ps, hold +0.98 ps, with 19 slew
violations.

The sizing stage found 155 slew faults on its estimates (20% margin),
resized 63 cells and added 190, and rerouted 17,275 nets around 253 changed
cells and the one access pin; 845 clock nets kept their wires. The router
needed six passes and the stage 43 minutes::

    eco_resize.tcl: 17275 nets to reroute, with the cells within 3 um of 253 changed ones and 1 access pins; 845 clock nets keep their wires
    [INFO DRT-0199]   Number of violations = 10351.
    [INFO DRT-0199]   Number of violations = 0.
    worst slack max 3.73
    worst slack min 4.90
    eco_resize.tcl: 0 slew violations after

The flow's own final report (``final.rpt``) reads hold -0.3 ps, since it
reads one SPEF for both corners; signoff reads each corner on its own.

Signoff's ``slack``, ``clocks`` and ``electrical`` checks on quad-10 (a
``--only`` run into a scratch folder, not recorded) passed every item: setup
+3.7 ps, hold +3.75 ps, port skew and clock-pin slew within their limits. They
failed only on the three pending rows of quad-9, under which nothing failed any
more, and those rows were removed before the whole run.

The whole signoff run with ``--record`` (``runs/sod_quad_signoff.txt``):
SIGNOFF PASS, 29 checks passed and five not applicable (frozen, antenna,
rebuilt, faults, record), among them slack (setup +3.7 ps, hold +3.75 ps),
clocks, electrical, IR (1.53%), gatesim, DRC and LVS.

The project's own scripts on the routed quad-10: scan shift 48 of 48 chains
(18,833 flops, none ending on a synchronizer's first stage); SLVT 1.48% of
31,079 instances; hold buffers 4.43% of cell area (2,861); utilization 77.49%
at the start and 79.04% at the end. Clocks on the final SPEF: core_clk
insertion 237.9 to 319.6 ps at SS with 79.5 ps of skew outside offsets
(quad-9: 342.1 and 100.3 ps), reg_clk up to 296.5 ps, every lane-clock sink
under 353.0 ps across the hierarchy. The strip's lane-clock registers still lie
up to 20.9, 32.4, 20.4 and 17.6 ps (lanes 0 to 3) from the partition's mean at
SS, 6.5 to 26.0 ps at TT and 7.0 to 30.5 ps at FF, against the 15 ps of review
R10: the strip's own tree of each lane clock spreads 51.6 to 67.2 ps at SS,
wider than the 30 ps window, so no shift of its root can meet it. That item
stays open in ``signoff/pending``.

Flat timing of quad-10 with the four lanes (``scripts/flat_timing.tcl`` on
signoff's netlists and parasitics): func setup -12.7 ps at SS (TNS -24.9 ps)
on the scan input path ``scan_in[30]`` to ``u_lane3/sts_pi_code[0]_reg/SI``,
which quad-9 had passed at +2.3 ps; func hold at FF printed as -0.0 ps on
``scan_in[35]`` to ``u_llr_buffer1.g_slot[2].drops[6]_reg/SI``; func hold at SS
+24.2 ps; shift passes (setup +2487.3 ps, hold +25.8 ps at SS and +4.9 ps at
FF). Signoff at the quad, which times the partitions by their Liberty views,
passes both paths. On the first, the quad's own timing at SS on its final SPEF
reads +77.5 ps from ``scan_in[30]`` to ``u_lane3/scan_in[6]`` (the view's setup
arc there is -26.3 ps against a lane_clk pin arrival of 87.3 ps), against
-12.7 ps flat. A flat session on signoff's netlists and SPEFs shows why: the
net from the port buffer ``input116`` to lane 3's ``scan_in[6]`` arrives with a
619 ps edge at the partition's first buffer (``u_lane3/hold1381``), which then
takes 92.4 ps; the view's arcs are scalar and its input pins carry no
transition limit, so neither the quad's repair nor signoff's electrical check
sees that edge. On the quad's final SPEF at SS, 13 partition input pins see
more than 320 ps (up to 656.9 ps, all ``scan_in`` pins of lanes 2 and 3) and 33
more than 150 ps. A transition limit in the partition's views, and a quad run
from placement, are the fix. The second flat path was not traced. Both stay
open under ``flat_timing`` in ``signoff/pending``.

Quad-11: buffers on the nets into the partitions
------------------------------------------------

Run quad-11 is quad-10 with one more ECO stage on its routed database
(``flow/eco_pins.tcl``, ``5_5_pins.odb``, commit a0d5b6e). The stage reads the
lane's Liberty views with a 320 ps ``default_max_transition`` (the kit's limit)
for this session only, and runs ``repair_design`` with the sizing stage's 20%
margin on the extracted parasitics, so that only the nets that break a limit
change; the new cells are legalized with the rest locked, and the changed nets
and those of every cell within 3 um are routed again (clock nets kept)::

    eco_pins.tcl: 13 block input pins over 320 ps before, worst 660.8 ps
    [INFO RSZ-0038] Inserted 33 buffers in 18 nets.
    eco_pins.tcl: 3912 nets to reroute
    [INFO DRT-0199]   Number of violations = 0.
    eco_pins.tcl: 0 block input pins over 320 ps after, worst 304.4 ps
    worst slack max 4.16
    worst slack min 5.45

The router took nine passes and the stage 43 minutes.

The whole signoff run with ``--record`` (``runs/sod_quad_signoff.txt``):
SIGNOFF PASS, 29 checks passed and five not applicable, with setup +4.2 ps,
hold +4.1 ps, IR 1.53%, and DRC, LVS and every gate-level test passing.

The project's own scripts on quad-11: scan shift 48 of 48 chains (18,833
flops); SLVT 1.56% of 31,112 instances; hold buffers 4.43% of cell area
(2,861); utilization 79.05% at the end. Clocks: core_clk up to 319.8 ps with
79.1 ps of skew at SS, reg_clk up to 296.4 ps; the strip's lane-clock
registers lie up to 21.2, 33.6, 22.8 and 15.8 ps (lanes 0 to 3) from the
partition's mean at SS, 5.4 to 23.8 ps at TT and 8.2 to 28.4 ps at FF, against
15 (open).

Flat timing of quad-11 with the four lanes, on signoff's netlists and
parasitics: func setup +4.2 ps at SS (the scan input path into lane 3, -12.7 ps
in quad-10, no longer binds), func hold +23.3 ps at SS and +1.7 ps at FF, shift
setup +2522.5 ps and hold +25.8 ps at SS and +5.4 ps at FF. The flat-timing row
is removed from ``signoff/pending``.

Quad-12 and quad-13: the strip balanced on the routed database
----------------------------------------------------------------

Review R10 holds every strip register of a lane clock within 15 ps of the
partition's mean register arrival at every corner. In quad-11 they lay up to
21.2, 33.6, 22.8 and 15.8 ps away at SS (lanes 0 to 3). Three causes showed in
a walk of lane 1's strip tree on the final SPEF (``5_5_pins.spef``):

- the tree builder's gated branches arrive in two groups. Slot clock gates
  behind one of its delay buffers clock their registers at 278 to 288 ps, the
  others at 267 to 275 ps, against 279 to 298 ps on the free leaves;
- the strip's path carries about 30 ps of M7 trunk wire from the south pin to
  the strip, at every corner (29.6 ps at SS, 29.8 ps at FF), while the
  partition's path is nearly all cells. Balanced at SS, the strip's middle
  lands 12 to 20 ps later against the partition at FF (lane 1: -18.5 ps at SS,
  +1.5 ps at FF);
- one leaf of lane 2 held seven registers 16 um from its buffer and 8 um from
  the next leaf, which arrived 14 ps after the rest of their leaf at every
  corner.

Two ECO stages on the routed database answer them. ``5_6_rehang.odb`` moves a
register that arrives over 5 ps after the earliest of its leaf to a nearer free
leaf: 9 registers of lane 2, two nets rerouted, 27 minutes (most of it the
router's passes over the whole design). ``5_7_balance.odb`` measures each
corner in a session of its own on the extracted parasitics, tries every
candidate size of each branch's cell (the slot clock gate or the leaf buffer)
and of both root buffers by swapping masters, and ``flow/balance_plan.py``
picks the sizes and BUFx2 pads at the branches' clock inputs that bring the
worst corner nearest the partition's mean. A pad measured 18.6, 13.4 and
10.3 ps at SS, TT and FF on the tree's own balance buffers, close to the
cells' ratio, so pads and sizes move mostly the level and little of the drift
between corners; the drift is met by choosing each branch's point within it.

Quad-12 ran the plan once. It asked for 93 size changes and 100 pads, hold
repair then added 60 buffers between the branches (worst hold -3.85 ps after the
edits, on scan paths between slots), and the stage took 55 minutes. The
balance moved as follows (``scripts/measure_clocks.tcl`` on each run's final
SPEF, worst strip register off the partition's mean, ps):

.. list-table::
   :header-rows: 1

   * - corner
     - quad-11, lanes 0 to 3
     - quad-12, lanes 0 to 3
     - quad-13, lanes 0 to 3
   * - SS
     - 21.2, 33.6, 22.8, 15.8
     - 13.3, 18.8, 13.2, 12.6
     - 9.5, 17.1, 8.9, 9.6
   * - TT
     - 10.9, 19.2, 23.8, 5.4
     - 8.5, 9.8, 9.9, 8.9
     - 6.4, 12.6, 12.5, 5.4
   * - FF
     - 8.6, 13.7, 28.4, 8.2
     - 11.5, 12.8, 14.9, 12.1
     - 9.5, 15.9, 15.8, 9.8

The plan had predicted 9.2, 10.9, 11.4 and 9.9 ps at the worst corner. Lane 1
missed by 8 ps at SS: its leaf ``clkbuf_leaf_0_strip_lane1_clk_regs``, set to
BUFx10 and planned at 291.2 ps, came out at 282.3 ps. The single-swap trials
saw neither the lighter parent nets, where pads (a BUFx2 input) took the place
of larger leaf inputs, nor the sharper edges that followed (the leaf's input
arrived 5.2 ps earlier than planned, and the leaf itself 3.9 ps faster). The
plan had also set the partition root of lanes 0, 2 and 3 to BUFx8, which moves
the partition 5 ps later for a planned gain of 0.6, 0 and 0.3 ps; on lane 3
that widened the lane clock's skew across the hierarchy from 95.7 to 100.8 ps
against the SRAM's early write clock, over the 100 ps limit. Signoff was not
run on quad-12.

Quad-13 changes the stage twice. Each of three rounds measures with the plans
of the rounds before it applied in the measurement sessions, so a plan sees
what the earlier edits did together, and a fourth measurement checks the sum.
And the partition's root changes size only where that gains over 1 ps, which
kept lanes 0, 1 and 3 on BUFx12f (lane 2 takes BUFx8). On
the same input the worst strip register of lanes 0 to 3 read 9.8, 11.6, 12.3
and 10.6 ps as planned in the first round, 11.6, 17.2, 13.6 and 10.8 ps when
measured with that plan applied, and 9.7, 11.2, 13.7 and 10.0 ps after the
third round (``5_7_balance.round4.*.log``). The three plans hold 146 size
changes and 65 pads; hold repair added 29 buffers, and the reroute of 9,599
nets took the stage to 57 minutes. The flow's own timing on the
extracted result: setup +10.7 ps, hold +4.0 ps.

The routed quad-13 (table above) meets R10 on lanes 0 and 3 at every corner,
and misses on lane 1 at SS (17.1 ps, ``u_llr_buffer1.sram_wen_reg``) and FF
(15.9 ps) and on lane 2 at FF (15.8 ps), by up to 2.1 ps. The reroute still
moved lane 1 by up to 6 ps from the measured plan. The planner, run once more
on the routed quad-13, finds nothing for lane 2: its binding leaf
(``clkbuf_leaf_6_strip_lane2_clk_regs``) stands at the east edge of the lane's
column, some 33 um from the strip's root, already at its fastest size, and
lies -4.1 to -0.8 ps off the mean at SS but +12.4 to +15.8 ps at FF, a drift
that the cells available to the plan can't take out. For lane 1 it plans
11.4 ps, with the partition's root at BUFx8; that round was not run. The skew across the
hierarchy, which the first plan had pushed over, reads 76.3 to 90.9 ps at SS.

This is the third attempt at R10 (the tree stages' balance at SS on placement
parasitics in quad-5 to quad-11, one plan in quad-12, three rounds in quad-13),
and the item stays open in ``signoff/pending`` with quad-13's figures. What
would close it is a strip path with the partition's mix of cells and wire:
repeaters on the trunk, which the partition under it leaves no room for, or a
wider trunk, whose M7 vias the deck wants as wide as the wire.

The whole signoff run of quad-13 with ``--record`` (``runs/sod_quad_signoff.txt``):
SIGNOFF PASS, 29 checks passed and five not applicable, with setup +10.7 ps,
hold +4.0 ps (quad-11: +4.2 and +4.1 ps), IR 1.53%, and DRC, LVS and every
gate-level test passing. The flow's own final report, which now reads the SPEF
for each corner, gives the same +10.7 and +4.0 ps.

The project's own scripts on quad-13: scan shift 48 of 48 chains (18,833
flops); SLVT 1.55% of 31,206 instances; hold buffers 4.47% of cell area
(2,890); utilization 79.06% at the end. Clocks at SS: core_clk up to 319.6 ps
with 79.3 ps of skew, reg_clk up to 296.6 ps, every lane-clock sink under
353.0 ps across the hierarchy, and skew across the hierarchy 76.3 to 90.9 ps.
Flat timing with the four lanes: func setup +8.7 ps at SS, func hold +14.9 ps
at SS and +0.0 ps at FF (``scan_in[33]`` into
``u_llr_buffer0.g_slot[0].drops[1]_reg/SI``, under 0.05 ps, where signoff's
view of the quad reads +4.0 ps), shift setup +2522.4 ps and hold +19.1 ps at SS
and +4.3 ps at FF.

A clean build (an empty ``build/`` from commit 25c2edf, then the checkout moved
to 5d69336) ran ``make signoff`` through the two new stages and gave quad-13's
``final.odb``, netlist, views and GDS byte for byte, SIGNOFF PASS at both
levels, and the same R10 figures from ``scripts/measure_clocks.tcl``.
