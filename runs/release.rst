Release runs
============

Each release is built by a release run from a fresh clone of its commit with
an empty ``build/``: ``make signoff``, ``make skew-schedule``, ``make
handoff`` and ``signoff run --release`` at every level (from 1.1, the ECO
too), each with its own ``--out``.

Release history
---------------

Release 1.1
~~~~~~~~~~~

Release 1.1 is not made yet. It adds the link-quality alarm registers
``LQM_ALARM_LIMIT`` and ``LQM_ALARM`` to the top as an ECO on the routed
1.0.1 quad, with the RTL, bench and model changes as patches in ``eco/`` and
the lane unchanged (``eco_alarm.rst``). The ECO's layout of run eco-4 is
signed off (SIGNOFF PASS with 30 checks at commit f6edd27), every project
check passed on it, and its hand-off set reads back.

Its release run is made from a fresh clone of commit 204a05d with an empty
``build/``: ``make signoff`` (which now runs the ECO and its sign-off after
both levels, each level's checks beside the next level's layout), ``make
skew-schedule``, ``make handoff`` and ``signoff run --release`` at the lane,
the quad and the ECO, each with its own ``--out``. It is to show 1.0.1's two
``final.odb`` files rebuilt byte for byte (lane bd9dd41d655a..., quad
89775b173f13...). Commit 204a05d holds the same RTL, model, bench, constraints,
flow and ECO stages as 4983731, and the ECO bench's phases for review rows A1,
A3 and A4 (``eco/2_alarm_bench.patch``, commit 406fcb4); the commits between
them change documents and run records only.

A first release run, from a fresh clone of 4983731 started at 02:27 on
2026-12-27, took longer than a working session. Before it was stopped it had
rebuilt both levels of 1.0.1 byte for byte: the lane's ``final.odb``
(bd9dd41d655a...) and the quad's (89775b173f13...), and with them the
netlists, LEFs and Liberty views; the GDS and SPEF files differed from 1.0.1's
only in their date records. On the way, the quad's ``5_1_grt.odb`` differed
in a few bytes, as it does in every build (1.0.1's own builds give three
sizes of it), while its log and every stage after it were the same. The lane's
and the quad's ``make signoff`` checks passed, ``signoff run --release`` gave
SIGNOFF PASS at the lane (29 checks) and at the quad (30 checks), with ``lock``
passing at both, and the ECO's edit stage, ``6_1_alarm.odb``, came out byte
for byte that of run eco-4. The ECO's repair stage was in its last router
passes when the run stopped, and its views, its checks, its release run, the
skew schedule and the hand-off set were not reached. Its build folder did not
outlast the machine, so that run is not resumed: the run of 204a05d starts
again from an empty ``build/`` and is the release run of 1.1.

Where the run of 204a05d stands
"""""""""""""""""""""""""""""""

The run started at 09:27 on 2026-12-27 from a fresh clone of 204a05d with an
empty ``build/`` beside the locked limits: ``make signoff``, with ``signoff run
--release`` at each level as soon as its layout ended (each with its own
``--out``), then the skew schedule, the hand-off set and its bad sets. That
driver is now ``scripts/release_run.sh`` (commit b75c221); this run used the
same steps from a script outside the clone.

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - result
   * - lane layout (``make lane``)
     - 10:23
     - 55 min, beside a CI run for its first 35 min; ``final.odb`` byte for
       byte 1.0.1's (bd9dd41d655a...)
   * - ``signoff run --release signoff/sod_lane.toml`` (its own ``--out``)
     - 10:50
     - SIGNOFF PASS, 29 checks, ``lock`` and ``record`` (17 of 17 figures)
       passing (``sod_lane_release_110.txt``)
   * - the lane's ``make signoff`` checks
     - 10:58
     - signoff (2,043 s at ``-j 3``), scan shift, four-state, cells and clocks
       passed
   * - quad layout (``make quad``)
     - running
     - detailed routing 85.6 min, no violation; sizing (``5_4_resize``)
       98.0 min; the pin-buffer stage (``5_5_pins``), from 14:04, was running
       at 15:12 and took 80.7 min, the rehang stage 1.7 min; the run was
       stopped at 17:04 inside the balance stage's routing (``5_7_balance``,
       from 15:30), before the session's end, so that no database was cut
       while being written; ``5_6_rehang.odb`` is the last one written

