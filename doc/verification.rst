.. ---------------------------------------------------------------------------
.. verification.rst   Testbench runs, own checks and open items
.. ---------------------------------------------------------------------------

=================================
Harlech-PCP verification
=================================

1 Testbench
===========

The top-level testbench ``harlech_pcp_tb`` was written from the
specification and the interface, without the RTL. It plays cases that the
reference model writes into ``tests/cases/`` and compares every output word
with the model's. The record bits for overrun and input overflow depend on
timing, so the bench works them out from what it saw at the ports. Where
the specification lets a pulse take either of two sets, the case gives both
packets, and the bench passes the pulse if one of them matches every word.
The runs are selected by plusargs and listed below.

================  =========================================================
Run               Content
================  =========================================================
workload          1,024-gate pulses with input offered every cycle under
                  ``HOLD_OFF`` and output always ready, three with a fixed
                  surface and seven whose peak moves across a 128-gate
                  window; prints ``FIGURE pulse_cycles`` and
                  ``FIGURE block_cycles``
stream            pulse lengths from 1 to over 14 blocks, both replicas,
                  halving masks, saturation, back-pressure, a pulse cut at
                  65,535 samples
ddc               one sample in 13 cycles without hold-off, output pauses
                  of 200 cycles, FIFO overflow with a dropped ``tlast`` and
                  a dropped first sample, pulses ended by the next first
                  sample, a fifth short pulse dropped by a full pulse table
surface           window placement, clipped and short windows, peak at the
                  window edges, a moving peak, every threshold bit, all
                  three thresholds on the boundary with the peak on even
                  and odd gates, subtraction at the pulse edges
ahb               register map and reset values, ``COMMIT``, wait states,
                  every ERROR case, memory windows, accesses that meet the
                  engine and the subtractor
overrun           strobe with a configuration change during a long pulse
reset_compute     ``rst_n`` alone in mid-traffic with ``m_axis_tready`` low,
                  the reset record, access in the first cycle after it
reset_fabric      ``hresetn`` alone in mid-traffic, pulses in flight finish
                  with their set, a reset across a status transfer
reset_sweep       each reset and both together at the minimum length, from
                  random state, swept over memory writes and commits
review            a strobe lost in a compute reset, a strobe 200 ns after a
                  commit, a strobe between the writes of ``REPLICA_SEL`` and
                  ``IFFT_MASK`` in both orders, window recovery after
                  1,024-gate pulses tracked near gate 1,000 and shorter
                  pulses, a commit 14 to 189 ns before a strobe
================  =========================================================

The specification's rules are covered as given below.

=========================================================  ====================
Rule (specification section)                               Runs
=========================================================  ====================
transforms, product, scaling, odd lengths (2.2 to 2.6)     every pulse run
window, peak and offset index (2.7)                        surface, stream
window recovery after a pulse with no surface (2.7)        review, ddc
subtraction (2.8)                                          surface, stream
record fields and flags, reset record (2.9)                every run
commit, pending set, first mark, 200 ns rule (2.10)        overrun, review
sample acceptance, hold-off, full pulse table (2.11)       ddc, stream
status flags (2.12)                                        ahb, ddc, reset runs
reset lengths, resets alone and together (3.2, 3.3)        reset runs
first access after each reset                              ahb, reset runs
requests that meet (interface, section 4)                  ahb, review
pulse and block budget, FIFO pacing (4.1, 4.2)             workload, ddc
=========================================================  ====================

The workload run times each pulse from its first sample to its last output
word, and each block by its first gate at ``m_axis``. ``FIGURE pulse_cycles``
is the longest of the ten pulses and ``FIGURE block_cycles`` the longest
interval into blocks 2 to 5 of any of them. The moving-peak pulses run with
``WIN_WIDTH`` 128 and ``WIN_OFFSET`` 1. Each keeps a weaker echo at the
previous peak, the second gate of its window, and has its new peak at the
window's second-last gate, so the locator releases 125 held gates before it
takes the last window gate. In M1, M3, M5 and M7 that gate is gate 25 of
blocks 2 to 5, early in their read-out. M2, M4 and M6 move the peak by 67
gates to place the next window.

