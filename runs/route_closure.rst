.. ---------------------------------------------------------------------------
.. route_closure.rst   Detailed route, ECO and the first whole sign-off runs
.. ---------------------------------------------------------------------------

=====================================
Route closure and first sign-off runs
=====================================

This record follows the first route record. It covers the runs that took
the block from nine router markers to a clean detailed route, the one RTL
change that the routed timing asked for, the port buffers and the ECO stage
that the first whole sign-off run asked for, and the sign-off runs
themselves. Timing is at the slow corner with 5% OCV unless stated.

1 Router markers on TopMetal1 (route-2)
=======================================

The second detailed route (global route of route-2, commit 89f22ff) went
down to 7 markers by its 29th iteration and stayed there; its 35th
iteration took 30 minutes and was stopped. A repeat capped at 20
iterations ended at 9 markers, which the router wrote out:

.. code-block:: text

   Short  net:_076950_ net:net16631   TopMetal1 (359.18, 636.32) - (359.98, 776.56)
   Short  net:net21374 net:clknet_5_3_0_gate_buffer_clock
                                      TopMetal1 (564.98, 692.60) - (566.62, 772.78)
   Short  net:net19170 net:VDD        TopMetal1 (513.98, 668.66) - (514.14, 690.46)  [iteration 4]

All lie over the middle SRAM row, on the TopMetal1 tracks that carry
signals across it: two nets on one track, or a signal wire on a track that
a supply stripe covers in part. The global router's resource table showed
the cause: TopMetal1 had 82,739 track-gcells with the 42 supply stripes in
place, the same as with none, so it counted the two or three tracks beside
each stripe as free and sent more nets over the row than the detailed
router could place.

Fix (commit 218266d): for global routing alone, an obstruction covers each
stripe widened by the spacing and half a wire, so every track centre that
a wire cannot take is blocked; it is removed before the database is saved,
and the detailed router keeps the true rule against the stripe. TopMetal1
then shows 68,413 track-gcells, and global routing still has no overflow.

2 Locator threshold path (RTL change)
=====================================

With the guarded TopMetal1, global routing of the same netlist read
-0.396 ns (TNS -2.775 ns). The worst path ran from
``u_locator.multiply_select`` through the threshold selection and the
16 x 8 multiplier into ``u_locator.threshold_product[0][23]``:

.. code-block:: text

   u_locator.threshold_product[0][23]$_DFFE_PP_/D    8.98    9.37   -0.40 (VIOLATED)
   u_locator.offset_index[1]$_DFFE_PN0P_/D           8.88    9.18   -0.30 (VIOLATED)

The selected threshold is now registered one cycle ahead, with the step
counter, so the multiplier starts from a register (commit 0fec15e). The
thresholds change only in IDLE, after every multiply step of the pulse, so
results and latency are unchanged; the surface unit bench and the ten runs
of the top-level bench pass bit-exact. Synthesis then gave 48,299 logic
cells (701,106 um2) against 45,686 before, and the outline derived from it
grew to a core of 1,537.44 x 1,428.84 um.

3 Clean detailed route (route-3)
================================

From synthesis on the new RTL: placement +0.025 ns, clock tree -0.016 ns
(hold +0.052 ns slow, +0.038 ns fast), global route -0.120 ns with hold
+0.011 ns. Detailed routing reached 0 markers in its fifth iteration
(10,561, 1,958, 1,418, 6, 0), one antenna round repaired 7 nets and
routed clean again (143, 5, 3, 0), and no net broke an antenna rule.

4 First whole sign-off run (trial-a, on route-3)
================================================

``signoff run signoff/harlech_pcp.toml`` on route-3 (the database and GDS
named by ``-D``, both modes, slow, typical and fast corners) gave SIGNOFF
FAIL with 25 checks passed. Lock, design, bench, coverage, mutants,
gatesim, size, equiv, structure, crossings, placement, macros, grid,
routing, antenna, power (51.2 mW), ir, drc, lvs, corners, parasitics,
constrained, exceptions, sdc and goals passed. The misses:

.. list-table::
   :header-rows: 1

   * - Check
     - Item
     - Figure
     - Cause and action
   * - electrical
     - port_buffers
     - 129 ports meet logic with no buffer
     - the flow inserted no port buffers; ``buffer_ports`` added after scan
       stitching in global placement
   * - electrical
     - capacitance, slow
     - ``u_engine.u_replica.u_macro/A_DOUT[3]`` 67.2 fF (64)
     - a routed net longer than estimated; repaired on the extraction in the
       new ECO stage
   * - slack
     - setup func slow
     - -0.101 ns, 8 endpoints, ``u_locator.peak_power[12]`` to
       ``before_power[13]``
     - repaired on the extraction in the ECO stage
   * - slack
     - hold, both modes and corners
     - -0.014 ns slow, -0.009 ns fast at ``u_work_bank0`` ``B_DIN[27]``
     - repaired on the extraction in the ECO stage
   * - clocks
     - clock-pin slew, typical
     - 165 ps (150) at ``u_locator.threshold_product[1][6]``
     - the flop hangs on a level-5 tree buffer 330 um away, across the middle
       SRAM row
   * - rtl
     - registers, macros
     - 2,476 of 5,480 registers and 180 of 1,668 macro inputs not matched
       or not proved equal to the RTL
     - under study; ``equiv`` and ``gatesim`` pass on the same netlist
   * - rebuilt, record
     - --
     - no built supply-source file, no recorded figures
     - this run was made outside the flow's own folder and without
       ``--record``