This machine takes about twice as long per stage as the one that built 1.0.1:
the quad's detailed routing took 85.6 min against quad-15's 38.2 and its
sizing stage 98.0 min against 52.8, both at the same thread counts, with
nothing else on the cores. Its processor is a 15-core Xeon at 2.0 GHz. At
that pace the quad's layout takes about 7.5 h and the whole release run about
13 h, more than a working session, so the run can end only where its build
folder outlasts the session: ``scripts/release_run.sh`` on a fresh clone of
the same content, on that folder, goes on from the stage that was cut, since
each stage is redone only when its inputs' content changes. The thread counts
stay as they are (eight router threads for the quad, twelve for the ECO), since
the router's result depends on them and the quad's ``final.odb`` must come out
byte for byte 1.0.1's.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit 5ac939a. One change has followed, at commit
d125bf1, for a failing test: the quad's gate-level runs start the lanes' RTL
from random states, and three modules' assertions now wait for the first reset
(simulation only). Both levels' synthesized netlists are byte for byte those of
5ac939a, so every layout of the release runs stands. A later RTL change needs a reason from a
report, a review or a failing test.

Release 1.0.1
~~~~~~~~~~~~~

Release 1.0.1 is commit 2b8d616 (run below). Against release 1.0,
commit 84355a0 fixes two faults of 1.0's hand-off set at their cause, with
the RTL and the layout databases unchanged (``views_101.rst``). The GDS
of both levels holds drawn geometry only: 1.0's placement blockages and SRAM
halos on layer 31/0, which reached past both outlines, are gone, and the die
outline is on BOUNDARY, so each top cell's box is its LEF outline
(64 x 131.76 um and 290 x 176.04 um). The Liberty views' clock-tree arcs are
now tables by the transition at the pin that hold the earliest and latest
clock arrival over every sink, the partitions' registers included at the
quad: ``lane0_clk`` reads 203.6 to 322.4 ps at SS from a 0 ps transition,
where 1.0 gave it 96.7 to 99.3 ps. ``make handoff`` fails on a GDS box other
than the LEF outline, on a layer that the kit's layer map does not name and
on an arc more than 1 ps from the clock script's figure, and its test shows
each. On the unchanged layout both levels pass signoff on the new GDS and
views (SIGNOFF PASS with 29 checks at the lane and 30 at the quad; no timing,
power or IR figure moved). Commit 9218954 adds bench phases that catch two of the three quad mutants
that survived 1.0's bench (``bench_101.rst``): quad mutants 30 of 30 and
control 19 of 20, with coverage unchanged. The RTL, the constraints and
every layout stage are those of 1.0, and the commits after 9218954 up to
2b8d616 change documents and run records only.

The release run of 1.0.1 (run below), from a fresh clone of
2b8d616 with an empty ``build/`` beside the locked limits, took 5 h 16 min:
``make signoff`` passed all 16 steps, ``make skew-schedule`` changed only
the commit that the schedule names, ``make handoff`` wrote the 20 files and
read them back (``check_handoff: PASS``: both GDS boxes equal to their LEF
outlines, every layer named in the kit's layer map, every clock-tree arc
point within 0.00 ps of the clock script, 345 quad port slacks within
0.005 ps), its five bad sets were refused, and ``signoff run --release`` gave
SIGNOFF PASS at the lane (29 checks) and the quad (30), with ``lock``
passing at both. Both levels' ``final.odb`` are byte for byte 1.0's, so
every layout figure of 1.0 holds for 1.0.1, and ``record`` found all 17
figures at each level within 2% of ``runs/signoff.csv``, which was therefore
not renewed.

