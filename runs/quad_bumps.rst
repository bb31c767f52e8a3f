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

This is open: the quad's ``ir`` items stand in ``signoff/pending`` with these
figures, and no grid change has been tried yet.
