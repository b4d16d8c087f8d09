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
Each case is read from ``tests/cases/NAME.hex``, or from the folder that
the plusarg ``+cases=DIR`` gives, so that a copy of the project in another
folder can be run from the project root. The runs are selected by plusargs
and listed below.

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
ahb               register map and reset values, ``COMMIT``, a second
                  ``COMMIT`` during a copy with a write behind it, wait
                  states, every ERROR case, memory windows, accesses that
                  meet the engine and the subtractor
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
saturation        the saturation count of record word 0 in butterflies,
                  product bins and corrected gates, engine and subtractor
                  counting in the same cycles, the hold at 2,047, pulses
                  back to back, a held output and a compute reset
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
saturation count and its hold at 2,047 (2.9)               saturation, stream,
                                                           surface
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
The 1.1 RTL, which adds the saturation count, gives the same figures for
every pattern. The eleven runs take 13.1 s together in the sign-off's
bench, against 40 s.

The saturation run loads a second replica whose bins are all 1 + j, so
that each gate is (1 + j) times its sample, and templates of -(1 + j), so
that a corrected gate g becomes g + (1 + j) v. Gates and corrections can
then be set sample by sample. Full-scale samples of random sign saturate
about 370 butterflies a block, and a pair of samples 32,767 and -32,768
that forward stage 0 takes together saturates one butterfly. Every window
is three gates wide, so the peak is the window's second gate. The model
gives the count of each pulse exactly, and the bench compares the five
record words bit for bit. The pulses are given below.

=====  ==================================================  ===============
Pulse  Content                                             Count (before
                                                           the hold)
=====  ==================================================  ===============
N1     no saturation                                       0
P1     1 butterfly, 1 product bin and 45 corrected gates   47
       that saturate above 32,767 in I, in Q or in both
C1     64 corrections in the cycles of forward stage 0     219
       of the next block of the pulse, whose butterflies
       64 to 127 saturate
H1     full-scale samples over seven blocks                2,047 (2,626)
N2     no saturation, straight after H1                    0
X1     full-scale samples, exactly 2,047                   2,047
C2     as C1 after 1,983 earlier saturations, so that the  2,047 (2,199)
       count passes 2,047 in those cycles
A1     64 corrections up to the pulse's last gate, which   64
       leaves just before the record, beside the first
       forward stage of A2
A2     64 saturated butterflies in forward stage 0 of its  155
       only block, straight after A1
B1     output held low for 8,000 cycles, 32 corrections    32
       below -32,768 in I, in Q or in both, made after
       B2's engine has counted
B2     counted in the engine while B1 waits                80
R1     the first pulse after a compute reset in a pulse    86
       whose engine and subtractor had both counted
=====  ==================================================  ===============

On the RTL, C1 and C2 have 61 cycles in which the engine and the
subtractor count for the same pulse, and in one of them the count of C2
goes from 2,046 to 2,048. The subtractor of A1 counts in 26 cycles in
which the engine counts for A2. The own check of section 2 measures these
cycles.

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
check_saturation.sh             the saturation run with a monitor bound
                                into the macro: cycles in which the engine
                                and the subtractor count for the same
                                pulse in C1 and C2, the count passing
                                2,047 in such a cycle in C2, the
                                subtractor of A1 beside the engine of A2,
                                the engine of B2 before the last
                                correction of B1, and every count equal to
                                its record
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
check_gate_activity.sh          the workload with a monitor on every clock
                                gate: no gated edge in a cycle without the
                                bank's load and no load without an edge
tests/unit/gates/run.sh         the top with and without its four idle
                                gates in lockstep under random traffic:
                                every output equal in every cycle, every
                                idle gate closed at times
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

The saturation check reads the engine's and the subtractor's counting
registers (``u_engine.saturation_pending`` and
``u_subtractor.saturation_pending``) on their gated clocks, numbers the
pulses by the engine's first blocks and the subtractor's pulse records, and
finds the marked pulses in the case's list. Its results on the 1.1 RTL are
given below.

======  =========================================  ==========  ============
Pulse   Measure                                    Cycles      Count
======  =========================================  ==========  ============
C1      engine and subtractor in one cycle         61          3 to 125
C2      engine and subtractor in one cycle         61          1,986 to
                                                               2,108
