.. ---------------------------------------------------------------------------
.. release-1.1.rst   Release run of the functional ECO
.. ---------------------------------------------------------------------------

===========
Release 1.1
===========

Release 1.1 of ``harlech_pcp`` is the ECO database of run eco1-9: the
routed database of release 1.0 with the saturation count of record word 0
and the new ``ID`` copied in (Harlech-PCP integration, section 8). A clean
clone of commit efd155c with an empty ``build`` folder ran ``make final``,
which rebuilt the 1.0 database exactly (its DEF and layout picture are the
same byte for byte as those of the release-1.0 build). The clone was then
moved to commit 85c3c84, whose changes touch only the ECO stage, its
configuration and records, so no 1.0 stage ran again, and ``make
signoff-1v0`` ran the project's own checks and the whole 1.0 sign-off (run
signoff-6): SIGNOFF PASS, 31 checks passed, with the figures of
release-1.0. While it ran, the clone was moved on to commit 595b22c, which
changes the ECO stage alone (its excerpt names that commit), and ``make
eco1-signoff`` built the ECO (run eco1-9).

The views of the ECO database are written by a second make with the ECO's
folder as its flow folder. In that make the ECO's own rules took the ECO
database for the 1.0 one and started the ECO stage on its own result,
which stopped at once (``eco1_cell_0 is in the database already``) after
rewriting the stamp of the ECO stage. Commit 29ae550 keeps those rules out
of the second make. The clone was moved to it, the stamp was written again
by the first make (``make build/eco1/eco1.stamp``, with the content of the
inputs that built eco1-9) and its time was set by hand to that of eco1-9's
database (``touch -r``), so the ECO stage did not run again: the eco1-9
database, its DEF and its extraction are those that the stage wrote at
commit 595b22c. ``make eco1-signoff`` then wrote the ECO's views and
picture, ran the own checks on the 1.1 copy and the ECO database, and the
whole ECO sign-off with ``--record`` (run eco1-signoff-1): SIGNOFF PASS,
31 checks passed, ``frozen`` and ``goals`` among them. The clone was then
moved to commit d0b2dba, which adds the recorded figures and this record,
and ``signoff run signoff/harlech_pcp_eco1.toml --release`` gave SIGNOFF
PASS with 32 checks passed (run release-1.1, section 6).

1 The ECO
=========

The ECO stage's own lines in the release clone are given below.

.. code-block:: text

   eco: 1129 cells added (42 flops), 504 dead cells and 0 of their diodes removed, 101 pins moved
   eco: the tree of net20618 is full, u_locator.release_pointer\[5\]$_DFFE_PN0P_ moves behind an isolation buffer
   eco: 448 1.0 nets feed new cells through 456 isolation buffers
   timing: eco1 before repair slow setup WNS -0.609 ns, TNS -17.636 ns, hold WNS 0.073 ns, TNS 0.000 ns
   timing: eco1 after repair round 2 slow setup WNS -0.040 ns, TNS -0.139 ns, hold WNS 0.073 ns, TNS 0.000 ns
   eco: 2753 nets touched, wires of 634 cleared for routing
   route: 0 DRC markers after detailed routing
   route: 0 nets break the antenna rules
   eco1: cells added 1620, removed 504, resized 0, moved 0
   timing: eco1 on the sign-off's extraction slow setup WNS -0.083 ns, TNS -0.676 ns, hold WNS 0.076 ns, TNS 0.000 ns
   eco1: 227 ECO endpoints, worst setup slack 0.110 ns at u_subtractor.m_axis_tdata\[21\]$_DFFE_PN0P_/D

The cells and nets that changed are given below against the goals of the
ECO configuration. Each bound is derived in the configuration from the
plan of the stage (1,129 cells copied, 504 dead cells, 505 database nets
read by the new cones). The first bound on rerouted nets, 3,280, left out
the neighbours that the detailed router rips up to fit new wires: the
sign-off counted 3,323 in eco1-8 against 2,729 touched nets, so the bound
now allows a fifth more than the touched-net estimate.

==================  =======  ==========================================
Figure              Bound    Measured (eco1-signoff-1)
==================  =======  ==========================================
cells added         1,951    1,615
cells removed       504      504
cells resized       0        0
cells moved         0        0
nets rerouted       3,930    3,348
==================  =======  ==========================================

