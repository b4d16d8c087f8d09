.. ---------------------------------------------------------------------------
.. flow-analysis.rst   Clock latency, timing correlation and power recovery
.. ---------------------------------------------------------------------------

==============================================================
Run record: clock latency, correlation and power recovery
==============================================================

harlech_pcp's release 1.0 databases were timed again, and the tree stage
was run again on their placed database. Every figure is at the slow
corner unless stated. The record uses the sign-off's extraction of the
routed block, which is byte for byte the flow's own (the ECO stage's slow
extraction and the sign-off's ``slow_1p08V_125C.spef`` differ only in their date line).

1 Timing correlation
====================

1.1 Cause
---------

The flow read the routed block 0.30 ns worse than the sign-off because the
two time with different standard-cell Liberty. The flow reads the kit's copy
(``libs.ref/sg13g2_stdcell/lib``, revision 0.1.4). The sign-off reads the
platform's copy (``$FLOW_HOME/platforms/ihp-sg13g2/lib``, revision 0.1.3).
Both read the same SRAM views. The kit's revision has 6 to 10% more load
on short nets, since its pin capacitances are larger, and 4 to 8% slower
logic gates. On the worst path the launch clock is 0.027 ns later, the
data path 0.272 ns longer and the capture clock 0.029 ns earlier, and the
reconvergence credit is 0.030 ns larger. Together they make the 0.299 ns.

.. code-block:: text

   u_locator.to_window[0]/Q   sdfrbpq_1   0.4667 ns (kit)   0.4558 ns (platform)
   _201898_/Y                 nor2_2      0.1556            0.1459
   _201922_/Y                 nor2_2      0.1874            0.1725
   capture clock network                  1.864             1.893

1.2 One factor at a time
------------------------

Each row below is one session on ``final.odb``, with the slow-corner setup
slack of the worst endpoint. The flow's constraints differ from the
sign-off's func constraints in leaving the scan controls free and in a 1.0 ns
transition limit.

.. list-table::
   :header-rows: 1

   * - Session
     - Liberty
     - Corners loaded
     - Constraints
     - Parasitics
     - Worst setup (ns)
   * - A, the flow's report
     - kit
     - slow, fast
     - func
     - flow extraction
     - -0.066
   * - B
     - kit
     - slow
     - func
     - flow extraction
     - -0.066
   * - E, the ECO's view
     - kit
     - slow, fast
     - flow
     - flow extraction
     - -0.066
   * - C
     - platform
     - slow, fast
     - func
     - flow extraction
     - +0.233
   * - F, the ECO's view after the change
     - platform
     - slow, fast
     - flow
     - flow extraction
     - +0.233
   * - D, the sign-off's set-up
     - platform
     - slow
     - func
     - sign-off extraction
     - +0.233
   * - sign-off report
     - platform
     - slow
     - func
     - sign-off extraction
     - +0.233

The number of corners, the constraints, the derates, the uncertainty, the
clock propagation, the order of reading and the extraction move the worst
slack by under 1 ps. The Liberty moves it by 0.299 ns. Hold follows the same
way: the kit's Liberty gives 0.053 ns at the fast corner, the platform's
0.059 ns, as does the sign-off.

1.3 Endpoints
-------------

The flow's ten worst endpoints are the sign-off's ten worst, in nearly the
same order. The table gives the slack before the change (session A) and
after it (session F), against the sign-off.

.. list-table::
   :header-rows: 1

   * - Endpoint (D pin)
     - Sign-off (ns)
     - Flow before (ns)
     - Flow after (ns)
   * - u_locator.in_data[28]
     - 0.233
     - -0.066
     - 0.233
   * - u_locator.in_data[19]
     - 0.253
     - -0.052
     - 0.253
   * - u_locator.in_data[20]
     - 0.259
     - -0.040
     - 0.259
   * - u_locator.in_data[18]
     - 0.264
     - -0.040
     - 0.264
   * - u_locator.in_data[25]
     - 0.265
     - -0.034
     - 0.264
   * - u_locator.in_data[17]
     - 0.265
     - -0.040
     - 0.265
   * - u_locator.in_data[16]
     - 0.267
     - -0.037
     - 0.267
   * - u_locator.in_data[30]
     - 0.271
     - -0.034
     - 0.271
   * - u_locator.in_data[31]
     - 0.277
     - -0.028
     - 0.277
   * - u_locator.in_data[21]
     - 0.281
     - -0.019
     - 0.281

1.4 Change
----------

