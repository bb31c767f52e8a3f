Lane size at the first synthesis
================================

The first synthesis of the whole ``sod_lane`` RTL came out at well over the
planned 22,000 placed instances, whatever the tap count. We synthesized the
same RTL at three values of ``TAPS`` (``make lane-synth``, LVT at SS, no adder
map, ABC's speed script):

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - Yosys cells
     - of which ABC buffers
     - cell area (um2, SRAM included)
   * - 8
     - 34,965
     - 2,735
     - 4,668
   * - 12
     - 37,323
     - 2,951
     - 4,941
   * - 16
     - 40,180
     - 3,135
     - 5,285

The very first synthesis, on an earlier RTL, gave 38,563 cells at 12. Global
placement removes the ABC
buffers and repair adds about 700 back. The placed counts were 32,551 at
``TAPS`` = 8 and 35,206 at 12 on that RTL, and 29,400 at 8 once the RTL's
default became 8.
Each tap costs about 600 instances, so every value in the accepted range stays
well over the estimate, and 8 comes nearest.

A hierarchical synthesis of the same RTL shows where the cells go. The three
branch-metric units take 4,468 cells each (13,400 together, 272 flops each),
the FFE 5,116, the sample buffer 4,126 and the combiner 2,524. The branch
metrics are sixteen squares of an 11-bit difference per copy, which is the
obvious place to save.

Note that the quad instantiates ``sod_lane`` with no override, so the tap
count that is hardened must be the RTL's default. The flow therefore leaves
``sod_lane_SYNTH_TAPS`` empty and builds whatever ``rtl/sod_lane.sv`` declares
(12 at these runs, 8 since). The value nearest the estimate is 8.

Height
------

At the 64 um width the 54% starting utilization needs a taller partition than
the planned 110 um. After the scan swap the floorplan reported::

    utilization 75.5% of a 61.83 x 108.00 um core; 54% needs a core 150.92 um high

so the lane was set to 153.36 um (a 151.20 um core, 280 row pairs, and
1.08 um margins) and the quad grew to 290 x 197.64 um. The RTL then shrank, and
the height now follows the netlist until RTL freeze (``keepouts.rst``): 131.76 um
at the last run, with the quad at 290 x 176.04 um.
