Release 1.0
===========

Release 1.0 is commit e5b259b. The release run built it from a fresh clone
with an empty ``build/``: ``make signoff`` (both levels to GDS, the skew
schedule, signoff at each level with ``--record``, and the project's checks),
then ``make handoff`` and ``signoff run --release`` at both levels, each with
its own ``--out``. The layout part of that run is the closing run, quad-15
(``quad_15.rst``), which started at commit 79ff1a2 and moved to e5b259b before
any stage that the move changed. Commits after e5b259b change documents and
run records only.

Steps and times
---------------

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
------------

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
must drop layer 31/0 before merging; the README lists this as a weakness.
Hold at SS is what the check compares; the quad's hold at FF is the +3.3 ps
of its signoff run.

Figures against the README
--------------------------

Every figure in the README's targets table names run lane-16 or quad-15, and
each was read from this run's reports: signoff's own at both levels, the
project's checks in ``build/signoff_checks``, and the hand-off check. The
figures that ``record`` compares (slack, power, area, wire length, cells and
bench throughput) agreed within 2% between the closing run and the release
runs, which read the same databases. No figure differed, so nothing had to be
explained or fixed before the release.
