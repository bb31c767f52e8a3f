Bzura-SOD interface specification
=================================

This page gives what is seen at the ports and registers of ``sod_quad`` and
of the lane partition ``sod_lane``, fully enough to verify the design from.
The numerics and the pipeline are in the implementation plan
(``doc/plan.rst``).

Quad ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``laneN_clk`` (N = 0..3)
     - in
     - 1
     -
     - south, over lane N
     - lane clock, 1.0 GHz
   * - ``laneN_rst_n``
     - in
     - 1
     - async
     - north
     - lane reset, active low
   * - ``laneN_adc_sample``
     - in
     - 6
     - ``laneN_clk``
     - south, over lane N
     - ADC sample, signed
   * - ``laneN_pi_code``
     - out
     - 8
     - ``laneN_clk``
     - south, over lane N
     - phase-interpolator code
   * - ``laneN_pi_strobe``
     - out
     - 1
     - ``laneN_clk``
     - south, over lane N
     - high in the cycle after the code moved
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - north
     - register clock, ``core_clk`` / 2
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - north
     - register reset, active low
   * - ``llr_tvalid``, ``llr_tready``
     - out, in
     - 1, 1
     - ``core_clk``
     - north
     - AXI4-Stream handshake
   * - ``llr_tdata``
     - out
     - 64
     - ``core_clk``
     - north
     - five symbols in bits 59:0, bits 63:60 zero
   * - ``llr_tid``
     - out
     - 2
     - ``core_clk``
     - north
     - lane number
   * - ``llr_tlast``
     - out
     - 1
     - ``core_clk``
     - north
     - last beat of a codeword
   * - ``csr_awvalid``, ``csr_awready``, ``csr_awaddr[11:0]``
     - in, out, in
     -
     - ``reg_clk``
     - north
     - AXI4-Lite write address
   * - ``csr_wvalid``, ``csr_wready``, ``csr_wdata[31:0]``, ``csr_wstrb[3:0]``
     - in, out, in, in
     -
     - ``reg_clk``
     - north
     - AXI4-Lite write data
   * - ``csr_bvalid``, ``csr_bready``, ``csr_bresp[1:0]``
     - out, in, out
     -
     - ``reg_clk``
     - north
     - AXI4-Lite write response
   * - ``csr_arvalid``, ``csr_arready``, ``csr_araddr[11:0]``
     - in, out, in
     -
     - ``reg_clk``
     - north
     - AXI4-Lite read address
   * - ``csr_rvalid``, ``csr_rready``, ``csr_rdata[31:0]``, ``csr_rresp[1:0]``
     - out, in, out, out
     -
     - ``reg_clk``
     - north
     - AXI4-Lite read data
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - static
     - north
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 48, 48
     - each chain's clock
     - north
     - scan chains (see the plan)

AXI4-Lite has no ``*prot`` signals here; the fabric ties none. ``scan_out``
is low in the RTL until scan insertion.

Lane partition ports
--------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - function
   * - ``lane_clk``
     - in
     - 1
     - south, middle
     - lane clock
   * - ``lane_rst_n``
     - in
     - 1
     - north
     - lane reset, active low, asynchronous
   * - ``adc_sample``
     - in
     - 6
     - south
     - ADC sample
   * - ``pi_code``, ``pi_strobe``
     - out
     - 8, 1
     - south
     - phase code and strobe (S10 registers)
   * - ``llr_valid``, ``llr_data``, ``llr_offset``
     - out
     - 1, 12, 5
     - north
     - one LLR pair per cycle in reverse window order
   * - ``cfg_c0``, ``cfg_c1``, ``cfg_c2``
     - in
     - 10 each
     - north
     - programmed taps 0, 1 and 2
   * - ``cfg_ffe_adapt``, ``cfg_ffe_mu``
     - in
     - 1, 3
     - north
     - FFE adaptation on, step
   * - ``cfg_level_adapt``, ``cfg_level_mu``
     - in
     - 1, 3
     - north
     - level adaptation on, step
   * - ``cfg_loop_en``, ``cfg_kp``, ``cfg_ki``
     - in
     - 1, 4, 4
     - north
     - timing loop on, gains
   * - ``cfg_llr_shift``
     - in
     - 3
     - north
     - LLR scale
   * - ``cfg_tap_load``, ``cfg_tap_index``, ``cfg_tap_value``
     - in
     - 1, 4, 10
     - north
     - one-cycle load of an adapted tap
   * - ``cfg_level_load``, ``cfg_h0_value``, ``cfg_h1_value``
     - in
     - 1, 8, 8
     - north
     - one-cycle load of h0 and h1
   * - ``cfg_tap_sel``
     - in
     - 4
     - north
     - tap shown on ``sts_tap``
   * - ``sts_tap``
     - out
     - 10
     - north
     - coefficient of tap ``cfg_tap_sel`` (0 for an index at or above TAPS)
   * - ``sts_h0``, ``sts_h1``
     - out
     - 8, 8
     - north
     - level estimates
   * - ``sts_pi_code``
     - out
     - 8
     - north
     - phase code
   * - ``sts_integ``
     - out
     - 16
     - north
     - loop integrator, bits 23:8
   * - ``sts_windows``
     - out
     - 16
     - north
     - windows completed by the combiner since reset, wrapping
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, in, out
     -
     - north
     - scan

