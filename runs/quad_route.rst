Quad: strip floorplan, lane-clock trunks and the first routed quad
===================================================================

Run quad-5 stopped in global routing with -1,322.6 ps of setup and -529.0 ps
of hold on global-route parasitics (``quad_clock.rst``). We ran its global
route again from the same database with ``-allow_congestion``, wrote the
guides and read the worst paths. The route had in fact ended with no overflow,
but only after 162 extra iterations and two clock nets stripped of their
non-default rule, which took 30 minutes::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_core_clk_regs
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: reg_clk
    M6              293819         71968           24.49%             0 /  0 /  0
    M7              271363          5162            1.90%             0 /  0 /  0

The hold figure came from one gated leaf of LLR buffer 1's read side,
``clknet_3_2_0_u_llr_buffer1.g_word[1].u_word_gate.gated_clk``, whose sinks sat
in the 8 um gap between the two middle SRAMs. Its guide ran from the strip at
x = 75 um down the channel between lanes 0 and 1, along the band under the
partitions and up the channel between lanes 1 and 2, about 430 um of M2 and M3
for eight sinks, so the sink saw a 1,432 ps transition::

    8   76.4   27.0   50.3  302.5 ^ clkbuf_3_2_0_u_llr_buffer1.g_word[1].u_word_gate.gated_clk/Y
              1432.3  476.5  778.9 ^ u_llr_buffer1.g_word[1].word[62]_reg/CLK
                             -529.0   slack (VIOLATED)

The setup figure was the same detours on data nets before repair (305 slew
faults). The cause is the floorplan: the two middle SRAMs stood either side
of the centre, with their pin edges facing away from it, so every net between
the west and east halves of the strip and the read sides of lanes 1 and 2
crowded into the gap between them, under the arbiter and the register file.

Changes for run quad-6
----------------------

* Each LLR SRAM now stands over the end of its lane's column where the lane's
  LLR pins are, with its pins facing the centre (MY in the west half, R0 in
  the east half). The middle 120 um of the strip is free for the read sides,
  the arbiter, the monitor and the register file.
* The strip's sinks of each lane clock hang on a trunk that the floorplan lays
  down: a fixed BUFx12f beside the port drives one wire over the partition to
  a fixed BUFx12f root in the middle of the lane's column of the strip. On the
  port's own net the placer pulled those registers into the band under the
  partitions, the tree put branch points there, and the strip's registers
  spread over 143 ps, with branch buffers legalized into the band and to the core's west edge.
  With the trunk they spread over 27 to 43 ps at SS on placement parasitics.
* A target density of 0.5 pushed some 700 cells out of the strip through the
  partitions into the band; 0.65 leaves only the 60 port buffers and the four
  trunk buffers there.
* The balance aims the middle of the strip's register arrivals at the
  partition's mean register arrival, read from the lane's view at the
  transition that the quad's root buffer delivers, and the last BUFx2 takes
  whichever of five sizes leaves the smallest gap.