``flow/settings.tcl`` names the platform's directory as ``cell_lib_dir`` and
takes ``cell_lib`` from it. ``flow/setup.tcl`` reads each corner's cell
Liberty from there, and so do the view checks (``views_check.tcl``,
``views_check_scan.tcl``). Synthesis reads ``cell_lib`` too, so the next
netlist is mapped on the sign-off's tables. No flow-only margin is needed,
and the ECO stage can keep its own extraction.

2 Clock tree latency
====================

2.1 Release 1.0 tree
--------------------

The tree stage takes the seven SRAM clock pins off, and builds one tree for
the four clock gates on ``clk``, one for the 380 free registers, and one
for each gate's output net. Every tree buffer is an sg13g2_buf_16 (1,346,
and 20 delay buffers). Each stage costs 0.11 to 0.14 ns, and the wire that
it drives adds at most about 0.02 ns, even at 400 um. The latency is
therefore the number of stages. Each gated unit has its registers spread
over most of the die, so each gate's own H-tree spans up to 1.3 x 1.0 mm,
and with a buffer every 100 um along its branches (``clock_buffer_span``)
the engine's tree has 11 to 12 stages and the locator's 10 to 11, a third
of them with a fanout of 1. The latest register of the locator's gate, on
the sign-off's extraction:

.. code-block:: text

    0 port           clk                                0.000
    1 sg13g2_buf_16  clkbuf_0_clk                       0.265
    2 sg13g2_buf_16  delaybuf_6_clk                     0.374
    3 sg13g2_buf_16  clkbuf_1_1_0_clk                   0.484
    4 sg13g2_slgcp_1 u_locator.u_clock_gate.u_gate      0.702
    5 sg13g2_buf_16  clkbuf_0_gate_buffer_clock         0.862
    6 sg13g2_buf_16  clkbuf_1_0_0_gate_buffer_clock     0.979   fanout 1
    7 sg13g2_buf_16  clkbuf_1_0_1_gate_buffer_clock     1.099   fanout 1
    8 sg13g2_buf_16  clkbuf_1_0_2_gate_buffer_clock     1.215
    9 sg13g2_buf_16  clkbuf_2_0_0_gate_buffer_clock     1.328   fanout 1
   10 sg13g2_buf_16  clkbuf_2_0_1_gate_buffer_clock     1.448
   11 sg13g2_buf_16  clkbuf_3_0_0_gate_buffer_clock     1.561   fanout 1
   12 sg13g2_buf_16  clkbuf_3_0_1_gate_buffer_clock     1.681
   13 sg13g2_buf_16  clkbuf_4_1_0_gate_buffer_clock     1.799
   14 sg13g2_buf_16  clkbuf_5_2_0_gate_buffer_clock     1.940
   15 sg13g2_buf_16  clkbuf_leaf_150_gate_buffer_clock  2.151

The gates sit 0.63 to 1.05 ns from the port, behind up to three delay
buffers that match the gated trees to each other. The free registers sit
behind a chain of 13 delay buffers (1.47 ns) and arrive last, at 2.22 to
2.32 ns, against 1.96 to 2.28 ns behind the gates. Within one gate the
earliest and latest registers differ by one stage (0.17 to 0.30 ns). That
spread, and not the gate against the free branch alone, is what the hold
repair pays for. The final database holds 861 hold buffers, and a rough
count from its DEF finds 527 scan data inputs (SCD) among their loads, on
shift paths that have no logic to absorb skew.

2.2 Trials
----------

Each trial ran ``flow/cts.tcl`` on a copy of release 1.0's
``detail_place.odb``, with the platform's Liberty and two threads, so the
first row is the reference for the others. Arrivals are late, on placement
parasitics, over the 6,033 registers on ``clk``. Clock power is
``report_power`` at the slow corner with the tool's default activity, for
comparison only. The buffers are those that the tree builder reports as
created.

.. list-table::
   :header-rows: 1

   * - Trial
     - Buffer span (um)
     - Leaf buffer
     - Buffers, delay buffers
     - Stages behind a gate
     - Mean latency (ns)
     - Spread (ns)
     - Hold buffers
     - Setup WNS (ns)
     - Clock power (mW)
   * - before
     - 100
     - buf_16
     - 1,471, 20
     - 7 to 12
     - 2.298
     - 0.394
     - 222
     - 0.169
     - 32.6
   * - N3
     - 200
     - buf_16
     - 1,343, 14
     - 5 to 8
     - 2.003
     - 0.509
     - 299
     - 0.156
     - not measured
   * - N1
     - 300
     - buf_16
     - 1,305, 11
     - 4 to 6
     - 1.851
     - 0.635
     - 358
     - 0.157
     - 29.2
   * - N2
     - 300
     - buf_8
     - 1,305, 11
     - 4 to 6
     - 1.841
     - 0.605
     - 374
     - 0.176
     - 20.9

