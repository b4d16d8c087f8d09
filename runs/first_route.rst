.. ---------------------------------------------------------------------------
.. first_route.rst   Clock tree and first global route
.. ---------------------------------------------------------------------------

=====================================
Run record: clock tree and routing
=====================================

1 Clock tree
============

The first tree builder run stopped on the dummy load cell when two corners
were loaded.

.. code-block:: text

   [ERROR CTS-0118] No phyiscal master cell found for dummy cell sg13g2_inv_4.

The stage now builds without dummy loads. ``report_clock_skew`` read 1.82
ns of skew on ``clk`` because it set the fast corner's earliest arrival
against the slow corner's latest, so the flow measures each corner's
register arrivals on its own (``flow/clock_arrivals.tcl``). The SRAM clock
pins are taken off the tree before it is built and hung on a leaf of the
register tree that feeds them, which gives them the lead given below.

.. code-block:: text

   clocks: u_engine.u_input_buffer.u_macro A_CLK,B_CLK on clknet_3_2_0_u_engine.engine_clk, lead 0.479 ns at the slow corner
   clocks: u_engine.u_work_bank1.u_macro A_CLK,B_CLK on clknet_2_2_1_u_engine.engine_clk, lead 0.599 ns at the slow corner
   clocks: u_subtractor.u_template.u_macro A_CLK on clknet_1_0_1_u_subtractor.subtractor_clock, lead 0.487 ns at the slow corner
   clocks: clk slow insertion 2.438 ns, register spread 0.455 ns
   timing: cts slow setup WNS 0.009 ns, TNS 0.000 ns, hold WNS 0.069 ns, TNS 0.000 ns
   timing: cts fast setup WNS 1.037 ns, TNS 0.000 ns, hold WNS 0.019 ns, TNS 0.000 ns

Before repair the tree stage read -1.859 ns of setup and -0.265 ns of hold.
Repair at both corners left both met.

2 Global route with signals up to Metal5
========================================

The first global route ran 50 extra iterations in 36 minutes and ended
with overflow.

.. code-block:: text

   Metal2          148472         88910           59.88%             1 /  2 / 404
   Metal3          259431        145402           56.05%             2 /  1 / 63
   Metal4          366796         60400           16.47%             1 /  3 / 2376
   Metal5          445964         57440           12.88%             2 /  1 / 41
   [WARNING GRT-0115] Global routing finished with congestion.

All 2,047 congestion markers were vertical, 1,907 of them with no capacity,
and they lay between y = 600 and 800 um, across the middle macro row. The
macros block Metal1 to Metal4, and Metal5 runs across the rows, so a net
with pins both north and south of the middle row can cross only in the
60 um channel or at the row ends. 422 nets do so, against about 325
upright tracks on Metal2 and Metal4 there. Detailed routing was not
started.

The fix lets signals use TopMetal1, which runs upright at a 3.28 um pitch
over the macros and which the specification allows for routing. A trial
global route then had no overflow in 44 s, with TopMetal1 7.9% used.

3 Global route with TopMetal1
=============================

On the earlier placement, setup then read -1.377 ns at the slow corner on
the locator's threshold products, whose launch clock leaf detoured round
the middle row and whose data nets of 0.13 to 0.15 pF were driven by
``buf_1``. Clocks may now use TopMetal1 too, and the stage repairs design
rules and timing on global-route parasitics with incremental routing.

On the current RTL, from synthesis, the stage reports the lines below.

.. code-block:: text

   Total          1351461        344319           25.48%             0 /  0 /  0
   route: antenna repair overflow 0
   timing: global_route slow setup WNS -0.128 ns, TNS -1.003 ns, hold WNS 0.100 ns, TNS 0.000 ns
   timing: global_route fast setup WNS 1.046 ns, TNS 0.000 ns, hold WNS 0.050 ns, TNS 0.000 ns

In the ``func`` mode the slow corner reads -0.120 ns (TNS -0.250 ns) on one
locator group, within 2% of the period, and hold is met at both corners.
Repair inserted 152 buffers and 71 hold buffers, and antenna repair 85
jumpers and 61 diodes. With no overflow and timing nearly met, detailed
routing was started.

4 Before and after
==================

The figures of the three global routes are given below.

===========================  ==========  ===============  ===========
Run                          Overflow    Slow setup WNS   Hold WNS
===========================  ==========  ===============  ===========
signals Metal2 to Metal5     2,884       not timed        not timed
TopMetal1, no repair         0           -1.377 ns        -0.157 ns
TopMetal1, repair            0           -0.128 ns        +0.050 ns
===========================  ==========  ===============  ===========

5 Detailed route
================

The first detailed route started from route-1 and stalled at 47 markers.
The router's own lines are given below.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 58.
   [INFO DRT-0195] Start 8th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 47.
   [INFO DRT-0195] Start 10th guides tiles iteration.

Each iteration took about five minutes on eight threads. A probe of the
markers found them to be shorts on Metal4 between signal wires and the
SRAM supply nets, across the input buffer, for example the lines below.

.. code-block:: text

   violation type: Short
       srcs: net:net16631 net:VSS
       bbox = (378.6200, 648.7550) - (378.8200, 689.3200) on Layer Metal4

The SRAMs' Metal4 supply pins lie in gaps between the obstruction strips of
their abstracts, and both routers took the gaps for free track. The fix
places a Metal4 routing obstruction over each macro before global
routing, which closes the gaps. Global route then repeated with no
overflow and the same timing (-0.128 ns setup and +0.100 ns hold at the
slow corner, +0.050 ns hold at the fast), and detailed routing was started
again. It fell faster but had not finished when this record was written.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 77.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0195] Start 15th guides tiles iteration.

The nine markers that remain have not been read, so there is no routed
database, GDS or extracted timing yet.