The figures below were measured on the RTL of commit aca5e1b, in which
forward stage 0 has priority on port A. The run takes 0.5 s on Verilator.

======================================================  ==========  ==============  ==========
Pattern (pulses)                                        Pulse       Longest block   Into
                                                        cycles      interval        block
======================================================  ==========  ==============  ==========
fixed surface, 64-gate window (W1 to W3)                14,491      2,382           2
moving peak, last window gate early in block 2 (M1)     14,617      2,543           2
moving peak, last window gate early in block 3 (M3)     14,617      2,543           3
moving peak, last window gate early in block 4 (M5)     14,617      2,543           4
moving peak, last window gate early in block 5 (M7)     14,652      2,543           5
peak moved by 67 gates (M2, M4, M6)                     14,501      2,481           2, 3, 4
======================================================  ==========  ==============  ==========

The worst case for ``FIGURE block_cycles`` is a moving peak whose last
window gate comes early in a read-out, at 2,543 cycles against 2,600.
``FIGURE pulse_cycles`` comes from M7, at 14,652 cycles against 16,000. At
the port the release adds 161 cycles to the block rather than the 126 of
specification section 4.1, because the block's first gate lies inside the
window and waits for the decision as well as for the release. On the
frozen RTL, in which the framer took port A ahead of stage 0, the same
run gave 2,669 cycles for M1 and M3, above the limit (review case 19).

2 Own checks
============

The project's own scripts cover what the ``signoff`` command does not
measure. Each was seen to fail once on a bad input.

==============================  ===========================================
Script                          Check
==============================  ===========================================
check_butterfly_latency.sh      SRAM read to SRAM write of every butterfly
                                of every pass, at the macro pins, at most
                                10 cycles
check_surface_loop.sh           last window gate accepted by the locator to
                                the first corrected gate at ``m_axis``, at
                                most 13 cycles, five cases
check_reset_x.sh                four-state Icarus run: no control output
                                unknown after reset
check_scan_shift.sh             shift through every chain of the placed
                                netlist at 25 MHz in both domains
floorplan_check.tcl             the outline fixed at RTL freeze (die and
                                core in the database and the flow's
                                settings), the freeze's utilization, aspect,
                                macro orientation and pin edges, keep-outs,
                                pin sides, routing layers, chains
check_fifo_fill.sh              framer FIFO fill at one sample in 13 cycles
                                without ``HOLD_OFF``, with 200-cycle pauses
                                of ``m_axis_tready`` during read-outs,
                                during forward stage 0, swept over a block
                                interval and around the release of a moved
                                peak; fails at 32 entries or on a dropped
                                sample
==============================  ===========================================

The FIFO check's results on the RTL with the priority of stage 0 and the
32-entry FIFO are given below.

======================================================  ==========  =======
Pauses                                                  Peak fill   Dropped
======================================================  ==========  =======
none (``--release-pause 0`` and no other pause)         10          0
200 cycles in read-outs, stage 0 and a sweep over a     10          0
block interval, one 9,024-sample pulse
200 cycles from 96 gates before the move of a peak      25          0
across a 128-gate window to 120 cycles after it
300 cycles at the same moments (``--release-pause``)    32          3
======================================================  ==========  =======

Samples wait in the FIFO while stage 0 holds port A, which gives the fill
of 10 without pauses. A pause that meets the release of a moved peak stops
the release of held gates, so the read-out waits for the pause and the
release together, and the next block's stage 0 waits for the read-out. On
the frozen RTL, with 16 entries, a 200-cycle pause at such a release
filled the FIFO and dropped 7 samples, and with stage 0 holding port A and
16 entries it dropped 10, which is why the FIFO has 32 entries. Played at
one sample in 11 cycles (``--interval 11``), the check fails with 1,218
dropped samples.

The model's own check, ``model/check_float.py``, holds the fixed-point
transforms and whole pulses to float64 FFTs and convolution within the
rounding bound.

3 Mutants
=========

The sign-off mutant check passes its bars. Three mutants survive, and each
changes nothing visible at the ports under any legal stimulus, for the
reasons given below. No test was written for them.

=========================================  ==================================
Survivor                                   Reason it is not visible
=========================================  ==================================
``u_subtractor.pulse_finished`` not reset  it can stay high only in the
                                           first cycle of a reset, while
                                           every module that reads it is
                                           held in reset
