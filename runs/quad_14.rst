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
