.. ---------------------------------------------------------------------------
.. specification.rst   Harlech-PCP macro specification
.. ---------------------------------------------------------------------------

=================================
Harlech-PCP pulse compressor
=================================

1 Design
========

Harlech-PCP compresses the radar pulses of one receive polarization and
removes the surface echo from them. Complex baseband samples enter from the
DDC in the west on a 32-bit AXI4-Stream. An overlap-save framer cuts each
pulse into 256-point blocks that each yield 192 new gates. One radix-2
in-place FFT engine does the forward transform, the product with a replica
spectrum and the inverse transform. A surface locator finds the peak of the
squared magnitude inside a window placed from the previous pulse, and a
clutter subtractor removes a scaled template around it. Corrected gates
leave in the east on a 32-bit AXI4-Stream, followed by a surface record for
each pulse. An AHB-Lite slave in the north, on the fabric clock, holds the
configuration and loads the replica and template memories.

The macro is hardened flat on IHP SG13G2 as ``harlech_pcp``, with six SRAM
macros. The backend ASIC carries two instances, one for each polarization.

The plan sized the block at about 32,000 cells. The trial synthesis with
one butterfly (run synth-b1, record "Run record: trial netlist") counted
45,598 logic cells, so the planned size is corrected to about 44,600 logic
cells, the count of the frozen RTL's synthesis (44,641). The design is
neither padded nor cut to meet the earlier figure. The RTL changes after
the freeze (section 6.6) bring the flat synthesis to 51,655 logic cells
(751,196 um2), within the ceiling of 64,000.

The logic is spread over the units as given below. The figures come from
a synthesis of the same RTL that keeps the unit boundaries (``make
units``), which gives 52,458 logic cells in all, because no logic is
shared or optimized across a boundary. They are shares of the flat
netlist, not exact counts of it.

=========================  ===========  ==========  ===========  ======
Unit                       Logic cells  Flip-flops  Area (um2)   Share
=========================  ===========  ==========  ===========  ======
engine                     13,655       1,879       204,902      27.8%
locator                    13,850       1,043       164,772      22.4%
subtractor                 13,075       842         154,911      21.0%
framer                     8,817        1,930       153,221      20.8%
crossings                  1,877        467         35,415       4.8%
AHB slave and registers    758          151         12,410       1.7%
pulse control              423          142         10,402       1.4%
top level                  3            0           22           0.0%
total                      52,458       6,454       736,054      100.0%
=========================  ===========  ==========  ===========  ======

The engine's complex multiplier accounts for about 8,800 of its cells. The
locator's squares, threshold products and window counters and the
subtractor's complex product and gate buffer control make up most of the
rest. The framer's 32-entry sample FIFO takes about half of its cells,
and the crossings hold the committed set of the configuration
(section 2.10).

2 Function
==========

2.1 Number formats
------------------

Every complex value is a pair of 16-bit two's complement numbers in Q1.15,
with I in bits 15:0 and Q in bits 31:16 of a 32-bit word. This holds for
samples, gates, replica bins, template words, twiddles and the peak value.

Two operations are used at every rounding point.

* ``rne(v, s)`` divides the integer v by 2^s and rounds to the nearest
  integer, with ties to the even integer.
* ``sat16(v)`` limits v to the range -32,768 to 32,767. A value that is
  changed by ``sat16`` is a saturation event.

2.2 Pulses
----------

A pulse is the run of samples from a beat with ``s_axis_tuser`` set to the
next beat with ``s_axis_tlast`` set. It has N samples, with 1 <= N <= 65,535,
and gives exactly N gates. The samples are x[0] to x[N-1], and x[n] is zero
for n < 0 and n >= N.

Gate g of a pulse is the circular convolution of each 256-point block with
the replica's impulse response, computed through the transforms of
sections 2.4 to 2.6. For a replica spectrum H that is the 256-point DFT of
a filter h of at most 65 taps, and with no rounding, gate g equals

    y[g] = (sum over k = 0 to 64 of h[k] x[g - k]) / 2^m

where m is the number of inverse stages that halve (section 2.6).

2.3 Overlap-save blocks
-----------------------

Block b of a pulse (b = 0, 1, ...) holds the 256 samples x[192b - 64] to
x[192b + 191], position j holding x[192b - 64 + j]. A pulse has
ceil(N / 192) blocks. Block b gives gates 192b to 192b + 191 from positions
64 to 255 of its inverse transform, and gates at N or above are not sent.
A block becomes ready when its 192 new samples, or the pulse's last sample,
have been written.

2.4 Transforms
--------------

Both transforms use one butterfly on a pair of words (a, b) at positions i
and i + h with a twiddle W:

====================  ==========================================================
Step                  Operation
====================  ==========================================================
sum, difference       s = a + b, d = a - b (17 bits, each of I and Q)
halve                 if the stage halves: s = sat16(rne(s, 1)),
                      d = sat16(rne(d, 1)); otherwise s = sat16(s),
                      d = sat16(d)
twiddle product       p = d x W, as a complex product of 33-bit parts
round                 d' = sat16(rne(p, 15)) for each of I and Q
write                 position i takes s, position i + h takes d'
====================  ==========================================================

A halved sum never saturates, but a halved difference can: 32,767 less
-32,768 halves to 32,768, which saturates to 32,767.

The twiddle is W(k) = cos(2 pi k / 256) - j sin(2 pi k / 256) in the
forward transform and cos(2 pi k / 256) + j sin(2 pi k / 256) in the
inverse, for k = 0 to 127. Each part is ``sat16(round(32768 x value))``
with ordinary rounding of the real value. So W(0) = 32,767 + j0 in both,
and W(64) is 0 - j32,768 in the forward transform and 0 + j32,767 in the
inverse. The product with W(0) is formed like any other, so it scales the
difference by 32,767/32,768.

The forward transform is decimation in frequency. Stage s (0 to 7) has the
span h = 128 / 2^s. Butterfly n (0 to 127, issued in that order) works on
i = (n div h) x 2h + (n mod h) with the twiddle index k = (n mod h) x 2^s.
Every forward stage halves. The spectrum is then in bit-reversed order, so
that position p holds bin ``bitrev8(p)``, scaled by 1/256.

