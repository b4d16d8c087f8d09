.. ---------------------------------------------------------------------------
.. power-1.2.rst   Run record: power recovery toward release 1.2
.. ---------------------------------------------------------------------------

================================================
Run record: power recovery toward release 1.2
================================================

Release 1.1 drew 63.6 mW on the workload run, of which 23.8 mW went to the
clock tree and 23.7 mW to the flip-flops (record "Power of release 1.1").
Release 1.2 is to bring this to 50.0 mW or less, the goal in
``signoff/harlech_pcp.toml``, with the function, ports and pins of 1.1.
This record gives the changes, with their predicted savings, and the
trials that decided them. Sections 1 to 5 were written before the first
routed database of 1.2, and sections 6 to 10 give its measurements.

1 Causes
========

The measurement of release 1.1 shows two causes.

* Every one of the 1,366 clock tree buffers is ``sg13g2_buf_16``. The tree
  builder's log of the 1.0 build reads ``Sink buffer is sg13g2_buf_16``
  and ``Characterization buffer is sg13g2_buf_16``. A leaf drives eight
  clock pins of 2.9 fF each, but its buffer has 17.0 fF of input and its
  own internal power, so the leaves alone took 128.6 fJ a cycle each.
* Nearly all 6,490 flops see every clock edge. The four unit gates are
  open in 94.7% (engine), 64.2% (framer), 7.5% (locator) and 7.7%
  (subtractor) of the workload's cycles, and 795 flops sit behind no gate.
  Banks of 128 kinds load in under a fifth of their clocked cycles, with
  17.4 mW at most to recover (the upper bound of the power table).

The SRAMs (11.3 mW) are all but entirely the two work banks, whose ports
are enabled in 83% and 84% of the cycles for reads and writes that the
transforms need. The input buffer, replica, gate buffer and template draw
0.16 mW together, and every SRAM port was found enabled only in cycles
with an access, with every read used, so no SRAM enable changed.

2 Clock tree buffers
====================

The tree was built twice on the placed database of release 1.0 (trials
cts-trial-a and cts-trial-b), with the flow's settings and with the leaf
buffer set to ``sg13g2_buf_4`` and the branch buffer to ``sg13g2_buf_8``,
and no other change. Each trial ran the clock stage's tree command alone,
from a script outside the project, with the SRAM clock pins taken off and
neither their hanging nor the timing repair that follows. Power was read at
the slow corner with the placement parasitics and the timer's default
activity, so only the ratio counts.

======================  ================  ==========================
Figure                  Flow settings     ``buf_4`` leaves, ``buf_8``
======================  ================  ==========================
clock buffers           1,346 ``buf_16``  900 ``buf_4``, 374
                                          ``buf_8``, 72 ``buf_16``
clock power (default    33.1 mW           16.7 mW
activity, slow)
``clk`` latency         1.91 to 2.57 ns   1.98 to 2.70 ns
worst clock pin slew    0.207 ns          0.183 ns
clock pins over 50 ps   18                6,362
======================  ================  ==========================

The smaller leaves halve the tree's power for 0.07 to 0.13 ns more
latency. Every clock pin stays under 0.2 ns at the slow corner, against
the limit of 0.15 ns at the typical corner. The flow now builds the tree
with these buffers (``clock_sink_buffer`` and ``clock_tree_buffer`` in
``flow/settings.tcl``). Applied to 1.1's 23.8 mW, the same ratio predicts
about 12 mW for the tree before the bank gates remove part of it. The
latency of 2 ns was not shortened, and its cause was not traced level by
level in this record.

3 Bank clock gates
==================

84 gates were added in front of banks that seldom load (Harlech-PCP
specification, sections 3.1 and 6.6). Each is fed from the clock that its
bank had, so a unit gate still applies, and its enable is the bank's old
load condition as a named signal. The gate activity check (Harlech-PCP
verification, section 2.1) finds every gate's edges equal to its loads on
the workload. The predicted savings are taken from the power table of
1.1, as flop power and leaf clock power times one less the load share, net
of the gate and its leaves. Each is an upper bound, since the flop power
includes data power that a gate does not remove.

