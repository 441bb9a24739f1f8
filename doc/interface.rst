==========================================
Acanthus-CE Interface Specification
==========================================

.. sectnum::

Top-level ports
===============

``srs_chest`` has the ports listed in the following table. All stream and
register ports are synchronous to their clock and sampled at its rising
edge.

==================  =====  =====  =========  ============================================
Port                Dir    Width  Clock      Function
==================  =====  =====  =========  ============================================
s_axis_tdata        in     128    clk_core   spectra beat, four antennas of one group
s_axis_tvalid       in     1      clk_core   beat valid
s_axis_tready       out    1      clk_core   beat accepted when high with tvalid
s_axis_tlast        in     1      clk_core   last beat of a port
m_axis_tdata        out    64     clk_core   estimate beat
m_axis_tvalid       out    1      clk_core   estimate beat valid
m_axis_tready       in     1      clk_core   consumer ready
m_axis_tlast        out    1      clk_core   last beat of a port's estimates
cfg_req             in     1      clk_cfg    register access request (level)
cfg_we              in     1      clk_cfg    1 for a write, 0 for a read
cfg_addr            in     8      clk_cfg    register word address
cfg_wdata           in     32     clk_cfg    write data
cfg_ack             out    1      clk_cfg    access done (level)
cfg_rdata           out    32     clk_cfg    read data, valid while cfg_ack is high
clk_core            in     1      --         core clock, 904 ps
clk_cfg             in     1      --         register clock, 4.0 ns, asynchronous
rst_core_n          in     1      async      core reset, active low
rst_cfg_n           in     1      async      register port reset, active low
scan_en             in     1      --         scan shift enable
test_mode           in     1      --         1 in scan modes, bypasses reset synchronizers
scan_in             in     17     --         scan chain inputs, chain 16 on clk_cfg
scan_out            out    17     --         scan chain outputs
==================  =====  =====  =========  ============================================

In functional mode ``scan_en`` and ``test_mode`` must be 0.

Spectra stream
==============

A port is 512 beats. Beat b = 8 k + t carries subcarrier group k
(0 to 63) of the four antennas 4 t to 4 t + 3 of tile t (0 to 7), and
``s_axis_tlast`` is high on beat 511 only. The beat layout is given in the
following table, for m = 0 to 3.

===========================  ============================
Bits                         Content
===========================  ============================
[32 m + 15 : 32 m]           I of antenna 4 t + m, signed
[32 m + 31 : 32 m + 16]      Q of antenna 4 t + m, signed
===========================  ============================

A beat is accepted in a cycle in which ``s_axis_tvalid`` and
``s_axis_tready`` are both high. The source may hold ``s_axis_tvalid`` high
every cycle. ``s_axis_tready`` is low in three cases:

1. While the fill half holds a complete port that has not yet been swapped
   into work.
2. In the 64 cycles of each update pass (128 with two lanes) whose beats
   would reach the SRAM write ports while the write-back holds them. These
   are cycles U + 5 to U + 68 (U + 5 to U + 132 with two lanes) of
   section 3.3 of the plan, six times in a six-tap port. No accepted beat ever waits for a write port.
3. While the core is in reset, from the moment ``rst_core_n`` falls.

Framing
-------

The fill counts beats from 0 and keeps the port boundary from
``s_axis_tlast``.

===============================================  =====================================================
Event                                            Outcome
===============================================  =====================================================
tlast on beat 511                                port complete, the next beat is beat 0 of a new port
tlast on a beat before 511 (early)               port discarded, the next beat is beat 0, FRAME_ERROR
beat 511 without tlast (missing)                 port discarded, beats dropped up to and including the
                                                 next tlast, FRAME_ERROR
===============================================  =====================================================

A discarded port produces no estimates and takes no sequence number.
After a core reset the fill starts at beat 0. A source that continues in
the middle of a port therefore loses that port by the early-tlast rule,
and the next port is filled correctly.

Estimate stream
===============