C2      cycle in which the count passes 2,047      1           2,046 to
                                                               2,048
A1      subtractor beside the engine of A2         26
B1      counts of B2's engine before B1's last     72 counts
        correction
======  =========================================  ==========  ============

The check was seen to fail on two cases written from the model with other
constants, in which the bench itself passes. With the peak 20 gates into
the window block (``COINCIDENCE_OFFSET`` 20), the corrections end before
the next block's stage 0 and the check fails with "pulse C1: engine and
subtractor never count in one cycle". With 1,880 saturations before C2's
window block (``HOLD_BEFORE_WINDOW`` 1,880), the count passes 2,047 in the
next block's inverse transform, and the check fails with "pulse C2: the
count reaches 2047 with engine alone (2046 to 2047), not in a cycle of
both".

The model's own check, ``model/check_float.py``, holds the fixed-point
transforms and whole pulses to float64 FFTs and convolution within the
rounding bound.

2.1 Clock gate activity
-----------------------

A clock gate whose enable is held on costs only power where the flops
behind it keep an enable of their own, so the bench can pass it. The gate
activity check runs the workload (``+period_ns=7.3``) with one
``gate_activity_monitor`` bound to every clock gate. The gates and the
named load signal of each are listed in ``tests/checks/clock_gates.txt``,
from which ``scripts/gate_binds.py`` writes the binds
(``tests/checks/gate_activity_bind.sv``, checked for staleness in CI). The
load of a bank gate is the bank's load signal, and that of a unit gate is
the unit's ``clock_enable``, never the gate's enable pin, so that a pin
tied on does not tie the load on with it.

Each monitor samples the load as it stands before every rising edge of
the gate's input clock and counts the gated clock's rising edges up to the
next falling edge. The gate has no latency, so a cycle with load must end
in exactly one gated edge. A gated edge in a cycle without load counts as
extra, and a load cycle without an edge as missed. Cycles count from the
first reset of the gate's domain on. The workload holds ``scan_en`` low,
so the test enable plays no part.

The check fails on an extra edge, a missed load or an unknown load. It
also fails when a listed gate prints no line or two, when a line cannot be
parsed and when a gate counts no cycle. Other RTL and bind lists are given
with ``--files`` and ``--binds``. The check was seen to fail on a copy of
the RTL in which the enable of ``u_ahb_slave.u_register_gate`` is tied to
1. The configuration registers keep their address decode behind that
gate, so the bench passes the copy, and the check fails with
"u_ahb_slave.u_register_gate 112945 gated edges in cycles without load".

On the RTL of release 1.2 the check passes for all 88 gates. The load
shares of the groups of gates, over the cycles of each gate's input clock,
are given below.

=====================================  =====  ==============  =============
Gates                                  Count  Input clock     Load share
=====================================  =====  ==============  =============
unit gates                             4      ``clk``         7.5 to 94.7 %
framer FIFO entries                    32     framer clock    0.3 %
framer pulse table slots               4      framer clock    under 0.1 %
pulse control, configuration crossing  7      ``clk``,        under 0.1 %
and AHB slave                                 ``hclk``
memory crossing                        3      ``clk``,        0.3 to 0.5 %
                                              ``hclk``
engine contexts and counts             4      engine clock    under 0.2 %
engine gate queue entries              5      engine clock    1.4 %
engine input and replica banks         4      engine clock    10.5 to 10.9 %
locator banks                          13     locator clock   under 1 %
subtractor banks                       12     subtractor      0 to 7.5 %
                                              clock
=====================================  =====  ==============  =============

2.2 Idle gate lockstep
----------------------

A register behind a unit's idle gate goes stale when its next value
depends on a signal that can change while the gate is closed. The lockstep
bench builds the RTL twice, once as it is and once with the enable of
``u_clock_gate`` in the framer, engine, locator and subtractor tied to 1,
and drives both copies with the same constrained-random traffic at the
ports. It compares ``s_axis_tready``, the ``m_axis`` outputs,
``hreadyout``, ``hresp`` and ``hrdata`` of the two copies in every cycle of
their clock, and fails at the first difference with its cycle and port. It
also fails when an idle gate of the first copy never closes. Both copies
start from zero state, since ``hrdata``, the crossings' hold registers and
the SRAMs have no reset, and the template and replica memories are then
written with random words through the AHB.