Closed at 1.0.1: both levels signed off, every project check, the hand-off
set with its stricter read-back (GDS box and layers, clock-tree arcs), the
integration notes and the review table. Open: ``signoff/pending`` is empty;
the known weaknesses of the integration notes stand, of which the integrator
must carry the strip balance of lanes 1 and 2, the thin hold margins, the estimates and the
untimed SDC corners other than SS; quad survivor 99 stays, with its argument
written out.

Release 1.0
~~~~~~~~~~~

Release 1.0 is commit e5b259b, built by the release run from a fresh clone
with an empty ``build/`` (run below). Commits after it up to 5c06aeb
change documents and run records only; later ones hold the fixes for 1.0.1
(see Release 1.0.1).

The release run gave SIGNOFF PASS with ``--release`` at the lane (28 checks)
and the quad (29 checks, ``levels`` and ``record`` among them), after
``make signoff`` had passed all 16 steps, and ``make handoff`` wrote the
hand-off set and read it back (``check_handoff: PASS``). Closed: both levels
signed off, every project check, the hand-off set, the integration notes
(``doc/integration.rst``) and the review table (``doc/design_review.rst``).
Open at 1.0: ``signoff/pending`` was empty, and the known weaknesses of the integration notes
stood, of which the integrator had to carry the strip balance, the thin hold
margin, the estimates and the blockage layer in the GDS; 1.0.1 removes the
last, and its views' clock-tree arcs replace 1.0's, which were too short.

Release 1.0.1
-------------

Release 1.0.1 is commit 2b8d616. The release run built it from a fresh clone
with an empty ``build/``, beside the locked limits, so that signoff's ``lock`` check compared them (the 1.0 release run read N/A
there). Against 1.0 it changes the GDS stream-out, the views' clock-tree arcs,
the hand-off check and its tests, and adds bench phases (``views_101.rst``,
``bench_101.rst``); the RTL, constraints and layout stages are those of 1.0.
Commits after 2b8d616 change documents and run records only.