The inverse transform runs the same butterfly on the bit-reversed product
with spans 1 up to 128. Stage s (0 to 7) has the span h = 2^s. Butterfly n
works on i = (n div h) x 2h + (n mod h), with the twiddle index
k = h x bitrev(n div h), where the group index n div h is reversed over
7 - s bits. The result is in natural order, position j holding the time
sample j. Inverse stage s halves when bit s of the pulse's ``IFFT_MASK``
is 1.

2.5 Replica product
-------------------

The replica memory holds two spectra, replica 0 and replica 1, each of 256
bins in natural bin order. Between the transforms, the product pass takes
position p (0 to 255, in that order) and replaces the word v there with
``sat16(rne(v x H[bitrev8(p)], 15))`` for each of I and Q, where H is the
replica that the pulse's ``REPLICA_SEL`` selects.

2.6 Scaling
-----------

The forward transform scales by 1/256, and the inverse transform without
halving gains 256, so a pulse with ``IFFT_MASK`` = 0 has unit gain from
input to gate. Each set bit of the mask halves the output and lowers the
risk of saturation in the later stages.

2.7 Surface locator
-------------------

The locator computes the power P(g) = I^2 + Q^2 of each gate as an unsigned
32-bit number.

The window is placed before the pulse's first gate arrives.

* If the pulse's set is marked first (section 2.10), or the previous pulse
  found no surface, the window starts at ws = ``WIN_START``.
* Otherwise ws = max(0, q - ``WIN_OFFSET``), where q is the peak gate of
  the previous pulse.

The previous pulse is the last pulse that the locator processed since the
last compute reset. A pulse dropped whole (section 2.11) is not processed.

The window width is w = min(``WIN_WIDTH``, 128). The window holds the gates
ws to we, with we = min(ws + w - 1, N - 1), and its length is
L = we - ws + 1, or 0 when ws >= N or w = 0.

A window with L < 3 finds no surface. Otherwise the peak gate q is the
earliest gate from ws + 1 to we - 1 whose power is the largest there, so
both neighbors of the peak lie inside the window.

The offset index chooses one of four templates from the neighbors' powers.
With D = P(q + 1) - P(q - 1) as a signed number, the index is the count of
thresholds T0, T1 and T2 (``THRESHOLD0`` to ``THRESHOLD2``, signed Q1.15)
for which D x 2^15 >= T x P(q). The thresholds are normally set in rising
order, so that the index grows as the true peak lies further after q.

A pulse that finds no surface (L < 3, for example when the pulse length
shrinks below the tracked peak) sends the next pulse's window back to
``WIN_START``. A window of three or more gates inside the pulse always
yields a peak, so a surface that moves out of such a window is not
detected, and the locator then tracks the strongest return inside the
window. Software restarts the search at ``WIN_START`` with a strobe while
the committed set has ``ENABLE`` clear, which marks the next set that a
pulse takes as first.

2.8 Clutter subtractor
----------------------

For a pulse that finds a surface with ``SUBTRACT`` set, the 64 gates from
q - 32 to q + 31 that lie inside the pulse are corrected. Gate g takes the
template word t at template address 64 x index + (g - q + 32). With v the
uncorrected value of the peak gate q:

    c = rne(v x t, 15)   (complex product, each part kept to 18 bits)

    g' = sat16(g - c)    (each of I and Q)

All other gates, and all gates of a pulse with no surface or with
``SUBTRACT`` clear, leave unchanged.

2.9 Output packet
-----------------

Each pulse leaves as one packet: its N gates in order with ``m_axis_tuser``
and ``m_axis_tlast`` low, then five record words with ``m_axis_tuser`` high
and ``m_axis_tlast`` high on the fifth. The record words are given in the
table below.

====  =======  ============================================================
Word  Bits     Content
====  =======  ============================================================
0     15:0     pulse number
0     16       no surface found
0     17       overrun
0     18       input overflow
0     19       saturation
0     20       reset record (0 in a pulse record)
0     31:21    saturation count
1     15:0     peak gate q
1     17:16    offset index
1     31:18    zero
2     31:0     peak value v (I in 15:0, Q in 31:16)
3     31:0     peak power P(q)
4     15:0     window start ws
4     23:16    window length L
4     31:24    zero
====  =======  ============================================================

With no surface found, words 1 to 3 are zero. The flags are defined below.

=================  ==========================================================
Flag               Set when
=================  ==========================================================
no surface found   the window length L is below 3
overrun            a strobe was accepted after the pulse's first sample was
                   accepted and three or more cycles before record word 0
                   is first offered, or the pulse took the earlier set
                   (section 2.10)
input overflow     a sample of the pulse was dropped by a full FIFO, or the
                   pulse was cut at 65,535 samples
saturation         any ``sat16`` of the pulse saturated: in a butterfly, in
                   the product pass or in the subtractor, for any position
                   of any of its blocks
=================  ==========================================================

The saturation count is the number of operations of the pulse in which any
``sat16`` saturated, over every position of every block. The operations
are the butterflies of the forward and inverse transforms, the bins of the
product pass and the corrected gates of the subtractor. A butterfly counts
once however many of its ``sat16`` steps saturate, and a bin or a corrected
gate counts once whether I, Q or both saturate. The count is held at 2,047
when it would go higher. A saturation counts in the record of the pulse
that it belongs to, even when the engine has started the next pulse while
the subtractor still corrects this one. The count is 0 exactly when the
saturation flag is clear.

After every compute reset, one reset record leaves before any gate: a
single word with bit 20 set and all other bits zero, with ``m_axis_tuser``
and ``m_axis_tlast`` high. It closes a packet that the reset cut.

2.10 Pulse configuration
------------------------

The configuration registers of the fabric domain form the shadow set.
Writes to them have no effect on pulses until software writes ``COMMIT``,
which copies the whole shadow set into the committed set in that write's
data phase. The committed set is copied to the compute domain after every
commit, as one transfer, so the compute domain never holds part of one
commit and part of another. Registers that belong together but take
several writes (``CTRL.REPLICA_SEL`` and ``IFFT_MASK``, for example) are
written first and then committed once. A strobe (``pulse_strobe`` high for
one ``clk`` cycle) that is accepted does the following.

* The strobe count, a 16-bit counter cleared by a compute reset, is
  incremented.
* If ``ENABLE`` is set in the copied committed set, the copy becomes the
  pending set, with the new strobe count as its pulse number.
