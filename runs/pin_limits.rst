Pin limits in the partition's views
===================================

Until commit 62aa3c7 the lane's Liberty views, written by
``write_timing_model``, carried no limit on any pin. The quad's repair and
signoff's ``electrical`` check at the quad therefore judged no net into a
partition, and only the pin ECO stage (which read a run-time copy of the views
with a default limit) and flat timing saw them. Quad-10 had 13 partition input
pins over 320 ps at SS, up to 656.9 ps.

The view sessions now add ``max_transition`` 320 ps to every input pin and
``max_capacitance`` 92.16 fF to every output pin of the file that
``write_timing_model`` wrote (``flow/abstract_lib.tcl``; the derivation is in
the plan, under Budgets). The session log reads::

    abstract_lib.tcl: max_transition 320 ps on 104 inputs, max_capacitance 92.16 fF on 101 outputs

One-off check of the check
--------------------------

On the routed quad of run quad-13 (whose pin stage had already buffered the
nets over 320 ps), with the lane's views rewritten by the new view step, we
ran ``signoff run --only electrical`` twice, each with its own ``--out``:
once on the views as written, and once on copies in which every input limit
was lowered to 250 ps, below the worst pin's transition.

.. list-table::
   :header-rows: 1

   * - views
     - result
   * - as written, 320 ps on every input
     - ``PASS  electrical   13 of 13 items passed``
   * - copies at 250 ps
     - ``FAIL  electrical   11 of 13 items passed``

The failing run named the two pins over the lowered limit, in both modes::

    fail slew/func/SS: 2 pins over; worst u_lane2/scan_in[2] 0.3015 ns (at most 0.25), u_lane2/scan_in[1] 0.2815 ns (at most 0.25)
    fail slew/shift/SS: 2 pins over; worst u_lane2/scan_in[2] 0.3015 ns (at most 0.25), u_lane2/scan_in[1] 0.2815 ns (at most 0.25)

So the check at the quad now reaches every net into a partition, and the
worst of them on quad-13 was 301.5 ps at SS. The copies were made by hand
with ``sed`` for this run only and are not part of the flow.