The stage counts 1,620 added cells and the sign-off 1,615; the difference
equals the stage's 5 antenna diodes, which the sign-off's count appears to
leave out (not checked cell by cell). They are 1,087 gates and 42 flops of
the new cones, 16 feed buffers (reset and scan enable of the new flops),
456 isolation buffers (new loads of 448 1.0 nets), 14 repair buffers and 5
antenna diodes. Nets are rerouted because their pins changed: the nets of
every added cell, the 101 endpoints whose input moved to a new cone, the
1.0 nets that lost dead loads or gained a feed or isolation buffer, and
the neighbours that the router moved. No 1.0 cell moved or changed size,
and the ``[frozen]`` check held ports, pins, outline, placement and the
clock tree to the 1.0 database with the 504 removed cells and 42 new
flops as its only exceptions.

2 Timing against 1.0
====================

The timing before and after the ECO is given below. All figures are the
sign-off's, at 5% OCV on its own extraction.

============================  ===========  ================
Figure                        release-1.0  eco1-signoff-1
============================  ===========  ================
setup, ``func``, slow (ns)    +0.233       +0.225
setup, ``func``, typical      +0.975       +0.973
setup, ``func``, fast         +1.258       +1.257
hold, ``func``, fast (ns)     +0.059       +0.060
hold, ``func``, slow          +0.084       +0.087
hold, ``func``, typical       +0.107       +0.107
setup, ``shift``, slow (ns)   +25.027      +24.925
hold, ``shift``, fast         +0.059       +0.060
timed endpoints               29,149       29,402
placed cells                  66,500       67,616
registers                     6,448        6,490
wire length (m)               2.507        2.600
utilization (%)               72.9         73.6
power, workload run (mW)      63.3         63.6
static IR drop (%)            0.124        0.126
============================  ===========  ================

The correlation asked of the ECO's repair is given next: the flow's
constraints on the sign-off's extraction (``--only parasitics`` on the
routed ECO database, its own ``--out``), read by ``eco/eco1_final.tcl``,
against the sign-off's own figure.

========================================  ===============  ==========
Endpoints, slow corner                    Flow's reading   Sign-off
========================================  ===============  ==========
whole block, release 1.0 (route-10)       -0.066 ns        +0.233 ns
whole block, eco1-9                       -0.083 ns        +0.225 ns
the ECO's 227 endpoints, eco1-9           +0.110 ns        --
========================================  ===============  ==========

The flow's constraints read the whole block 0.31 ns worse than the
sign-off after the ECO, as they did on 1.0 (0.30 ns), and in both the
flow's worst paths are the 1.0 paths into ``u_locator.in_data``. The
sign-off reports the worst path of the block, so the ECO's own
endpoints read +0.225 ns or better there; their own worst figure was not
read from it. Before routing, the repair's estimate put every new path
above -0.040 ns.

3 Views
=======

``make eco1-views`` wrote the views of the ECO database and read them
back as the top will, with the 1.0 read-back and the two 1.1 additions.

The 1.0 read-back ran on the 1.1 views without a fault. Its lines on the
abstract, the GDS and the port timing are given below; the setup slack at
``m_axis_tready`` fell from 0.720 ns to 0.457 ns (the path was not
traced), and the other port figures moved by 0.052 ns or less.

.. code-block:: text

   lef         harlech_pcp.lef: CLASS BLOCK, SIZE 1557.600 x 1402.380 um, 181 signal pins, 2 supply pins
   slow func   setup at the inputs of clk: worst slack 0.457 ns at u_block/m_axis_tready
   slow func   setup at the outputs of clk: worst slack 2.809 ns at m_axis_tvalid
   slow func   setup at the inputs of hclk: worst slack 1.523 ns at u_block/hresetn
   slow func   setup at the outputs of hclk: worst slack 3.334 ns at hrdata[3]
   fast func   hold at the inputs of clk: worst slack 0.285 ns at u_block/scan_in[4]
   fast func   hold at the outputs of clk: worst slack 0.161 ns at m_axis_tdata[19]
   fast func   hold at the inputs of hclk: worst slack 0.169 ns at u_block/haddr[3]
   fast func   hold at the outputs of hclk: worst slack 0.190 ns at hrdata[29]
   gds         standard cell layouts merged: 54 masters, 137404 instances; every placed cell has front-end layers

The 1.1 read-back (``flow/views_check_release11.tcl``) gave the lines
below: the two gaps of 1.0 are closed, with arcs on ``scan_en`` and
``scan_mode`` in the timing models and antenna figures on every signal pin
of the abstract.