Every ``cfg_*`` input and ``sts_*`` output is in the lane-clock domain. Every
partition port is registered right behind its pin.

LLR stream
----------

A beat is transferred when ``llr_tvalid`` and ``llr_tready`` are both high at
a rising edge of ``core_clk``. Once ``llr_tvalid`` is high, the beat stays
unchanged until it is transferred, except that ``core_rst_n`` clears the port.
Each lane's beats carry its symbols in order, symbol 5b+i of beat b at bits
12i+11 to 12i, with the LLR of the first Gray bit (b1) in bits 12i+11 to
12i+6 and of the second (b0) in bits 12i+5 to 12i. An LLR is a signed 6-bit
number from -31 to +31; positive means that the bit is more likely 0.
Erasures are zero.

A lane's stream starts with its symbol 0 after a lane reset that ends while
the core is out of reset. After a core reset it starts with the first window
whose first LLR (offset 31) reaches the buffer after the buffer's clear has
ended, at most three ``core_clk`` cycles and three lane cycles after
``core_rst_n`` rises. ``llr_tlast`` is high on
the last beat of every codeword of ``CW_BEATS`` beats of the same lane.

Dropped windows. Each lane's buffer holds 21 windows of 32 symbols. A window
whose first LLR (offset 31) finds no free slot is dropped whole and counted in
``DROP_N``. The port does not fill the gap with erasures but skips symbols
after it, so that every later symbol keeps its place within its codeword.
With 5N = 5 x ``CW_BEATS`` symbols to a codeword and k windows dropped in a
row, the lane skips (-32k) mod 5N symbols from the first symbol
of the next admitted window on. Where that skip is not zero and the gap falls
inside a beat, that beat carries the symbols before the gap and erasures in its
last one to four places, and the skip is longer by those places, modulo 5N.
Where it is zero (32k a whole number of codewords), the stream goes on at the
next admitted window's first symbol with no erasure. A skip that runs into a
later gap takes in that gap's count too, modulo 5N, counted from the later
window's first symbol. Between resets and
slips, a lane's sequence number of each symbol that reaches the port, less its
place among the lane's symbols on the port (erasures included), is therefore
the same modulo 5N. A skip runs at up to five symbols a core cycle and sends no
beat. ``DROP_N`` counts dropped windows, not skipped symbols.

After a stall of ``llr_tready`` a lane sends the windows that it buffered
before the stall, then at most one beat with erasures, then, after a skip of
fewer than 5N symbols, live data. The codeword in which the gap falls holds
symbols of two of the lane's codewords, and every later codeword is whole and
on its boundary. A stall loses the windows that found no slot, which are at
most those that arrived during it, and at most one codeword less one symbol of
each lane for the boundary.

Registers
---------

