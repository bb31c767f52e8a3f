Quad: horizontal congestion in the strip
========================================

The first placed quad met setup (WNS +0.8 ps), but the early global route in
``flow/report.tcl`` overflowed on M6::

    M2              457232        109716           24.00%             2 /  0 / 24
    M4              443861         91588           20.63%             1 /  0 / 18
    M6              288001         65053           22.59%             2 /  0 / 180
    Total          2485399        383274           15.42%             6 /  0 / 223

Over the partitions the abstract blocks M1 to M6 and M8 carries the mesh, so
every horizontal signal of the top runs in the 40 um strip. The SRAMs fill
33.6 um of that height on M1 to M4, and the top's M6 straps used one track in
eight of what is left. We doubled the pitch of the top's M6 straps to 10.8 um.
The partitions' own straps and the M7 to M9 mesh are unchanged.

.. list-table::
   :header-rows: 1

   * - M6 strap pitch at the top
     - overflow (gcell edges)
     - of which M6
   * - 5.4 um
     - 223
     - 180
   * - 10.8 um
     - 10
     - 7

The first run spent 8.5 minutes in 50 rounds against congestion. The report
now stops after 10, which is enough for a figure at placement.
