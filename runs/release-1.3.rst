.. ---------------------------------------------------------------------------
.. release-1.3.rst   Release run of the framer mends
.. ---------------------------------------------------------------------------

===========
Release 1.3
===========

Release 1.3 of ``harlech_pcp`` is release 1.2 with two defects of the
framer mended. The ports, pins, outline, register map and ``ID``
(0x5043_5002) are those of 1.2. Both defects are present in releases 1.0,
1.1 and 1.2, in both ``BUTTERFLIES`` builds.

A clean clone of commit 6e0c8b3, with an empty ``build`` folder, ran
``make signoff THREADS=10 SIGNOFF_CORES=12 SIGNOFF_RUN=signoff-9
SIGNOFF_ARGS=--record``: the flow from synthesis to the final database,
the GDS, the views and their read-back, the project's own checks and the
whole sign-off (run signoff-9), which gave SIGNOFF PASS with 30 checks
passed and wrote its figures to ``runs/signoff.csv``. The csv was
committed (0b91633), the clone was moved to that commit, and ``signoff run
signoff/harlech_pcp.toml --release -j 12 --out build/signoff/release-1.3``
judged the same build (run release-1.3). It gave SIGNOFF PASS with 31
checks passed, ``record`` among them, and nothing open; ``frozen``,
``levels`` and ``faults`` had nothing to judge. No RTL, flow script,
constraint, limit, bench or case changed between 6e0c8b3 and 0b91633;
those commits add the scenes and the lockstep bench of ``make ci``,
documents, records, ``make release-1.2`` and the files of the 1.1 ECO.
``make units`` ran in the clone while the own checks ran, which added the
unit table under ``build/flow/reports``; nothing else in ``build`` was
touched by hand.

1 Defects and mends
===================

**A one-sample pulse ended by the next first sample stopped the framer.**
A first sample that ends an open pulse marks the close on the FIFO's
newest entry. The RTL did so only with two or more entries stored, and
otherwise set ``close_pending``, which the read side spends on the pulse
that its output side has open. When the ended pulse was one sample whose
only entry still waited in the FIFO (forward stage 0 held port A of the
input buffer), ``close_pending`` closed the previous pulse's last block
instead. The one-sample pulse was then opened and never closed, the next
first sample met it at the FIFO's head, and ``s_axis_tready`` stayed low
until a compute reset. The same happened when the ending beat found no
pending set (``MISSED``), and when two closes met in ``close_pending``.
The close now marks the newest entry whenever one is stored, and goes to
``close_pending`` only with no entry left or with the one entry leaving
in the same cycle. The mark does not depend on the pop, so the pop stays
off the entry gates' enables, and an entry that leaves as it is marked is
free and rewritten whole by its next push.

**A committed HOLD_OFF with a full pulse table left s_axis_tready high.**
``s_axis_tready`` is a register behind the framer's idle gate, and the
gate's enable held no term for ``hold_off``. With the framer idle and all
four table entries in use, a commit of ``HOLD_OFF`` did not lower it
until a beat opened the gate, so the next pulse's first sample found the
table full and the pulse was dropped whole with ``STATUS.OVERFLOW``. The
enable now holds ``hold_off & ~table_free``. With the gate closed the FIFO
is empty, so this is the only way in which ``ready``'s next value can
differ from 1.

**Other registers behind gates.** Every register behind an idle gate or
a bank gate was read for a next value that depends on a signal that can
change while its gate is closed, and none other was found. The idle gate
lockstep bench (``tests/unit/gates``, Harlech-PCP verification, section
2.2) compares the top with and without its four idle gates under random
traffic. On the RTL of release 1.2 all six of its runs fail on
``s_axis_tready`` (first at ``clk`` cycle 122,953), with only the
``hold_off`` term added they pass, and on 6e0c8b3 they pass.

The tests are given below. Each fails on the RTL of release 1.2 and
passes on 6e0c8b3.

=======================  ===============================================
Test                     Result on the RTL of release 1.2
=======================  ===============================================
``one_sample_close``     the framer's assertion that every pulse is
                         closed before the next first sample leaves the
                         FIFO; with assertions off, the cycle limit
                         with 390 of 1,356 words out