======================================  =====  =====================
Group                                   Flops  Predicted saving (mW)
======================================  =====  =====================
framer FIFO entries and pulse table     1,644  8.8
configuration and memory crossings,     679    5.3
pulse control, AHB slave
engine contexts, queue, input and       403    3.3
replica banks
locator and subtractor banks            1,204  0.4 to 1.0
total                                   3,930  17.8 to 18.4
======================================  =====  =====================

For banks that had no enable in 1.1 (the replica bins and the input
buffer's write data), the load share is the one that the gate activity
check measured on the new RTL.

The locator's and subtractor's banks save little, because their unit gates
already keep them stopped in 92% of the cycles.

The two changes overlap, since the bank gates' savings count leaf buffers
at the power of ``sg13g2_buf_16``. Of the 18.4 mW, about 10.8 mW is flop
power and 7.3 mW leaf power, which the smaller leaves halve. With both
changes in full, the prediction is about 8.3 mW for the tree, 12.9 mW for
the flops, 11.3 mW for the SRAMs and 4.8 mW for the logic, 37 mW in all. Every
term is an upper bound of the saving, so the measured figure will be
higher.

3.1 SRAM clock pins
-------------------

The first version of the change also moved the clock pins of the input
buffer's two ports and of the replica, with their capture registers, onto
three new gates, so that each pin shared a gate with its capture register.
The flow's first run on it (run flow-1.2-a) stopped in the clock stage::

   Error: cts.tcl, 180 clocks: no tap on the tree of u_engine.input_a_clock arrives before 2.685 ns

The stage hangs each SRAM clock pin on a tap of its own gate's tree that
arrives about 0.5 ns before the registers that drive and capture the
macro. A gate whose tree holds only the capture register and the pin has
no such tap: its own output already arrives after the target. The three
gates were taken out, and the pins and capture registers are on
``engine_clk`` again, as in 1.1. This gives up about 1.05 mW of the
prediction, and a macro draws no clock-pin power while its enables are
low, so the pins themselves lose nothing.

4 Flow timing against the sign-off
==================================

The flow read the routed block of release 1.0 at -0.066 ns, and the
sign-off at +0.233 ns, on the same extraction. The flow's scripts read the
kit's copy of the cell Liberty (revision 0.1.4), while the sign-off reads
the copy of the flow platform (revision 0.1.3), whose cells have 6 to 10%
less input capacitance and are 4 to 8% faster at the slow corner. The flow
now reads the platform's copy in every stage, synthesis included, so that
its repair works toward the sign-off's figures.

5 Cell counts of 1.0 and 1.1
============================

The sign-off counted 51,623 logic cells in the synthesis of 1.0 and 48,368
in that of 1.1, with the same script. The 1.1 RTL adds 42 flops and the
saturation count, so the drop is not in the logic. ABC's own report gives
the cause: its timing estimate of the mapped netlist reads a longest path
of 754,004 ps for 1.0 and 739,093 ps for 1.1, against the target of
7,300 ps, since the library's default wire-load model ("100k") weighs the
high-fanout nets. The buffering and sizing steps of the mapping script
(``buffer -c``, ``upsize -c``, ``dnsize -c``) therefore never reach the
target and stop at points that follow small changes of the netlist. The
cells that differ are upsized and split gates and buffers, listed below.

====================  ======  ======  ======
Cell                  1.0     1.1     Change
====================  ======  ======  ======
``sg13g2_nand2_2``     4,599   2,438  -2,161
``sg13g2_buf_8``      11,680   9,574  -2,106
``sg13g2_buf_4``       8,451   7,554    -897
``sg13g2_nand3_1``     2,018   1,170    -848
``sg13g2_inv_1``       3,959   3,566    -393
``sg13g2_inv_2``       1,217     884    -333
``sg13g2_a21oi_2``       641     348    -293
``sg13g2_nand2_1``     6,749   6,515    -234
``sg13g2_xnor2_1``     4,343   4,757    +414
``sg13g2_nor2_1``      4,738   5,044    +306
``sg13g2_nand2b_1``    1,094   1,371    +277
====================  ======  ======  ======

ABC reported 45,171 gates for 1.0 and 41,874 for 1.1. The 1.0 row of the
README's table is therefore not a figure of 1.1, and the count of 1.2 is
to be taken from its own run. Note that 1.2 also maps with the platform's
Liberty (section 4), whose cells differ in delay, so its count is not
comparable with either.

6 Second run on the 1.2 RTL
===========================

Run flow-1.2-b, on the final RTL and settings, placed the block with a
setup WNS of 0.207 ns before legalization (43,252 logic cells at the
floorplan, 46,064 in the synthesis with unit boundaries) and stitched the
eight chains at 868 flops on each of the seven ``clk`` chains and 415 on
the ``hclk`` chain. The floorplan check, the scan shift simulation of all
eight chains, the other own checks and the sign-off's early run passed on
the placed database. The clock stage hung every SRAM clock pin with a lead
of 0.47 to 0.58 ns at the slow corner, with ``sg13g2_buf_4`` as the sink
buffer. Before its timing repair the stage read::

   timing: cts before repair slow setup WNS -2.646 ns, TNS -1519.836 ns, hold WNS -0.325 ns, TNS -8.084 ns

against -0.885 ns and -163.8 ns in the 1.0 build. The stage's repair
ended at::

   timing: cts slow setup WNS -0.116 ns, TNS -25.807 ns, hold WNS 0.018 ns, TNS 0.000 ns
   timing: cts fast setup WNS 0.960 ns, TNS 0.000 ns, hold WNS 0.040 ns, TNS 0.000 ns

where the 1.0 build had +0.120 ns. The stage placed the registers' clock
edges at a mean of 3.33 ns after ``clk`` at the slow corner (spread
0.59 ns), against 2.03 ns in 1.1. The worst paths after the repair, read
on the stage's database with placement parasitics, were the reset and
crossing bounds and the unit gates' enables:

==============================================  ==================  ========
Endpoint                                        Check               Slack
==============================================  ==================  ========
``u_fabric_reset_sync.first_stage`` D           ``hresetn`` bound   -0.140
``u_pulse_control.held_config[68]`` RESET_B     ``rst_n`` bound     -0.079
``u_ahb_slave.threshold1[2]`` SCE               crossing bound      -0.07
``u_locator.u_clock_gate`` GATE                 gating              -0.062
``u_subtractor.u_clock_gate`` GATE              gating              +0.05
==============================================  ==================  ========

The input delays of ``rst_n`` and the AHB ports count from a register's
clock pin near the mean arrival, and their bounds of one compute period
leave out the clock latency, so every nanosecond of tree latency is taken
from the reset and crossing bounds. The unit gates' enables are launched
by registers clocked 2.5 ns after the gate's own clock pin. The latency
comes from the stacking of trees. The path to ``u_locator.bound0[3]``
passes the root tree (0.86 ns), the locator's gate (0.47 ns), the
locator's H-tree and five delay buffers (1.29 ns), the bound gate
(0.19 ns) and the bound's own tree (0.38 ns). The deepest branch, which
the tree builder balances every other branch to, is the engine's: 1,491
registers behind ``u_engine.u_clock_gate`` with an H-tree of eleven
stages over band A. The tree holds 1,875 buffers (642 ``sg13g2_buf_16``,
872 ``sg13g2_buf_8``, 361 ``sg13g2_buf_4``) and 181 delay buffers of
``sg13g2_buf_16``, against 1,383 clock cells in 1.1.

Global routing then read -0.503 ns before its repair and -0.144 ns
(TNS -4.594 ns) after it, with no overflow, hold +0.104 ns slow and
+0.050 ns fast, and a mean latency of 3.40 ns. Detailed routing ended with
no DRC marker and no antenna violation. The ECO stage read the routed
block on its extraction, repaired it and routed every net again::

   timing: eco before slow setup WNS -0.064 ns, TNS -0.064 ns, hold WNS -0.003 ns, TNS -0.003 ns
   timing: eco before fast setup WNS 1.018 ns, TNS 0.000 ns, hold WNS -0.085 ns, TNS -0.567 ns
   eco: 255 buffers for slew and capacitance
   eco: 1232 cells new, resized or moved; wires of 57089 nets cleared for routing
   timing: eco after slow setup WNS -0.221 ns, TNS -1.930 ns, hold WNS 0.149 ns, TNS 0.000 ns
   timing: eco after fast setup WNS 1.018 ns, TNS 0.000 ns, hold WNS 0.035 ns, TNS 0.000 ns
   eco: after 3 slew, capacitance and fanout violations

The full route moved the worst slack by 0.16 ns, onto the enable of
``u_subtractor.u_store_entry4_gate`` from ``m_axis_tready``. That path
passes a hold delay cell (``hold22651``, ``sg13g2_dlygate4sd3_1``,
0.807 ns at the slow corner), which the clock stage's hold repair put
behind the port's input buffer for registers clocked later than the
port's reference register, and ends on a ``sg13g2_nor4_1`` with a
0.92 ns edge. The three violations left are fanouts over 8: the tree
builder gave ``clkbuf_0_u_ahb_slave.register_clock`` 16 branches, and two
register outputs kept 10 and 9 loads. Neither round of repair touches a
clock net's fanout.

The sign-off's power check on this database (run power-1.2b,
``--only power,ir``) read 38.114 mW on the workload, against 63.607 mW in
release 1.1, and the static IR drop passed. The power table of section 9
splits it.

