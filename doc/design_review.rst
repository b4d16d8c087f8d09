.. ---------------------------------------------------------------------------
.. design_review.rst   Faults found in the plan and their fixes
.. ---------------------------------------------------------------------------

=================================
Harlech-PCP design review
=================================

1 Scope
=======

The plan was reviewed before any design work, against the requirements
alone, by reviewers with no part in it. Each worked concrete cases through
the plan and reported only faults that a failing case shows. A second
reading of the plan later added the cases of section 3. The specification
carries every fix.

2 Findings of the first review
==============================

The findings are listed below with the test or run that covers each. Bench
runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The inverse was planned as decimation in time on a pipeline that
       computes decimation in frequency. A single bin X[1] = 1 came back
       wrong from inverse stage 3 on.
     - serious
     - Both transforms use the butterfly (a + b), (a - b)W. The inverse
       runs spans 1 to 128 on the bit-reversed spectrum with the twiddle
       index span x bitrev(group).
     - model/check_float.py; every bench run bit-exact;
       check_butterfly_latency.sh
   * - 2
     - The surface loop was measured to the first held gate, which is never
       corrected. A 160-gate window at 500 with the peak at 580 sent the
       first corrected gate 92 cycles after the last window gate.
     - serious
     - Held gates more than 32 before the running peak are released while
       the window is open, and the last window gate waits for them. Window
       width at most 128.
     - check_surface_loop.sh; bench surface
   * - 3
     - A synchronizer on ``hresetn`` held the AHB slave in reset for two
       cycles in which transfers already complete, and a strobe just after
       ``rst_n`` was lost.
     - serious
     - The AHB slave takes ``hresetn`` directly. The specification states
       when strobes are accepted after ``rst_n``.
     - bench ahb, reset_compute, reset_fabric, review
   * - 4
     - A pulse whose last block had fewer than 192 new samples never
       started that block, and a pulse shorter than the window never closed.
     - serious
     - ``s_axis_tlast`` makes a block ready. A window ends at the pulse's
       last gate. Under three gates gives no surface.
     - bench stream, surface
   * - 5
     - A compute reset in mid-pulse left the output packet without
       ``tlast``, and the rest of the pulse joined the next packet.
     - serious
     - One reset record with ``tuser`` and ``tlast`` leaves after every
       compute reset. The framer drops samples until a first sample.
     - bench reset_compute
   * - 6
     - A strobe during processing changed the configuration under a 3,000
       gate pulse at a cycle no model could match.
     - serious
     - The strobe fills a pending set that a pulse takes at its first
       sample and carries to its record.
     - bench overrun
   * - 7
     - Output back-pressure held the framer off through the first pass. A
       275-cycle ``m_axis_tready`` pause, or input at one sample in 11
       cycles, lost samples with no flag.
     - serious
     - The framer writes positions that stage 0 has read, ahead of it. A
       16-word FIFO, an input-overflow flag and a stated pause limit.
     - bench ddc, workload
   * - 8
     - A fabric reset in the cycle after a memory write request let the
       compute side write the reset address and data.
     - minor
     - Crossing and SRAM port hold registers have no reset.
     - bench reset_sweep
   * - 9
     - SRAM inputs need up to 1.0 ns of hold at the slow corner, so with
       balanced clocks every SRAM input pin failed hold.
     - minor
     - SRAM clock pins about 0.5 ns ahead of their registers.
     - clock tree stage: hold met at both corners after the tree;
       routed timing open
   * - 10
     - The SRAM read slack was quoted without the capture register's setup,
       and a capture register on another clock gate loses more to skew.
     - minor
     - Read slack quoted as about 1.2 ns. Each SRAM clock pin shares its
       capture registers' clock gate.
     - placed and tree timing at the slow corner
   * - 11
     - The middle macro row was 1,547 um wide, forcing an aspect of 1.43 or
       55% utilization.
     - minor
     - Replica and work bank 0 in the south row, input buffer and work
       bank 1 in the middle. The widest row is 1,487 um.
     - floorplan_check.tcl in CI
   * - 12
     - The 14,850-cycle pulse budget holds only with input every cycle.
     - minor
     - The budget is stated for input offered every cycle.
     - bench workload (``FIGURE pulse_cycles``)
   * - 13
     - The first corrected gate left at 13 cycles with no margin, and a
       template access lost to AHB made it 14.
     - minor
     - Covered by finding 2. Template reads take priority over AHB.
     - check_surface_loop.sh (AHB case)

3 Cases of the second reading
=============================

