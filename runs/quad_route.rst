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
* Global-route adjustments of 0.15 on M4 and 0.1 on M6 (from 0.25): a
  20-round route of this floorplan at 0.25 still overflowed by 76 beside the
  SRAMs' pin edges and where the top's traffic passes the middle SRAMs, while
  at the new values it was clean after 8 extra rounds in 25 s.

A first attempt at the balance (run quad-6) gave every early leaf a delay
buffer and delayed the partition whenever a strip register was late. It
counted clock gates and the partitions' own pins among the registers, and
each round pushed the other side out of reach until the partition's target
reached 500 ps, so the run was stopped in the skew stage.

Run quad-7
----------

Run quad-7 is the first routed quad. Global routing took 6 minutes with
repair (34 s for the route itself), detailed routing 48 minutes on eight
threads, down to no violation, and the Vt-swap stage swapped 46 drivers::

    worst slack max -2.60        (global route, after repair)
    [INFO RSZ-0032] Inserted 1082 hold buffers.
    [INFO DRT-0199]   Number of violations = 0.
    eco_find.tcl: 133 pins within 2% of their slew limit
    eco_find.tcl: 46 drivers swapped, 18 pins still over their limit

Signoff's whole run on it passed placement, grid, structure, equivalence,
LVS, crossings, routing, DRC and the rest, and failed five checks. Each is now
a row in ``signoff/pending``, and the run with those rows and ``--record``
(``runs/sod_quad_signoff.txt``) is SIGNOFF OPEN with 24 checks passed,
``levels`` among them once the lane's own run had judged its new GDS:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - electrical
     - 18 pins over 320 ps at SS, worst 379.6 ps
     - port buffers and SLVT gates on long strip nets; they need sizing and
       rerouting, which the Vt swap cannot give
   * - slack
     - setup -6.2 ps on 2 of 12,302 endpoints; hold met
     - a path from LLR buffer 3 to buffer 2 across the strip
   * - clocks
     - 25 clock pins over 60 ps at TT, worst 83.8 ps
     - the west SRAM's read clock and its neighbours hang on a core_clk net
       up to 60 um away
   * - ir
     - VDD 3.57%, VSS 4.60% against 2%
     - the two western SRAMs, which this run moved to the column ends
   * - gatesim
     - every test fails at once
     - the lane runs as RTL at the quad, and its assertion on one winner
       (``sod_ted.sv`` line 88) fires from random start states before the
       synchronized reset acts

The project's own scripts on the routed quad:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``measure_clocks.tcl``
     - strip registers 18.6 to 42.5 ps off the partitions' mean at SS (51 ps
       in run quad-5), 27.1 to 46.9 ps at FF, against 15; every lane-clock sink
       under 353 ps, against 595; core_clk 352.8 ps and 131.6 ps of skew at
       the west SRAM's rclk, against 350 and 100
   * - ``measure_cells.py``
     - SLVT 0.99%, hold buffers 4.59% of cell area (2,952)
   * - ``scan_shift.py``
     - 48 of 48 chains, 18,833 flops
   * - ``flat_timing.tcl``
     - func setup -30.3 ps at SS on a scan input path (``scan_in[28]`` into
       lane 3), hold +2.3 ps at FF; shift passes

The stream-out had also placed both mirrored lanes a whole width west of
their place, because KLayout read the partition's LEF by a path relative to
the DEF's folder and made a dummy macro of it. ``flow/gds.py`` now passes
absolute paths.
