Quad IR drop with the supply bumps
==================================

Until now signoff's ``ir`` check at the quad fed each supply net along the
whole length of its twelve M9 stripes, as it does when a configuration names
no sources, and read 1.53% on both rails (run quad-13). The plan's budget takes
the chip's bumps at a 50 um pitch for each rail with 16 um pads, feeding the
M9 stripes under each pad. ``signoff/sod_quad.toml`` now names those feed
points under ``[power] sources``, written by ``scripts/bump_sources.py`` from
the routed quad: VDD bumps on every other VDD stripe (x = 9.28, 59.28, ...,
259.28 um) in rows at y = 25, 75, 125 and 175 um, VSS bumps on every other VSS
stripe (x = 31.08, ..., 281.08 um) in rows at y = 50, 100 and 150 um, and a
point every micron along the stripe under each pad (354 points on VDD, 306 on
VSS).

Probe on quad-13
----------------

``signoff run --only ir`` on the routed quad of run quad-13, with the lane's
views of commit 62aa3c7::

    FAIL  ir           0 of 2 items passed, 410 s
            fail drop/VDD: 6.4911 % (at most 2), 45.4 mV at u_llr_buffer3.u_sram.u_ram (280.801, 158.304)
            fail drop/VSS: 6.0703 % (at most 2), 42.5 mV at u_llr_buffer0.u_sram.u_ram (9.161, 157.92)
            note: static, with ideal supplies: VDD at the 354 points of power.sources; VSS at the 306 points of power.sources

The worst VDD drop in each 30 x 25 um tile (mV, north at the top, from
``ir/VDD.voltage.csv``) shows where it goes:

.. code-block:: text

   y (um)  x = 0    30    60    90   120   150   180   210   240   270
    150     28.1  14.4  34.7  19.1  11.7  13.3  25.8  16.7  22.0  45.4
    125     11.5  11.4  14.7  14.5   9.8  10.2  11.8  13.7  17.5  17.9
     50      0.0   1.0   0.0   0.9   0.0   0.0   0.9   0.0   1.4   0.0
      0      0.9   1.9   0.6   1.4   0.7   1.2   1.6   1.1   2.1   1.2

The drop sits in the strip along the north edge, where the top's own logic and
the four SRAMs (8.5 mW each with the 3 mW estimate) draw their current, and is
worst at the two corner SRAMs. The partitions' current enters at their pins
with under 2 mV of drop.

Cause
-----

Each rail has one 1.6 um M9 stripe every 25 um and one 1.6 um M8 stripe every
25 um, so each layer covers 6.4% of the area for each rail. A bump feeds a
16 um length of one stripe, and the strip's current then runs up to 25 um
along thin M9 and M8 to the next bump's stripe and down the SRAMs' own grids.
With the stripes fed over their whole length the drop was 1.53%, so the bumps
add about 5 points. The deck caps M8 and M9 at 2 um wide (M8.W.5, M9.W.5), so
a stronger mesh needs more stripes rather than wider ones, for example 2 um
stripes of both rails every 6 um on M8 and M9 (a third of each layer for each
rail), with the SRAMs' own grids carried up to M8.

Denser mesh
-----------

A probe rebuilt only the M8 and M9 stripes and their vias on the same routed
quad (``pdngen`` with the M7 stripes as they were, so that the new M8 lands on
them), at 1.6 um stripes of both rails every 5.2 um, and regenerated the bump
points on the new stripes (1,062 on VDD, 918 on VSS). The same check then read::

    Worstcase IR drop: 8.66e-03 V
    Percentage drop  : 1.24 %        (VDD)
    Worstcase IR drop: 6.80e-03 V
    Percentage drop  : 0.97 %        (VSS)

That is less than the 1.53% that the twelve stripes read when fed over their
whole length, since the new mesh also brings more M7-to-M8 vias over the strip.
The grid script now lays 1.6 um stripes with 1.2 um between them, a stripe of
each rail every 5.6 um on M8 and M9, which keeps clear of the deck's 1 um
spacing for wide metal, and the bump points in ``signoff/sod_quad.toml`` were
written from a probe database with that mesh (1,003 points on VDD, 867 on VSS).
The probe databases and this configuration were made for these runs only; the
next routed quad is built with the mesh from its floorplan.

.. list-table::
   :header-rows: 1

   * - mesh on M8 and M9
     - fed at
     - VDD drop
     - VSS drop
   * - one stripe a rail every 25 um (quad-13)
     - whole stripes
     - 1.53%
     - 1.53%
   * - one stripe a rail every 25 um (quad-13)
     - bumps
     - 6.49%
     - 6.07%
   * - one stripe a rail every 5.2 um (probe)
     - bumps
     - 1.24%
     - 0.97%