The cases below came from a second reading of the plan. Each held for the
plan and is fixed in the specification and the RTL. Cases 17 to 19 still
held in the frozen RTL. For each, a directed test was written first and
failed on that RTL, and the RTL was then changed at the cause.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - ``rst_n`` falling just before a ``clk`` edge cleared a replica write
       enable asynchronously inside the macro's setup window, so a word
       could be written in part. A clock-gate enable could also glitch.
     - serious
     - The compute reset passes its synchronizer on assertion as well as
       release, so every compute register enters reset on a ``clk`` edge.
     - bench reset_sweep; crossings check in sign-off
   * - 15
     - A dropped sample that carried ``s_axis_tlast`` left the last block
       unready, so the pulse and its record never left.
     - serious
     - A dropped tlast still ends the pulse. A dropped first sample drops
       the whole pulse and flags it.
     - bench ddc, stream
   * - 16
     - A pulse could start before the configuration written before its
       strobe had crossed to the compute domain, and a strobe lost in a
       compute reset let the next pulse run with a stale set.
     - serious
     - A configuration write counts for strobes 200 ns after it. Strobes
       are ignored until the shadow has crossed after a compute reset, and
       samples are dropped until a first sample that finds a pending set.
     - bench review
   * - 17
     - Software changes ``CTRL.REPLICA_SEL`` and ``IFFT_MASK`` with two
       writes. A strobe more than 200 ns after the first write and before
       the second gave the next pulse the new replica with the old mask,
       with no flag in its record.
     - serious
     - Register writes reach pulses only through ``COMMIT``, which copies
       the whole shadow set into the committed set. The 200 ns rule applies
       to the commit.
     - bench review (both write orders); fabric unit bench
   * - 18
     - With the last peak at gate 1,000 and ``WIN_OFFSET`` 64, the window
       of a 900-gate pulse started at 936 and found no surface, and so did
       every later 900-gate pulse until software cleared ``ENABLE``.
     - serious
     - A pulse that follows a pulse with no surface starts its window at
       ``WIN_START``, so cancellation resumes at the next pulse.
     - bench review; surface unit bench
   * - 19
     - The framer's writes took port A of the input buffer ahead of forward
       stage 0, so full-rate input stretched stage 0 to about 256 cycles.
       With the largest surface release (126 cycles) the block interval
       came to about 2,654 cycles against 2,600.
     - serious
     - Stage 0 has priority on port A, and the framer writes only in
       cycles without a stage 0 read there. Samples wait in the FIFO, which
       is deepened to 32 entries so that a 200-cycle output pause at the
       largest surface release still loses nothing.
     - bench workload (fixed and moving peak, ``FIGURE block_cycles``);
       check_fifo_fill.sh at one sample in 13 cycles with 200-cycle pauses

4 Change of release 1.1
=======================

Release 1.1 puts the pulse's saturation count in record word 0, bits 31:21,
which release 1.0 sends as zero, and reads ``ID`` as 0x5043_5002. The change
was worked through the cases below, in which software written for either
release reads a record of the other.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20
     - Software written for 1.0 that compares the whole of record word 0
       with an expected value, or rejects a record whose bits 31:21 are not
       zero, drops every saturated pulse of a 1.1 block. Software written
       for 1.1 that reads the count from a 1.0 block reads 0 for a pulse
       with bit 19 set, and takes a saturated pulse for a clean one.
     - minor
     - Bits 31:21 of word 0 were specified as zero in 1.0, and software
       must mask them. Software tells the releases apart by ``ID``
       (0x5043_5001 and 0x5043_5002) and takes the count only from 1.1.
       In both releases bit 19 alone says whether a pulse saturated, and
       in 1.1 a count above 0 always comes with bit 19 set.
     - bench ahb (``ID``); bench saturation (bit 19 with every count, 0
       with bit 19 clear)
   * - 21
     - A pulse whose last corrected gate saturates in the cycle before
       record word 0 leaves the subtractor, with the engine already
       counting the next pulse, could lose that gate from its count or
       give it to the next pulse.
     - minor
     - The count of the last corrected gate is added to word 0 in the
       cycle in which it is formed, and the engine's count of a pulse is
       taken at the transfer of its last block.
     - bench saturation (pulses A1 and A2, B1 and B2); check_saturation.sh

5 Change of release 1.2
=======================

The clock gating of release 1.2 (Harlech-PCP specification, sections 3.1
and 6.6) was reviewed once, by a reader with no part in it, who had the
requirements and the plan of the change: banks, gates and enables, scan,
resets, crossings and SRAM enables. The reader also ran the 1.1 and 1.2
RTL side by side on the same random stimulus, with random resets of each
domain alone and together, and compared every port. Over more than 2,000
resets of each domain no port differed. The faults shown are given below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 22
     - The clock pins of the input buffer's ports and of the replica sat
       behind new gates shared with their capture registers. The clock
       stage then finds no tap on such a gate's tree that arrives 0.5 ns
       before the registers that drive and capture the macro, because the
       gate's own output already arrives after that target, and it stops
       (no tap on the tree of ``u_engine.input_a_clock`` before 2.685 ns).
       The plan's two rules on SRAM clock pins cannot both hold there.
     - serious
     - The three gates were removed. The pins and their capture registers
       are on ``engine_clk`` as in 1.1. A macro draws no clock-pin power
       while its enables are low, so only the capture registers' clock
       power is given up (about 1 mW).
     - run flow-1.2-a (the failure); the clock stage of the next 1.2 run
       and its SRAM clock report, not yet run
   * - 23
     - Bank flops that lost their enable feedback now drive a single data
       pin, among them the crossing sources ``committed``, ``held_shadow``
       and the memory request hold. The stitcher let chain 7 end on
       ``u_memory_cdc.held_write_data[31]``, and the floorplan check,
       which bars a chain end that drives only one data pin, failed.
     - serious
     - The stitcher moves a flop that drives only one data pin from a
       chain's end to its head, and stops on one that it cannot move.
     - floorplan check in CI on the placed 1.2 database; scan shift
       simulation
   * - 24
     - The gate activity check compares each gate with its own named load
       signal, so an enable that differs from the 1.1 load condition
       passes it. Dropping ``state == SETUP`` from the locator's
       ``result_load`` passed the check and put 3,839 differences on the
       ports of a side-by-side run against 1.1.
     - minor
     - None yet. Whether the locked bench catches this mutant was not
       run, and a side-by-side run of the 1.1 and 1.2 RTL with random
       resets, as the review ran it, is not yet part of the project.
     - listed as open
