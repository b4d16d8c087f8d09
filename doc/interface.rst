.. ---------------------------------------------------------------------------
.. interface.rst   Harlech-PCP ports, registers and memory windows
.. ---------------------------------------------------------------------------

=================================
Harlech-PCP interface
=================================

1 Ports
=======

The ports of ``harlech_pcp`` are listed below by interface, with the die
edge that each uses.

=====================  =====  =====  ======  =================================
Port                   Dir    Bits   Clock   Use
=====================  =====  =====  ======  =================================
``clk``                in     1      --      compute clock, west
``rst_n``              in     1      async   compute reset, west
``s_axis_tdata``       in     32     clk     sample, I in 15:0, Q in 31:16
``s_axis_tvalid``      in     1      clk     sample valid
``s_axis_tready``      out    1      clk     sample ready
``s_axis_tuser``       in     1      clk     first sample of a pulse
``s_axis_tlast``       in     1      clk     last sample of a pulse
``pulse_strobe``       in     1      clk     one cycle at each PRI start
``m_axis_tdata``       out    32     clk     gate or record word, east
``m_axis_tvalid``      out    1      clk     word valid
``m_axis_tready``      in     1      clk     integrator ready
``m_axis_tuser``       out    1      clk     record word
``m_axis_tlast``       out    1      clk     last word of a packet
``hclk``               in     1      --      fabric clock, north
``hresetn``            in     1      hclk    fabric reset, released on hclk
``hsel``               in     1      hclk    slave select
``haddr``              in     12     hclk    byte address
``htrans``             in     2      hclk    transfer type
``hwrite``             in     1      hclk    write
``hsize``              in     3      hclk    transfer size
``hwdata``             in     32     hclk    write data
``hready``             in     1      hclk    bus ready
``hreadyout``          out    1      hclk    slave ready
``hresp``              out    1      hclk    ERROR when high
``hrdata``             out    32     hclk    read data
``scan_en``            in     1      both    scan shift enable, south
``scan_mode``          in     1      both    test mode, bypasses the
                                             ``rst_n`` synchronizer
``scan_in``            in     8      both    chain inputs, 6:0 on clk,
                                             7 on hclk
``scan_out``           out    8      both    chain outputs
=====================  =====  =====  ======  =================================

``hburst``, ``hprot`` and ``hmastlock`` are not ports, since the slave
reads none of them. Every output is driven from a register, so no AHB
input reaches an AHB output through logic alone.

2 Streams
=========

Both streams follow AXI4-Stream. A beat is transferred on a ``clk`` edge
with valid and ready high. ``m_axis`` keeps a beat and its data until it
is taken, except at a compute reset, which withdraws it (specification,
section 3.3). The input stream is held off only with ``CTRL.HOLD_OFF`` set
(specification, section 2.11).

Each pulse leaves ``m_axis`` as its gates followed by five record words
with ``m_axis_tuser`` high (specification, section 2.9). Bits 31:21 of
record word 0 hold the pulse's saturation count. Release 1.0, whose
``ID`` reads 0x5043_5001, sends these bits as zero.

3 AHB-Lite slave
================

3.1 Transfers
-------------

The slave samples an address phase when ``hsel``, ``hready`` and
``htrans[1]`` are high. IDLE and BUSY transfers get a zero-wait OKAY.
The responses are given below.

==================================  ===============================  ==========
Transfer                            Response                         Wait
==================================  ===============================  ==========
register write                      OKAY                             0
register read                       OKAY                             1
memory window write or read         OKAY after the SRAM access       variable
``hsize`` not 2 (word)              ERROR, no effect                 1 + 1
``haddr[1:0]`` not 0                ERROR, no effect                 1 + 1
memory window while                 ERROR, no effect                 1 + 1
``STATUS.COMPUTE_RESET`` is 1
memory window access cut by a       ERROR; a write is done whole     variable
compute reset                       or not at all
==================================  ===============================  ==========

An ERROR response takes two cycles, the first with ``hreadyout`` low,
as AHB-Lite requires. A memory window access has at most 11 wait states,
and 12 in the first access after ``hresetn`` rises, plus the wait for the
engine or subtractor (at most 256 ``clk`` cycles while the replica product
pass runs, and 64 while the subtractor reads templates). The first access
waits one more cycle because the fabric side of the memory handshake
first sees the compute side idle. During ``hresetn`` low, ``hreadyout`` is high
and ``hresp`` low.

