Quad-23: SRAM pins off the router's cell edges
==============================================

Quad-22's pin-buffer stage stopped twice with DRT-1231 on a west pin of lane
2's SRAM (``runs/quad_18.rst``). The pin access and the wires at that pin were
in order on ``5_4_resize.odb``: the only M4 wire in front of
``wmask_in[11]`` was its own net's. What set lane 2's SRAM apart was its place.
At x = 204.621 um every one of its 210 pins, 24 nm wide, straddled the global
router's cell edge at x = 204.630 um (GCELLGRID STEP 570). The detailed
router's later repair passes end their worker boxes on those edges, and a pin
cut across its access direction can then lose its access point. The pins of
the other three SRAMs stand clear of any edge, and none of them ever stopped.

Quad-23 (commit cc862bf) moves an SRAM toward its pin side by whole M4 track
pitches until no cell edge lies within a track of its pins. Lane 2's SRAM
moved 72 nm west and the others stayed. The floorplan check now holds this
rule at the quad, and its test fails on a copy with the SRAM moved back.

Result. None of quad-23's five routed stages met DRT-1231: detailed routing,
sizing, the pin buffers, the rehang and the balance all routed with no
violation. Quad-23 did not close timing, though, and its RTL is superseded
(see below), so it was not signed off.

.. list-table:: Quad-23 by stage, setup at SS and hold at FF (ps)
   :header-rows: 1

   * - stage
     - setup
     - hold
     - note
   * - placement
     - +1.2
     - (ideal clocks)
     - no overflow in the route estimate
   * - tree
     - -0.01
     - +6.3
     -
   * - global route
     - -40.4
     - +3.2
     - -185.0 before repair, 10 extra rounds, no overflow
   * - detailed route (extracted)
     - -1.6
     - -4.1
     - 0 violations after 35.5 min on twelve threads
   * - sizing (``5_4_resize``)
     - -24.2
     - -15.5
     - 204 cells added, 18,816 nets routed again
   * - balance (``5_7_balance``)
     - +3.0
     - -1.1
     -
   * - hold (``5_8_hold``, final)
     - -25.8
     - -9.1
     - TNS -33.0 and -77.8 ps

The global route's -40.4 ps came from a core_clk tree net
(``clknet_3_5_0_core_clk_regs``): one BUFx12f driving 19 leaves over about
100 um of the strip, 56 fF, so its northern leaves saw 240 to 260 ps of slew
and arrived about 80 ps late. Every violating path started at a register of
those leaves (``u_llr_buffer3.slip_left[2]``) and ran through the arbiter into
another lane's read side. Extraction after detailed routing gave -1.6 ps on
the same tree, but the sizing stage's re-route of 18,816 nets made it -24.2,
and the final path runs from ``u_llr_buffer2.nibble_offset[1]`` into
``read_count[7]`` at -25.8 ps. The leaf-split buffers that the tree repair hung
on that net are the likely cause of its span, which was not examined further.

Superseded. The bench then found a defect of the skip in the same sources (a
skip that ran into a later gap could skip one codeword too many), fixed in
commit 1876b5f, so quad-23's netlist no longer matches the RTL. Quad-24 lays
out 1876b5f with quad-23's floorplan.

Quad-24 (commit 1876b5f) placed at setup -62.0 ps and was stopped. Its worst
path runs from ``u_llr_buffer0.nibble_offset[1]`` through the new step limit
(``skip_limit``, from the padded-beat decode) into ``skip_symbols``, the word
pop and ``read_slot`` and ``read_count``. The limit is to be formed from
registers a cycle ahead, as the skip sums already are.