The traffic changes pace in episodes of 20,000 to 150,000 ``clk`` cycles
(bursts, output stalls, idle stretches and resets). It holds strobes with
and without samples, pulses of 1 to 5,000 samples ended by
``s_axis_tlast`` or by the next first sample, offered in every cycle, one
in 13 or at random spacing, and stray samples. ``m_axis_tready`` falls at
random and for up to 4,000 cycles. The AHB side commits ``CTRL`` with
random ``ENABLE``, ``SUBTRACT``, ``REPLICA_SEL`` and ``HOLD_OFF``, writes
windows and thresholds, places windows whose last gate is the first gate
of a block, reads and clears ``STATUS``, writes and reads both memories and
makes wrong-size and misaligned accesses. Either domain is reset for the
minimum 160 ns. Seeds 1 to 3 run 2,000,000 ``clk`` cycles each with
``BUTTERFLIES`` 1 and 2, and the six runs take about 30 s.

On the RTL of commit 6e0c8b3 the bench passes, with the shares of closed
cycles given below.

================  ==============  ==================
Gate              Closed share    Closings a run
================  ==============  ==================
``u_framer``      71.0 to 79.6 %  84,896 to 116,518
``u_engine``      40.5 to 58.4 %  5,723 to 19,448
``u_locator``     89.8 to 93.9 %  445 to 707
``u_subtractor``  73.9 to 85.2 %  1,452 to 2,133
================  ==============  ==================

Thirteen copies of the RTL, each without one term of a unit's
``clock_enable``, were run, and nine fail. The four that pass drop the
engine's ``ahb_busy`` and the subtractor's ``memory_capture``, each high
only while the memory request that keeps its gate open is held, and the
locator's ``multiply_busy`` and the subtractor's ``record_due``. Neither of
the last two was found to be the only open term of its gate in any cycle
of the runs, so the bench does not reach the case that they cover.

3 Mutants
=========

The sign-off mutant check passes its bars on the 1.1 RTL with the default
draw, which is the one that the sign-off takes, and with the draws of seeds
1, 2 and 3, as given below. The default draw is not the draw of seed 1.
It leaves the same three survivors as the draw of release 1.0, at the
lines that the change moved.

========  ===================  ===================  =========
Draw      All modules, caught  Control logic,       Survivors
          (bar 85%)            caught (bar 70%)
========  ===================  ===================  =========
default   29 of 30             18 of 20             3
1         28 of 30             16 of 20             6
2         27 of 30             15 of 20             8
3         26 of 30             16 of 20             8
========  ===================  ===================  =========

On the RTL of releases 1.2 and 1.3, with their bank clock gates, the
default draw catches 26 of 30 mutants (86.7%, bar 85%) and 18 of 20 in control logic
(90%, bar 70%). It leaves the six survivors below. Mutants 26 and 92
are those of 1.1 (mutants 4 and 92 of the table that follows). The locked
bench does not reach the other four, and the sign-off's check, which runs
that bench alone, still counts them as survivors. Each of the four fails
one of the directed top-level scenes (``tests/unit/scenes/run.sh``, part
of ``make ci``), run on a copy of the RTL that holds the one change.

======  =============================================================  ==============
Mutant  Change                                                         Failing scene
======  =============================================================  ==============
3       ``entry_overflow | tail_overflow`` stuck at 1 for FIFO entry   close_sweep
        29
12      ``fabric_running`` stuck at 1 in ``fabric_in_reset`` of the     fabric_reset
        configuration crossing
25      bit 4 of the constant inverted in ``fifo_tail == 5'(entry)``   close_sweep
26      ``u_subtractor.pulse_finished`` not reset                      none
92      ``state == RUN`` stuck at 1 in the locator's ``release_step``  none
97      ``u_locator.multiply_left`` not reset                          short_window
======  =============================================================  ==============

The scenes drive the whole top and compare every output word with the
model. The two-state scenes run with ``BUTTERFLIES`` = 1, and the
``one_sample`` scenes also with 2. They are given below.

==================  ============================================================
Scene               Stimulus and checks
==================  ============================================================
close_sweep         40 pulses of 225 samples with ``HOLD_OFF`` set and a sample
                    in every cycle, each ended by the next pulse's first sample
                    while the FIFO is full. Since 225 is 1 modulo 32, the entry
                    on which a pulse closes moves by one each time, and every
                    one of the 32 entries closes a pulse. Every gate arrives and
                    equals the model, and the input overflow flag is set only
                    where a sample was dropped.
