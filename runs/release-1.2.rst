.. ---------------------------------------------------------------------------
.. release-1.2.rst   Release run of the power recovery build
.. ---------------------------------------------------------------------------

===========
Release 1.2
===========

Release 1.2 of ``harlech_pcp`` is a new base build of the function of
release 1.1 with 84 bank clock gates, a clock tree of smaller buffers and
two ECO rounds on the routed block. It draws 38.15 mW on the workload
run, against 63.61 mW for release 1.1 and the goal of 50.0 mW, with the
ports, pins, outline, function and ``ID`` of 1.1.

A clean clone of commit 3667675, with an empty ``build`` folder, ran
``make signoff THREADS=10 SIGNOFF_CORES=12 SIGNOFF_RUN=signoff-8``: the
flow from synthesis to the final database, the GDS, the views and their
read-back, the project's own checks and the whole sign-off (run
signoff-8). It gave SIGNOFF PASS with 31 checks passed, ``record`` among
them, compared with the figures of run signoff-7 in ``runs/signoff.csv``.
When the own checks had passed and signoff-8 had started, ``signoff run
signoff/harlech_pcp.toml --release -j 4 --out build/signoff/release-1.2``
ran beside it on the same build (run release-1.2) and gave SIGNOFF PASS
with 31 checks passed and nothing open. ``frozen``, ``levels`` and
``faults`` had nothing to judge. Nothing in ``build`` was touched by hand,
and the clone held no change to the commit's files (the logs of make and
of the release run were the only files added). Nothing is on the
pending list.

The flow repeated run signoff-7 (commit 1a27853, the same flow inputs
apart from the routing of nets left without a wire) line for line up to
the second ECO round's antenna repair, so the figures below equal those
of signoff-7 except where the one net that signoff-7 left open counts.

1 Flow
======

The flow's own lines are given below.

.. code-block:: text

   outline: 43288 logic cells of 675877 um2, 46437 ABC buffers left out
   scan: 8 chains stitched, 610 flops kept before the flop that they feed
   timing: cts slow setup WNS -0.116 ns, TNS -25.807 ns, hold WNS 0.018 ns, TNS 0.000 ns
   route: global route overflow 0
   timing: global_route slow setup WNS -0.144 ns, TNS -4.594 ns, hold WNS 0.104 ns, TNS 0.000 ns
   route: 0 DRC markers after detailed routing
   timing: eco after slow setup WNS -0.221 ns, TNS -1.930 ns, hold WNS 0.149 ns, TNS 0.000 ns
   eco: second round, 66 cells new, resized or moved; wires of 59263 nets cleared for routing
   route: 1 nets have no wire, routed again: fanout_net_223557
   route: fanout_net_223557 guided over 3 pins, trunk at x 424.80 um from y 1044.00 to 1209.60 um
   route: 0 DRC markers after detailed routing
   route: 0 nets break the antenna rules
   route: every signal net with more than one pin has a wire
   timing: eco timing after slow setup WNS 0.065 ns, TNS 0.000 ns, hold WNS 0.190 ns, TNS 0.000 ns
   timing: eco timing after fast setup WNS 1.071 ns, TNS 0.000 ns, hold WNS 0.089 ns, TNS 0.000 ns
   eco: timing after 0 slew, capacitance and fanout violations

The ECO lines time the flow's constraints, which leave ``scan_en`` and
``scan_mode`` free, so shift paths count at the functional periods. The
flow took 2 h 35 min on ten threads from the clean clone to the read-back
of the views, and the own checks and the two sign-off runs another 65
minutes.

The layout picture (``runs/layout-1.2.png``, written by
``flow/layout_image.py`` from the GDS of this build) shows the floorplan
of 1.0: three SRAM rows with their pin edges toward the two logic bands.

.. image:: layout-1.2.png
   :width: 60%

2 Power
=======