A longer buffer span shortens the latency by 0.30 ns (200 um) to 0.45 ns
(300 um), but the tree builder then leaves long stubs under few buffers:
in N1 the engine's first buffer drives 1.3 mm of net and one leaf lies
600 um from its parent, which spreads the engine's registers over 0.39 ns.
Spread and hold buffers rise with the span, so none of the trials balances
gated and free branches better than the reference. Leaf buffers of
sg13g2_buf_8 took 28% of the clock power at the same latency and spread.

The SRAM lead held in N3 (0.43 to 0.57 ns, reference 0.46 to 0.58 ns). In N1
and N2 the template SRAM was hung on the clock net of another SRAM and kept
0.08 ns. The tap search in ``flow/cts.tcl`` followed SRAM clock buffers as
if they were tree buffers; it now skips them, and N3 ran with that fix.

2.3 Change
----------

``flow/cts.tcl`` keeps its tree settings, since no trial improved skew and
hold together, and carries only the tap fix. For release 1.2, with a gate
on many more register banks, the following are proposed and not yet shown:
a span of 200 um with leaves of sg13g2_buf_8, and the gated nets' own
spread reduced by clustering each unit's registers near its gate at
placement, since a gate whose registers span the die needs a full H-tree.

3 Power recovery
================

The step is proposed for the ECO stage, on the block's own extraction,
after setup repair and before hold repair, so that hold is repaired on the
downsized cells and the full route that follows carries the new masters.
The trial below ran from a script outside the project, with the ECO's
setup margin of 0.10 ns, and the step is not part of the flow.

On ``final.odb``, with the platform's Liberty and the sign-off's extraction
at slow, fast and typical corners, the default activity gave 297 mW at the
typical corner (clock network 41.6 mW) and 242 mW at the slow corner, for a
cell area of 1,547,049 um2. These are estimates for comparison only: the
sign-off's activity gives 63.3 mW.

The first trial of ``repair_timing -recover_power 100`` on the routed
database crashed in the global router's callback on the first swapped
master (``grt::GlobalRouter::addDirtyNet``), since no global route was
loaded. The second trial opened the incremental global route first, as the
ECO stage does, and ran with the flow's constraints and a setup margin of
0.10 ns. It resized 1,476 instances, of which 1,307 ended on a smaller
master. The table compares the block before and after it, on the sign-off's
extraction (no new route).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Cell area (um2)
     - 1,547,049
     - 1,543,268
   * - Power at typical, default activity (mW)
     - 297
     - 296
   * - Combinational power at typical (mW)
     - 140
     - 138
   * - Power at slow, default activity (mW)
     - 242
     - 241
   * - Setup WNS, slow (ns)
     - 0.233
     - 0.117
   * - Setup WNS, fast (ns)
     - 1.262
     - 1.213
   * - Hold WNS, slow and fast (ns)
     - 0.084, 0.059
     - 0.084, 0.059

Most changes were sg13g2_buf_2 to buf_1 (464), nand2_2 to nand2_1 (358) and
buf_4 to a delay cell, dlygate4sd2_1 (150). The gain is 0.24% of area and
about 0.3% of power for 0.116 ns of the worst slack, since the repairs had
left few oversized cells off the critical paths. The step pays only where
the release's power goal binds, and the delay cells that it picks as small
buffers should be barred (``-sequence`` or ``set_dont_use``) if plain
buffers are wanted on data paths.

4 Not checked
=============

- The power recovery's slack was read without routing again; the ECO's
  full route moved the worst slack by up to 0.29 ns in route-6.
- No stage after the tree was run with any trial, so the trials' latency
  and skew are on placement parasitics, not extracted.
- N3's clock power, and a span of 200 um with sg13g2_buf_8 leaves, were not
  run.
- The Liberty change was timed on release 1.0's final database only. No
  synthesis or full build was run with it. The kit's newer revision reads
  slower; should it be the more accurate one, the sign-off is optimistic by
  up to 0.3 ns on this block.
- The power recovery step was not run inside the ECO stage.
- The hold buffers were counted by the pins that they drive only roughly,
  from the final DEF.