Steps and times
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - result
   * - ``make signoff``, started at 12:52
     - 17:27
     - 16 of 16 steps passed in 4 h 36 min: both levels to GDS (lane
       26 min, quad 3 h 43 min of step time), the skew schedule, SIGNOFF PASS
       at the lane (29 checks) and the quad (30 checks), ``lock`` passing at
       both, and the project's checks (below)
   * - ``make skew-schedule``
     - 17:27
     - ``doc/skew_schedule.rst``, which differs from the committed file
       only in the commit that it names
   * - ``make handoff`` (``HANDOFF_RUN="lane-17, quad-16"``)
     - 17:33
     - 20 files and the manifest (run lane-17, quad-16, commit 2b8d616,
       clean working tree), read back: ``check_handoff: PASS``
   * - ``make handoff-check-fails``
     - 17:35
     - the five bad sets refused, each for its fault:
       ``check_handoff_test: PASS``
   * - ``signoff run --release signoff/sod_lane.toml`` (its own ``--out``)
     - 17:45
     - SIGNOFF PASS, 29 checks, ``lock``, ``goals`` and ``record`` (17 of
       17 figures within 2% of ``runs/signoff.csv``) among them
   * - ``signoff run --release signoff/sod_quad.toml`` (its own ``--out``,
       beside the lane's)
     - 18:08
     - SIGNOFF PASS, 30 checks, ``lock``, ``goals``, ``levels`` (the
       lane's new GDS judged by a run of its own) and ``record`` (17 of 17)
       among them

The whole run took 5 h 16 min. Neither release run failed an item, and
``signoff/pending`` is empty (``sod_lane_release_101.txt``,
``sod_quad_release_101.txt``)::

    SIGNOFF PASS sod_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sod_quad: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``lock`` passed at both levels, since the clone stood beside the locked
limits. The quad's ``mutants`` check names one survivor, 99 (LLR buffer 0's
``codeword_request`` inverted), whose argument is in ``bench_101.rst``;
survivors 11 and 25 of 1.0 are caught. The lane's three survivors are those
of 1.0. ``record`` compared each level's 17 figures with the committed
``runs/signoff.csv`` and found all within 2%, so the file was not renewed
with ``--record``.

Project checks
~~~~~~~~~~~~~~

Each ran in ``make signoff`` on the routed databases and passed, with the
figures of the closing run:

.. list-table::
   :header-rows: 1

   * - check
     - lane
     - quad
   * - ``scripts/scan_shift.py``
     - 8 of 8 chains, 3,305 flops
     - 48 of 48 chains, 18,833 flops
   * - ``scripts/four_state.py``
     - 12 outputs, 0 problems
     - 22 outputs, 0 problems
   * - ``scripts/measure_cells.py``
     - SLVT 0.39%, hold buffers 0.74% (438)
     - SLVT 1.48%, hold buffers 4.58% (2,972)
   * - ``scripts/measure_clocks.tcl``
     - insertion 175.4 to 253.8 ps at SS, skew outside offsets 56.9 ps
     - lane-clock sinks up to 347.5 ps at SS, skew across the hierarchy
       70.8 to 79.8 ps; strip balance over its 15 ps build target on lanes 1
       and 2 (up to 29.9 ps at FF), reported as before
   * - ``scripts/flat_timing.tcl``
     - \-
     - func setup +7.2 ps at SS, hold +16.1 ps at SS and +3.3 ps at FF;
       shift hold +3.3 ps at FF

Hand-off set
~~~~~~~~~~~~

``build/handoff/MANIFEST.rst`` names run lane-17, quad-16 at commit 2b8d616
with a clean working tree (the script sets aside the skew schedule's new
commit line while ``make handoff`` runs). The read-back check gave:

.. list-table::
   :header-rows: 1

   * - level
     - GDS top cell
     - Liberty: pins and clock-tree arcs
     - ``func`` at SS under the plain SDC
     - ``shift`` at SS
   * - ``sod_lane``
     - 64.000 x 131.760 um as its LEF outline, 129 cells, 33 layers, each
       named in the kit's layer map
     - 205 pins as in the LEF; 44 arc points of ``lane_clk`` for each
       corner within 0.00 ps of the clock script's figures
     - setup +8.7 ps, hold +16.3 ps, 205 port slacks within 0.002 ps
     - 205 port slacks within 0.004 ps, 90 endpoints unconstrained as under
       the project's constraints
   * - ``sod_quad``
     - 290.000 x 176.040 um as its LEF outline, 185 cells, 41 layers, each
       named in the kit's layer map
     - 345 pins as in the LEF; 264 arc points of its six clocks for each
       corner within 0.00 ps
     - setup +7.2 ps, hold +16.1 ps, 345 port slacks within 0.005 ps
     - 345 port slacks within 0.004 ps, 1,872 endpoints unconstrained as
       under the project's constraints

``make handoff-check-fails`` built the five bad sets of ``tests/handoff``
from this set (a missing port, a truncated Liberty view, a missing SPEF,
1.0's SRAM halo put back on layer 31/0 of the lane's GDS, and a clock-tree
arc 2 ps late), and the check refused each with its fault.

Layout against 1.0
~~~~~~~~~~~~~~~~~~

Both levels' routed databases came out byte for byte as release 1.0's
(SHA-256 of ``final.odb``: lane ``bd9dd41d655a...``, quad
``89775b173f13...``). Every quad stage that was compared on the way
(``5_route`` to ``5_7_balance``) matched 1.0's release build too. So every
layout figure of release 1.0 holds for 1.0.1 as measured on 1.0's run, and
the release runs read the same databases.

Release 1.0
-----------

Release 1.0 is commit e5b259b. The release run built it from a fresh clone
with an empty ``build/``: ``make signoff`` (both levels to GDS, the skew
schedule, signoff at each level with ``--record``, and the project's checks),
then ``make handoff`` and ``signoff run --release`` at both levels, each with
its own ``--out``. The layout part of that run is the closing run, quad-15
(``quad_15.rst``), which started at commit 79ff1a2 and moved to e5b259b before
any stage that the move changed. Commits after e5b259b change documents and
run records only.

Steps and times
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - result
   * - ``make signoff``, started at 21:13 on commit 79ff1a2, restarted at 00:44
       on e5b259b
     - 01:43
     - 16 of 16 steps passed: SIGNOFF PASS at the lane (27 checks) and the
       quad (28 checks), scan shift, four-state, cells, clocks and flat
       timing at both levels (``quad_15.rst``)
   * - ``make handoff`` (``HANDOFF_RUN="lane-16, quad-15"``)
     - 01:47
     - 20 files and the manifest, read back: ``check_handoff: PASS``
   * - ``signoff run --release signoff/sod_lane.toml`` (its own ``--out``)
     - 01:57
     - SIGNOFF PASS, 28 checks
   * - ``signoff run --release signoff/sod_quad.toml`` (its own ``--out``, beside
       the lane's)
     - 02:09
     - SIGNOFF PASS, 29 checks

The release runs added the checks that a plain run leaves out: ``record``
(17 of 17 figures at each level within 2% of the ``runs/signoff.csv`` that the
closing run had just recorded), ``goals`` (the outline goal of each locked
limits file) and, at the quad, ``levels`` (the lane's GDS judged by a run of
its own). ``lock`` was not applicable at either level, since the clone had no
locked limits beside it to compare; ``signoff lock`` in the working checkout
passes. Neither release run failed an item, and ``signoff/pending`` is empty::

    SIGNOFF PASS sod_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sod_quad: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Hand-off set
~~~~~~~~~~~~

``build/handoff/MANIFEST.rst`` names run lane-16, quad-15 at commit e5b259b
with a clean working tree, and lists for each level its GDS, LEF, Liberty at
SS, TT and FF, netlist with and without physical cells, SPEF and one SDC file
for each mode, each with its SHA-256. The read-back check gave:

.. list-table::
   :header-rows: 1

   * - level
     - GDS top cell
     - pins, LEF and Liberty
     - ``func`` at SS under the plain SDC
     - ``shift`` at SS
   * - ``sod_lane``
     - 64.90 x 131.76 um, 129 cells
     - 205, equal in every view
     - setup +8.7 ps, hold +16.3 ps, 205 port slacks within 0.002 ps
     - 205 port slacks within 0.004 ps, 90 endpoints unconstrained as under
       the project's constraints
   * - ``sod_quad``
     - 290.00 x 176.96 um, 185 cells
     - 345, equal in every view
     - setup +7.2 ps, hold +16.1 ps, 345 port slacks within 0.005 ps
     - 345 port slacks within 0.004 ps, 1,872 endpoints unconstrained as
       under the project's constraints

The GDS top cells reach past the LEF outlines (64 x 131.76 um and
290 x 176.04 um). Read after the run, the shapes that do so lie on layer
31/0, which the kit's layer map does not name: the stream-out writes the
DEF's placement blockages there, and the halo round each SRAM reaches 0.90 um
past the lane's east edge and 0.92 um past the quad's north edge. Signoff's
DRC and LVS pass with them, since no rule reads that layer, but an integrator
must drop layer 31/0 before merging, a weakness of 1.0 that 1.0.1 removes.
Hold at SS is what the check compares; the quad's hold at FF is the +3.3 ps
of its signoff run.

Figures against the README
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure in release 1.0's targets table named run lane-16 or quad-15, and
each was read from this run's reports: signoff's own at both levels, the
project's checks in ``build/signoff_checks``, and the hand-off check. The
figures that ``record`` compares (slack, power, area, wire length, cells and
bench throughput) agreed within 2% between the closing run and the release
runs, which read the same databases. No figure differed, so nothing had to be
explained or fixed before the release.
