Lane: the equalizer went north
==============================

The first placement of the real lane met timing within 14 ps, but the picture
showed the FFE, the forward unit and the loop filter at the north edge and the
sample buffer and backward units at the south. The placer follows the
configuration nets: every ``cfg_*`` pin is on the north edge, and only six ADC
bits come from the south. The loop from ``adc_sample`` to ``pi_code`` then
crosses the partition twice.

We added a guide in ``flow/lane_floorplan.py``: the registers of ``u_ffe``,
``u_ffe_lms``, ``u_level_lms``, ``u_bmu``, ``u_acs_fwd``, ``u_ted`` and
``u_loop_filter``, with the gates of their fan-in cones (synthesis renames
every gate, so a gate goes with the register it feeds), form a group kept in a
band along the south edge.

The first try stopped in detailed placement::

    [INFO DPL-0034] Detailed placement failed on the following 18 instances:
    [INFO DPL-0035]  wire499
    [INFO DPL-0035]  input2
    [ERROR DPL-0036] Detailed placement failed.

OpenROAD treats every region as a fence for the cells outside it, even one of
type INCLUSIVE. The band filled the whole width, so the south port buffers and
the repair buffers, which belong to no group, had nowhere to go. Three changes
fixed it:

- the band is sized so that it starts at the same utilization as the rest of
  the core (26% of the cell area, up to 41 um at ``TAPS`` = 12);
- each port buffer joins the group of the register behind it before global
  placement;
- the regions are removed right after global placement, so that repair and
  legalization work on the whole core.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - placed instances
   * - ``TAPS`` = 8, no guide
     - -13.2
     - -132.8
     - 32,209
   * - ``TAPS`` = 8, southern band
     - -13.1
     - -71.1
     - 32,551

Timing did not suffer, and the southern units now sit by their pins
(``runs/sod_lane_place.png``).