3.2 Registers
-------------

All registers are 32 bits wide. Unlisted bits read 0 and ignore writes.
Addresses from 0x02C to 0x3FC read 0 and ignore writes, with an OKAY
response. Every register resets to 0 except ``ID``.

=======  ==============  ====  ================================================
Address  Name            Type  Fields
=======  ==============  ====  ================================================
0x000    ``ID``          RO    31:0 0x5043_5002
0x004    ``CTRL``        RW    0 ``ENABLE``, 1 ``SUBTRACT``, 2 ``REPLICA_SEL``,
                               3 ``HOLD_OFF``
0x008    ``IFFT_MASK``   RW    7:0 halving of inverse stage 0 to 7
0x00C    ``WIN_START``   RW    15:0 window start of a first pulse
0x010    ``WIN_OFFSET``  RW    15:0 window start before the last peak
0x014    ``WIN_WIDTH``   RW    7:0 window width, values above 128 act as 128
0x018    ``THRESHOLD0``  RW    15:0 signed Q1.15 offset threshold
0x01C    ``THRESHOLD1``  RW    15:0 signed Q1.15 offset threshold
0x020    ``THRESHOLD2``  RW    15:0 signed Q1.15 offset threshold
0x024    ``STATUS``      W1C   0 ``OVERRUN``, 1 ``OVERFLOW``, 2 ``MISSED``,
                               8 ``COMPUTE_RESET`` (read only, live)
0x028    ``COMMIT``      WO    a write of any value copies the shadow set into
                               the committed set; reads 0
=======  ==============  ====  ================================================

``CTRL``, ``IFFT_MASK``, ``WIN_*`` and ``THRESHOLD*`` form the shadow set.
A write to them has no effect on pulses until ``COMMIT`` is written. A
pulse uses the committed set only through the pending set that a strobe
makes (specification, section 2.10), so neither a write nor a commit
changes a pulse in flight. A read returns the value last written, whether
or not it has been committed.

3.3 Memory windows
------------------

===============  =================  ============================================
Addresses        Memory             Word
===============  =================  ============================================
0x400 to 0x7FC   template           address ``haddr[9:2]``: template
                                    ``haddr[9:8]``, entry ``haddr[7:2]``
0x800 to 0xFFC   replica            bin ``haddr[10:3]``; ``haddr[2]`` = 0 is
                                    replica 0, 1 is replica 1
===============  =================  ============================================

A replica write changes only the 32-bit half that it addresses. Memory
contents survive both resets and have no reset value.

4 Requests that meet
====================

The outcome where two requests meet on one address or resource is given
below.

=============================================  ================================
Requests                                       Outcome
=============================================  ================================
AHB access to the replica during a product     the AHB access waits until the
pass                                           pass ends; the block in flight
                                               uses the old word, later blocks
                                               the new one
AHB access to the template while the           the AHB access waits for a
subtractor reads templates                     cycle with no template read
sample write and forward stage 0 read on       stage 0 reads; the sample waits
port A of the input buffer                     in the FIFO for a cycle without
                                               a stage 0 read on port A
                                               (specification, section 5.2)
AHB write to the replica or template that a    order free: the pulse uses the
pulse in flight uses, outside the cases above  old or the new word
configuration write without a later            no effect on any pulse
``COMMIT``
commit during a pulse                          no effect on pulses in flight;
                                               later strobes take the
                                               committed set
                                               (specification, section 2.10)
commit less than 200 ns before a strobe        the strobe takes the whole old
                                               committed set or the whole
                                               new one, never a mix
strobe between two configuration writes        the strobe takes the committed
that belong together                           set, which holds neither write
                                               until ``COMMIT``
strobe while a pulse is in flight              ``OVERRUN`` set, the pending
                                               set replaced, the pulse's
                                               record flag set if the
                                               strobe comes three or more
                                               cycles before record word 0
                                               is offered
strobe during a compute reset                  ignored
first sample in the cycle of a strobe or the   takes the new or the earlier
next two cycles                                pending set, and with the
                                               earlier one its record's
                                               overrun flag is set
``STATUS`` W1C write in the cycle that an      the event's flag stays set
event arrives
register write followed by a read of the       the read returns the new value
same register
access in the first cycle after ``hresetn``    completes normally
rises
memory window access in the first cycle        ERROR while
after ``rst_n`` rises                          ``STATUS.COMPUTE_RESET`` still
                                               reads 1, else completes
=============================================  ================================
