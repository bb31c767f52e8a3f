Hand-off GDS and clock-tree arcs for 1.0.1
==========================================

Release 1.0's hand-off set had two faults that chip integration would trip
over, both in what the flow writes after routing. We fixed them at their
cause in commit 84355a0 and regenerated the GDS and views of both levels on
the layout of release 1.0 (runs lane-16 and quad-15), in a copy of its build.
No layout stage ran: the stamps of every stage up to ``final.odb`` were
unchanged, and both ``final.odb`` files are still byte for byte those of 1.0
(SHA-256 ``bd9dd41d...`` for the lane, ``89775b17...`` for the quad).

GDS
---

``flow/gds.py`` read the routed DEF with the platform's reader settings, which
also stream placement blockages and regions. Neither layer is in the settings'
layer map, so KLayout put them on a new layer, 31/0, and the halo round each
SRAM reached past the die. The die outline went to DIEAREA (235/0), which the
kit's layer map (the PDK's ``asap7_TechLib.layermap``) does not name either.
The script now turns blockages, obstructions and regions off and draws the
outline on BOUNDARY (100/0).

.. list-table::
   :header-rows: 1

   * - GDS
     - top cell box
     - LEF outline
     - layers the kit's map does not name
   * - lane, 1.0
     - 64.897 x 131.760 um
     - 64 x 131.76 um
     - 31/0 (52.537, 50.896 to 64.897, 88.496 um), 235/0
   * - lane, 84355a0
     - 64.000 x 131.760 um
     - 64 x 131.76 um
     - none (33 layers)
   * - quad, 1.0
     - 290.000 x 176.960 um
     - 290 x 176.04 um
     - 31/0 (0.992, 2.958 to 289.000, 176.960 um), 235/0
   * - quad, 84355a0
     - 290.000 x 176.040 um
     - 290 x 176.04 um
     - none (41 layers)

``scripts/check_handoff_gds.py`` now fails on both faults, and on 1.0's own
files it prints::

    check_handoff: FAIL .../sod_quad.gds has the box 290.000 x 176.960 um from (0.000, 0.000), not its LEF outline 290.000 x 176.040 um from (0.000, 0.000)
    check_handoff: FAIL .../sod_quad.gds has shapes on layer 31/0, which the kit's layer map does not name (box 0.992, 2.958 to 289.000, 176.960 um)
    check_handoff: FAIL .../sod_quad.gds has shapes on layer 235/0, which the kit's layer map does not name (box 0.000, 0.000 to 290.000, 176.040 um)

Clock-tree arcs
---------------

``write_timing_model`` gives each clock pin one scalar per clock-tree arc and
counts only the level's own registers. At the quad the lane clocks' registers
are mostly inside the partitions, which it does not see, so the views gave
``max_clock_tree_path`` of 82.9 to 121.9 ps at SS, below even the arrival at the partitions'
clock pins. We found its lane figures to be the register arrivals at a 0 ps
transition without derates (the SS view's 201.2 ps is the 211.2 ps late
arrival divided by 1.05).

``flow/tree_arcs.tcl`` now rewrites the arcs in the view's own session as
tables by the transition at the pin, 0 to 320 ps. The max arc is the latest
late arrival and the min arc the earliest early arrival, with the 5% derates,
over every clock sink, and at the quad a partition's sinks count through the
lane view's arcs at the transition that its clock pin sees. Rising edge at SS:

.. list-table::
   :header-rows: 1

   * - clock pin
     - 1.0, min and max arc
     - 84355a0, at 0 ps
     - 84355a0, at 40 ps
   * - ``lane_clk`` (lane)
     - 125.5, 201.2 ps
     - 114.5 to 211.2 ps
     - 122.0 to 221.1 ps
   * - ``lane0_clk``
     - 96.7, 99.3 ps
     - 203.6 to 322.4 ps
     - 213.0 to 333.4 ps
   * - ``lane3_clk``
     - 79.6, 82.9 ps
     - 182.1 to 303.4 ps
     - 191.5 to 315.7 ps
   * - ``core_clk``
     - 188.5, 273.8 ps
     - 179.1 to 287.5 ps
     - 188.6 to 298.0 ps
   * - ``reg_clk``
     - 207.7, 259.0 ps
     - 197.4 to 272.0 ps
     - 207.5 to 283.2 ps

The first attempt at the check's reference measured the arrivals from each
pin in the clock script's own session, with the BUFx2 driver in place, by
taking off the arrival at the first load of the port's net. It read 2.3 ps
(max) and 6.7 ps (min) away from the view's table at the driver's 72.6 ps
transition at the lane's pin: the wire from the pin to the root buffer delays
an ideal ramp by 5.6 ps and slows it to 89.5 ps, while behind the driver it
gives 75.2 ps. The clock script therefore measures the arcs' figures before it
applies the port drivers, at each of the table's transitions, and then goes on
as before. Every figure that it wrote before is unchanged, on both levels.

The quad's timing does not read the arcs. With the new lane views in place of
1.0's, every one of the quad's 18,832 endpoint slacks (setup and hold, SS and
FF, register data pins, partition pins and outputs) read the same, so the
quad's repair stages, which act on those slacks, see the same design.

Checks
------

