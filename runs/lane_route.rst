Lane to GDS and its first whole signoff run
===========================================

Runs lane-11 and lane-12 take the lane from placement to GDS with the stages
of ``flow/README.rst``. The detailed route of lane-12 ended with no violation
after five passes, in 12 minutes on eight threads. Timing moved little from
stage to stage:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS (ps)
     - source
   * - placed, ideal clocks
     - 3.1
     - not repaired
     - ``3_place.odb.log``
   * - tree built, offsets, repair
     - 0.4
     - 10.0
     - ``4_cts.odb.log``, placement parasitics
   * - global route, repair
     - 1.2
     - 10.1
     - ``5_1_grt.odb.log``, global-route parasitics
   * - routed, extracted
     - 8.7
     - 2.4 (FF)
     - ``final.rpt``
   * - signoff, every mode and corner
     - 8.7 (func, SS)
     - 6.1 (FF)
     - ``build/signoff/sod_lane/report.json``

The tree reaches its registers in 175 to 254 ps at SS (105 to 143 ps at FF),
with 57 ps of skew outside the scheduled offsets
(``scripts/measure_clocks.tcl``). ``flow/skew.tcl`` placed 20 offsets: the
SRAM's two clock pins about 25 ps early, and 18 delay buffers that clock 24
registers 15 to 54 ps late, mostly in the backward recursions and the
coefficient update. The SLVT share is 0.38% and the 438 hold buffers are 0.74%
of the standard-cell area (``scripts/measure_cells.py``). The scan chains shift
through the routed netlist (``scripts/scan_shift.py``: 8 of 8 chains, 3,305
flops).

Signoff
-------

``signoff run signoff/sod_lane.toml`` passes design, bench, coverage, mutants,
gatesim (24 runs on the synthesized and the final netlist), equivalence,
crossings, structure, placement, grid, power, IR drop (0.70% against the
partition's 1.0% share), corners, parasitics, slack, clocks (59.9 ps of skew,
34 ps clock slew), SDC, constraints, exceptions, and LVS. In lane-12 three checks stayed open::

    routing      rules/Min_Area/M2   fail  7299 in .../routing/violations.txt
    drc          rule/V1.M2.EN.2    fail  10562 of 'enclosure of V1 by M2 on one side : 5nm'
    electrical   slew/func/SS       fail  1 pins over; worst _34440_/B 0.3222 ns (at most 0.32)

The router and ``drt::check_drc`` on ``5_route.odb`` found no violation in a
window where signoff's router check listed dozens, and the same window read
into a fresh session from the flow's ``final.def`` showed 1,612 markers. The
run's own note gave the cause::

    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

``flow/final.tcl`` had written the database after extraction, which had taken
the router's 52,744 min-area patches off the wires. It now writes the
database, the DEF and the netlists first. In run lane-13 the router check
and the deck pass, and the DEF carries the patches. Moving filler in front of
the router (lane-12) had changed neither count, but it stays there, since the
router then sees the decaps' M1.

.. list-table::
   :header-rows: 1

   * - run
     - signoff router check
     - deck markers
   * - lane-12
     - 9,810
     - 11,218
   * - lane-13
     - 0
     - 0

The slew miss is one input 2.2 ps over the kit's limit at SS. An ECO stage
on the routed database (extraction, ``repair_design`` with a 10% margin,
hold repair, incremental global and detailed routing) was tried and stopped in
the incremental global route with ``GRT-0116`` (congestion), so it is not part
of the flow. The next fix is a slew margin in the repair before routing.

A 10% slew margin in the repair after global routing (run lane-14) took the
worst setup slack from +8.7 to -16.7 ps at global route and was stopped. The
fix that stayed needs no wire at all. ``flow/eco_find.tcl`` extracts the
routed database, lists every pin within 2% of its slew limit, and gives each
such pin's LVT driver its SLVT twin, which has the same outline and pins;
``flow/eco_apply.tcl`` then makes the swaps on the routed database, which the
finding session must not write, since extraction drops the router's patches.
On the lane it found one pin and swapped its driver, a scan flop of the loop
filter::

    eco_find.tcl: 1 pins within 2% of their slew limit
    eco_find.tcl: 1 drivers swapped, 0 pins still over their limit
    {integral_high\[12\]_reg} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL _34440_/B 322.24

Setup and hold stayed at +8.7 and +6.1 ps, and signoff's run lane-15 passes
every check (``runs/sod_lane_signoff.txt``).

.. list-table::
   :header-rows: 1

   * - run
     - worst slew at SS
     - setup (func, SS)
     - hold (FF)
     - signoff
   * - lane-13
     - 322.2 ps (limit 320)
     - +8.7 ps
     - +6.1 ps
     - OPEN, electrical
   * - lane-15
     - 312.0 ps
     - +8.7 ps
     - +6.1 ps
     - PASS