.. code-block:: text

   lef         harlech_pcp.antenna.lef: 181 signal pins, 181 with their antenna figure, 0 without
   lef         ANTENNAGATEAREA on 102 pins, 0.1092 to 2.9016 um2
   lef         ANTENNADIFFAREA on 78 pins, 0.7068 to 0.7068 um2
   lef           clk: ANTENNAGATEAREA 2.9016 LAYER Metal3
   lef           hclk: ANTENNAGATEAREA 1.4508 LAYER Metal2
   lef           haddr[0]: ANTENNAGATEAREA 0.2132 LAYER Metal2
   lef           scan_en: ANTENNAGATEAREA 0.2132 LAYER Metal2
   lef           scan_mode: ANTENNAGATEAREA 0.2132 LAYER Metal2
   lef           rst_n: ANTENNAGATEAREA 0.2132 LAYER Metal3
   lef           hrdata[0]: ANTENNADIFFAREA 0.7068 LAYER Metal3
   lef           scan_out[0]: ANTENNADIFFAREA 0.7068 LAYER Metal4
   lef           m_axis_tvalid: ANTENNADIFFAREA 0.7068 LAYER Metal4
   lef           htrans[0]: ANTENNAGATEAREA 0 LAYER Metal2
   lef         181 figures agree with the cells on each port's net in harlech_pcp.v within 0.0005 um2
   lef         check_antennas on a test top: 102 of 102 read inputs seen as gates, 78 of 78 outputs judged with their diffusion, 0 net violations
   slow        harlech_pcp.slow.func_shift.lib: library harlech_pcp_slow_1p08V_125C, 181 pins, the same names as the abstract
   slow        arcs of scan_en: hold against clk, hold against hclk, setup against clk, setup against hclk
   slow        arcs of scan_mode: hold against clk, hold against hclk, setup against clk, setup against hclk
   slow        arcs of rst_n: setup against clk, setup against hclk
   slow        shift mode, setup from scan_en to clk: worst slack 25.312 ns
   slow        shift mode, setup from scan_en to hclk: worst slack 25.772 ns
   slow        shift mode, setup from scan_mode to clk: worst slack 26.631 ns
   slow        shift mode, setup from scan_mode to hclk: worst slack 27.190 ns
   fast        harlech_pcp.fast.func_shift.lib: library harlech_pcp_fast_1p32V_m40C, 181 pins, the same names as the abstract
   fast        arcs of scan_en: hold against clk, hold against hclk, setup against clk, setup against hclk
   fast        arcs of scan_mode: hold against clk, hold against hclk, setup against clk, setup against hclk
   fast        arcs of rst_n: setup against clk, setup against hclk
   fast        shift mode, hold from scan_en to clk: worst slack 0.302 ns
   fast        shift mode, hold from scan_en to hclk: worst slack 0.566 ns
   fast        shift mode, hold from scan_mode to clk: worst slack 0.533 ns
   fast        shift mode, hold from scan_mode to hclk: worst slack 0.351 ns

4 Layout
========

The picture below is the GDS of eco1-9 with the supply stripes, the
SRAMs' Metal4 and the outline in grey and each added cell as a red square
(``eco/eco_image.py``). The engine's new flops sit just below the middle
SRAM row (their mean at 785, 609 um), the locator's and the subtractor's
with the record logic in the east of the north band (1,065, 879 um and
1,259, 960 um), and the feed and isolation buffers beside the 1.0 drivers
that they read, wherever those are.

.. image:: eco1_cells.png
   :width: 100%

5 Sign-off excerpt
==================

The excerpt of run eco1-signoff-1 is given below.

.. include:: eco1-signoff-1-excerpt.rst

6 Release run
=============

In the same clone, moved to commit d0b2dba (the recorded figures and this
record), ``signoff run signoff/harlech_pcp_eco1.toml --release`` gave
SIGNOFF PASS with 32 checks passed, ``record`` (the figures within 2% of
the recorded ones) and ``goals`` among them, and nothing open; ``levels``
and ``faults`` had nothing to judge. Its excerpt is given below.

.. include:: release-1.1-excerpt.rst

7 Not run or open
==================

The checks ``levels`` and ``faults`` had nothing to judge (no hardened
block inside, no planted fault listed), and ``record`` wrote the figures
in eco1-signoff-1 rather than comparing them. The kit's density deck was
not run on the 1.1 GDS; on 1.0 it found every metal layer under its
minimum density, and the ECO changes only cells and their wires. The
own checks ran in full on the 1.1 copy and the ECO database and passed:
butterfly latency, surface loop, four-state reset, FIFO fill, saturation
coincidences and scan shift through all eight chains at the lengths of
Harlech-PCP integration, section 8.1. The weaknesses that remain are
listed in the README.
