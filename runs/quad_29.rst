Quad-28 to quad-30: the last repair and the clock roots on the routed database
==============================================================================

Quad-26 (``runs/quad_25.rst``) routed with no violation but ended its hold
stage at setup -6.3 ps and hold -14.3 ps. The hold stage pads hold before it
routes the leaf nets that it splits, so it times those clock nets without
their wires. Each run below continues quad-26's routed database with stages on
its extracted wires; none of them goes back to placement or the tree. Setup is
at SS and hold at FF, on the flow's own extraction unless signoff is named.

Quad-28: a repair stage with pin swaps
--------------------------------------

A new stage (``5_9_repair.odb``, ``flow/eco_repair.tcl``) repairs setup and
hold on the extracted routed database and routes the changed nets. In its
first trial the resizer fixed the setup miss by two pin swaps on LLR buffer
0's slip-count gate (``_39248_``), reading +6.2 ps, and padded 65 hold
endpoints with 68 buffers (+5.1 ps). The reroute of 10,208 nets around them
ended with no violation, but the extracted layout read setup -19.6 ps: the
swaps had moved the late input to the pin that the first had left, and the
resizer had timed the swapped nets without their wires. The trial was not
kept.

The worst path itself ran across the whole strip and back: from buffer 0's
``slip_left`` (x = 122 um) to an AND gate at x = 65 um beside lane 0's beat
valid, then 96 um east to the arbiter and on to buffer 3's ``read_slot`` and
``read_count`` (x = 225 to 260 um). Two AND5x2 gates drove 58 um and 96 um
of wire at 108 and 173 ps of slew (202 ps at the far pin), and the resizer
could not rebuffer them (RSZ-0075), since it knows those wires only from the
SPEF.

Quad-29: long wires buffered, no pin swaps
------------------------------------------

The stage now gives each signal net on a path that misses the setup margin,
whose driver exceeds 100 ps of slew at SS, a BUFx12f beside its driver for its
loads beyond 10 um, and repairs without pin swaps. On quad-26's database it
buffered four nets (``_09753_``, ``_09750_``, ``_25969_`` and ``_25928_``),
which took the worst path from -6.3 to +6.2 ps before routing, and padded 65
hold endpoints with 67 buffers. The router ended with no violation, and the
extracted layout read setup +1.6 ps (``lqm_mag[5]``, from the link-quality
monitor's lane sum) and hold +0.4 ps.

Signoff (``signoff run -j 8 signoff/sod_quad.toml``, commit a7df89d) passed
29 checks, with setup +1.58 ps and hold +0.35 ps over its corners, 147.19 mW,
survivors 13 and 98 as before, and failed only ``record``: five figures had
moved past 2% of those recorded for quad-15 and eco-4 (cell area 5,269.3
against 4,727.9 um2, synthesized cells 31,245 against 28,299, timed
endpoints, excepted endpoints and wire length), since the sources now hold
the alarm, the skip rule and the new floorplan. The figures are recorded anew
by the signoff run of the layout that closes.

The project's checks passed on quad-29 (scan shift, 48 of 48 chains and
18,985 flops; four-state; floorplan and its failing copy; cells) except the
clock check, which failed it on the specification's limits at SS:

.. list-table:: Quad-29 clock figures that missed, SS (ps)
   :header-rows: 1

   * - figure
     - quad-29
     - limit
   * - ``core_clk`` insertion
     - 284.2 to 402.3
     - 350
   * - ``core_clk`` skew
     - 118.0
     - 100
   * - ``reg_clk`` insertion
     - 323.7 to 407.9
     - 350
   * - ``core_clk`` and ``reg_clk`` together, skew
     - 123.6
     - 100
   * - ``lane1_clk`` skew across the hierarchy
     - 102.8
     - 100

At TT, ``core_clk`` skew read 101.1 ps and the two together 106.6 ps. The
tree stage had put eight delay buffers (``delaybuf_8`` to ``delaybuf_15``,
about 143 ps) in front of ``core_clk``'s free registers to balance them with
the gated branches of the LLR buffers' words. Routed, the free registers
arrived at 328.6 to 402.3 ps and the gated ones at 284.2 to 327.1 ps, so the
chain held more delay than the balance needed. The skew stage had then delayed
``reg_clk`` at its port by eight BUFx2 (about 160 ps) to meet ``core_clk``'s
mean. ``lane1_clk``'s strip registers, behind four delay buffers on the
strip's trunk, arrived up to 46.8 ps after the partition's mean.

Quad-30: shorter chains at the clock roots
------------------------------------------

A new stage (``5_10_roots.odb``, ``flow/eco_roots.tcl``) removes chain
buffers from the root side of the latest register's clock path: for
``core_clk`` and ``reg_clk`` while the latest register arrives after 330 ps at
SS, and for each lane clock while that brings the strip register farthest from
the partition's mean nearer to it. On quad-29 it removed
``delaybuf_8`` to ``delaybuf_11`` of ``core_clk``, ``balance_delay_1909`` to
``balance_delay_1912`` of ``reg_clk``, ``delaybuf_2_lane1_clk`` and
``delaybuf_6_lane2_clk``, and kept the next buffer of each lane clock, whose
removal would have moved the strip farther (lane 1 from 31.8 to 48.8 ps).
Only the joined nets were routed again. Routed and extracted, at SS:
``core_clk`` 266.9 to 337.0 ps, ``reg_clk`` 247.0 to 331.3 ps, setup +1.6 ps,
hold -20.9 ps. A second run of the repair stage (``5_11_repair.odb``) then
resized 3 cells and added 40 hold buffers (setup +9.8 ps and hold +5.0 ps
before routing). Its router stopped with DRT-1231 at
``u_llr_buffer2.g_word[2].word[45]_reg/SE``, a pin that no earlier round had
met, and the retry around that cell left 324 violations (167 metal spacing,
98 end-of-line keep-out and 29 shorts, nearly all on M1 and M2 and spread
along the strip) after ten rounds, so the stage failed. The round now routes that
pin's nets and neighbours in its first pass, as the sizing and hold stages do
for theirs (``LAST_ACCESS_PINS``).