fabric_reset        A fabric reset while the compute side runs, with one strobe
                    250 ns into the reset and one after its release. Neither
                    gives a packet, ``STATUS.MISSED`` is set and ``CTRL`` reads
                    0. After ``ENABLE`` is set and committed again, the next
                    pulse is processed and equals the model.
short_window        From power-up with every register unknown (Icarus,
                    four-state), pulses with windows of two gates and then one
                    gate, which find no surface. No output is unknown after the
                    reset, and every packet equals the model.
one_sample_close    With ``HOLD_OFF`` set, pulse A of 384 samples, then pulse B
                    of one sample (``tuser`` without ``tlast``) while the engine
                    works on A, ended by the first sample of a 700-sample pulse
                    C, then a pulse of 250. Every packet, B's gate and record
                    among them, equals the model, ``STATUS`` reads ``OVERRUN``
                    only, and a cycle limit fails a hang.
one_sample_missed   A and B as above, then a pulse without a strobe that ends B
                    and is dropped (``MISSED``), then a pulse of 300 samples.
one_sample_sweep    27 rounds of A, B and a 64-sample C, with the waits between
                    them chosen so that C's first sample finds B's sample queued
                    behind A, alone in the FIFO while forward stage 0 holds the
                    input buffer, leaving the FIFO in that cycle, or written.
                    The scene fails unless all four states were met.
hold_off_full       With ``m_axis_tready`` low, four pulses (400, 4, 4 and 4
                    samples) fill the pulse table. ``HOLD_OFF`` is then
                    committed, and from 33 cycles later ``s_axis_tready`` must
                    be low for 200 cycles and after a strobe. A fifth pulse is
                    offered while held off, ``m_axis_tready`` rises, all five
                    packets equal the model and ``STATUS.OVERFLOW`` stays clear.
==================  ============================================================

Mutant 25 fails the framer's own assertion first, and the scene's checks
without assertions. Mutant 97 is seen only in four-state simulation: its
counter powers up unknown and stalls the gate handshake at the end of a
two-gate window. In silicon the counter runs down from any value within
three cycles of the reset's release, long before a gate arrives, so the
scene holds the block to the rule that every register outside the SRAMs
and the crossings' hold registers is reset, not to a wrong result. Mutant
12 is seen only through a strobe during the fabric reset, since both
designs receive the cleared configuration after the release.
``close_sweep`` reads two framer signals (``close_in_fifo`` and
``fifo_tail``) to show that every entry closed a pulse; every check that
passes or fails the scene is made at the ports.

The table below gives the survivors of the 1.1 draw.

The survivors of the default draw change nothing visible at the ports
under any legal stimulus, for the reasons given below, so no test can
catch them.

======  ==================================  ==================================
Mutant  Change                              Reason it is not visible
======  ==================================  ==================================
4       ``u_subtractor.pulse_finished``     it can stay high only until the
        not reset                           first clock edge of a compute
                                            reset, which clears it because
                                            ``m_axis_tvalid`` is held low.
                                            Every module that reads it is
                                            held in the same reset, and the
                                            extra edge of the locator's
                                            gated clock loads nothing,
                                            because every load enable there
                                            is held low by the reset
92      ``state == RUN`` stuck at 1 in the  outside RUN and FINISH the
        locator's ``release_step``          release and gate counts are
                                            equal, so the step is 0 either
                                            way. The locator leaves FINISH
                                            only after record word 4, which
                                            is issued only after every gate
                                            is released, and SETUP clears
                                            both counts
104     ``state == IDLE`` stuck at 0 in     a first set clears the tracked
        the locator's tracking register     window anyway, because the window
                                            start ignores the tracking state
                                            for a first set, and the pulse's
                                            decision rewrites it. Every
                                            pulse has a decision, at its
                                            last window gate or at its last
                                            gate
======  ==================================  ==================================

The default draw also inverts bit 6 of the locator's copy of
``THRESHOLD2`` at the register's input (mutant 22), which flips the bit in
every locator clock cycle. The surface run catches it with the pulses that
have all three thresholds on the boundary and the peak on an even gate.

