Quad-14: the closing run stopped at the sizing stage
====================================================

``make signoff`` ran from a fresh clone of commit df01c9d with an empty
``build/`` (``SIGNOFF_RECORD=1``), to close the quad with the flow's changes
since quad-13: pin limits in the lane's views, one routing script for every
ECO stage, hold repair of the lane-clock inputs against the whole lane
clock's mean, the 5.6 um M8 and M9 mesh for the plan's bumps, and the strip
balance as a reported build target. The lane came out in 29 minutes, byte for
byte the ``final.odb`` of run lane-16. The quad reached the sizing stage
(``5_4_resize.odb``) in 55 minutes, with these figures on the way (flow
estimates, ps):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - quad-13
   * - placement
     - +5.2
     - -14.1
     - -0.4 / -14.0
   * - tree and hold repair
     - +1.1
     - +9.8
     - +0.2 / +9.4
   * - global route
     - -4.7
     - +8.1
     - -29.4 / +8.7
   * - detailed route, extracted
     - +4.1
     - -4.0
     -

Detailed routing took 35 minutes and left no violation.

The sizing stage failed after 108 minutes::

    eco_resize.tcl: 43 cells resized, 215 added, 0 removed
    eco_route.tcl: 17625 nets to reroute around 259 changed cells
    [ERROR DRT-1231] Pin u_llr_buffer1.read_free\[4\]_reg/D does not have access point
    eco_route.tcl: the router stopped with DRT-1231 on u_llr_buffer1.read_free\[4\]_reg/D, whose nets and neighbours are routed again
    eco_route.tcl: 145 nets to reroute around 260 changed cells
    [ERROR DRT-1231] Pin u_llr_buffer0.g_word\[2\].word\[27\]_reg/SE does not have access point
    eco_route.tcl: 132 nets to reroute around 261 changed cells
    Error: eco_resize.tcl, 62 eco_route.tcl: the router left 2029 violations

Both stops came in the router's second optimization round, after the first
two rounds had routed most of the 17,625 nets with violations. The retry
destroyed only the nets around the new cell, so it started on the half-done
wires of the rest (11,984 and then 12,798 violations in its first round,
against 10,730 in the first attempt), and its later rounds, which rip up
less, stalled at 2,029.

Fix (commit 980d2da): a retry now destroys the wires of every net rerouted
in an earlier round of the same ECO as well, so that it starts from the same
state as the first attempt with one more cell's neighbourhood, and the two
pins join ``RESIZE_ACCESS_PINS``, so that the next run routes their
neighbourhoods in its first round. The same build was then resumed at the
sizing stage with ``make quad`` at commit 980d2da, whose changes reach no
stage before it, so the result is what a clean run of that commit gives. The
sizing stage then routed its 17,902 nets in one round, without a stop, to
zero violations in 44 minutes (flow's extraction: setup -2.7 ps, hold +4.5 ps,
no slew violation; quad-13 had +3.7 and +4.9 ps at this stage). The stages
after it were still running when this record was written. ``make signoff``
from a clean checkout is still to be run on the fixed flow, and no quad of
this flow has been signed off.

On the same build's lane, ``signoff run --release signoff/sod_lane.toml``
(its own ``--out``, checkout at commit 980d2da) gave SIGNOFF PASS with 28
checks, ``record`` included (17 of 17 figures within 2% of
``runs/signoff.csv``), so the release bars hold at the lane. Its ``lock``
check was not applicable, since that clone had no locked limits beside it to
compare.

After the sizing stage
----------------------

The resumed build went on through the pin, rehang and balance stages and the
final views (flow's extraction, ps):

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup WNS
     - hold WNS
   * - pin buffers (``5_5_pins.odb``), 14 cells, 3,067 nets rerouted
     - 34 min
     - -2.8
     - +4.3
   * - rehang (``5_6_rehang.odb``), no register moved
     - 1 min
     - -2.8
     - +4.3
   * - balance (``5_7_balance.odb``), 181 cells, 12,959 nets rerouted
     - 43 min
     - +7.4
     - -15.1

The balance stage planned lane 2 no better than 23.8 ps from the partition's
mean at FF (lane 1 19.3 ps, lanes 0 and 3 within 14.6 ps) and repaired hold to
+5 ps in its own session, yet the routed result read -15.1 ps. A signoff run
of this build (its own ``--out``, with a copy of lane-16's signoff run beside
it) failed two checks that matter, and passed the rest, DRC and IR on the new
mesh among them (IR 1.17% VDD and 1.12% VSS, but with the partitions counted
by their Liberty power only, since the copied lane run had not judged this
GDS)::

    FAIL  slack   fail hold/func/FF: -0.015084 ns (at least 0),
                  u_llr_buffer2.write_base[3]_reg/QN to u_llr_buffer2.write_base[4]_reg/SI;
                  4 of 12180 endpoints miss, by 0.02039 ns in all
    FAIL  clocks  fail slew/func/TT: 79.843 ps (at most 60),
                  u_llr_buffer2.write_base[4]_reg/CLK; 9 of 5613 pins over

Both misses sit on one leaf net of lane 2's strip tree,
``clknet_leaf_6_strip_lane2_clk_regs``. Its 21 registers lie on both sides of
LLR SRAM 2: twelve east of it beside the leaf buffer (x = 215 to 220 um) and
nine west of it (x = 198 to 201 um), the SRAM's write address and enable
registers. Before the balance stage the net had 36.8 um of wire and crossed
over the SRAM. The balance stage resized its buffer from BUFx8 to BUFx12f,
which the legalizer moved by one row, and the reroute then took the net round
the SRAM's south end, down to y = 137 um and back: 78.6 um, mostly on M2 and
M3. The nine west registers then saw 79.8 ps of clock slew at TT and arrived
about 50 ps after their launching neighbours at FF, and the balance stage's
hold repair had not seen it, since its session times new and changed clock
wires without their parasitics.

Fix: one more stage on the routed database after the balance stage
(``5_8_hold.odb``, ``flow/eco_hold.tcl``). It measures every register clock
pin at typical in a session of its own and gives each leaf net with a pin over
55 ps a copy of its buffer beside those registers, fed from the same parent
net. It then repairs hold on the extracted wires, with the lane-clock inputs
moved earlier as in the balance stage, and routes the changed nets. Tried on
this build's balanced database, the split alone took the worst hold from
-15.1 to -5.9 ps in that session, and hold repair added 24 buffers. Both trials
of the stage (a split alone, then with the hold repair) stopped with DRT-1231 at
``u_llr_buffer3.g_slot[14].drops[5]_reg/D``, a pin that neither change
touched, and the first trial's retry left 126 violations after 41 minutes. That
pin now starts in the stage's first routing round (``ROUTED_ACCESS_PINS``, as
the sizing stage does), and a router that still leaves violations routes every
signal net again on the global routes.
