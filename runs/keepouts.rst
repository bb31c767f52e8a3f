Keep-outs around the macros
===========================

The floorplan check (``scripts/check_floorplan.py``) found cells within 2 um of
the window SRAM after global placement (24 in the lane, 62 to 121 beside each
LLR SRAM at the quad). tapcell cut the rows around the macros, but global
placement does not look at rows, and legalization only came later.

The floorplan now gives every macro a keep-out of its own: a placement blockage
over the macro and its halo, and the rows in it cut away, with any piece left
shorter than 14 um (which would get no tap) removed too. The SRAMs take 2 um
all round, the partitions 4 um at the sides (the 8 um channels lose all their
rows) and one row above and below (the band under them keeps its rows). tapcell
then runs with no halo.

A blockage half a micron wider than the halo broke detailed placement::

    [WARNING DPL-0004] Placed in rows check failed (7).
     PHY_EDGE_ROW_352_0_Right_352
    [ERROR DPL-0036] detailed placement checks failed.

because the legalizer takes a blockage as a place without rows, and the end
caps of the cut rows stood in it. The blockage is now exactly the halo, and
global placement ends with a legalization, so that the scan stitching and the
check see the cells on their rows. The scan stitching legalizes its port
buffers too, which it puts right at their pins, sometimes over an SRAM.

At the same time a chain of the quad ended on ``u_llr_buffer1.u_read_free_sync.meta[4]``:
the stitch swapped its last flop with the one before, which was another bit of
the same synchronizer. It now moves the last flop that is no first stage to the
end.

The lane's height now follows the netlist at 54% (after ABC's buffers are
removed) until RTL freeze, because the RTL's default went to eight taps during
these runs and the fixed 153.36 um left the lane at 50%.

.. list-table::
   :header-rows: 1

   * - level
     - floorplan check before
     - after
   * - ``sod_lane``
     - keep-out (24 cells), utilization 50.1%
     - PASS, utilization 54.6%
   * - ``sod_quad``
     - keep-out at four SRAMs, two chains ending on a synchronizer
     - PASS