``release_step`` allowed outside RUN and   outside those states the release
FINISH in the locator                      and gate counts are equal, so the
                                           step is 0 either way
``state == IDLE`` stuck at 0 in the        a first set clears the tracked
locator's tracking register                window anyway, because the window
                                           start ignores the tracking state
                                           for a first set, and the pulse's
                                           decision rewrites it
=========================================  ==================================

The mutant that inverts bit 6 of the locator's copy of ``THRESHOLD2`` (bit
6 of 48 in ``u_locator.threshold``) at the register's input is caught by the
surface run. The inverted input flips the bit in every locator clock cycle,
so the copy is wrong only in alternate cycles. The run's pulses for single
threshold bits in which bit 6 decides the index all have their peak on an
odd gate and miss it, while the pulses with all three thresholds on the
boundary fail with it wherever the peak is on an even gate.

4 Not checked
=============

The items below are not checked by any run.

* A first sample 0 to 2 cycles after a strobe, where the order is free.
* Which set a strobe takes when a commit comes less than 200 ns before it.
  The review run requires one whole set at six delays and does not report
  which of the two it saw.
* Which blocks take a replica word written during a pulse.
* A ``STATUS`` write-one-to-clear in the same cycle as an event, at the
  top level (the fabric unit bench checks it).
* The priority of forward stage 0 on port A of the input buffer
  (specification, section 5.2) is seen only through its timing, in the
  workload run's block cycles and the FIFO check's fill. No assertion
  checks it cycle by cycle.
* Scan capture; only shift is simulated.
* The engine with ``BUTTERFLIES`` = 2 at the top level; its unit bench is
  bit-exact, and the placed design uses one butterfly.
* The four-state run starts from X, not from random state, and Icarus
  treats X optimistically in ``case`` and ``if`` statements.

5 Tests written before the review changes
==========================================

The tests of review cases 17 to 19 were run on the frozen RTL before the
RTL was changed, and failed there as given below, with packets counted
from 0 after the reset record. Every run passes on the changed RTL.

========  ====================================  ===============================
Run       Failing check on the frozen RTL       Cause
========  ====================================  ===============================
review    packet 3: 149 of 150 gates and        the strobe between the writes
          record words 2 and 3 differ           of ``REPLICA_SEL`` and
                                                ``IFFT_MASK`` takes the new
                                                replica with the old mask
review    packet 5: all 150 gates and record    the same with the writes in
          words 2 and 3 differ                  the other order: the new mask
                                                with the old replica
review    packets 10 and 11: record word 0      the 900-gate pulses after the
          has the no-surface bit, word 4 is     one that found no surface keep
          0x000003a9, expected window 700 and   the window at 937 and find no
          697 with peaks at 761 and 759, and    surface, so nothing is
          35 of 900 gates differ in each        subtracted
ddc       record word 4 of packet 7 is          the pulse after one with no
          0x00160026, expected 0x00140028       surface starts its window at
                                                38 from an older peak, not at
                                                ``WIN_START`` (40)
workload  ``FIGURE block_cycles`` 2,669         stage 0 stretched by the
                                                framer's writes on port A,
                                                with a moving peak
FIFO      200-cycle pause at a moved peak's     the pause adds to the release
check     release: peak 16, 7 samples dropped   and the 16-entry FIFO fills
========  ====================================  ===============================

6 Known weaknesses
==================

* A DDC without back-pressure survives a 200-cycle output pause at the
  largest surface release with 7 of the FIFO's 32 entries to spare; 300
  cycles there drop samples (section 2).

* Synthesis merges the operand copies of the complex multiplier
  (``a_real_copy`` into ``a_imag_copy`` and the like) despite their keep
  attribute, so the fanout that the copies were meant to halve stands in
  the netlist. Forcing keep on every flip-flop made the sign-off's random
  comparison with the RTL fail in ``u_complex_mult.slice``, so it was not
  done.
* Two bits, ``u_locator.square_i_high[23]`` and ``square_q_high[23]``, are
  not proved equal to the RTL by the sign-off's comparison; they rest on
  its random runs, as it notes.
