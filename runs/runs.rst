Runs
====

Each row is one run of the flow that decided something. Setup is at SS with
LVT cells, 5% derates and 30 ps of uncertainty, hold at FF with 8 ps, both with
ideal clocks, so the hold figures are before any repair. Overflow is from a
global route of the placed design (M2 to M5 in the lane, M2 to M7 at the quad).
The figures of the quad rest on the lane's abstract, written from the placed
lane, and every SRAM path rests on the SRAM's typical-only view with a 10%
derate, so these are estimates. Utilization counts cells, taps and macros over
the core (at the quad, the partitions are macros).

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

Nothing was routed, so no run has a DRC count yet.