Each port that starts gives exactly 97 beats, in the order its search
started: one header beat and 96 gain beats. ``m_axis_tlast`` is high on the
last gain beat. The header layout is given in the following table.

============  =============================================================
Bits          Content
============  =============================================================
[15:0]        sequence number of the port
[18:16]       tap count T (0 to 6)
[23:19]       0
[28:24]       d_0, the first delay found (0 when T < 1)
[33:29]       d_1 (0 when T < 2)
[38:34]       d_2 (0 when T < 3)
[43:39]       d_3 (0 when T < 4)
[48:44]       d_4 (0 when T < 5)
[53:49]       d_5 (0 when T < 6)
[63:54]       0
============  =============================================================

Gain beat 1 + 3 a + n (antenna a = 0 to 31, n = 0 to 2) carries the
estimates out(2 n) and out(2 n + 1) of antenna a, as in the following table.
Estimates of taps i >= T are 0.

============  ==================================
Bits          Content
============  ==================================
[15:0]        I of out(2 n), Q8
[31:16]       Q of out(2 n)
[47:32]       I of out(2 n + 1)
[63:48]       Q of out(2 n + 1)
============  ==================================

The sequence number counts the ports that started since the last core
reset, from 0, and wraps at 2^16. A port with TAPS = 0 starts like any
other: it takes a sequence number and gives a header with T = 0 and 96
beats of zero gains.

``m_axis_tvalid`` follows AXI4-Stream rules: once high it stays high, with
the same data, until the beat is taken. The exception is a core reset,
which drops ``m_axis_tvalid`` at once and discards the estimates still in
the block, including the rest of a packet in progress. The consumer must
discard a packet that a core reset cuts short.

``m_axis_tready`` may stay low for any time. The estimate FIFO then fills,
the solver stops, and the two interlocks of section 5 hold the sequencer,
so no estimate is ever lost.

Register port
=============

Protocol
--------

The register port is a four-phase handshake on ``clk_cfg``.

1. The requester drives ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and
   raises ``cfg_req``. It may change them only while ``cfg_req`` and
   ``cfg_ack`` are both low.
2. The block performs the access in the core and raises ``cfg_ack``. For a
   read, ``cfg_rdata`` is valid while ``cfg_ack`` is high.
3. The requester lowers ``cfg_req``.
4. The block lowers ``cfg_ack`` in the next ``clk_cfg`` cycle.