* The first set that a pulse takes after a compute reset, or after a
  strobe with ``ENABLE`` clear, is marked first.
* If ``ENABLE`` is clear, no pending set remains.

A strobe is accepted while the compute domain is out of reset and the
committed set has reached it after that reset. The committed set reaches
the compute domain at most 40 ``clk`` cycles after ``rst_n`` rises,
provided the fabric domain is out of reset.

A commit takes effect for every strobe that is accepted 200 ns or more
after the ``COMMIT`` write's data phase ends. For a strobe that comes
sooner, either the whole old committed set or the whole new one is used.
A fabric reset clears the shadow and the committed set together.

A pulse takes the pending set when its first sample is accepted, and keeps
it until its record has left, so every pulse is processed with exactly one
configuration. The pending set is then empty until the next strobe. A
first sample accepted three or more cycles after a strobe takes the set that
the strobe made. One accepted in the same or one of the next two cycles
takes either that set or the earlier one.

2.11 Sample acceptance
----------------------

``CTRL.HOLD_OFF`` selects how the framer meets a DDC that sends faster than
the engine can take samples.

* With ``HOLD_OFF`` clear, ``s_axis_tready`` is high whenever the compute
  domain is out of reset, so a DDC without back-pressure is never refused,
  and samples that find the FIFO full are dropped and flagged.
* With ``HOLD_OFF`` set, ``s_axis_tready`` is low while the FIFO could not
  take one more sample, or while every entry of the framer's four-pulse
  table is in use. No sample is then dropped for room.

A pulse holds an entry of the table from its first sample until the engine
has read out its last block.

The framer reads ``HOLD_OFF`` from the copied committed set directly, not
through a pulse's set. Each beat with ``s_axis_tvalid`` and ``s_axis_tready`` high
is taken by the FIFO or dropped as the table below gives.

=============================================  ===============================
Beat                                           Outcome
=============================================  ===============================
tuser, a pending set exists, FIFO has room     a new pulse starts with this
                                               sample and takes the set
tuser, no pending set                          the pulse is dropped whole,
                                               ``MISSED`` is set in
                                               ``STATUS``
tuser, FIFO or pulse table full                the pulse is dropped whole and
                                               takes the set (its number is
                                               skipped), ``OVERFLOW`` is set
                                               in ``STATUS``
tuser while a pulse is open                    the open pulse ends at its
                                               last stored sample, then as
                                               above
no tuser, pulse open, FIFO has room            the sample is stored
no tuser, pulse open, FIFO full                the sample is dropped; the
                                               pulse's input-overflow flag
                                               and ``OVERFLOW`` are set;
                                               a tlast still ends the pulse
tlast                                          the pulse ends after this
                                               sample
the 65,535th sample of a pulse                 the pulse ends there; later
                                               samples up to the next tuser
                                               are dropped and the pulse's
                                               input-overflow flag is set
no pulse open                                  the sample is dropped
=============================================  ===============================

A beat with tuser and tlast both set is a pulse of one sample. After a
compute reset no pulse is open, so samples are dropped until a first sample
that finds a pending set.

2.12 Status
-----------

``STATUS`` holds three sticky flags and one live bit. ``OVERRUN`` is set by
a strobe accepted while a pulse is in flight, that is, from its first
sample's acceptance to its last record word's transfer. ``OVERFLOW`` and
``MISSED`` follow section 2.11. ``COMPUTE_RESET`` reads 1 while the fabric
domain sees the compute domain in reset. The fabric's copy of the compute
reset starts at 0 (running) after a fabric reset and takes two ``hclk``
edges to follow ``rst_n``, so a ``STATUS`` read whose address phase is in
the first ``hclk`` cycle after ``hresetn`` rises returns ``COMPUTE_RESET``
as 0. The sticky flags reach ``STATUS``
within 40 ``hclk`` cycles of their event, and a fabric reset clears them.

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The two clocks are asynchronous to each other.

========  ========  ==================  ==============  =========================
Clock     Port      Functional period   Shift period    Drives
========  ========  ==================  ==============  =========================
compute   ``clk``   7.30 ns (137 MHz)   40 ns (25 MHz)  framer, engine, locator,
                                                        subtractor, all SRAMs
fabric    ``hclk``  10.0 ns (100 MHz)   40 ns (25 MHz)  AHB slave, registers
========  ========  ==================  ==============  =========================

Clock gates (``sg13g2_slgcp_1``, test enable on ``scan_en``) stop the
framer, engine, locator and subtractor clocks while each unit is idle. The
framer's port registers run on the free clock, so that the sample stream
reaches no gate's enable. ``m_axis_tready`` reaches the enables of the
output queue's entry gates in the subtractor. ``hclk`` may stop outside a
reset. Pulses then go on, and their status events reach ``STATUS`` within
40 ``hclk`` cycles of its restart.
Each SRAM's clock pin sits behind the same gate as the registers that
capture its read data.

Register banks that load in a small share of their unit's cycles have a
clock gate of their own, fed from the unit's gated clock and enabled by the
bank's load condition. The engine's bank gates are listed below. All of
them are fed from ``engine_clk``. The paths are inside ``u_engine``, and
the two replica bin gates sit in every ``g_butterfly[u].u_butterfly``, of
which only butterfly 0 takes part in the product pass. The SRAM clock
pins and their capture registers stay on ``engine_clk``.

=======================================  =============================  ===================================  =====
Gate                                     Enable                         Registers                            Bits
=======================================  =============================  ===================================  =====
``u_work_context_gate``                  block taken                    ``work_pulse``, ``work_base``,       22
                                                                        ``work_high``, ``work_first``,
                                                                        ``work_last``, ``work_overflow``
``u_input_a_data_gate``                  framer write offered           ``input_a_data``                     32
``u_replica_access_gate``                product or AHB access issued   ``replica_address``,                 136
                                                                        ``replica_write_data``,
                                                                        ``replica_write_mask``
``u_replica_read_data_gate``             AHB access in its third stage  ``replica_read_data``                32
``u_saturation_count_gate``              first block taken, or a        ``pulse_saturation_count``           11
                                         saturation flag waiting
``u_readout_context_gate``               block handed to the read-out   ``readout_pulse``,                   25
                                                                        ``readout_high``,
                                                                        ``readout_first``,
                                                                        ``readout_last``,
                                                                        ``readout_overflow``,
                                                                        ``readout_saturation``,
                                                                        ``readout_saturation_count``
