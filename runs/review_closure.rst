.. ---------------------------------------------------------------------------
.. review_closure.rst   Review changes after the freeze and closure again
.. ---------------------------------------------------------------------------

===============================================
Review changes and closure at the fixed outline
===============================================

This record follows "Route closure and first sign-off runs". It covers the
RTL changes for review cases 17 to 19 (Harlech-PCP design review, section
3), the runs that took the changed RTL through the flow at the outline of
the RTL freeze, and what each of them decided. Timing is at the slow
corner with 5% OCV unless stated. Runs place-r1 and route-6 to route-9 ran
on intermediate states of the files that are not kept in the project's
history, so each change that they led to is named below with the commit
that now holds it.

1 Review changes
================

Each case got a directed test first, which failed on the frozen RTL
(Harlech-PCP verification, section 5): the review run for the strobe
between two configuration writes and for the window that never recovers,
and the workload run for the block interval, which read 2,669 cycles
against 2,600 with a peak moving across a 128-gate window. The RTL then
took the commit register, the window recovery and the priority of forward
stage 0 on port A of the input buffer (now in commit aca5e1b), and every
bench run passed on it.

2 Synthesis and placement of the changed RTL (place-r1)
=======================================================

A placement of that RTL, still with the outline derived from each
synthesis, read +0.130 ns setup (place-1 of the frozen RTL: +0.099 ns).
The flat synthesis, however, gave 48,788 logic cells against 44,641 at
the freeze, where the unit synthesis grew by only 365:

.. code-block:: text

   outline: 48788 logic cells of 703693 um2, 53003 ABC buffers left out
   outline: fixed core 1537.44 x 1379.70 um, aspect 1.114, utilization 58.1% against 56%

The framer's wait for port A took the engine's stage 0 issue into the FIFO
read through logic alone, and the delay-driven mapping duplicated the cone
behind it. A trial synthesis with that path cut gave 46,721 logic cells.
With the outline now fixed, the floorplan check's utilization band of
55.5 to 56.5% would have failed on any later RTL change, so the check now
holds the derivation of the frozen outline (55.9% with the frozen RTL's
logic) and reports the current utilization (commit 7ce018c).

3 First routed run of the changed RTL (route-6)
===============================================

Route-6 ran ``make signoff`` on a clean clone of the changed RTL with the
fixed outline and the 16-entry FIFO. Two results from other runs of the
same files changed the design while it
routed, so it was stopped after its ECO stage:

* The sign-off's lock check failed, because the project's copy of the
  limits lacked the new ``die_area_um2`` goal. The locked limits were
  copied in (commit 7ce018c).
* The new FIFO check failed. A 200-cycle output pause at the largest
  surface release filled the 16-entry FIFO and dropped up to 10 samples a
  pulse (7 on the frozen RTL, whose specification also stated 200 cycles).
  The FIFO became 32 entries deep, and a write that stage 0 keeps off port
  A now waits in a spare register, so that the FIFO read no longer depends
  on the engine's issue through logic alone (now in commit aca5e1b). The flat
  synthesis then gave 48,411 logic cells and 58.7% of the fixed core.

Its timing, on the frozen outline with 58.1% utilization, is given below.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold (ns), slow / fast
     - Note
   * - clock tree
     - +0.103
     - 0.000
     - +0.040 / +0.043
     - after repair, -1.119 ns before
   * - global route
     - +0.149
     - 0.000
     - +0.092 / +0.049
     - after repair, overflow 0
   * - ECO, before
     - -0.322
     - -6.108
     - -0.023 / -0.021
     - own extraction, flow constraints (scan controls free)
   * - ECO, after routing again
     - -0.226
     - -8.880
     - +0.257 / +0.102
     - the same
   * - final, ``func``
     - +0.064
     - 0.000
     - +0.257 / +0.102
     - own extraction, ``func`` constraints

The worst ``func`` path ran inside the locator, from the peak power
register through the peak compare to the peak value's enable. One
``sg13g2_a22oi_1`` drove 129 fF of wire with a 1.675 ns transition, which
the kit's 2.5 ns limit allows, and took 1.375 ns of the path:

.. code-block:: text

   u_locator.peak_power[17]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)   0.599  2.853 v
   _113570_/Y (sg13g2_a22oi_1)                  0.129  1.675   1.375  4.579 ^
   ...
   u_locator.peak_value[17]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)          8.544 ^
   slack (MET)                                                        0.064

The capture clock also arrived 0.47 ns before the launch clock on this
pair, inside the locator's one clock gate. The flow's repairs now hold
data nets to a 1.0 ns transition (flow constraints), and the ECO stage
aims 0.10 ns above zero, because routing every net again moved the slow
corner's worst slack of the flow constraints by 0.29 ns (commit dc36180).

4 The changed RTL without the transition limit (route-7)
========================================================