The mutants that the four draws place in the saturation logic are given
below with their verdicts.

========  ======  ============================================  =================
Draw      Mutant  Change                                        Verdict
========  ======  ============================================  =================
default   8       bit 4 of the butterfly's saturated Q value    caught by
                  stuck at 1                                    reset_fabric
default   28      ``gate_saturated`` stuck at 0 in              caught by
                  ``u_subtractor.subtractor_saturated``         surface
default   91      first-block condition stuck at 1 for the      caught by
                  clear of the engine's                         saturation
                  ``pulse_saturation_count``
1         3       ``~rounded_q[17]`` stuck at 0 in the complex  caught by
                  multiplier's saturated value                  saturation
2         7       ``halve_flag`` of the butterfly inverted      caught by
                                                                reset_fabric
2         26      ``out_saturated`` stuck at 0 in the engine's  caught by
                  saturation flag                               saturation
2         91      ``difference_q < -32768`` stuck at 0 in       caught by
                  ``u_subtractor.saturated_q``                  saturation
3         28      ``halve_saturated`` of the butterfly stuck    caught by
                  at 0                                          saturation
3         94      ``state == RUN`` stuck at 1 in the locator's  proved
                  ``pulse_saturation_count``                    equivalent
========  ======  ============================================  =================

Mutant 91 of seed 2 first survived, because no corrected gate saturated
below -32,768 in Q alone. Pulse B1 was then given corrected gates below
-32,768 in I alone, in Q alone and in both, and the saturation run catches
the mutant.

The draws place few mutants in the count itself, so twelve changes of the
count logic were simulated on a copy of the RTL, each selected at run
time, with the saturation, stream and surface runs. They are given below
with the first failing check, packets counted from 0 after the reset
record.

=====================================================  ======================
Change                                                 First failing check
=====================================================  ======================
engine count not held at 2,047                         saturation, H1
read-out copy taken without the waiting flag           saturation, C1
engine count cleared on every block                    saturation, P1
engine count never cleared                             saturation, C1, and
                                                       stream
engine count cleared when the framer offers a first    saturation, P1, and
block, taken or not                                    stream
butterfly flag counted in its own cycle, not the next  none
locator takes the count with the pulse's first gate    saturation, P1
subtractor sum without the waiting flag                saturation, A1
subtractor count of six bits                           saturation, C1
subtractor sum not held at 2,047                       saturation, H1
waiting flag carried into the next pulse's count       saturation, A2
subtractor count not reset                             saturation, R1
=====================================================  ======================

The change that counts each butterfly flag in its own cycle moves the
count one cycle earlier and changes no record, because the pipeline has
drained before every transfer and before every first block. The stream
and surface runs alone catch two of the twelve changes.

The survivors of the three seeded draws lie in code that release 1.1 does
not change, and are listed below. Apart from mutant 102 of seed 3, they
were not analysed and no test was written for them, so they stay open.

====  ======  ===============================================================
Seed  Mutant  Change
====  ======  ===============================================================
1     12      ``dirty <= 1'b0`` stuck at 1 in ``u_config_cdc.dirty``
1     19      test enable inverted at the framer's clock gate
1     90      state constant bit 0 inverted at ``compute_in_reset`` in the
              AHB slave, a branch that no run reaches
1     95      constant bit 0 inverted at SETUP in the locator's
              ``window_closed``
1     96      ``accept`` stuck at 1 in the locator's ``in_length``
1     103     first-set condition stuck at 1 for ``track_valid``
2     11      ``reset_in_n`` stuck at 1 in the scan path of the reset
              synchronizer
2     16      ``fabric_running`` inverted in ``fabric_in_reset``
2     24      ``fetch_valid[0]`` stuck at 1 in ``fetch_in_flight``
2     90      ``replica_enable`` stuck at 1
2     94      AHB term stuck at 1 in ``replica_read``
2     99      value after ``IDLE, WRITE`` stuck at 1 in the AHB slave's
              ``address``
2     102     ``~head_last`` stuck at 0 in the framer's ``pop``
2     105     read condition stuck at 1 in ``bank_read_next``
3     2       ``queue_full`` stuck at 0 in the framer's ``announce``
3     19      ``fabric_running`` stuck at 0 in ``fabric_in_reset``
3     20      test enable stuck at 1 at the subtractor's clock gate
3     26      ``!memory_write`` stuck at 1 in ``template_read``
3     91      ``^position`` stuck at 1 in ``bank_read_next``
3     103     case match stuck at 1 in the locator's ``subtract``
3     107     state bit 1 inverted in the configuration handshake's
              destination