``one_sample_missed``    the same assertion; 390 of 701 words out
``one_sample_sweep``     fails at 16 of 27 positions with one butterfly
                         and 9 of 27 with two, exactly where the
                         one-sample pulse's entry is alone in the FIFO
``hold_off_full``        ``s_axis_tready`` high in 200 of 200 cycles
                         after the commit, ``STATUS`` 0x3 (``OVERFLOW``)
gates lockstep, 6 runs   ``s_axis_tready`` differs between the gated and
                         the open copy in every run
=======================  ===============================================

On 6e0c8b3 the locked bench passes 15 of 15 runs, coverage is 98.6% of
lines and 98.6% of branches, and the mutant check catches 26 of 30
(86.7%) and 18 of 20 in control logic (90%), the same six survivors as
1.2. The four that the scenes catch still fail them on copies of the 1.3
RTL.

2 Flow
======

The flow's own lines are given below.

.. code-block:: text

   outline: 44161 logic cells of 684321 um2, 47327 ABC buffers left out
   scan: 8 chains stitched, 610 flops kept before the flop that they feed
   timing: cts slow setup WNS -0.047 ns, TNS -0.156 ns, hold WNS 0.089 ns, TNS 0.000 ns
   route: global route overflow 0
   timing: global_route slow setup WNS -0.034 ns, TNS -0.053 ns, hold WNS 0.116 ns, TNS 0.000 ns
   route: 0 DRC markers after detailed routing
   timing: eco after slow setup WNS -0.416 ns, TNS -2.830 ns, hold WNS 0.170 ns, TNS 0.000 ns
   eco: second round, 118 cells new, resized or moved; wires of 59804 nets cleared for routing
   route: 1 nets have no wire, routed again: fanout_net_022755
   route: fanout_net_022755 guided over 3 pins, trunk at x 972.00 um from y 842.40 to 878.40 um
   route: 0 DRC markers after detailed routing
   route: 0 nets break the antenna rules
   route: every signal net with more than one pin has a wire
   timing: eco timing after slow setup WNS 0.099 ns, TNS 0.000 ns, hold WNS 0.184 ns, TNS 0.000 ns
   timing: eco timing after fast setup WNS 1.129 ns, TNS 0.000 ns, hold WNS 0.079 ns, TNS 0.000 ns
   eco: timing after 0 slew, capacitance and fanout violations
   timing: final func slow setup WNS 0.211 ns, TNS 0.000 ns, hold WNS 0.184 ns, TNS 0.000 ns

The ECO lines time the flow's constraints, which leave ``scan_en`` and
``scan_mode`` free, so shift paths count at the functional periods. As in
1.2, the second ECO round's repair left one net without a wire, and the
routing stage routed it again. The flow took 48 minutes on ten threads
from the clean clone to the read-back of the views, the own checks 6
minutes and the sign-off 15 minutes. The release run took 6 minutes on
twelve cores.

The layout picture (``runs/layout-1.3.png``, written by
``flow/layout_image.py`` from the GDS of this build) shows the floorplan
of 1.0.

.. image:: layout-1.3.png
   :width: 60%

``make release-1.2``, which now rebuilds release 1.2 from commit 3667675
in ``build/release-1.2``, was run once to ``final`` on ten threads (run
rebuild-1.2, from commit 1f95776). Its flow lines equal those of run
release-1.2, from the synthesis's 43,288 logic cells to the second ECO
round's +0.065 ns; its sign-off was not run again.

3 Results against release 1.2
=============================

The sign-off's figures of run signoff-9 are given below against run
release-1.2 (``func`` mode; in ``shift`` mode, setup is +24.97 ns slow
and hold +0.060 ns fast).

================================  ===================  ===================
Figure                            Release 1.2          Release 1.3
================================  ===================  ===================
setup, slow / typical / fast      +0.149 / +0.760 /    +0.189 / +0.780 /
                                  +1.108 ns            +1.123 ns
hold, fast / typical / slow       +0.089 / +0.147 /    +0.060 / +0.116 /
                                  +0.190 ns            +0.184 ns