``make handoff`` on the regenerated views passed its read-back::

    check_handoff: .../sod_lane/sod_lane_slow.lib: clock-tree arcs of lane_clk, 44 points within 0.00 ps of the measured arrivals
    check_handoff: .../sod_quad/sod_quad_slow.lib: clock-tree arcs of core_clk, lane0_clk, lane1_clk, lane2_clk, lane3_clk, reg_clk, 264 points within 0.00 ps of the measured arrivals
    check_handoff: sod_quad func links, 31305 instances, read with sod_quad.spef and sod_quad_func.sdc at SS: setup 7.2 ps, hold 16.1 ps, 345 port slacks within 0.005 ps of the project's
    check_handoff: PASS

``tests/handoff/check_handoff_test.sh`` passed with its two new bad sets
refused: 1.0's halo shape on 31/0 (box and layer both named) and an arc point
2 ps late (``reads 213.22 ps at a 0 ps transition, measured 211.22 ps``).

Signoff on the new GDS and views, with the layout unchanged:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - DRC, LVS
   * - lane
     - SIGNOFF PASS, 29 checks
     - drc 3 of 3, lvs 7 of 7
   * - quad
     - SIGNOFF PASS, 30 checks (``levels`` on the lane's new GDS among them)
     - drc 3 of 3, lvs 7 of 7

Of the 87 lane and 122 quad figures in the two runs' reports, only two moved
against release 1.0's runs: ``drc_stock_markers`` (markers of the rule
classes that stock blocks break, which signoff counts and allows), from
10,004 to 9,779 at the lane and from 101,479 to 101,910 at the quad, since
the blockage shapes are gone and the outline is on another layer, and the
RTL simulation's wall time. Every timing, power, IR, size and bench figure
is the same, so ``runs/signoff.csv`` needs no new record. The quad timed on
the new lane views reads setup +7.2 ps and hold +3.3 ps, as in 1.0::

    SIGNOFF PASS sod_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sod_quad: 30 passed; not applicable: frozen, antenna, rebuilt, faults

These runs were made in a copy of 1.0's build with ``signoff run -j 8``,
beside the locked limits, so ``lock`` passed at both levels. They are not the
release run of 1.0.1, which starts from a fresh clone.

Release candidate build
-----------------------

To find out early whether the new lane views move the quad's layout, we ran
``make signoff`` from a fresh clone of commit 84355a0 with an empty
``build/``, beside the locked limits, while the work above went on. The quad's
flow reads the lane's views in every stage, and its clock tree, repair and
ECO stages act on slacks, which the timing comparison above found unchanged.

.. list-table::
   :header-rows: 1

   * - level
     - built
     - ``final.odb`` against release 1.0
   * - lane
     - 07:58 to 08:21
     - byte for byte the same (``bd9dd41d...``)
   * - quad
     - 08:24 to 12:07, every stage byte for byte 1.0's on the way
     - byte for byte the same (``89775b17...``)

The quad's stages took 3 h 41 min of stage time, against 3.4 h in quad-15,
since the machine also ran the signoff, mutant and CI runs of this record
beside it. ``make signoff`` then passed all 16 steps at 12:35, 4 h 37 min
after its start, with ``lock`` passing at both levels::

    SIGNOFF PASS sod_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sod_quad: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: 16 passed, 0 failed

The skew schedule it wrote differs from the committed one only in the commit
that it names. The hand-off set and the release runs of that clone were
stopped at the end of a session, before they ended.

Rehearsal of the release steps
------------------------------

The clone was then moved to commit 2b8d616, which changes only documents and
the bench phases of ``runs/bench_101.rst`` against 84355a0. Every stage stamp
up to both views was unchanged, so no layout or view stage ran again. In that
build, ``make handoff`` (``HANDOFF_RUN=rc-1.0.1``), ``make
handoff-check-fails`` and ``signoff run --release`` at each level, each with
its own ``--out`` and at ``-j 4`` beside the release run of 1.0.1, gave:

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - ``make handoff``
     - 4 min
     - ``check_handoff: PASS``: both GDS top cells as their LEF outlines, with
       33 and 41 layers that the kit's layer map names; every clock-tree arc
       point (44 at the lane, 264 at the quad, each corner) within 0.00 ps of
       the clock script's figures; 205 and 345 port slacks within 0.002 to
       0.005 ps of the project's constraints
   * - ``make handoff-check-fails``
     - 2 min
     - each of the five bad sets refused (missing port, truncated Liberty,
       missing SPEF, 1.0's halo in the GDS, an arc 2 ps late):
       ``check_handoff_test: PASS``
   * - ``signoff run --release signoff/sod_lane.toml``
     - 17 min
     - SIGNOFF PASS, 29 checks, ``lock``, ``goals`` and ``record`` (17 of 17
       figures) among them
   * - ``signoff run --release signoff/sod_quad.toml``
     - 37 min
     - SIGNOFF PASS, 30 checks, ``lock``, ``goals``, ``levels`` and
       ``record`` (17 of 17) among them; the one surviving quad mutant is 99

::

    SIGNOFF PASS sod_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sod_quad: 30 passed; not applicable: frozen, antenna, rebuilt, faults

This is a rehearsal in a reused build, not the release run of 1.0.1, which
starts from a fresh clone of the release commit with an empty ``build/``
(``release.rst``).