``g_queue_entry[i].u_queue_entry_gate``  push to gate queue entry i     ``queue_data[i]``,                   35
                                                                        ``queue_first[i]``,
                                                                        ``queue_last[i]``, ``queue_end[i]``
``u_transport_replica_gate``             valid product butterfly at     ``transport_replica``                32
                                         the butterfly input
``u_sum_replica_gate``                   valid product butterfly in     ``sum_replica``                      32
                                         operand transport
=======================================  =============================  ===================================  =====

Gate ``u_<name>_gate`` is enabled by the signal ``<name>_load`` and drives
the clock ``<name>_clock`` (``queue_entry_load[i]`` and
``queue_entry_clock[i]`` for the queue entries). The registers behind a
gate have no enable of their own.

The bank gates of the locator are given below. Each takes
``locator_clock``.

============================  ==========================  ===================================  ====
Gate                          Enable                      Banks                                Bits
============================  ==========================  ===================================  ====
``u_pulse_setting_gate``      ``pulse_setting_load``      ``window_start``, ``window_width``,  89
                                                          ``subtract``, ``pulse_number``,
                                                          ``threshold``
``u_hold_gate``               ``hold_load``               ``hold_start``, ``hold_enable``      17
``u_pulse_status_gate``       ``pulse_status_load``       ``pulse_overflow``,                  13
                                                          ``pulse_saturation``,
                                                          ``pulse_saturation_count``
``u_running_peak_gate``       ``running_peak_load``       ``peak_gate``, ``peak_value``,       134
                                                          ``peak_power``,
                                                          ``peak_release_limit``,
                                                          ``correction_start``,
                                                          ``before_power``
``u_after_power_gate``        ``after_power_load``        ``after_power``                      32
``u_result_gate``             ``result_load``             ``decided``, ``surface_found``,      13
                                                          ``correct``, ``offset_index``,
                                                          ``window_length``
``u_track_peak_gate``         ``track_peak_load``         ``track_peak``                       16
``u_multiply_gate``           ``multiply_load``           ``multiply_left``,                   20
                                                          ``multiply_select``,
                                                          ``multiply_threshold``
``u_threshold_product_gate``  ``threshold_product_load``  ``threshold_product``                100
``u_product_gate``            ``product_load``            ``product_low``, ``product_high``    68
``u_bound0_gate``             ``bound_load[0]``           ``bound0``                           49
``u_bound1_gate``             ``bound_load[1]``           ``bound1``                           49
``u_bound2_gate``             ``bound_load[2]``           ``bound2``                           49
============================  ==========================  ===================================  ====

The bank gates of the subtractor are given below. Each takes
``subtractor_clock``.

==============================  ============================  =======================  ====
Gate                            Enable                        Banks                    Bits
==============================  ============================  =======================  ====
``u_template_address_gate``     ``template_address_load``     ``template_address``     8
``u_template_write_data_gate``  ``template_write_data_load``  ``template_write_data``  32
``u_template_operand_gate``     ``template_operand_load``     ``template_operand``     32
``u_clutter_product_gate``      ``clutter_product_load``      ``product_ii_low`` to    196
                                                              ``product_qi_high``
``u_store_entry0_gate``         ``store_entry_load[0]``       ``store_entry0``         36
``u_store_entry1_gate``         ``store_entry_load[1]``       ``store_entry1``         36
``u_store_entry2_gate``         ``store_entry_load[2]``       ``store_entry2``         36
``u_store_entry3_gate``         ``store_entry_load[3]``       ``store_entry3``         36
``u_store_entry4_gate``         ``store_entry_load[4]``       ``store_entry4``         36
``u_store_entry5_gate``         ``store_entry_load[5]``       ``store_entry5``         36
``u_store_entry6_gate``         ``store_entry_load[6]``       ``store_entry6``         36
``u_store_entry7_gate``         ``store_entry_load[7]``       ``store_entry7``         36
==============================  ============================  =======================  ====

The bank gates of the framer, the pulse control, the crossings and the AHB slave are
listed in the table below, in which i is the entry or slot number.
listed in the table below, in which i is the entry or slot number.

===============================================  ============  =======================  ======================================  =====
Gate                                             Fed from      Enable                   Banks                                   Bits
===============================================  ============  =======================  ======================================  =====
``u_framer.g_fifo_entry[i].u_fifo_entry_gate``   framer clock  ``fifo_entry_load[i]``   FIFO entry i (0 to 31): sample, first,  37
                                                                                        last, overflow and pulse index
``u_framer.g_pulse_slot[i].u_pulse_table_gate``  framer clock  ``pulse_table_load[i]``  pulse table slot i (0 to 3)             115
``u_pulse_control.u_held_config_gate``           ``clk``       ``held_config_load``     held pulse set                          114
``u_pulse_control.u_strobe_count_gate``          ``clk``       ``strobe_count_load``    strobe count                            16
``u_config_cdc.u_committed_gate``                ``hclk``      ``committed_load``       committed set                           100
``u_config_cdc.u_held_shadow_gate``              ``hclk``      ``held_shadow_load``     held copy of the committed set          100
``u_config_cdc.u_shadow_gate``                   ``clk``       ``shadow_load``          compute copy of the committed set       100
``u_memory_cdc.u_held_request_gate``             ``hclk``      ``held_request_load``    held memory request: write, memory,     43
                                                                                        address and write data
``u_memory_cdc.u_memory_request_gate``           ``clk``       ``memory_request_load``  compute copy of the memory request:     42
                                                                                        write, address and write data
``u_memory_cdc.u_response_data_gate``            ``clk``       ``response_data_load``   memory response data                    32
``u_ahb_slave.u_hrdata_gate``                    ``hclk``      ``hrdata_load``          ``hrdata``                              32
``u_ahb_slave.u_register_gate``                  ``hclk``      ``register_load``        configuration registers ``CTRL`` to     100
                                                                                        ``THRESHOLD2``
===============================================  ============  =======================  ======================================  =====

A FIFO entry's gate opens for a push to the entry and for the close of a
pulse on it, and only a push loads the sample, first mark and pulse index.
The configuration registers share one gate that opens on every register
write, and each register keeps its own address decode. ``hrdata`` keeps the
memory error as an enable behind its gate, so that the compute domain's
response flag reaches no gate enable.

