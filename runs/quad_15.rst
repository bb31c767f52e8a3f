Quad-15: the closing run
========================

``make signoff`` ran from a fresh clone of commit 79ff1a2 with an empty
``build/`` and ``SIGNOFF_RECORD=1``, so that both levels' signoff runs wrote
``runs/signoff.csv``. The lane came out byte for byte the ``final.odb`` of run
lane-16, and the quad's databases up to the balance stage byte for byte those
of quad-14's resumed build, which had shown a clock-slew and a hold miss after
that stage (``quad_14.rst``). While this run was in the balance stage, commit
e5b259b added the hold stage (``5_8_hold.odb``) after it, tried on quad-14's
balanced database. The run was stopped as its old final stage began, the
clone moved to e5b259b, and ``make signoff`` started again on the same
``build/``. No earlier stage's settings or scripts had changed, so their
stamps stood and only the hold stage and what follows it ran; this is what a
clean run of e5b259b gives.

Stages and times
----------------

The lane took 22 minutes, all of its stages together. The quad's stages
(times from each stage's log; slack from the flow's own extraction, ps):

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup WNS
     - hold WNS
   * - synthesis to placement
     - 3.3 min
     -
     -
   * - tree, skew schedule and hold repair (``4_cts.odb``)
     - 7.3 min
     - +1.1
     - +9.8
   * - global route (``5_1_grt.odb``)
     - 6.2 min
     - -4.7
     - +8.1
   * - detailed route (``5_route.odb``), no violation
     - 38.2 min
     -
     -
   * - Vt swaps and sizing (``5_4_resize.odb``)
     - 52.8 min
     - -2.7
     - +4.5
   * - pin buffers (``5_5_pins.odb``)
     - 34.5 min
     - -2.8
     - +4.3
   * - rehang (``5_6_rehang.odb``)
     - 0.8 min
     - -2.8
     - +4.3
   * - balance (``5_7_balance.odb``)
     - 42.6 min
     - +7.4
     - -15.1
   * - clock slew and hold (``5_8_hold.odb``), 1 leaf split, 24 hold buffers
     - 32.8 min
     - +7.9
     - +4.6
   * - final database, GDS, pictures and views
     - 2 min
     -
     -

The hold stage's first routing round routed 1,953 nets with no DRT-1231
stop and left no violation. The quad's databases from detailed routing to the
balance stage are byte for byte those of quad-14's resumed build, and
``5_8_hold.odb`` and ``final.odb`` those of the hold stage's trial on that
build.

Figures
-------

``make signoff`` ended with all 16 steps passed (59 min after the restart,
4 h 29 min in all)::

    lane: SIGNOFF PASS sod_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    quad: SIGNOFF PASS sod_quad: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    signoff: 16 passed, 0 failed

``lock`` was not applicable since the clone had no locked limits beside it,
and ``record`` since the runs wrote ``runs/signoff.csv`` rather than compare
with it.

.. list-table::
   :header-rows: 1

   * - figure
     - quad-13
     - quad-15
   * - setup WNS, signoff (func, SS)
     - +10.7 ps
     - +7.2 ps
   * - hold WNS, signoff (FF)
     - +4.0 ps
     - +3.3 ps
   * - static IR drop, VDD / VSS
     - 1.53% / 1.53%, M9 stripes fed whole
     - 1.18% / 1.15%, fed at the bumps (estimates)
   * - standard cells outside the partitions
     - 31,206
     - 31,297
   * - hold buffers, share of cell area
     - 4.47% (2,890)
     - 4.58% (2,972)
   * - SLVT share
     - 1.55%
     - 1.48%
   * - lane-clock sinks, latest at SS
     - 353.0 ps
     - 347.5 ps
   * - skew across the hierarchy, SS
     - 76.3 to 90.9 ps
     - 70.8 to 79.8 ps
   * - strip balance to the partition's mean, worst (build target 15 ps)
     - 17.1 ps (lane 1, SS)
     - 29.9 ps (lane 1, FF)
   * - flat timing, func hold at FF
     - +0.0 ps (``scan_in[33]``)
     - +3.3 ps (``csr_wdata[2]``)
   * - flat timing, shift hold at FF
     - +4.3 ps
     - +3.3 ps

The project's checks all passed: scan shift through 8 of 8 lane chains
(3,305 flops) and 48 of 48 quad chains (18,833 flops), the four-state reset
simulation at both levels, cells (SLVT, hold buffers, utilization, channels),
clocks (insertion and skew at every corner, the strip balance reported) and
flat timing in both modes at SS and FF.

The strip balance is worse than quad-13's. The balance stage's own plan stayed
over 15 ps on lanes 1 and 2 (lane 2 at 23.8 ps, lane 1 at 19.3 ps, at FF), and
lane 1's worst register after the hold stage, the first stage of its LLR
buffer's read-pointer synchronizer, arrives 29.9 ps after the partition's mean
at FF. It is reported, not judged (review R10); the skew across the hierarchy,
the insertion limits, signoff's port skew and flat timing, which it protects,
all pass, and the README lists it as a weakness.

``make handoff`` then wrote and read back the hand-off set of both levels
(20 files, ``check_handoff: PASS``; see ``release.rst``). The bump points that
``scripts/bump_sources.py`` writes from this run's ``final.odb`` are the ones
already in ``signoff/sod_quad.toml``.

What changed against quad-13
----------------------------

- The lane's views carry 320 ps ``max_transition`` on every input pin and
  92.16 fF ``max_capacitance`` on every output pin (``pin_limits.rst``), so
  the quad's placement, tree and routing stages repair the nets into the
  partitions and signoff's electrical check at the quad judges them.
- The sizing and pin stages route through ``flow/eco_route.tcl`` with the
  clock stages, and the pin stage no longer writes a copy of the views.
- The balance stage repairs the hold of each lane clock's inputs against the
  whole lane clock's mean, which flat timing uses, instead of the strip's
  alone.
- The hold stage splits leaf nets whose clock pins the balance stage's
  reroute left over 55 ps at typical, and repairs hold on the extracted wires.
- The M8 and M9 mesh carries a 1.6 um stripe of each rail every 5.6 um (was
  25 um), and signoff feeds the quad from the plan's bumps
  (``quad_bumps.rst``). The bump points written from this run's database are
  the ones in ``signoff/sod_quad.toml``.
- ``scripts/measure_clocks.tcl`` reports the strip balance against its 15 ps
  build target without failing on it (review R10).