3     110     first-set condition stuck at 1 for ``track_valid``
====  ======  ===============================================================

Mutant 102 of seed 3 inverts ``commit`` as the load condition of the
committed set, so the set follows the registers in every cycle without a
commit. A copy takes the committed set when it starts, and a copy is owed
only after a commit or a reset, so the mutant is seen only when a
configuration write lands after a commit and before the copy that the
commit owes has started. No
case did that, and the mutant survived. The ahb run now commits the set of
pulse A2 a second time while the first copy is in flight, which owes a
second copy, and writes ``WIN_START`` (40) in the next transfer. The
second copy starts after that write. With the mutant, A2 takes window
start 40 instead of 120, and the ahb run fails at word 41 of packet 0.
The draw of seed 3 caught 15 of 20 control mutants before this test.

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
* The saturation count with ``BUTTERFLIES`` = 2, where two butterflies can
  saturate in one cycle. The placed design uses one butterfly, and the
  engine's unit bench does not check the count.
* The saturation count under random pauses of ``m_axis_tready``. The
  saturation run holds the output either always ready or low for one
  stretch of 8,000 cycles.

5 Tests written before the RTL changes
======================================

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

The 1.1 bench and cases were also run on the 1.0 RTL, which leaves bits
31:21 of record word 0 at zero and reads 0x5043_5001 from ``ID``. The runs
failed there as given below, and workload, ddc, overrun and review passed.

=============  ================================  ==========================
Run            Failing check on the 1.0 RTL      Cause
=============  ================================  ==========================
saturation     record word 0 of the 10 pulses    no saturation count, for
               with saturation, for example      example 0x000a0004
               packet 1 (P1)                     against 0x05ea0004
stream         record word 0 of packet 4 (S5)    count 1 missing
surface        record word 0 of packet 10 (F11)  count 1 missing
ahb, reset     read of ``ID``                    0x5043_5001 against
runs                                             0x5043_5002
=============  ================================  ==========================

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
* From release 1.2 the sign-off's comparison of the netlist with the RTL
  finds no partner for 251 registers of the RTL that synthesis merged with
  equal ones (the operand copies, the write-back pipeline's flags, the
  bank write port, the replica write data and mask, the locator's input
  stage). They are listed under ``[[retimed]]`` in
  ``signoff/harlech_pcp.toml``, so in release 1.3 293 of its 21,566
  compare points rest on its random cycles (299 in 1.2), and 68 registers
  behind them never changed in those cycles.
* Two bits, ``u_locator.square_i_high[23]`` and ``square_q_high[23]``, are
  not proved equal to the RTL by the sign-off's comparison; they rest on
  its random runs, as it notes.
* The same-cycle pulses of the saturation run (C1, C2, A1 and B1) are
  placed for the RTL's cycle timing through ``COINCIDENCE_OFFSET`` and
  ``HOLD_BEFORE_WINDOW`` in the case generator. The bench passes whatever
  the timing, so a change of the engine's or the subtractor's timing can
  move the coincidences away unseen by the bench. The saturation check
  then fails, and the constants must be set again from its figures.
* The ``one_sample`` scenes place the one-sample pulse against the FIFO's
  states by fixed waits, set for the present engine timing, and the
  sweep meets the state in which the pulse's entry leaves the FIFO in the
  ending cycle at one wait for each ``BUTTERFLIES`` value. The sweep's
  check of all four states fails the scene if a timing change loses one.
* ``hold_off_full`` sends its first pulse at one sample in 13 cycles so
  that no sample is dropped with ``HOLD_OFF`` clear, and allows 33 cycles
  from the commit for ``s_axis_tready`` to fall (the 200 ns of the
  configuration copy and three cycles). The scene checks only through
  the ports that every table entry is in use at the commit.
* The idle gate lockstep bench starts both copies from zero state, uses
  one AHB transfer at a time and never stops ``hclk``, and it reaches
  neither the locator's ``multiply_busy`` nor the subtractor's
  ``record_due`` as the only open term of its gate. Bank gates are
  compared only through the idle gates around them.