3.2 Resets
----------

Both resets are active low and may be asserted at any time.

``rst_n`` passes a two-stage synchronizer in the compute domain for both
assertion and release. The compute registers therefore enter and leave
reset on ``clk`` edges, two or three cycles after the port changes. No
register that drives an SRAM enable or a clock-gate enable changes inside
a macro's setup and hold window, so a reset never writes part of a word.

``hresetn`` is released by the fabric on an ``hclk`` edge, as AHB requires,
and is taken directly by the AHB slave and registers. It is timed as a
synchronous input with the AHB budget. A write in the first cycle after
``hresetn`` rises completes normally.

Each domain sees the other's reset through a two-stage synchronizer.
These two carry reset state as data and clear no register. ``scan_mode``
bypasses the ``rst_n`` synchronizer. SRAM contents are never
reset, and neither are the address and data hold registers of the crossings
and the SRAM ports.

Each reset must be held low for at least 16 cycles of the slower clock
(160 ns at the functional periods), with both clocks running. This covers
the two synchronizer stages in each domain and one full handshake of the
slower clock.

3.3 Reset of one domain alone
-----------------------------

A compute reset, with the fabric running, does the following.

* ``s_axis_tready`` and ``m_axis_tvalid`` are low from the third ``clk``
  edge after ``rst_n`` falls until the third edge after it rises. A beat on
  ``m_axis`` that was offered and not taken is withdrawn.
* ``pulse_strobe`` is ignored, and every pulse in flight is lost. The pending
  set and the strobe count are cleared.
* The first output word after the reset is the reset record (section 2.9).
* An AHB access to a memory window completes with an ERROR response while
  ``STATUS.COMPUTE_RESET`` is 1. An access in flight when the reset comes
  also ends with ERROR; a write then either completes with its own address
  and data or is not done.
* Register accesses continue normally.
* A status event can be lost when ``rst_n`` falls less than 19 ``clk``
  cycles after the cycle that caused it (the strobe, the dropped sample or
  the missed first sample). The event may wait in the compute side of the
  status crossing behind one transfer in flight, and at the functional
  periods the transfer and the event's own request take at most 9 ``clk``
  and 7 ``hclk`` periods (136 ns).

A fabric reset, with the compute domain running, does the following.

* Registers and the committed set return to their reset values, and the
  committed set is copied again, so later strobes find ``ENABLE`` clear
  until software sets and commits it.
* Pulses in flight finish with the configuration that they carry, and the
  pending set is kept.
* A memory write in flight either completes with its own address and data
  or is not done.

3.4 Modes
---------

========  =============  ===========  ==========================================
Mode      ``scan_mode``  ``scan_en``  Use
========  =============  ===========  ==========================================
func      0              0            normal operation
shift     1              1            scan shift at 25 MHz in both domains
========  =============  ===========  ==========================================

Full scan uses eight chains stitched by placement, seven in the compute
domain and one in the fabric domain. No chain crosses a clock, and none ends
on a synchronizer's first stage.

3.5 Crossings
-------------

Every signal between the domains crosses through one of the schemes below.

==============================  =============================================
Crossing                        Scheme
==============================  =============================================
``rst_n`` to compute            reset synchronizer, assertion and release
compute reset to fabric         two-stage synchronizer
``hresetn`` to compute          two-stage synchronizer
committed set to compute        held data behind a four-phase handshake
memory request to compute       held address and data behind a four-phase
                                handshake
memory response to fabric       held data behind the same handshake
status events to fabric         held flags behind a four-phase handshake
==============================  =============================================

Each handshake side returns to idle when either domain is in reset, and
starts a new transfer only when both of its signals are low, so that a
request is neither repeated nor lost across a reset.

4 Performance
=============

4.1 Block and pulse budget
--------------------------

One block with one butterfly takes the cycles given below.

==========================================================  ==========
Pass                                                        Cycles
==========================================================  ==========
forward stage 0 (input buffer, both ports)                  128
forward stages 1 to 7                                       896
replica product                                             256
inverse stages 0 to 7                                       1,024
gate read-out not hidden behind the next block              64
pass changes and start-up                                   32
total, against 2,600                                        2,400
==========================================================  ==========

A 1,024-gate pulse has six blocks. With samples offered every cycle under
``HOLD_OFF`` and ``m_axis_tready`` always high, it takes about
192 + 6 x 2,400 + 250 = 14,850 cycles from its first sample to its last
output word, against 16,000 (117 us at 137 MHz, inside a 250 us PRI). The
budget is stated for that case. At one sample in 13 cycles the same pulse
takes about 17,500 cycles, paced by its input.

The surface release (section 5.4) can hold the read-out for up to 126
cycles, when the peak moves from the start of a 128-gate window to its end
and the last window gate comes early in a read-out. At the port it adds up
to about 160 cycles to that block, because the block's first gate lies
inside the window and waits for the decision as well. The longest interval
between blocks is then about 2,400 + 160 = 2,560 cycles. Forward stage 0
keeps its 128 cycles under full-rate input, because the framer never takes
port A from it (section 5.2). The workload run measures
``FIGURE block_cycles`` over pulses with a fixed surface and pulses whose
peak moves across a whole window, and ``FIGURE pulse_cycles`` over both.

With two butterflies (section 5.3) a block takes about 1,440 cycles:
128 for forward stage 0, 448 for stages 1 to 7, 256 for the product, 512
for the inverse stages, 64 for the read-out and 32 for pass changes. The
workload run of the testbench, built with two butterflies, gives 1,583
cycles for ``FIGURE block_cycles`` and 8,892 for ``FIGURE pulse_cycles``.

4.2 Input FIFO
--------------

The framer holds a FIFO of 32 samples. With ``HOLD_OFF`` clear, a DDC that
ignores ``s_axis_tready`` and sends at most one sample in 13 cycles loses no
sample while every pause of ``m_axis_tready`` lasts 200 cycles or less. This
holds for pulses whose first sample comes after the previous pulse's last
record word has left, as with a 1,024-gate pulse in each 250 us PRI, and for
pauses that start at least 2,293 cycles after the previous pause ends, the
least spacing in the FIFO-fill check. Every pulse costs at least one block
of about 2,400 cycles, so short pulses sent back to back at one sample in 13
cycles can outrun the engine, and their samples are then dropped and
flagged. Pauses that follow each other more closely can stop the output long
enough to fill the FIFO. Samples wait in the FIFO while forward stage 0
holds port A, and its peak fill is then 10 entries. A pause that meets the
largest surface release adds to the release, because the read-out cannot
release held gates while ``m_axis_tready`` is low, and the next block's
stage 0 waits for the read-out. The peak fills are given below.