7 Bank gates fed from the root clock
====================================

Trial cts-trial-c fed the 72 bank gates of the framer, engine, locator and
subtractor from ``clk``, beside their unit's gate, with the unit's
``clock_enable`` and the bank's load as the enable, so that no gate
stands behind another. The bench, coverage, mutants, unit benches and the
gate activity check passed on that RTL, with the same six survivors. The
idea was to take one gate and one tree out of every banked register's
path. The tree builder instead padded each bank gate with up to 15 delay
buffers to the engine's branch, which did not change, and the root tree
grew from four to six stages to reach 80 more sinks:

=========================  ===========  =====================
Figure (slow corner)       flow-1.2-b   cts-trial-c
=========================  ===========  =====================
mean latency (ns)          3.33         3.70
spread (ns)                0.59         0.74
setup WNS after repair     -0.116       -0.366
setup TNS after repair     -25.8        -310.0
=========================  ===========  =====================

The RTL change was therefore not kept. The latency is set by the engine's
H-tree, and only a shorter tree behind ``u_engine.u_clock_gate`` (a
register cluster near its gate, or longer buffer spans, which in the 1.0
trials raised the spread) would shorten it.

8 Second ECO round
==================

A second round (``flow/eco_timing.tcl``) was added after the first: it
reads the first round's routing on its own extraction, repairs setup with
a margin of 0.25 ns and hold with 0.08 ns, and routes every net again.
Run on the database of flow-1.2-b (run flow-1.2-b-eco2, before the two
fixes below), it changed 14 cells and ended at::

   timing: eco timing after slow setup WNS -0.055 ns, TNS -0.055 ns, hold WNS 0.192 ns, TNS 0.000 ns
   timing: eco timing after fast setup WNS 1.021 ns, TNS 0.000 ns, hold WNS 0.091 ns, TNS 0.000 ns