5 Port buffers and the ECO stage (route-4)
==========================================

Global placement now puts a buffer on every switching port after scan
stitching (commit e27df48), and a new ECO stage after detailed routing
extracts the routed block at both corners, repairs slew, capacitance,
setup and hold there, legalizes only the new and resized cells, routes
every signal net again on the updated guides, repairs antennas and writes
the final database. Its first trial kept the wires of unchanged nets and
stopped in the router on 40 nets with diagonal segments (DRT-1010); the
stage now clears every signal wire and keeps the guides.

On route-4 (the netlist of route-3) global route read -0.120 ns and hold
+0.090 ns; detailed routing reached 0 markers in 12 iterations. The ECO
stage read -0.298 ns and hold -0.040 ns on its own extraction (which
scales capacitance by 1.12 at the slow corner), inserted 82 hold buffers,
and after routing again read +0.054 ns and hold +0.093 ns slow, +0.021 ns
fast. The routing from the updated guides, not the five cells resized for
setup, made most of that gain.

A sign-off run of route-4 on everything but the function, logic and deck
checks (trial-b) passed slack in all twelve mode and corner items (setup
+0.177 ns, hold +0.030 ns), clocks, routing, antenna, power (51.3 mW), ir
and lvs. Electrical still failed on three SRAM pins: two replica data
inputs behind new hold buffers switched in 0.845 ns (0.595) and one
replica output drove 64.8 fF (64). The ECO stage's repair judges slew and
capacitance by wire-load models (EST-0027), and a repair on global-route
parasitics stopped on a moved pin (RSZ-0074), so the stage now puts a
buffer beside each pin that its extraction finds over a limit.

6 Synthesis without recoding (route-5)
======================================

The comparison with the RTL failed in trial-a because synthesis had
recoded the locator's state one-hot. With recoding off (commit 5d118d4)
it passed on an unplaced netlist. The same commit repairs setup with a
0.15 ns margin after the tree and at global route, since the routed
locator nets had read 0.18 ns worse than their estimate. The new
synthesis gave 44,641 logic cells (657,682 um2) and the outline of the
RTL freeze: a core of 1,537.44 x 1,379.70 um and a die of
1,557.60 x 1,402.38 um (2,184,347 um2), aspect 1.114.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold (ns), slow / fast
     - Note
   * - placement
     - +0.061
     - 0.000
     - --
     - ideal clocks
   * - clock tree
     - -0.116
     - -1.797
     - +0.039 / +0.033
     - after repair
   * - global route
     - -0.172
     - -0.172
     - +0.073 / +0.050
     - after repair, global-route parasitics
   * - detailed route
     - +0.018
     - 0.000
     - -0.080 / -0.079
     - own extraction; 0 markers in 4 iterations

7 ECO and sign-off (route-5, signoff-1)
=======================================

The first ECO run on route-5 ended with setup +0.038 ns and one SRAM data
input 0.030 ns short of hold (``u_work_bank0`` ``B_DIN[17]``): routing
every net again, clock nets too, had moved it by 0.08 ns from the repair's
0.05 ns margin. A hold-only stage that routed just the new buffers' nets
stopped in the router on diagonal segments of kept wires (DRT-1010), so
the ECO stage now repairs hold with a 0.12 ns margin instead (commit
107f0a6). Its second run inserted 145 hold buffers and 4 buffers at SRAM
pins over their slew or load limit, and after routing read setup +0.094 ns,
hold +0.296 ns slow and +0.106 ns fast, with no slew, load or fanout over
its limit, no router marker and no antenna net.

In the same pass the project's scan shift check failed on the routed
netlist: three chains lost about half their bits, because in the
zero-delay simulation a flop behind more clock buffers took its
neighbour's new value. The simulated netlist now has the clock buffers
taken out, and all eight chains shift with no mismatch.

``make signoff`` then ran the project's checks (all pass) and the whole
sign-off run with ``--record``: SIGNOFF PASS, 30 checks passed, frozen,
levels, faults and record not applicable (record, because this run wrote
the recorded figures). The excerpt is the record "Sign-off run signoff-1" in this folder. Main
figures:

=============================  ================================
Figure                         Value
=============================  ================================
setup slack, func              +0.325 ns slow, +1.214 ns fast
hold slack                     +0.116 ns fast, +0.309 ns slow
clock latency, skew            2.10 ns, 0.41 ns (slow)
power                          51.1 mW
IR drop                        0.10% (1.2 mV)
logic cells, placed cells      44,616, 57,807
utilization, routed            67.1%
wire length                    2.37 m, 348,129 vias
drc, lvs, router, antenna      clean
=============================  ================================

The layout picture in this folder is the GDS of this run.

8 Sign-off after the new bench test (signoff-3)
===============================================

The mutant check of signoff-1 had one survivor without a reason: bit 6 of
the locator's copy of THRESHOLD2 inverted at the register's input. Eight
boundary pulses added to the surface run catch it (commit a53875d;
Harlech-PCP verification, section 3). The whole sign-off run on the same
layout at that commit, with ``--record``, gave SIGNOFF PASS again, with
mutants caught rising from 28 to 29 of 30 (96.7%) and every other figure
as in signoff-1. Its excerpt is the record "Sign-off run signoff-3" in
this folder.