==============================================  =========
Pause of ``m_axis_tready``                      Peak fill
==============================================  =========
none                                            10
200 cycles, not at a surface release            10
200 cycles, at the largest surface release      25
==============================================  =========

A longer pause at the largest release can fill the FIFO and drop samples,
which sets the pulse's input-overflow flag. The engine takes at most one
sample in about 12.4 cycles on average, so a faster DDC without
back-pressure overflows the 256-word input buffer.

4.3 Latency bounds
------------------

=========================================  ========  =========
Path                                       Planned   Bound
=========================================  ========  =========
butterfly, SRAM read to SRAM write         9         10 cycles
surface loop, last window gate accepted    12        13 cycles
by the locator to the first corrected
gate at ``m_axis``
=========================================  ========  =========

5 Structure
===========

5.1 Units
---------

=====================  =====================================================
Module                 Content
=====================  =====================================================
``harlech_pcp``        top: units, SRAM wrappers, reset synchronizers
``pcp_ahb_slave``      AHB-Lite protocol, registers, memory window requests
``pcp_config_cdc``     committed set and its copy to the compute domain
``pcp_memory_cdc``     memory window requests and responses
``pcp_status_cdc``     sticky status events to the fabric domain
``pcp_pulse_control``  strobe, strobe count, pending set, flight count
``pcp_framer``         FIFO, pulse acceptance, input buffer writes
``pcp_engine``         pass sequencer, address generation, read-out
``pcp_butterfly``      butterfly pipeline
``pcp_complex_mult``   complex multiplier with operand registers
``pcp_twiddle_rom``    twiddle table (generated)
``pcp_locator``        power, window, peak and offset index
``pcp_subtractor``     gate buffer read-out, correction, record
=====================  =====================================================

5.2 Memories
------------

=====================  =================================  ==================
Instance               Macro                              Use
=====================  =================================  ==================
``u_input_buffer``     RM_IHPSG13_2P_256x32_c2_bm_bist    A framer write and
                                                          first-pass read,
                                                          B first-pass read
``u_work_bank0``       RM_IHPSG13_2P_256x32_c2_bm_bist    A read, B write
``u_work_bank1``       RM_IHPSG13_2P_256x32_c2_bm_bist    A read, B write
``u_gate_buffer``      RM_IHPSG13_2P_256x32_c2_bm_bist    A locator write,
                                                          B subtractor read
``u_replica``          RM_IHPSG13_1P_256x64_c2_bm_bist    product read,
                                                          AHB access
``u_template``         RM_IHPSG13_1P_256x32_c2_bm_bist    subtractor read,
                                                          AHB access
=====================  =================================  ==================

The input buffer is a circular store. During forward stage 0 the framer may
write any position that the stage has already read. Stage 0 has priority on
port A: the framer writes only in cycles in which stage 0 issues no read on
that port, such as the cycles in which stage 0 waits for the read-out
interlock (section 5.3) or reads a zero position. A write that stage 0
keeps off the port waits in a spare register, and the FIFO sends no
further sample while it waits. Stage 0 therefore takes 128 cycles whatever
the input rate, and samples that arrive meanwhile wait in the FIFO. The work bank of position i
is the parity of the eight bits of i, so the two operands of every butterfly
lie in different banks and each bank sees one read and one write a cycle.
The product pass and the engine's read of the replica take priority over AHB
accesses to the replica, and the subtractor's template reads take priority
over AHB accesses to the template memory.

5.3 Engine
----------

Passes issue in natural butterfly order and follow each other without a
drain. With a pipeline of at most 64 stages, no pass reads a word before
the previous pass has written it: in forward stage s + 1, the first read of
a word written by stage s comes at least 64 butterflies after its write was
issued, and the same holds between the inverse stages and across the
product pass. An assertion in the engine checks every read against the
outstanding writes.

The gates of a block are read out in gate order to the locator, one a
cycle, from position 64. The next block's forward stage 0 may overlap this
read-out. An interlock lets stage 0 issue butterfly n only when the
read-out has read position n + 128, so no word is written before it has
been read.

The butterfly pipeline has nine stages from the SRAM read to the SRAM
write: read issue, data capture at the bank edge, operand transport, sum
and difference, halve with rounding, three multiplier stages, and rounding,
saturation and write issue. The product pass uses the same stages and
passes the bin through the sum stage. The pipeline runs with valid bits
rather than a shared stall enable.

The top parameter ``BUTTERFLIES`` sets one or two butterflies. With two,
the engine has four work banks, and forward stages 1 to 7 and the inverse
stages take half the cycles. Forward stage 0, on the input buffer's two
ports, and the product pass, on the replica memory's one port, keep one
butterfly a cycle.

5.4 Locator and subtractor
--------------------------

Every gate is written to the gate buffer, a 256-word circular store. The
subtractor reads the head of the buffer and sends it on ``m_axis``. Gates
are held from 32 gates before the window. While the window is open, a held
gate more than 32 gates before the running peak is released uncorrected,
because the peak only moves later. The locator holds the last window gate
until those releases are done, so at the decision the head of the buffer is
the first gate to correct. At most 128 + 32 + 16 gates are held, so the
buffer never blocks the gate that ends a window. The read-out stalls gate
by gate while ``m_axis_tready`` is low.

The saturation flag and count of a pulse travel with its gates. The engine
collects them over the pulse's blocks and copies them for each block's
read-out, and the locator takes them with the pulse's last gate. The
subtractor keeps the flag and count of its own corrected gates and merges
them with the locator's when it forms record word 0. Each unit clears its
part before the next pulse, and a compute reset clears all of them.

6 Physical design
=================

6.1 Targets
-----------

The physical targets are given below, at the slow corner (1.08 V, 125 C)
with 5% OCV, and hold also at the fast corner (1.32 V, -40 C).