The block captures ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` in registers
on ``clk_cfg`` in the cycle it accepts the request. Those registers have no
reset and do not reload until the core's request and acknowledge have both
returned low, so the core never samples a changing bus. At the rated
clocks, ``cfg_ack`` rises at the fifth rising edge of ``clk_cfg`` after
``cfg_req`` rises. A request raised less than two ``clk_cfg`` cycles after
``cfg_ack`` falls takes up to two cycles more, because it waits for the
previous acknowledge to cross back from the core. For a write,
``cfg_rdata`` carries the register's value before the write.

Register map
------------

Addresses are word addresses. Unlisted addresses read 0 and ignore writes.

=======  ==========  ======  ===========  ===============================================
Addr     Name        Access  Reset        Content
=======  ==========  ======  ===========  ===============================================
0x00     ID          RO      0x41430001   block identifier and revision
0x01     TAPS        RW      6            [2:0] maximum tap count; 7 acts as 6; [31:3] read 0
0x02     THRESHOLD   RW      0            [31:0] tap threshold on floor(P(d*) / 32)
0x03     STATUS      RO/W1C  0            see the following table
=======  ==========  ======  ===========  ===============================================

The STATUS fields are listed below. Writing 1 to a W1C bit clears it,
except that an event in the same cycle as the clearing write wins and
leaves the bit set. Other bits ignore writes.

=========  ============  ======  ========================================================================================
Bits       Field         Access  Content
=========  ============  ======  ========================================================================================
[7:0]      LOOP_COUNT    RO      decision loop of the last best strobe, cycles
[8]        LOOP_ERROR    W1C     sticky, an acknowledge arrived off schedule
[9]        FRAME_ERROR   W1C     sticky, set by the beat that discards a port (an early tlast, or beat 511 without tlast)
[15:10]    0             RO
[31:16]    PORT_SEQ      RO      sequence number of the next port to start
=========  ============  ======  ========================================================================================

Configuration timing
--------------------

TAPS and THRESHOLD are sampled together when a port's first search starts,
and that port uses the sampled values to its end. A write that lands while
a port is in work therefore applies from the next port that starts. A read
returns the register as written, not the value in use.

Resets
======

Both resets are asserted asynchronously and released through two-stage
synchronizers. The effects of each reset alone are listed in the following
table.

=====================  ==========================================  ====================================================
Reset                  Core domain                                 Register port
=====================  ==========================================  ====================================================
``rst_core_n`` alone   every register to its reset value, SRAM     an access not yet acknowledged stays pending and is
                       contents kept but unused, ports in work     executed once after the reset, against the reset
                       and estimates in the FIFO lost,             values; an acknowledged access keeps ``cfg_ack``
                       ``s_axis_tready`` and ``m_axis_tvalid``     high until ``cfg_req`` falls and is not repeated
                       low from the assertion on
``rst_cfg_n`` alone    untouched; an access the core already       ``cfg_ack`` low from the assertion on, the
                       started completes and is then idle          handshake state cleared; a new request is accepted
                                                                   once the core's acknowledge has returned low
=====================  ==========================================  ====================================================

The minimum low time of ``rst_core_n`` is 16 ``clk_core`` cycles
(14.5 ns), long enough for the core's synchronizer, the tile's registered
reset and three ``clk_cfg`` cycles of the third synchronizer. The minimum
low time of ``rst_cfg_n`` is 3 ``clk_cfg`` cycles (12 ns). Both clocks
must run during a reset. ``clk_cfg`` may stop while ``cfg_req`` and
``cfg_ack`` are low; the core does not use it.

An access counts as acknowledged when ``cfg_ack`` rises. The register
port takes the core's acknowledge up to and including the first rising
edge of ``clk_cfg`` after ``rst_core_n`` falls, because it registers the
core reset state once to keep the acknowledge flop free of a changing
input. An access whose ``cfg_ack`` rises at that edge ran in the core
before the reset, so it is complete, a read returns the value read before
the reset, and a write is not repeated (its effect is then cleared by the
reset). Every later acknowledge is ignored until the core leaves reset,
and an access still unacknowledged then is executed once after the reset.

No port accepts a transfer while the logic behind it is in reset:
``s_axis_tready``, ``m_axis_tvalid`` and ``cfg_ack`` are gated by the
asynchronously asserted reset state, so none of them is high in the cycle
in which its reset falls. The first access in the first cycle after a
reset ends is served normally:

- ``s_axis_tready`` rises at the fourth ``clk_core`` edge after
  ``rst_core_n`` rises, or one edge later when the release meets a clock
  edge. A beat offered earlier waits.
- The register port accepts a request from the fourth ``clk_cfg`` edge
  after ``rst_cfg_n`` rises, so a request raised before that edge is
  acknowledged at the eighth edge after the release, or the ninth when the
  release meets a clock edge.
- A request raised at the release of ``rst_core_n`` is acknowledged at the
  fifth or sixth ``clk_cfg`` edge after it.

Conflict outcomes
=================

Where two requests can meet on one address or resource, the outcome is
fixed as follows.

=====================================  ====================================================================
Conflict                               Outcome
=====================================  ====================================================================
SRAM write port, fill against          Never meets: ``s_axis_tready`` is low for the beats that would reach
write-back                             the port in the write-back window. The write-back has priority in
                                       the mux, and an assertion checks that no fill write is pending then.
SRAM read and write to one word        Never meets: the fill writes the other half, and the write-back of
                                       word k lands 9 cycles after its read and before the next read of k.
Register write while a port is in      The register takes the value at once; the port in work keeps the
work                                   values sampled at its start (section 4.3).
Register port across a core reset      An unacknowledged access is executed once after the reset; an
                                       acknowledged one is complete and is not repeated.
Register port across a register        The core completes an access it started, with the captured bus; the
port reset                             port then accepts requests again once the core is idle.
Input stream while the next half is    ``s_axis_tready`` low until the halves swap; no beat is lost.
full
Output stream stalled for a long       FIFO full, solver stopped, sequencer held by both interlocks; the
time                                   input stream then stops too. Nothing is lost or reordered.
Solver interlock                       A tap write of port n + 1 waits while it would overwrite a tap
                                       register of port n that the solver has not read. A port may not end
                                       while the previous port's record has not been taken by the solver.
=====================================  ====================================================================

Tile ports
==========

The tile is identical in all eight places and takes no tile number. Its
ports are listed in the following table. West inputs are registered at the
tile's input register, so a value presented in cycle c acts from edge
c + 1.

================  =====  =====  ====  ==============================================================
Port              Dir    Width  Edge  Function
================  =====  =====  ====  ==============================================================
clk_core          in     1      W     core clock
rst_n             in     1      W     synchronous reset, active low, registered at the top
rd_data           in     128    W     SRAM read data: antenna m at [32 m +: 32], Q in the upper half
basis_i           in     20     W     basis I for the sample in the same cycle, one copy per lane
basis_q           in     20     W     basis Q for the sample in the same cycle, one copy per lane
sample_valid      in     1      W     the cycle carries a search or update sample
cand_first        in     1      W     first sample (k = 0) of a candidate pass
cand_last         in     1      W     last sample (k = 63) of a candidate or update pass
update_mode       in     4      W     the sample belongs to an update pass, one copy per lane and
                                      operand component
best_strobe       in     1      W     copy every hold register into its best-value register
tap_write         in     1      W     copy every best-value register into tap register ring_ptr,
                                      and form every antenna's gain
ring_ptr          in     3      W     tap register written by tap_write (0 to 6)
gain_sel          in     5      W     {antenna[1:0], ring slot[2:0]} read on gain_data
scan_en           in     1      W     scan shift enable
test_mode         in     1      W     scan mode
scan_in           in     4      W     scan chain inputs
wr_data           out    128    E     updated residual, same layout as rd_data, 7 cycles after
wr_valid          out    1      E     wr_data is an update sample
tile_sum          out    34     E     sum of the 4 antennas' p_a(d), 8 cycles after the last read
tile_sum_valid    out    1      E     tile_sum is new
best_ack          out    1      E     high in the cycle the best-value registers load
gain_data         out    48     E     {Q, I} of the selected tap register, 2 cycles after gain_sel
scan_out          out    4      E     scan chain outputs
================  =====  =====  ====  ==============================================================

With two lanes each candidate and each update pass is presented twice,
antenna slot 0 then slot 1, each with its own ``cand_first`` and
``cand_last``. Lane l serves antennas 2 l + s in slot s. The tile counts
the slot itself from ``cand_last``, and reports ``tile_sum`` after slot 1
only. In an update pass ``wr_data`` carries valid samples only for the
antennas of the slot; the top writes those halves through the write mask.
``tile_sum_valid`` pulses only after search passes, never after an update
pass.
``tap_write`` must come at least two cycles after the last ``best_strobe``
of the tap, and the first update sample at least two cycles after
``tap_write``.

The copies of ``basis_i``, ``basis_q`` and ``update_mode`` must carry the
same value in every cycle. Lane l takes ``basis_i[10 l + 9 : 10 l]`` and
``basis_q[10 l + 9 : 10 l]``, and ``update_mode[2 l]`` and
``update_mode[2 l + 1]`` for the I and Q operand. Each copy comes from its
own feeder register, because the registers behind one tile pin and their
clones may load it with at most 16 pins.
