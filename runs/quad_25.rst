Quad-25: the skip path from registers, and traffic past the middle SRAMs
=======================================================================

Quad-24 placed at setup -62.0 ps through the skip step's limit at a flagged
word, which sat in front of the word pop (``runs/quad_23.rst``). Commit
cb365da forms the pop, and the skip sums, from registers alone. A step of s
symbols from nibble n reaches the next word when s >= ceil((16 - n) / 3), so
the pop no longer waits for the step's size and the offset adder. The new
buffer is equivalent to the old one register for register (Yosys ``equiv_make``
and ``equiv_simple -seq 2``, 2535 of 2535 cells proven; the same script
finds the one changed cell on a copy with a term removed).

Quad-25 ran that RTL with quad-23's flow. Placement and the tree were in order:

.. list-table:: Quad-25 by stage, setup at SS and hold at FF (ps)
   :header-rows: 1

   * - stage
     - setup
     - hold
     - note
   * - placement
     - -6.7
     - (ideal clocks)
     - ``reg_clk`` to ``core_clk``, ``u_bridge0.word_offset`` to ``alarm_limit``; overflow 53 in the estimate
   * - tree
     - +1.06
     - +7.57
     -
   * - global route
     - -1096.8
     - -464.4
     - before repair; the repair then stopped with GRT-0229

The global route cleared its overflow only after many extra rounds, and did
so by sending 108 nets round the partitions. A net from the register file's
offset decode to the alarm limit, 45 um long in the strip, went down the
channel between lanes 0 and 1, along the south edge on M2 and back up the
channel between lanes 1 and 2, some 540 um in all. Its driver then saw 76.6 fF
and a 1370 ps slew. The repair's incremental route ended on an edge of the
south channel with a usage of 65535 (GRT-0229), an underflow in the router
after it ripped up one of those nets.

Cause. The SRAMs of lanes 1 and 2 stand inside the strip, 33.6 um of its 40
um, and block M1 to M4. A horizontal route past one of them has M6 over it or
M2 and M4 in the 6 um band under it. In quad-25 about 540 nets crossed the
SRAM of lane 1 and 670 that of lane 2 (quad-23: 490 and 620). The band under
each SRAM was full, while M6 over it carried 267 nets against about 470
tracks. The extra crossings come from placement. The LLR pins of lanes 1 and 2
lie under their SRAMs, as near the outer side as the inner, and global
placement put about half of each of those two buffers beyond its own SRAM, over
the next lane's column (in quad-23 as well, at 406 and 387 named cells).

Quad-26 continues from quad-25's tree database with a change to the
router's capacity. M6 takes no capacity reduction in the quad, since it
carries only the top's straps, which the router sees as obstructions, and M4
takes 0.1 in place of 0.15 (commit 5e0c1f8). The global route then needed 11
extra rounds and sent 4 nets through the south channel, and read -103.7 ps
before repair and -7.2 ps setup and +9.2 ps hold after it.

Quad-27 tried the placement side as well, in a separate build: the outer halo
of the two middle SRAMs grew from 2 to 20 um, so that the outer side lies
farther from the LLR pins than the inner one. In a global placement of the
same netlist the named cells of lane 1's buffer beyond its SRAM fell from 406
to 37 and those of lane 2's from 387 to 25, and the nets crossing lane 1's SRAM
from 410 to 317. Quad-27 placed at -3.8 ps with no overflow in the route
estimate, but its tree stage left hold at -156.6 ps after 1320 hold buffers
(scan-in pins of lane-clock strip registers, up to -198 ps before repair), and
it was stopped during its global route to leave the machine to quad-26. That
hold result was not examined, and the halo change is not in the flow.

Quad-26 result. Detailed routing finished with no violation in 27.8 min, and
every later routed stage ended with none. Timing did not close, so quad-26 was
not signed off:

.. list-table:: Quad-26 by stage, setup at SS and hold at FF (ps)
   :header-rows: 1

   * - stage
     - setup
     - hold
   * - global route (after repair)
     - -7.2
     - +9.2
   * - detailed route (extracted)
     - -22.7
     - -1.3
   * - sizing (``5_4_resize``)
     - -13.6
     - +3.3
   * - pin buffers (``5_5_pins``)
     - -13.1
     - +3.3
   * - rehang (``5_6_rehang``)
     - -13.4
     - -1.0
   * - balance (``5_7_balance``)
     - -6.2
     - +3.1
   * - hold (``5_8_hold``, final)
     - -6.3
     - -14.3

After detailed routing the worst paths ran from the register file's offset
(``u_bridge0.word_offset``, ``reg_clk``) through a buffered fan-out across the
strip to ``alarm_limit`` (``core_clk``, 60 ps of uncertainty), and sizing
repaired them. From sizing on, the worst path runs from LLR buffer 0's slip
count (``slip_left``), through lane 0's beat valid and the arbiter's ready,
into buffer 3's word issue (``read_slot``, ``read_count``), across the whole
strip, with buffer 0's core_clk leaf 45 ps later than buffer 3's. Final:
setup TNS -19.0 ps over five endpoints, hold TNS -43.0 ps. The hold miss was
not examined. No ECO stage was run on the routed database, for lack of time,
and quad signoff, the quad checks, the skew schedule and the hand-off were not
run on quad-26.

.. image:: sod_quad_26_route.png
   :width: 450