===============================  ============================================
Item                             Target
===============================  ============================================
compute clock                    7.30 ns, uncertainty 220 ps setup, 50 ps hold
fabric clock                     10.0 ns, uncertainty 300 ps setup, 50 ps hold
scan shift                       40 ns in both domains
sample input and strobe          input delay 2.9 ns
gate output                      output delay 3.3 ns
AHB-Lite                         input and output delay 5.5 ns
outline                          rectangle, aspect at most 1.4, 56% starting
                                 utilization
routing layers                   Metal1 to Metal5 and TopMetal1
static IR drop                   at most 2% on each rail
===============================  ============================================

6.2 Derived margins
-------------------

The time left inside the block for each port path, after the outside
delay and the setup uncertainty, is given below.

==================  =======  =========  ============  ==========
Interface           Period   Outside    Uncertainty   Inside
==================  =======  =========  ============  ==========
samples, strobe     7.30 ns  2.9 ns     0.22 ns       4.18 ns
gates               7.30 ns  3.3 ns     0.22 ns       3.78 ns
AHB-Lite            10.0 ns  5.5 ns     0.30 ns       4.20 ns
==================  =======  =========  ============  ==========

An AHB path from an input port through logic to an output port would need
11 ns of outside delay in a 10 ns cycle, so every AHB output is driven from
a register.

The SRAM read data comes 5.15 to 5.40 ns after the macro's clock at the
slow corner. With the 5% late derate (5.67 ns), 220 ps of uncertainty and
about 0.2 ns of setup at the capture register, about 1.2 ns is left for the
wire, so each read port is captured by a register beside the macro and
nothing else. The macros' inputs need 0.3 to 1.0 ns of hold at the slow
corner, so each SRAM clock pin is clocked about 0.5 ns ahead of the
registers that drive and capture it, which adds the same to the read path.

6.3 Floorplan
-------------

The macros stand in three rows with their pin edges toward two logic bands,
as given below. Band A between the south and middle rows holds the framer
at its west end and the butterfly between the two work banks. Band B under
the north row holds the AHB slave, registers and crossings in the west,
the locator in the middle, and the subtractor and output registers in the
east. Gates and the replica's AHB path cross the middle row through its
60 um channel.

=============  ================================  ===========  ============
Row            Macros, west to east              Orientation  Pins face
=============  ================================  ===========  ============
south edge     replica, work bank 0              MX           north
middle         input buffer, channel, work       R0           south
               bank 1
north edge     template, gate buffer             R0           south
=============  ================================  ===========  ============

The south row needs a core at least 1,537.3 um wide. The outline was
derived at RTL freeze (section 6.6) from the synthesized cell area of the
frozen RTL plus the macro area at 56% utilization, and is now fixed in the
flow's settings. The first synthesis had given a die of 1,557.60 x
1,413.72 um. The floorplan stage and the floorplan check both report the
utilization that the current synthesis gives in the fixed core, 60.3%
with the 751,196 um2 of logic of the RTL after the review changes. The
check also holds the derivation of the outline, 55.9% with the frozen
RTL's logic.

=====================  ===============================
Item                   Value
=====================  ===============================
logic cells            44,641 (657,682 um2)
macros                 6 (527,736 um2)
core                   1,537.44 x 1,379.70 um
die                    1,557.60 x 1,402.38 um
die area               2,184,347 um2
aspect                 1.114
utilization            55.9%
=====================  ===============================

Each macro has a 10 um halo, soft blockages keep the channel mouths clear,
and placement density is held near 40% in the bands. Pins sit on the edge
of their interface: samples, strobe, ``clk`` and ``rst_n`` on the west,
gates on the east, AHB-Lite, ``hclk`` and ``hresetn`` on the north, and scan
on the south.

6.4 Power grid
--------------

The grid has Metal1 rails under the rows and TopMetal1 stripes (2.2 um wide
at a 75.6 um pitch), which are the block's supply pins. Metal5 stripes
(2.0 um at a 15 um pitch) cross each SRAM's Metal4 supply pins (``VDD!``,
``VDDARRAY!`` and ``VSS!``) and meet the TopMetal1 stripes. TopMetal2 is
left to the chip grid, whose straps cross the TopMetal1 pins. Static IR
drop is judged with those crossings as the only sources, at most 2% on
each rail.

6.5 Clock tree and scan
-----------------------

The clock tree keeps the IHP fanout limit of 8 and hangs each SRAM clock
pin on the register tree about 0.5 ns ahead of the registers that drive
and capture it. Full scan replaces every flop with its scan twin before the
power grid is built, and eight chains are stitched by placement: chains 0
to 6 on ``clk`` (861 or 862 flops each) and chain 7 on ``hclk`` (415
flops), as built from the RTL after the review changes. No chain crosses a clock or ends on a synchronizer's first stage.

6.6 RTL freeze
--------------

The RTL was frozen at commit 0fec15e, and the outline above is derived
from its synthesis with the synthesis script of commit 5d118d4, which turns
off state-machine recoding. The only RTL change between the trial netlist
and the freeze came from the routed timing: at global route the locator's
threshold selection and multiplier missed 7.30 ns by 0.395 ns
(``u_locator.threshold_product[0][23]``), and the selected threshold is
now registered one cycle ahead, with unchanged results and latency.

After the freeze the RTL changed once more, for review cases 17 to 19
(Harlech-PCP design review, section 3): the commit register, the window
recovery after a pulse without a surface, and the priority of forward
stage 0 on port A of the input buffer. Each case had a directed test that
failed on the frozen RTL. The outline was kept, because it is fixed at
freeze, and the floorplan check fails when the die or the core differs
from it. A later RTL change needs a reason from a report, a review or a
failing test.

The routed timing asked for one more change. In route-7 the framer's
clock gate missed setup by 0.193 ns, because ``s_axis_tvalid`` reached the
gate's enable and the gate's clock arrives about 1.5 ns before the port
registers', against which the input budget is set. The framer's port
registers now run on the free clock, and the gate's enable takes the
registered beat, with unchanged results and latency.