The one endpoint left is the compute domain's synchronizer of
``hresetn``, under the crossing bound of one compute period. The port's
input delay of 5.5 ns counts from the fabric clock's reference register,
whose latency grew from 0.67 ns in 1.1 to 0.98 ns with the fabric's bank
gates, and the reset then passed three ``sg13g2_buf_16`` of its fanout
tree. The round now gives the synchronizer's D the first buffer behind the
port, 40 um away, which read +0.087 ns before the round's repair, and it
gives every driver over 8 loads a copy (a clock buffer, which takes half
the branches) or a buffer for the loads above seven. Both were tried on
the first round's database alone, without routing.

The whole sign-off was then run on the database of flow-1.2-b (run
check-1.2b, commit 149a870 with the database of 67ab7e3, five cores). It
passed 27 checks, power (38.1 mW) and the goals among them, and failed
four::

   FAIL  electrical   11 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_engine.u_input_buffer.u_macro/A_DOUT[5] 64.97 fF (at most 64)
         fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_ahb_slave.register_clock/X 16 (at most 8)
   FAIL  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.25291 ns (at least 0), m_axis_tready to u_subtractor.u_store_entry4_gate.u_gate/GATE; 17 of 13462 endpoints miss, by 2.429 ns in all
   FAIL  rtl          4 of 6 items passed
         fail registers: 537 of 6519 registers' next states differ from the RTL: u_engine.bank_write[0], ...
   FAIL  record       11 of 17 items passed