Addresses are byte addresses of 32-bit registers; ``csr_wstrb`` selects the
bytes written. Unlisted addresses read as zero and ignore writes, with OKAY.
"Domain" names the clock domain that holds the register and whose reset
decides the response.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - domain
     - fields (reset value)
   * - 0x000
     - ``ID``
     - RO
     - reg
     - 0x534F4401
   * - 0x004
     - ``RESET_STATUS``
     - RO
     - reg
     - [3:0] lane N in reset, [4] core in reset
   * - 0x008
     - ``SCRATCH``
     - RW
     - reg
     - [31:0] (0)
   * - 0x100
     - ``STREAM_CTRL``
     - RW
     - core
     - [9:0] ``CW_BEATS``, beats per codeword, 1 to 1023; 0 acts as 1 (100)
   * - 0x104
     - ``LQM_CTRL``
     - RW
     - core
     - [15:0] ``LQM_BEATS`` per period, 0 acts as 1 (1000); [20:16] ``LQM_THRESH`` (4)
   * - 0x108
     - ``LQM_ALARM_LIMIT``
     - RW
     - core
     - [19:0] limit on a period's low-confidence count (0xFFFFF), from release 1.1
   * - 0x10C
     - ``LQM_ALARM``
     - W1C
     - core
     - [3:0] lane N has ended a period above the limit (0), from release 1.1
   * - 0x110 + 4N
     - ``SLIP_N``
     - RW
     - core
     - [11:0] symbols to drop once, started by each write, which replaces any
       symbols still to drop (0)
   * - 0x120 + 4N
     - ``DROP_N``
     - RO, write clears
     - core
     - [15:0] dropped windows, saturating (0); [31] drop flag (0)
   * - 0x140 + 8N
     - ``LQM_LOW_N``
     - RO
     - core
     - [31:0] low-confidence LLRs in the last period (0)
   * - 0x144 + 8N
     - ``LQM_MAG_N``
     - RO
     - core
     - [31:0] sum of LLR magnitudes in the last period (0)
   * - 0x400 + 0x100N
     - ``LANE_CTRL_N``
     - RW
     - lane config
     - [0] ``FFE_ADAPT`` (1), [1] ``LEVEL_ADAPT`` (1), [2] ``LOOP_EN`` (1),
       [6:4] ``FFE_MU`` (2), [10:8] ``LEVEL_MU`` (4), [15:12] ``KP`` (12),
       [19:16] ``KI`` (0), [22:20] ``LLR_SHIFT`` (3)
   * - 0x404 + 0x100N
     - ``FIXED_TAPS_N``
     - RW
     - lane config
     - [9:0] ``C0`` (0), [19:10] ``C1`` (128), [29:20] ``C2`` (0)
   * - 0x408 + 0x100N
     - ``TAP_LOAD_N``
     - RW
     - lane config
     - [9:0] value (0), [19:16] tap index (0); each write loads that adapted
       tap once
   * - 0x40C + 0x100N
     - ``LEVEL_LOAD_N``
     - RW
     - lane config
     - [7:0] h0 (0), [15:8] h1 (0); each write loads both once
   * - 0x410 + 0x100N
     - ``TAP_SEL_N``
     - RW
     - lane config
     - [3:0] tap shown in ``TAP_STATUS_N`` (1)
   * - 0x440 + 0x100N
     - ``TAP_STATUS_N``
     - RO
     - lane status
     - [9:0] coefficient, sign-extended to 32 bits
   * - 0x444 + 0x100N
     - ``LEVEL_STATUS_N``
     - RO
     - lane status
     - [7:0] h0, [15:8] h1
   * - 0x448 + 0x100N
     - ``LOOP_STATUS_N``
     - RO
     - lane status
     - [7:0] phase code, [31:16] integrator bits 23:8
   * - 0x44C + 0x100N
     - ``WINDOW_STATUS_N``
     - RO
     - lane status
     - [15:0] windows completed

Lane status registers show the latest snapshot that the bridge brought back;
a snapshot is at most 16 ``reg_clk`` cycles old.

Access rules
------------

The register file takes one transaction at a time. A write needs both
``csr_awvalid`` and ``csr_wvalid``; ``csr_awready`` and ``csr_wready`` rise
together for one cycle. When a write and a read are both presented in the same
cycle, the write is done first and the read returns the register's value
after it, which for ``LQM_ALARM`` is the value after the clear and after any
period end in the same core cycle.

.. list-table:: Responses
   :header-rows: 1

   * - target
     - domain in reset
     - response
   * - reg-domain registers
     - ``reg_rst_n`` low
     - no handshake: every ready is low
   * - core registers
     - core
     - SLVERR; a write changes nothing, a read returns zero
   * - lane configuration
     - lane N
     - OKAY; the value is held and sent when the lane leaves reset
   * - lane status
     - lane N
     - SLVERR, read data zero