The FIFO was deepened from 16 to 32 entries with the review changes, because
with stage 0 holding port A a 200-cycle pause at the largest surface
release filled 16 entries and dropped samples (section 4.2). The framer's
wait for port A first took the engine's stage 0 issue combinationally into
the FIFO read, and the flat synthesis mapped the cone behind it with about
2,100 more cells than the same RTL with the path cut. A spare write
register now holds a write that stage 0 keeps off port A, and the FIFO
read waits on that register alone, which removed those cells. The flat
synthesis of the RTL with the review changes had 48,411 logic cells, of
which the deeper FIFO takes about 1,700 and the committed set about 400,
and the rest is the spread of the delay-driven mapping between runs of a
changed netlist. With the framer's port registers on the free clock the
flat synthesis has 51,655 logic cells. The rise was not traced to a
unit, since the synthesis that keeps the unit boundaries gives the unit
totals above.

Release 1.2 changes the RTL for power alone, with unchanged results and
latency. Register banks of the engine that seldom load have their own
clock gates (section 3.1). The changes are listed below with the share of
the engine's clocked cycles in which each bank loads, counted from the
pass schedule of section 4.1 for one butterfly and about 2,400 cycles a
block. The saving of each change is measured in the record of release 1.2.

============================  ==============================  ==========================
Gate                          Banks                           Load share
============================  ==============================  ==========================
``u_work_context_gate``       work context                    1 a block (0.04%)
``u_input_a_data_gate``       input buffer write data         192 a block (8%)
``u_replica_access_gate``     replica address and write data  256 a block (11%)
``u_replica_read_data_gate``  ``replica_read_data``           AHB replica reads and
                                                              writes only
``u_saturation_count_gate``   ``pulse_saturation_count``      1 a pulse, and 1 a cycle
                                                              with a saturation flag
``u_readout_context_gate``    read-out context                1 a block (0.04%)
``u_queue_entry_gate`` (5)    one gate queue entry each       38 a block each (1.6%)
``u_transport_replica_gate``  replica bin, operand transport  256 a block (11%) in
                                                              butterfly 0
``u_sum_replica_gate``        replica bin, sum stage          256 a block (11%) in
                                                              butterfly 0
============================  ==============================  ==========================

The SRAM enables of the engine were already limited to the cycles with an
access, and no read is issued whose data goes unused, so they are
unchanged.

Release 1.2 lowers the power with clock gates on seldom-loaded register
banks (section 3.1), and every port and register behaves as in release
1.1, cycle for cycle. In RTL simulation of the workload test the
locator's clock gate is open in 11,633 and the subtractor's in 11,931 of
154,768 compute cycles. The SRAM ports of these two units are unchanged,
because each enables its macro only in a cycle with one read or one write,
and every read is used. The locator and subtractor changes are listed
below, with the share of the unit's clocked cycles in which the bank loads
in that simulation.

==========  ================================  ======  ==========  ======================
Unit        Bank behind a new gate            Reason  Load share  Saving
==========  ================================  ======  ==========  ======================
locator     pulse settings                    power   0.09%       measured in the record
                                                                  of release 1.2
locator     hold point                        power   0.09%       measured in the record
                                                                  of release 1.2
locator     pulse overflow and saturation     power   0.17%       measured in the record
                                                                  of release 1.2
locator     running peak and neighbors        power   0.35%       measured in the record
                                                                  of release 1.2
locator     power after the peak              power   0.21%       measured in the record
                                                                  of release 1.2
locator     pulse decision                    power   0.17%       measured in the record
                                                                  of release 1.2
locator     tracked peak                      power   0.09%       measured in the record
                                                                  of release 1.2
locator     multiplier step and threshold     power   0.96%       measured in the record
                                                                  of release 1.2
locator     threshold products                power   0.77%       measured in the record
                                                                  of release 1.2
locator     product halves                    power   0.77%       measured in the record
                                                                  of release 1.2
locator     bounds, one gate per bound        power   0.20% to    measured in the record
                                                      0.35%       of release 1.2
subtractor  template address                  power   7.51%       measured in the record
                                                                  of release 1.2
subtractor  template write data               power   2.15%       measured in the record
                                                                  of release 1.2
subtractor  template operand                  power   5.36%       measured in the record
                                                                  of release 1.2
subtractor  clutter products                  power   5.36%       measured in the record
                                                                  of release 1.2
subtractor  output queue, one gate per entry  power   0.00%       measured in the record
                                                                  of release 1.2
==========  ================================  ======  ==========  ======================

The output queue takes a word only while the stream's head waits on
``m_axis_tready``, which did not happen in the workload test. In the
stream test, with ``m_axis_tready`` random, each entry loads in 7.2% of
the subtractor's clocked cycles.

The output queue's array ``store`` became eight registers
(``store_entry0`` to ``store_entry7``), and the locator's array ``bound``
became three (``bound0`` to ``bound2``), because synthesis does not map an
array written on several clocks to flip-flops.

Release 1.2 changes the RTL for power alone, so that register banks which
seldom load are no longer clocked in every cycle (section 3.1). The changes
of the framer, the pulse control, the crossings and the AHB slave are
listed in the table below, with each bank's load share as the RTL sets it.
Every port and register behaves as in release 1.1, cycle for cycle.

===================================  ========================================  ======================
Change                               Load share on the workload                Saving
===================================  ========================================  ======================
clock gate on each FIFO entry        one push in 32 samples, and one close     measured in the record
                                     of a pulse at most                        of release 1.2
clock gate on each pulse table slot  once per pulse                            measured in the record
                                                                               of release 1.2
clock gate on the held pulse set     once per accepted strobe with ``ENABLE``  measured in the record
                                                                               of release 1.2
clock gate on the strobe count       once per accepted strobe                  measured in the record
                                                                               of release 1.2
clock gates on the committed set,    once per commit or copy, and in every     measured in the record
its held copy and its compute copy   cycle of a fabric reset (compute copy)    of release 1.2
clock gates on the memory request    once per memory window access             measured in the record
hold, its compute copy and the                                                 of release 1.2
response data
clock gate on ``hrdata``             once per read                             measured in the record
                                                                               of release 1.2
clock gate on the configuration      once per register write                   measured in the record
registers                                                                      of release 1.2
===================================  ========================================  ======================

Release 1.3 changes the framer for two failing tests (Harlech-PCP
verification, section 3), with unchanged ports, registers and figures. A
first sample that ends an open pulse marks the close on the FIFO's newest
entry whenever one is stored, so a pulse of one sample is closed on its
own entry, and the framer's clock gate also opens while ``HOLD_OFF`` is set
and every pulse table entry is in use, so that ``s_axis_tready`` falls
(section 2.11).