The record check compares with the figures of 1.1 and is renewed by the
release's run with ``--record``. The SRAM output drove a 210 um wire to
its first buffer, and the flow's timer read it under 64 fF; the second
round now buffers every SRAM output whose nearest load lies over 100 um
away (48 outputs on this database). The RTL check found no register of
the netlist for 251 registers of the RTL, among them the multiplier's
operand copies, the write-back pipeline's unit and write flags, the bank
write port, the replica write data and mask, and the locator's input
stage. The synthesized netlist holds no register of those names: Yosys
merged each with a register that loads the same value on the same clock,
and the bank gates put more registers on one clock than in 1.1. They are
listed under ``[[retimed]]`` in ``signoff/harlech_pcp.toml``, with which
the check passed on the same database (run rtl-test). What they feed then
rests on random cycles for 299 of 21,566 compare points, and 68 registers
behind them never changed in those cycles.

The flow and the sign-off read this database as given below (slow corner,
``func`` mode, same extraction rules).

==================================================  =========  =========
Endpoint                                            Flow (ns)  Sign-off
==================================================  =========  =========
``u_subtractor.u_store_entry4_gate`` GATE           -0.221     -0.253
``u_subtractor.u_store_entry1_gate`` GATE           -0.17      -0.202
``u_subtractor.m_axis_tdata[18]`` D                 -0.16      -0.194
``u_subtractor.m_axis_tdata[4]`` D                  -0.13      -0.164
``u_subtractor.m_axis_tdata[23]`` D                 -0.13      -0.160
``u_fabric_reset_sync.first_stage`` D               -0.055     -0.051
``u_reset_sync.first_stage`` D                      +1.85      +1.817
==================================================  =========  =========

The flow reads the compute clock's paths 30 to 35 ps better than the
sign-off, against 1 ps on the database of 1.0, and the crossing bound
4 ps worse. The cause was not traced. The flow's report gives five
endpoints a group, so the ten worst endpoints of the sign-off (17 miss)
were not all compared. The second round's margin of 0.25 ns covers the
gap.

``m_axis_tready`` reaches the subtractor's store gates and
``m_axis_tdata`` registers through a hold delay cell (``hold22651``,
``sg13g2_dlygate4sd3_1``) that the clock stage's hold repair put behind
the port's input buffer, for registers clocked later than the port's
reference register at the fast corner. It adds 0.807 ns at the slow
corner to every path from the port, which is the cause of the port's
loss of setup slack.

9 Power of the first routed database
====================================

The power table of release 1.1 was written again for run power-1.2b with
``scripts/power_table.py``. The classes against 1.1 and the prediction of
section 3 are given below.

==========  ===========  =================  ===============
Class       1.1 (mW)     Predicted (mW)     flow-1.2-b (mW)
==========  ===========  =================  ===============
clock       23.795       8.3                9.178
flops       23.719       12.9               12.952
SRAMs       11.266       11.3               11.264
logic       4.827        4.8                4.720
total       63.607       37                 38.114
==========  ===========  =================  ===============

The clock class holds 2,157 cells, 181 of them delay buffers, against
1,383 in 1.1. By unit, the framer fell from 14.09 to 3.20 mW, the engine
from 39.86 to 31.50 mW, the crossings, pulse control and AHB slave from
7.37 to 2.31 mW, and the locator and subtractor from 2.21 to 0.98 mW.

10 Release
==========

Release 1.2 was signed off on commit 3667675 (record "Release 1.2"): run
signoff-8 and run release-1.2 from one clean clone, both SIGNOFF PASS, at
38.146 mW. Run signoff-7's open net was routed by the flow's new round
for nets without a wire.

11 Not done
===========

* The clock tree's latency was not shortened. The gap between the
  flow's and the sign-off's timing was traced to the order in which the
  flow's stages read the constraints and the SPEF, which moves only input
  port paths (record "Release 1.2", section 5); the order was not changed.
* Downsizing of cells on paths with slack, and operand isolation, were
  not tried. At 38 mW against the goal of 50 mW they were not needed.