A write to ``TAP_LOAD_N`` or ``LEVEL_LOAD_N`` while the previous load of that
lane is still on its way holds ``csr_bvalid`` low until the previous load has
been delivered, so no load is lost. A configuration write while the lane uses
the old value takes effect at the lane within one handshake, at most 16
``reg_clk`` cycles; the order of two configuration fields in one transfer is
free. A coefficient load while ``FFE_ADAPT`` is 0 opens the clock gate for the
one loading cycle and leaves every other tap unchanged. Writing ``CW_BEATS``
below a lane's running beat count ends that lane's current codeword with its
next beat. A beat already valid on the port stays as it is, so it may carry
either length; every other beat takes its ``llr_tlast`` from the length in
force when it becomes valid on the port. ``CW_BEATS`` reaches the lanes' write sides by handshake and is to
be changed only while the stream is idle; until it arrives the write side
reckons skips with the old value.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
     - what it leaves
   * - ``laneN_rst_n``
     - 8 ``laneN_clk`` cycles
     - lane N's partition (taps, levels, loop, windows), lane N's bridge lane
       side and both sides of lane N's LLR buffer
     - registers and other lanes. Beats of lane N's old stream can still
       enter the port for up to three ``laneN_clk`` and three ``core_clk``
       cycles after the input falls. The beat on the port and at most one
       behind it are sent, then erasure beats complete lane N's open codeword,
       ending in ``llr_tlast``.
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - core registers, stream port, arbiter, monitor and both sides of every
       LLR buffer
     - lanes keep running; their windows are dropped silently until the
       buffers leave reset
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles
     - reg-domain registers and the bridges' reg sides
     - lanes and core; every bridge sends the default configuration when the
       reset ends

Each reset is synchronized into its own domain, and the buffer clear
handshake holds the other side in reset until it has cleared, so a reset of
the minimum length at any moment (including any cycle of a Gray update or of
a bridge handshake) leaves no stale, repeated or lost beat. While a domain is
in reset its ports accept no transfer: ``adc_sample`` is ignored, the AXI4-Lite
readies stay low during the register reset, and the stream port holds
``llr_tvalid`` low during the core reset. The first access after any reset
ends is served normally.

Link-quality alarm
------------------

From release 1.1 the monitor also keeps an alarm bit per lane, so that a
slow poll still sees a short fade that the next period has already
overwritten in ``LQM_LOW_N``. When a period of lane N ends, its low-confidence
count (the value that ``LQM_LOW_N`` takes at that edge) is compared with
``LQM_ALARM_LIMIT``, and ``LQM_ALARM[N]`` is set if the count is above the
limit. The bit stays set until software writes 1 to it. The reset value of
the limit is above any count that a period can reach (65,535 beats of ten
LLRs give at most 655,350), so no alarm is raised until software lowers it.
A limit of 0 raises the alarm for any period with one low LLR.

Both registers are in the core domain. A core reset returns them to their
reset values, and while it lasts they answer SLVERR like the other core
registers. A lane reset or a register reset leaves them as they are. The
erasure beats that complete a lane's codeword after a lane reset are counted
like any other beat, so their zero LLRs can raise that lane's alarm.

Two latencies place these events on ``core_clk`` edges. A write to a core
register takes effect at the core edge one core cycle after the ``reg_clk``
edge at which ``csr_bvalid`` rises. A lane's period ends, and ``LQM_LOW_N``
and the alarm change, at the second core edge after the edge that transfers
the period's last beat on the stream port. A write of 1 to ``LQM_ALARM[N]``
therefore meets a period end of lane N when that period's last beat is
transferred one core cycle before ``csr_bvalid`` rises.

The monitor's own settings are read at fixed points of the same pipeline. A
beat transferred at core edge E is compared with the ``LQM_THRESH`` in force
before edge E, and its lane's period length is tested against the
``LQM_BEATS`` in force before edge E + 2. For a write whose ``csr_bvalid``
rises at edge B, a new threshold therefore applies to beats transferred from
edge B + 2 on, and a new length to beats transferred from edge B on.

