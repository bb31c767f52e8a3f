Bench phases for the quad's surviving mutants
=============================================

Three quad mutants survived the bench of release 1.0 (run quad-15's signoff).
Commit 9218954 adds phases to two of the bench's existing runs, so the bench
still has twelve runs. No RTL changed.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - 1.0
     - now
   * - 11 (all)
     - ``rtl/sod_pkg.sv:33``, lane 0's combiner, symbol 1, bit 5 of ``u - v``
       in ``lower_13`` stuck at 1
     - survived
     - caught by ``latency``, 115 LLR errors on lane 0
   * - 25 (all)
     - ``rtl/sod_bmu.sv:107``, lane 3's backward unit 1, bit 1 of the
       saturated branch metric inverted
     - survived
     - caught by ``latency``, 32 LLR errors on lane 3
   * - 99 (control)
     - ``rtl/sod_llr_buffer.sv:385``, LLR buffer 0's ``codeword_request``
       inverted
     - survived
     - survives (see below)

What the phases do
------------------

Run ``latency`` had left lane 0 to the loop-latency measurement and never
judged its LLRs, and lane 0 is the only lane whose combiner holds mutant 11.
After the measurement lane 0 is now reset and runs the combiner case against
the lane reference, with ``LLR_SHIFT`` at 0 and doubtful samples within 6 of
zero, where the combiner's comparisons decide the LLR.

Mutant 25 lies in one branch of one unit (a = 2, b = 2), and bursts of full
scale samples never put that branch on a best path, so the saturated value
never reached an LLR. After its combiner case lane 3 freezes adaptation,
loads its adapted taps to zero and sets h0 = 12 and h1 = 0, then takes samples
of 3 and 31 in turn (y = 12 and 124) and then -3 and -31. A symbol at 124
after one at 12 lies 88 from level 36, a metric of 484, and every other branch
saturates at 511, so the LLR of b0 is 511 against 484, inside the clamp. Both
lanes' LLRs and phase codes are checked against the reference at every edge.

Run ``drops`` now also changes ``CW_BEATS`` from 3 to 5 while the port is
stopped, then stalls it for 38 windows, which drops 20 to 21 windows in a row
on every lane. Each dropped window must come back as an erasure window, none
may be skipped, and ``DROP_N`` must equal the stream's count. This phase is
the attempt on mutant 99. It does not catch 99, but a write side that keeps
the ``CW_BEATS`` of its last clear fails it (tried on a scratch copy of the
RTL), which the bench did not test before.

The command that signoff's mutants folder gives for each mutant, run from the
checkout::

    .../mutants/bench0/test=latency.sh +verilator+seed+1 +verilator+rand+reset+1 +test=latency +period_ns=1 +signoff_mutant=11
    [11265000] ERROR lane 0 window 65 offset 4: LLRs 7e1, reference 7cb
    BENCH FAIL
    .../mutants/bench0/test=latency.sh ... +signoff_mutant=25
    [11265000] ERROR lane 3 window 99 offset 1: LLRs 959, reference 95b
    BENCH FAIL
    .../mutants/bench0/test=timing.sh ... +signoff_mutant=99
    BENCH PASS

Each command without ``+signoff_mutant`` ends in ``BENCH PASS``.

Figures
-------

``signoff run --only lock,design,bench,mutants,coverage`` on commit 9218954,
each level with its own ``--out``:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (quad-15)
     - 9218954
   * - quad mutants caught, all / control
     - 28 of 30 / 19 of 20
     - 30 of 30 / 19 of 20
   * - lane mutants caught, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20, the same three survivors
   * - quad coverage, lines / branches
     - 99.79% / 99.24%
     - 99.79% / 99.24%, the same points uncovered
   * - bench, twelve runs' wall time (Verilator's own figure)
     - 6.8 s
     - 8.7 s

``signoff run --only gatesim`` then ran the new bench on both levels'
synthesized and routed netlists of lane-16 and quad-15 (three random starts
and all ones each): 24 of 24 items passed at each level.

Survivor 99
-----------

The mutant inverts ``codeword_request``, the core side's request toggle of
LLR buffer 0's ``CW_BEATS`` handshake, at every reader, the register's own
hold path among them. So the register toggles in every core cycle unless a
new length is loaded, instead of holding. The lane side's synchronized copy
then differs from its answer in most lane cycles, so the write side reloads
its drop limit (five codewords of windows, less one) from the held length in
nearly every lane cycle, and the core side finds its request equal to the
synchronized answer in most cycles and loads a new ``CW_BEATS`` into the held
length a cycle after it is written. After a clear the core side leaves clear
first and loads the held length within two cycles, while the buffer is still
empty, so no window is dropped before the lane side has the length. The one
effect that reaches a port is that a new ``CW_BEATS`` reaches lane 0's drop
counter a few core cycles sooner than the handshake would bring it (1 cycle
after the register write instead of 3 in the bench), so a window dropped in
those cycles would be counted against the new length. The interface
specification says that ``CW_BEATS`` "is to be changed only while the stream
is idle; until it arrives the write side counts dropped windows with the old
value", and gives no arrival time, so a bench built from it can't tell the
two apart. What the mutant really breaks is the handshake's qualification of
a held multi-bit value across clocks, which zero-delay simulation does not
show. The mutant therefore stays a survivor, within the control bar (19 of 20
against 14), and is not claimed as equivalent.
