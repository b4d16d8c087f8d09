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
timing, so the bench works them out from what it saw at the ports. The
runs are selected by plusargs and listed below.

================  =========================================================
Run               Content
================  =========================================================
workload          back-to-back 1,024-gate pulses with input offered every
                  cycle under ``HOLD_OFF`` and output always ready; prints
                  ``FIGURE pulse_cycles`` and ``FIGURE block_cycles``
stream            pulse lengths from 1 to over 14 blocks, both replicas,
                  halving masks, saturation, back-pressure, a pulse cut at
                  65,535 samples
ddc               one sample in 13 cycles without hold-off, output pauses
                  of 200 cycles, FIFO overflow with a dropped ``tlast`` and
                  a dropped first sample, pulses ended by the next first
                  sample
surface           window placement, clipped and short windows, peak at the
                  window edges, a moving peak, every threshold bit, all
                  three thresholds on the boundary with the peak on even
                  and odd gates, subtraction at the pulse edges
ahb               register map and reset values, wait states, every ERROR
                  case, memory windows, accesses that meet the engine and
                  the subtractor
overrun           strobe with a configuration change during a long pulse
reset_compute     ``rst_n`` alone in mid-traffic with ``m_axis_tready`` low,
                  the reset record, access in the first cycle after it
reset_fabric      ``hresetn`` alone in mid-traffic, pulses in flight finish
                  with their set, a reset across a status transfer
reset_sweep       each reset and both together at the minimum length, from
                  random state, swept over memory writes and shadow copies
review            the review cases: a strobe lost in a compute reset, a
                  configuration written 200 ns before a strobe
================  =========================================================

The specification's rules are covered as given below.

=========================================================  ====================
Rule (specification section)                               Runs
=========================================================  ====================
transforms, product, scaling, odd lengths (2.2 to 2.6)     every pulse run
window, peak and offset index (2.7)                        surface, stream
subtraction (2.8)                                          surface, stream
record fields and flags, reset record (2.9)                every run
pending set, first mark, 200 ns rule (2.10)                overrun, review
sample acceptance and hold-off (2.11)                      ddc, stream
status flags (2.12)                                        ahb, ddc, reset runs
reset lengths, resets alone and together (3.2, 3.3)        reset runs
first access after each reset                              ahb, reset runs
requests that meet (interface, section 4)                  ahb
pulse and block budget, FIFO pacing (4.1, 4.2)             workload, ddc
=========================================================  ====================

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
floorplan_check.tcl             utilization, aspect, macro orientation and
                                pin edges, keep-outs, pin sides, routing
                                layers, chains
==============================  ===========================================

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
``track_peak`` updated in IDLE             the power pipeline is never valid
                                           in IDLE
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
* A configuration write less than 200 ns before a strobe, where either
  value may be taken.
* Which blocks take a replica word written during a pulse.
* A ``STATUS`` write-one-to-clear in the same cycle as an event, at the
  top level (the fabric unit bench checks it).
* A pulse dropped whole for a full pulse table with ``HOLD_OFF`` clear.
* Scan capture; only shift is simulated.
* The engine with ``BUTTERFLIES`` = 2 at the top level; its unit bench is
  bit-exact, and the placed design uses one butterfly.
* The four-state run starts from X, not from random state, and Icarus
  treats X optimistically in ``case`` and ``if`` statements.

5 Known weaknesses
==================

* Synthesis merges the operand copies of the complex multiplier
  (``a_real_copy`` into ``a_imag_copy`` and the like) despite their keep
  attribute, so the fanout that the copies were meant to halve stands in
  the netlist. Forcing keep on every flip-flop made the sign-off's random
  comparison with the RTL fail in ``u_complex_mult.slice``, so it was not
  done.
* Two bits, ``u_locator.square_i_high[23]`` and ``square_q_high[23]``, are
  not proved equal to the RTL by the sign-off's comparison; they rest on
  its random runs, as it notes.