A driver tells release 1.1 from 1.0 by writing a nonzero value to
``LQM_ALARM_LIMIT`` and reading it back. Release 1.0 has no register at 0x108,
so it reads zero there, and ``ID`` is the same in both releases.

.. list-table:: Alarm outcomes where requests meet
   :header-rows: 1

   * - case
     - outcome
   * - a period of lane N ends above the limit in the core cycle of a write of 1 to ``LQM_ALARM[N]``
     - the bit is set after that cycle: the new alarm is kept, the clear is lost
   * - a period of lane N ends at or below the limit in the core cycle of a write of 1 to ``LQM_ALARM[N]``
     - the bit is cleared
   * - a write of 1 to ``LQM_ALARM[N]`` with no period end of lane N
     - the bit is cleared; bits written with 0 keep their value
   * - a write to ``LQM_ALARM`` with ``csr_wstrb[0]`` = 0
     - nothing changes
   * - ``LQM_ALARM_LIMIT`` written in the core cycle in which a period ends
     - that period is compared with the old limit; the new one applies from
       the next period end
   * - ``LQM_ALARM_LIMIT`` changed in the middle of a period
     - the period is compared at its end with the limit in force then; no
       limit is captured at the start of a period
   * - ``LQM_BEATS`` written at or below the running count
     - the period ends with the next beat, as above, and that shorter period
       is compared with the limit
   * - periods of two lanes ending one after the other
     - each lane's bit is decided by its own count; one beat is counted per
       core cycle, so no two periods end in the same cycle
   * - first access with an OKAY response after a core reset
     - ``LQM_ALARM_LIMIT`` reads 0xFFFFF and ``LQM_ALARM`` reads 0
   * - a register or lane reset
     - neither register changes; periods that end during or after the reset
       set bits as usual, so the erasure beats after a lane reset can set
       that lane's bit

Byte strobes apply to the limit as to any RW register, so bits 19:16 are
written with ``csr_wstrb[2]``.

Further rules
-------------

These settle the cases that the tables above leave open.

- ``RESET_STATUS[N]``, and SLVERR on lane N's status, stay set after a lane
  reset until the first status snapshot taken after that reset has arrived.
  For the register port a lane reset ends when its bit clears.
- An access in the first ``reg_clk`` cycle after a core or lane reset input
  rises may still see the domain in reset. It then gets SLVERR with no effect;
  the next access gets OKAY.
- A load written during a lane reset is held and delivered once after it. A
  second load of the same kind during that reset replaces the first without a
  stall, so a lane held in reset cannot hang the bus. A load in flight when
  the lane reset hits is delivered again after the reset. A register reset
  drops a pending load, and its resend of the defaults carries no load.
- Between a lane reset and the bridge's resend (at most 16 ``reg_clk``
  cycles) the lane runs on the default configuration.
- A write with ``csr_wstrb`` = 0 changes nothing: no slip, no ``DROP_N``
  clear and no load. Any other write to ``DROP_N`` clears it, whatever the
  data. A clear in the same core cycle as a drop leaves the count at 1 with
  the flag set.
- Writes to read-only registers are ignored. ``LQM_ALARM`` is not read-only:
  a write of 1 to a bit clears it. The domain's reset state still
  decides the response. Address bits 1:0 are ignored, and bits outside the
  listed fields read as zero. Only ``TAP_STATUS_N`` is sign-extended.
- A slip drops the lane's buffered symbols only, never an erasure. It starts
  with the first symbol of the lane that has not entered the stream port by
  the core edge after the write takes effect, so at most two beats of that
  lane, the one on the port and one behind it, go out before it. A write while
  a slip of that lane is still running replaces the symbols still to drop with
  its own value, so a write of 0 ends the slip. Of the resets, only a core
  reset cancels a slip that is still running. A slip that is running or
  written while a lane's buffer clears is kept and goes on with the first
  symbols of the new stream.
- Windows that arrive while either side of a buffer clears are dropped with
  no drop event and no skip.
- The monitor counts an LLR of -32 as magnitude 32 (the lanes never send
  it), counts nothing when ``LQM_THRESH`` is 0, and ends a period with the
  next beat when ``LQM_BEATS`` is written at or below the running count, so no
  period is longer than 65,535 beats.
