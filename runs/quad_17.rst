Quad-17: the skip's sums behind the port's ready
================================================

Quad-17 was the first layout of the quad with the link-quality alarm in its
RTL, the LLR buffers' skip in place of erasure windows and 60 ps of setup
uncertainty between ``reg_clk`` and ``core_clk`` (commit 427323b), on lane-18,
the rebuilt lane. It was stopped after placement.

The placement report gave setup -37.5 ps at SS, all of it in the new skip
counts of the buffers' read sides::

    slack  unit           startpoint                              endpoint
    -37.5  u_llr_buffer3  u_llr_buffer1.nibble_offset[0]_reg/QN   u_llr_buffer3.skip_left[2]_reg/D
     -0.5  u_llr_buffer2  u_llr_buffer0.slip_left[4]_reg/QN       u_llr_buffer2.skip_left[0]_reg/D

The path starts in another lane's gearbox. That lane's beat valid goes into the
arbiter's round-robin grant, and the grant comes back as this lane's ready in
the same cycle. The ready decided whether a padded beat was taken, which chose
the erasure count that joined the skip, and two 13-bit sums and a wrap followed
it (980.7 ps of arrival against 943.2 ps required).

Commit 9e3551a forms the sum of a step and the sum of a padded beat from the
lane's own registers, so that the ready only selects between them. The buffer's
own stall and drop cases gave the same streams before and after. The next run
is quad-18.