Route-7 ran ``make signoff`` on a clean clone of the RTL with the 32-entry
FIFO and the spare write register, with the flow of route-6. It
routed clean, and the views stage stopped the run. Its timing is given
below.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold (ns), slow / fast
     - Note
   * - clock tree
     - +0.128
     - 0.000
     - +0.075 / +0.034
     - after repair
   * - global route
     - +0.134
     - 0.000
     - +0.058 / +0.052
     - after repair, -0.305 ns before
   * - ECO, before
     - -0.344
     - -0.344
     - -0.070 / -0.036
     - own extraction, flow constraints, one endpoint
   * - ECO, after routing again
     - -0.763
     - -116.775
     - +0.252 / +0.073
     - the same
   * - final, ``func``
     - -0.193
     - -0.264
     - +0.252 / +0.073
     - own extraction, ``func`` constraints

The read-back of the views failed on the slow model:

.. code-block:: text

   views check: setup at the inputs of clk: worst slack -0.005 ns at u_block/s_axis_tvalid
   views check: fault: setup slack at the inputs of clk is negative

The block's own ``func`` timing showed the cause. ``s_axis_tvalid`` fed
the framer's clock-gate enable, and the gate's clock arrives 0.583 ns
after the edge against the port registers' 2.142 ns, so the enable had
1.56 ns less than the input budget. The hold repair had also put a
0.716 ns delay cell on the port's stem, which the enable shares with the
port register:

.. code-block:: text

   s_axis_tvalid (in)                                   0.037  5.079 v
   hold23734/X (sg13g2_dlygate4sd3_1)                   0.716  5.795 v
   input22966/X (sg13g2_buf_2)                          0.261  6.056 v
   _181387_/Y (sg13g2_nor3_1)            0.822          0.706  6.762 ^
   _181389_/Y (sg13g2_nand4_1)           0.539          0.743  7.505 v
   u_framer.u_clock_gate.u_gate/GATE (sg13g2_slgcp_1)          7.508 v
   slack (VIOLATED)                                           -0.193

No port should reach a clock gate's enable, so the framer's port registers
now run on the free clock and the gate's enable takes the registered beat
(now in commit aca5e1b). The other units' enables come from registers already.

5 The transition limit (route-8)
================================

Route-8 is the RTL of route-7 with the data transition
limit and the ECO margin of section 3. Global routing read -0.189 ns
before its repair (route-7: -0.305 ns) and +0.147 ns after, and the ECO
stage read +0.346 ns before and +0.333 ns after routing again, on the flow
constraints. The final ``func`` timing read +0.367 ns, and the sign-off
run of its database (trial-c) passed 28 checks with setup +0.456 ns and
hold +0.094 ns. Electrical failed on two SRAM inputs:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 2 pins over; worst
        u_engine.u_replica.u_macro/A_DIN[63] 0.8411 ns (at most 0.5952),
        u_engine.u_replica.u_macro/A_DIN[31] 0.8395 ns (at most 0.5952)

Both pins are on one net. The replica macro takes the AHB write word into
both of its halves, so bits k and k + 32 share a driver, and the two pins
lie 430 um apart on the macro's edge. The ECO's own extraction had not
found them over the limit. A first trial that buffered every SRAM input
driven by a hold delay cell (150 buffers, on a copy of route-8's routed
database) left the two pins at 0.86 ns, which showed that the delay cells
were not the cause.

6 The framer's port registers (route-9)
=======================================

Route-9 adds the framer's port registers on the free
clock of section 4 to route-8. Global routing read -0.033 ns after its
repair, and the final ``func`` timing -0.089 ns on the flow's own
extraction, on a locator path from the window counter ``to_window`` to
the gate register ``in_data``. The sign-off run of its database (trial-d)
passed slack in all 42 items, because its extraction reads this block
0.1 to 0.2 ns better than the flow's (route-8: +0.367 against +0.456 ns).
Electrical failed again on a pair of replica data inputs:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 3 pins over; worst
        u_engine.u_replica.u_macro/A_DIN[59] 0.9346 ns (at most 0.5952),
        u_engine.u_replica.u_macro/A_DIN[27] 0.9336 ns (at most 0.5952)

The ECO stage now puts a buffer beside every SRAM input that shares its
net with another SRAM input (commit dc36180).

7 Release run (route-10)
========================

Route-10 is route-9 with both ECO rules. The stages before the ECO
repeated route-9 exactly (the same figures at a fixed thread count), and
the ECO stage read -0.102 ns before and -0.066 ns after routing again on
the flow constraints. ``make signoff`` gave SIGNOFF PASS (run signoff-4),
and so did ``signoff run --release`` (run release-1.0), with setup
+0.233 ns and hold +0.059 ns. The record "Release 1.0" gives the excerpt
and the read-back of the views.

Against signoff-3 of the frozen RTL, setup fell from +0.325 to +0.233 ns
and hold from +0.116 to +0.059 ns. The logic grew to 51,623 cells after
the ECO (44,616 at signoff-3), with the 32-entry FIFO, the committed set,
the framer's port registers and the buffers of the 1.0 ns transition
limit, and the utilization of the synthesized logic rose from 55.9% to
60.3% of the same core. The worst paths sit in the locator, whose window
counter and peak compare carry the longest logic in the block, and the
capture clock there arrives up to 0.47 ns before the launch clock inside one clock gate.
Power on the workload rose from 51.1 to 63.3 mW. The workload now holds
ten pulses, seven of them with moving peaks, and the FIFO's registers and
the framer's port registers clock on every sample; the share of each was
not measured.
