Quad clock trees and the first global route
===========================================

Run quad-5 placed the quad on the routed lane's views (26,992 instances,
setup +2.9 ps with ideal clocks, global-route overflow 15) and built its trees
with ``flow/cts.tcl`` and ``flow/skew.tcl``. The partition pins got their own
root buffers, and the balance stage delayed the early side of each lane clock
until the strip's mean register arrival was within 10 ps of the pin's arrival
plus the lane's mean register arrival from its view session (160.8 ps at SS)::

    lane0_clk: strip 242.4 ps, partition registers 237.9 ps
    lane1_clk: strip 283.0 ps, partition registers 275.8 ps
    lane2_clk: strip 312.3 ps, partition registers 315.3 ps
    lane3_clk: strip 240.7 ps, partition registers 237.9 ps
    core_clk against reg_clk: 0.2 ps

``reg_clk`` needed six BUFx2 (111.8 ps) at its port to meet ``core_clk``.
Repair on the built tree then left +1.0 ps of setup and +6.7 ps of hold
(placement parasitics).

The project's clock script on this database (``scripts/measure_clocks.tcl``,
placement parasitics) fails the balance of review R10 at every corner:

.. list-table::
   :header-rows: 1

   * - corner
     - worst strip sink off the partition mean (ps)
     - insertion across the hierarchy (ps)
     - ``core_clk`` insertion (ps)
   * - SS
     - 40.3 to 51.0
     - 331 to 409
     - 357.7 (limit 350)
   * - TT
     - 17.5 to 23.1
     - 238 to 283
     -
   * - FF
     - 17.9 to 24.3
     - 187 to 215
     -

Two causes show. First, the balance aims the strip's mean at the target,
while R10 holds every strip sink within 15 ps, and the strip's own spread is
26 to 44 ps. Second, the lane's mean register arrival reads 160.8 ps in the
view session that wrote its Liberty and 201.9 ps in the clock script, both on
the lane's SPEF at SS, so the two disagree on the target by about 41 ps. The
next run needs one definition for both, and a strip tree built to the
partition's arrival with less spread.

The global route did not converge: after 100 congestion iterations it was
still in extra iterations, and the first repair step read −1,322.6 ps of
setup and −529.0 ps of hold on global-route parasitics, against +1.0 and
+6.7 ps a stage earlier. The run was stopped there, so the quad has no routed
database, GDS or signoff run yet. The congestion sits on M6, the only
horizontal layer over the partitions.
