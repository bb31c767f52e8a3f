Runs
====

Each row is one run of the flow that decided something. Setup is at SS with
5% derates and 30 ps of uncertainty, hold at FF with 8 ps. Rows up to lane-6
and quad-4 are placed runs with ideal clocks, so their hold figures are before
any repair and their overflow comes from a global route of the placed design.
Rows lane-7 to lane-10 give the flow's figures at global route (propagated
clocks, global-route parasitics), rows lane-11 and later the extracted routed
layout, and lane-12 and lane-13 signoff's own figures. Row quad-5 gives the
figures after the tree and at its unconverged global route. The quad's
figures rest on the lane's views, and every SRAM path rests on the SRAM's
typical-only view with a 10% derate, so these are estimates. Utilization
counts cells, taps and macros over the core, without fill.

.. csv-table::
   :file: runs.csv
   :header-rows: 1

The RTL changed under most of these runs. Rows lane-6 and quad-4 are the last
placed state of both levels, on the RTL and constraints of commit 661f387. Row
quad-4 differs from quad-3 by the arbiter that decides llr_tlast at the
port: it adds 123 instances and moves the worst setup path to -3.2 ps, inside
the buffers' read sides.

.. image:: sod_lane_place.png
   :width: 200

.. image:: sod_quad_place.png
   :width: 450

Row lane-13 is the lane's first routed state that passes signoff's router
check and the deck (``lane_route.rst``), and row lane-15 the same layout with
one driver swapped to SLVT, which passes signoff whole. The quad's first tree
and global route are in ``quad_clock.rst``, and its new strip floorplan,
lane-clock trunks and first routed run (quad-7, signoff's figures) in
``quad_route.rst``; the fixes of its misses, the split clock leaves and the
sizing ECO (runs quad-8 and quad-9), and the depth-keeping leaf split that
closed the quad (quad-10, SIGNOFF PASS), the buffers on the nets into the
partitions (quad-11), and the strip's lane-clock balance on the routed
database (quad-12 and quad-13) in ``quad_closure.rst``. Row quad-12 gives the
flow's own figures, since signoff was not run on it. Utilization at the
quad counts the partitions and SRAMs as cells. The quad's IR drop under the
plan's bumps, and the denser M8 and M9 mesh that it needs, are in
``quad_bumps.rst``, and the views' pin limits in ``pin_limits.rst``. Row
quad-14 is the first run of that flow from a clean checkout, which stopped at
the sizing stage and, resumed, missed clock slew and hold after the balance
stage (``quad_14.rst``). Row quad-15 is the closing run, from a clean checkout
with the hold stage that followed (``quad_15.rst``), and its instances outside
the partitions are broken down by kind and unit in the record Quad instances
outside the partitions. The release runs are in ``release.rst``: 1.0's reused
the closing run, and 1.0.1's (rows lane-17 and quad-16) rebuilt both levels
from a fresh clone of 2b8d616, byte for byte as lane-16 and quad-15. Row
rc-1.0.1 is the release candidate of ``views_101.rst``. Rows eco-1 to eco-4
are release 1.1's ECO on the routed quad of 1.0.1 (``eco_alarm.rst``). Rows
eco-1 and eco-2 give the flow's figures after the edit stage's route, eco-3
signoff's on a layout with 15 open nets, and eco-4 those of the signed-off
ECO.

.. image:: sod_lane_route.png
   :width: 200

.. image:: sod_quad_route.png
   :width: 450

.. image:: sod_quad_eco_route.png
   :width: 450