power on the workload             38.146 mW            37.850 mW
logic cells (sign-off count)      43,270               44,149
wire                              2.42 m               2.41 m
static IR drop, VDD / VSS         0.127%               0.092% / 0.078%
``clk`` cells, delay buffers      2,050, 175           1,976, 151
``clk`` levels                    14 to 31             12 to 30
``clk`` latency, slow (views)     2.289 to 3.284 ns    2.314 to 3.202 ns
``clk`` to output, slow model     3.355 to 4.719 ns    3.458 to 4.611 ns
scan chains on ``clk``            868 on each of 0     868 on 0 to 4, 869
                                  to 6                 on 5, 867 on 6
================================  ===================  ===================

The worst setup path is again the crossing bound of ``hresetn`` into
``u_fabric_reset_sync.first_stage``. The worst hold path is now the input
port ``s_axis_tdata[21]`` into ``u_framer.sample_data[21]`` at the fast
corner. DRC has no marker, LVS matches, no net breaks the antenna rules,
and the pins of the routed block equal the committed list
(``rebuilt``).

The flat synthesis maps 873 more logic cells than 1.2 (44,161 against
43,288 in the flow's count), and the sign-off counts 879 more. The RTL
change adds a few gates to the framer: synthesized unit by unit, the
framer grows by 40 cells, and the unchanged engine, locator and
subtractor move by 10 to 41 cells in the same unit synthesis. The rest is
ABC's mapping of the flat netlist, which moves with any change; it was
not traced further. The 1.2 synthesis was repeated from commit 3667675
and gave its own count again (43,288), so the tools did not change.

4 Own checks and views
======================

The own checks ran on the final database and passed: butterfly latency
(9 cycles at most, bound 10), surface loop (11 cycles, bound 13),
four-state reset (no X or Z on the six control outputs), scan shift
through all eight chains (868, 868, 868, 868, 868, 869 and 867 flops on
the ``clk`` chains, 415 on chain 7), FIFO fill (peak 25 of 32, no sample
lost), saturation (12 pulses) and gate activity (88 gates). The views were
written one corner a session and read back. The lines that changed from
1.2 are given below.

.. code-block:: text

   slow func   clock clk latency 2.314 to 3.202 ns to the registers of the block, of which 2.233 to 3.113 ns inside it
   slow func   clock hclk latency 0.863 to 0.930 ns to the registers of the block, of which 0.824 to 0.886 ns inside it
   slow func   setup at the inputs of clk: worst slack 0.730 ns at u_block/m_axis_tready
   slow func   clock clk to output through the model: latest 4.611 ns at scan_out[6], earliest 3.458 ns at m_axis_tdata[24]
   fast func   clock clk latency 0.983 to 1.408 ns to the registers of the block, of which 0.953 to 1.376 ns inside it
   fast func   clock clk to output through the model: latest 1.971 ns at scan_out[6], earliest 1.464 ns at m_axis_tdata[24]

5 Sign-off excerpts
===================

The excerpt of run signoff-9 is given below. Its "with changes" is the
``runs/signoff.csv`` that ``--record`` wrote in the clone.

.. include:: signoff-9-excerpt.rst

The excerpt of run release-1.3 is given below.

.. include:: release-1.3-excerpt.rst

6 Not run or open
=================

* ``make signoff`` and the release run ran at two commits, 6e0c8b3 and
  0b91633, which differ in no input of the flow or of the sign-off other
  than ``runs/signoff.csv``.
* The tests of the one-sample close meet the FIFO's states at fixed
  waits, tuned on today's engine timing; the sweep's check of all four
  states fails the scene if a timing change loses one.
* The lockstep bench reaches neither the locator's ``multiply_busy`` nor
  the subtractor's ``record_due`` as the only open term of its gate, and
  it compares the bank gates only through the idle gates around them.
* The RTL comparison rests on random cycles for 293 of 21,566 compare
  points behind the ``[[retimed]]`` registers.
* The sign-off's mutant check counts six survivors on the locked bench,
  as in 1.2.
* The kit's density deck and extra rules were not run by the sign-off
  ("density was not checked"); the block holds no metal fill.
