Quad-18 to quad-21: congestion beside the middle SRAMs
======================================================

Quad-18 ran commit 9e3551a, with the skip's sums ahead of the port's ready. It
placed with setup +0.7 ps and hold -14.0 ps before the tree, and the tree
stage ended at setup -0.8 ps and hold +6.7 ps. Its global route failed.

The placed route estimate had already overflowed 109 routing cells, all
horizontal, in two spots: beside and under the SRAM of lane 1 (x 70 to 90 um,
y 130 to 180 um, 93 of them) and of lane 2 (x 200 to 210 um). Global routing
needed 45 extra rounds, against quad-15's 8, before it reported no overflow::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 45/100
    Total          2333105        454015           19.46%             0 /  0 /  0

The rounds had bought that with detours. On the global routes the worst setup
path read -491.5 ps and the worst hold path -511.0 ps. For example, lane 3's
scan output 6 to the quad's ``scan_out[30]`` drove 85.7 fF (a 336 ps slew and
698 ps in the wire's buffer). A ``reg_clk`` branch net routed the long way
loaded its buffer with 110.4 fF, so that the leaf buffer after it read 509 ps,
and the reset synchronizer behind it missed hold by 458 ps. The repair then ran
out of room::

    [INFO RSZ-0032] Inserted 649 hold buffers.
    [ERROR RSZ-0050] Max utilization reached.

The same layers and adjustments had cleared quad-15 in 8 rounds, so the new
logic of the strip (the alarm and the skip) tipped these two spots over.

Quad-19 placed the quad again with routability-driven global placement. Its
own route estimate found nothing to act on (weighted congestion 0.93 against
a target of 1.01, no cell inflated), and the placed route estimate then
overflowed 96 routing cells in the same spots, so it was stopped after
placement::

    [INFO GPL-0050] Weighted routing congestion is lower than target routing congestion(1.0100), end routability optimization.
    [INFO GPL-1012] Total routability artificial inflation: 0.00 (+0.00%)

The spots lie at the SRAMs' inner edges, where all 210 signal pins of each SRAM
stand in one column (x = 85.3 um for lane 1), and in the 6.1 um band under the
SRAMs, through which the strip's horizontal routes pass on M2 and M4, since
the SRAMs block M1 to M4.

Quad-20 gave each LLR SRAM a 5 um keep-out on its pin edge, in place of 2 um,
and took the rows out of the band under it. The placed route estimate then
overflowed 6 routing cells, and global routing needed 10 extra rounds, with
7.4% less wire demand than quad-18's (420,596 against 454,015). Setup repair
on the global routes went from -98.2 ps to +0.4 ps. Hold did not: lane 1's
LLR input registers, pushed out of the band onto a leaf net of 20.4 fF,
started at -55.2 ps, and the repair stopped at -43.9 ps when the quad reached
the kit-wide utilization limit::

    0 |       0 |       0 |            0 |    +0.0% | -55.243 | -8504.934 | u_llr_buffer1.input_data[2]_reg/D
    final |   0 |    1145 |            0 |    +0.2% | -43.932 | -1335.787 | u_llr_buffer1.input_offset[1]_reg/D
    [ERROR RSZ-0050] Max utilization reached.

The limit counts the partitions and the SRAMs, which fill 69.6% of the core.

Quad-21 kept the 5 um keep-outs on the pin edges and gave the band its rows
back, so that each lane's input registers would sit over its LLR pins again.
Its placed route estimate overflowed 49 routing cells, 37 of them over and
beside the SRAM of lane 2, where only M6 runs horizontally over the macro, so
it was stopped after placement. The band's tracks are needed for the routes
past the SRAMs.

Quad-22 takes quad-20's floorplan (no rows under the SRAMs) and sets the quad's
repair limit to 85% (``sod_quad_REPAIR_MAX_UTILIZATION``), so that hold repair
after global routing can finish.

Quad-22 placed and built its tree as quad-20 did (setup -0.1 ps and hold
+8.8 ps after the tree), and its global route took the same 10 extra rounds.
With the 85% limit, hold repair finished, and the stage ended with no overflow
at setup -1.1 ps and hold +6.4 ps on the global routes, against quad-15's
-4.7 and +8.1 ps, so detailed routing went ahead.
Detailed routing ended with no violation (30 minutes on twelve threads), and
the sizing stage on extracted wires (``5_4_resize.odb``) ended at setup +3.8 ps
and hold +6.4 ps, against quad-15's -2.7 and +4.5 ps.

The pin-buffer stage (``5_5_pins.odb``) then stopped after 47 minutes. Its
repair put 9 buffers on 7 nets into the partitions' pins, and the router, in
its second round on the 1,926 nets around them, found no access point on a
pin of lane 2's SRAM::

    [ERROR DRT-1231] Pin u_llr_buffer2.u_sram.u_ram/wmask_in[11] does not have access point
    eco_route.tcl: the router stopped with DRT-1231 on u_llr_buffer2.u_sram.u_ram/wmask_in[11], whose nets and neighbours are routed again
    eco_route.tcl: 209 nets to reroute around 10 changed cells
    Error: eco_pins.tcl, 53 eco_route.tcl: the router stopped with DRT-1231 on u_llr_buffer2.u_sram.u_ram/wmask_in[11] again

The stage's own retry routes the stopped pin's cell again, which for an SRAM
is every net on its pin edge, and the pin still had no access point. Pin
access run from scratch on ``5_4_resize.odb`` gives every SRAM pin an access
point, but only planar ones on M4::

    #macroGenAp            = 2406
    #macroValidPlanarAp    = 2406
    #macroValidViaAp       = 0
    #macroNoAp             = 0

So the pin can be reached only along M4 from the keep-out in front of it. No
other net's wire lay in front of the pin, though. The cause was the SRAM's
place, whose pins straddled an edge of the global router's cells
(``runs/quad_23.rst``).