The sign-off's power on the workload run (typical corner, activity
without cell delays) is given below by class, against release 1.1 and the
prediction made before the RTL changed (run record "Run record: power
recovery toward release 1.2", section 3). The split by class comes from
``scripts/power_table.py`` (records "Power of release 1.1" and "Power of
release 1.2").

==========  ===========  ===============  =================
Class       1.1 (mW)     Predicted (mW)   Release 1.2 (mW)
==========  ===========  ===============  =================
clock       23.795       8.3              9.181
flops       23.719       12.9             12.954
SRAMs       11.266       11.3             11.253
logic       4.827        4.8              4.759
total       63.607       37               38.146
==========  ===========  ===============  =================

The clock tree came out 0.9 mW above the prediction, which scaled the
1.1 tree of 1,383 cells; the 1.2 tree holds 2,158 (section 3). The flops came out as predicted. The power by unit is given
below.

=======================  ===========  =================
Unit                     1.1 (mW)     Release 1.2 (mW)
=======================  ===========  =================
``u_framer``             14.087       3.195
``u_engine``             39.860       31.534
``u_locator``            1.208        0.562
``u_subtractor``         0.998        0.416
``u_pulse_control``      1.752        0.753
``u_config_cdc``         2.908        0.444
``u_memory_cdc``         1.344        0.487
``u_status_cdc``         0.199        0.356
``u_ahb_slave``          1.170        0.270
reset synchronizers      0.065        0.121
ports and no load        0.016        0.010
=======================  ===========  =================

The engine keeps most of its power: its work banks draw 11.2 mW, and its
unit gate is open in 94.7% of the workload's cycles. ``u_status_cdc`` and
the reset synchronizers rose by 0.16 and 0.06 mW; the cause was not
traced. Cells were not downsized on paths with slack, and no operand isolation
was added.

3 Clock tree
============

The tree of each database, traced from the clock ports by
``flow/clock_tree.tcl`` (``make clock-tree``), is given below with the
sign-off's clock figures. Latency is the mean arrival at the registers,
at the slow corner, and skew is the sign-off's spread of arrivals.

==================================  =====================  ======================
Figure                              Release 1.1            Release 1.2
==================================  =====================  ======================
clock cells on ``clk``              1,314                  2,050
of which delay buffers              20                     175
cells by master on ``clk``          1,297 ``buf_16``, 13   751 ``buf_16``, 842
                                    ``buf_4``, 4 gates     ``buf_8``, 374
                                                           ``buf_4``, 83 gates
levels on ``clk``                   11 to 19, mean 15.2    14 to 31, mean 19.9
clock cells on ``hclk``             69                     108
levels on ``hclk``                  4                      6 to 8
``clk`` latency, slow               2.03 ns                3.02 ns
``hclk`` latency, slow              0.58 ns                0.94 ns
skew                                0.34 ns                0.63 ns
port register skew, ``clk``, slow   0.174 ns               0.214 ns
worst clock pin slew, typical       102 ps                 114 ps
clock power                         23.80 mW               9.18 mW
==================================  =====================  ======================

The clock power fell by 61% and the tree grew by half. The latency is set
by the engine's gate: 1,494 registers behind ``u_engine.u_clock_gate``
with an H-tree of eleven stages, to which the tree builder balances every
other branch, through 175 delay buffers. Every bank gate adds one gate
and its own small tree below its unit's gate, which is why the levels
rose. The latency was not shortened (run record "Run record: power
recovery toward release 1.2", section 7, gives the trial that failed).
The worst hold slack rose from +0.060 to +0.089 ns at the fast corner.

4 Timing against release 1.1
============================

The sign-off's worst slacks are given below (``func`` mode; in ``shift``
mode, setup is +24.88 ns slow and hold +0.089 ns fast).

=============  ===================  ===================
Corner         1.1 setup / hold     1.2 setup / hold
=============  ===================  ===================
slow           +0.225 / +0.087 ns   +0.149 / +0.190 ns
typical        +0.973 / +0.107 ns   +0.760 / +0.147 ns
fast           +1.257 / +0.060 ns   +1.108 / +0.089 ns
=============  ===================  ===================

The worst setup path of 1.2 is the crossing bound of ``hresetn`` into
``u_fabric_reset_sync.first_stage``, whose input delay counts from the
fabric clock's mean arrival, which grew from 0.58 to 0.94 ns. The worst
compute paths, the unit gates' enables of the subtractor and locator,
have +0.336 and +0.388 ns. IR drop is 0.127% (1.5 mV), DRC has no marker,
LVS matches and no net breaks the antenna rules.

The sign-off counts 43,270 logic cells in the 1.2 synthesis, against
48,368 in 1.1, buffers and ties aside. The cells that fell most are the
load-enable logic of registers: 453 ``sg13g2_mux2_1``, 1,343
``sg13g2_nor2_1``, 1,193 ``sg13g2_o21ai_1``, 950 ``sg13g2_a21oi_1`` and
638 ``sg13g2_nand2_2`` fewer, with 84 more ``sg13g2_slgcp_1``. A register
behind its own bank gate loads on every gated edge, so the hold path of
its enable leaves the netlist, and 3,930 registers sit behind bank gates.
The synthesis also maps with the platform's Liberty since 1.2, whose
faster cells move ABC's sizing; that share was not split out.

5 Correlation
=============

The flow's timer was compared with the sign-off's on the final database
(``make correlation``), on the slow corner's SPEF of the views, which is
the same byte for byte as the sign-off's own extraction, in the ``func``
mode. The table below gives the sign-off's ten worst setup endpoints.

.. include:: release-1.2-correlation.rst

The two timers agree to 0.1 ps on every compute path. The one difference
is on the input port: the port budgets count from a reference register
at the mean clock arrival (the sign-off's ``at_mean_arrival``), which is
chosen when the constraints are read. The flow's stages read the
constraints before the SPEF, so the register is chosen on other
parasitics, and the ``hresetn`` bound reads 22 ps better in the flow.
Read after the SPEF, as the sign-off reads them, the flow gives the
sign-off's +0.1488 ns. Part of the gaps of 0.31 ns that 1.0 and 1.1
recorded came from the kit's Liberty revision that the flow read then
(run record "Run record: power recovery toward release 1.2", section 4),
and the flow now reads the sign-off's. The 30 to 35 ps of flow-1.2-b were
on paths from ``m_axis_tready``, an input port, which fits the cause
above; that database was not read again. The ECO rounds repair on an
extraction equal to the sign-off's, so their repair works toward the
sign-off's figures on every register path. The flow's stages still read
the constraints before the SPEF, so their input port paths carry the
difference; that order was not changed in release 1.2.

6 Own checks and views
======================

The own checks ran on the final database and passed: butterfly latency
(9 cycles at most, bound 10), surface loop (11 cycles, bound 13),
four-state reset (no X or Z on the six control outputs), scan shift
through all eight chains (868 flops on each of chains 0 to 6, 415 on
chain 7), FIFO fill (peak 25 of 32, no sample lost), saturation (12
pulses) and gate activity (88 gates, no gated edge without a load and
no load without an edge).

The views were written one corner a session and read back as the top
reads them. The lines that changed from 1.1 are given below.

.. code-block:: text

   slow func   clock clk latency 2.289 to 3.284 ns to the registers of the block, of which 2.214 to 3.202 ns inside it
   slow func   clock hclk latency 0.852 to 1.000 ns to the registers of the block, of which 0.815 to 0.959 ns inside it
   slow func   setup at the inputs of clk: worst slack 0.830 ns at u_block/m_axis_tready
   slow func   clock clk to output through the model: latest 4.719 ns at scan_out[6], earliest 3.355 ns at m_axis_tdata[8]
   fast func   clock clk latency 0.986 to 1.458 ns to the registers of the block, of which 0.958 to 1.427 ns inside it
   fast func   clock clk to output through the model: latest 2.018 ns at scan_out[6], earliest 1.442 ns at m_axis_tdata[8]
   lef         harlech_pcp.antenna.lef: 181 signal pins, 181 with their antenna figure, 0 without
   gds         183 pin labels on the top cell for 183 LEF pins; each LEF pin has its label on its own shape and layer

The pins of the routed block equal the list written from the 1.1
database (``rebuilt``).

7 Sign-off excerpts
===================

The excerpt of run signoff-8 is given below.

.. include:: signoff-8-excerpt.rst

The excerpt of run release-1.2 is given below.

.. include:: release-1.2-excerpt.rst

8 Not run or open
=================

* The release run ran beside signoff-8 on the same build, not after it.
  It started once the flow and the own checks had ended, so it judged
  the same files.
* The sign-off's mutant check still counts six survivors on the locked
  bench (86.7% and 90%, bars 85% and 70%). The four of 1.2 fail the
  directed top-level scenes of ``tests/unit/scenes``, which were added
  after commit 3667675 (Harlech-PCP verification, section 3).
* The RTL comparison rests on random cycles for 298 of 21,566 compare
  points behind the ``[[retimed]]`` registers.
* The tree's latency was not shortened, no cell was downsized on paths
  with slack, no operand isolation was added, and the flow's stages still
  read the constraints before the SPEF (section 5).
* The kit's density deck and extra rules were not run by the sign-off
  ("density was not checked"); the block holds no metal fill.
