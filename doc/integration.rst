.. ---------------------------------------------------------------------------
.. integration.rst   Harlech-PCP integration in the backend ASIC
.. ---------------------------------------------------------------------------

=================================
Harlech-PCP integration
=================================

1 Macro
=======

``harlech_pcp`` is a flat hard macro on IHP SG13G2, and the backend ASIC
places two instances of it, one for each receive polarization. Each
instance has its own clock, reset, supply and scan pins, so what is given
here holds for each instance alone.

Every figure names its source, a run or the specification. Figures named
route-10 come from the flow reports and hand-off views of the routed layout
of release 1.0, and figures named release-1.0 from the release run's
sign-off report (record "Release 1.0").

1.1 Outline and pins
--------------------

The outline was derived at RTL freeze and is fixed in the flow's settings,
so later RTL changes keep it (Harlech-PCP specification, sections 6.3 and
6.6). The outline and the abstract are given below.

=========================  ====================================  ===========
Item                       Value                                 Source
=========================  ====================================  ===========
outline                    1,557.60 x 1,402.38 um, rectangle     RTL freeze
outline area               2,184,347 um2                         RTL freeze
core inside the outline    1,537.44 x 1,379.70 um, inset         route-10
                           10.08 um east and west, 11.34 um
                           north and south
abstract                   CLASS BLOCK, origin at the lower      route-10
                           left corner, no SYMMETRY statement
=========================  ====================================  ===========

Every signal pin lies on the edge of its interface (Harlech-PCP interface,
section 1). The pins of the abstract are given below by side. Each is a
rectangle of 0.20 x 0.72 um that reaches 0.72 um into the outline, and the
pitch is two tracks of its layer. Positions are pin centres from the block
origin in R0, and every centre lies on the 0.42 um grid of Metal3 or the
0.48 um grid of Metal2 counted from that origin.

=====  =====================================  ====  ======  ========  ==================  =======
Side   Ports                                  Pins  Layer   Pitch     Span of centres     Source
=====  =====================================  ====  ======  ========  ==================  =======
west   ``s_axis_*``, ``pulse_strobe``,        39    Metal3  0.84 um   y 589.26 to 621.18  route-10
       ``clk``, ``rst_n``
east   ``m_axis_*``                           36    Metal3  0.84 um   y 778.26 to 807.66  route-10
north  AHB-Lite, ``hclk``, ``hresetn``        88    Metal2  0.96 um   x 299.04 to 382.56  route-10
south  ``scan_en``, ``scan_mode``,            18    Metal2  0.96 um   x 0.48 to 23.52     route-10
       ``scan_in``, ``scan_out``                            (one gap
                                                            of 7.68)
=====  =====================================  ====  ======  ========  ==================  =======

Every output is driven from a register (Harlech-PCP interface, section 1),
and every switching port meets a buffer beside its pin (Route closure and
first sign-off runs, section 5).

1.2 Placement and orientation
-----------------------------

The abstract obstructs Metal1 to TopMetal1 over the whole outline, so the
chip routes nothing across the macro below TopMetal2 and reaches each pin
from outside the edge. TopMetal2 is free over the macro for the chip's
supply straps and signals. A placement halo of 10 um is expected around
each instance, matching the block's own inset, so that the routes to the
pin rows find free tracks beside the edge. The instance origin is placed
on the chip's Metal2 and Metal3 track grids, so that the pins stay on
track. The abstract names no symmetry, so the chip's placement gives the
orientation explicitly.

The orientations are given below. The block's Metal2 wiring, and the
Metal2 signal pins of all six SRAMs inside it, follow the kit's upright
Metal2 direction, and its TopMetal1 supply stripes run north to south under
the chip's east to west TopMetal2 straps.

=======================  =======  ==========================================
Orientation              Allowed  Reason
=======================  =======  ==========================================
R0                       yes      as signed off, and the orientation of the
                                  IR figure in section 2.2
MY                       yes      west and east pins swap sides
MX                       yes      north and south pins swap sides
R180                     yes      both pairs of sides swap
R90, R270, MXR90, MYR90  no       Metal2 pins and wiring would run across
                                  the kit's Metal2 direction, and the
                                  TopMetal1 stripes would lie parallel to
                                  the chip's TopMetal2 straps, so that no
                                  strap crosses them
=======================  =======  ==========================================

2 Power
=======

2.1 Supply pins
---------------

The supply pins are the TopMetal1 stripes of the block's grid
(Harlech-PCP specification, section 6.4), which the abstract gives as one
pin for each net. They are given below.

=======================  ======================  ======================  ==========
Item                     ``VDD``                 ``VSS``                 Source
=======================  ======================  ======================  ==========
use in the abstract      POWER                   GROUND                  route-10
layer, direction         TopMetal1, north to     TopMetal1, north to     route-10
                         south                   south
width                    2.20 um                 2.20 um                 route-10
pitch of one net         75.60 um                75.60 um                route-10
first stripe centre      x 61.48 um              x 23.68 um              route-10
stripes                  20 full height, and     21 full height          route-10
                         one of 160 um at
                         x 34.44 um
full stripe extent       y 11.12 to 1,391.26 um  y 11.12 to 1,391.26 um  route-10
=======================  ======================  ======================  ==========

The SRAMs' own supplies (``VDD!``, ``VDDARRAY!`` and ``VSS!``) are tied to
these nets inside the block through Metal5 straps, and need nothing from
the chip.

2.2 Chip straps and static IR drop
----------------------------------

The chip grid feeds the block only through its TopMetal2 straps, with a via
stack at each crossing of a strap and a stripe of the same net. The block's
static IR drop was judged with ideal supplies at those crossings and
nowhere else (Harlech-PCP specification, section 6.4). The strap plan that
it assumed and the result are given below. ``make sources`` finds the
crossings in the routed database, and the sign-off reads them from its
committed supply-source file, which it checks against that build. With
straps at other offsets, or with the instance in another orientation, the
flow settings take the chip's offsets, and ``make sources`` and the
sign-off's IR check are run again.

==============================  ===========================  ===========
Item                            Value                        Source
==============================  ===========================  ===========
strap layer, direction          TopMetal2, east to west      route-10
strap pitch of one net          75.60 um                     route-10
strap offsets above the origin  ``VDD`` 13.60 um,            route-10
                                ``VSS`` 51.40 um
crossings                       382 ``VDD``, 378 ``VSS``,    release-1.0
                                760 in all
static drop, ``VDD``            1.41 mV, 0.12% of 1.2 V      release-1.0
static drop, ``VSS``            1.49 mV, 0.12% of 1.2 V      release-1.0
limit on each rail              2%                           specification
share of the limit used         6%                           release-1.0
==============================  ===========================  ===========

The drop of the chip grid from the pads to a crossing adds to the drop of
the block behind it. In a hierarchy the limit is therefore shared out
between the levels, and a chip that holds each cell to 2% from the pads
leaves its own grid 2% less the block's share.

2.3 Power
---------

Power was computed on the workload run of the testbench, which sends
back-to-back 1,024-gate pulses with input offered every cycle and output
always ready (Harlech-PCP verification, section 1). It is given below for
one instance, in the ``func`` mode at the typical corner (1.20 V, 25 C).
Every pin of the netlist was annotated with activity from the run.

============================  ===========  ===========
Figure                        Value        Source
============================  ===========  ===========
total                         63.3 mW      release-1.0
internal                      52.0 mW      release-1.0
switching                     11.30 mW     release-1.0
leakage                       0.015 mW     release-1.0
clock network                 23.7 mW      release-1.0
registers                     23.6 mW      release-1.0
combinational logic           4.74 mW      release-1.0
SRAM macros                   11.27 mW     release-1.0
length of the run             1129.8 us      release-1.0
energy over the run           71.5 uJ       release-1.0
============================  ===========  ===========

The activity comes from a run without cell delays, so glitch power is left
out. Leakage is at 25 C only. The ``shift`` mode, the chip's clock tree and
the drivers up to the block's pins are not included, and no peak current
was computed.

3 Clocks and resets
===================

3.1 Clocks
----------

The two clocks are asynchronous to each other (Harlech-PCP specification,
section 3.1). The block bounds every path between them by the shorter
period of the mode with ``set_max_delay`` and cuts hold between them. The
chip keeps them asynchronous and carries those bounds, which the SDC views
hold. The clock ports are given below. The pin capacitance is that of the
slow and fast models.

========  ==========  ===========  =======  ================  ==================  ========
Port      Clock       Functional   Shift    Driver assumed    Pin capacitance     Source
========  ==========  ===========  =======  ================  ==================  ========
``clk``   compute     7.30 ns      40 ns    ``sg13g2_buf_8``  0.127, 0.113 pF     route-10
``hclk``  fabric      10.0 ns      40 ns    ``sg13g2_buf_8``  0.058, 0.052 pF     route-10
========  ==========  ===========  =======  ================  ==================  ========

The insertion delay of each tree is given below by corner. The mean
arrival is the point, midway between early and late, to which the block's
port budgets are referred (section 4), and the port offset is the largest
difference of a port register's arrival from it, both from run release-1.0.
The register span gives the late arrivals of all registers with the 5%
derate, and the model tree path gives the rising clock tree path arcs of
the Liberty views, which start at the pin with no driver, both from run
route-10. All are in ns.

=====  ======  ============  ============  ==============  ==============
Clock  Corner  Mean          Port          Register span   Model tree
               arrival       offset                        path
=====  ======  ============  ============  ==============  ==============
clk    slow    2.028 ns      0.177 ns      1.985 to 2.344  1.387 to 2.100
clk    fast    0.899 ns      0.094 ns      0.883 to 1.059  0.624 to 0.974
hclk   slow    0.582 ns      0.022 ns      0.605 to 0.644  0.495 to 0.550
hclk   fast    0.255 ns      0.017 ns      0.260 to 0.292  0.220 to 0.261
=====  ======  ============  ============  ==============  ==============

The chip's tree treats each clock pin as one sink, with the model's tree
path as its delay, and does not balance into the block.

3.2 SRAM clock lead
-------------------

Each SRAM clock pin hangs on the register tree about 0.5 ns ahead of the
registers that drive and capture it, because the macros' inputs need 0.3
to 1.0 ns of hold at the slow corner (Harlech-PCP specification, section
6.2). The lead is built into the block's tree and needs nothing from the
chip. The lead measured on the routed block over the ten SRAM clock pins is given
below.

======  ==================  ===========
Corner  Lead                Source
======  ==================  ===========
slow    0.310 to 0.504 ns   route-10
fast    0.150 to 0.232 ns   route-10
======  ==================  ===========

3.3 Resets
----------

Both resets are active low and may be asserted at any time (Harlech-PCP
specification, section 3.2). They are given below.

===========  ========================  ==================================
Port         Relation                  Use inside
===========  ========================  ==================================
``rst_n``    asynchronous to both      two-stage synchronizer in the
             clocks                    compute domain, for assertion and
                                       release
``hresetn``  released on an ``hclk``   taken directly by the AHB slave and
             edge                      registers, timed with the AHB
                                       budget
===========  ========================  ==================================

Each reset must be held low for at least 16 cycles of the slower clock,
with both clocks running, which is 160 ns at the functional periods.
``scan_mode`` bypasses the ``rst_n`` synchronizer. Both resets are held
high while the chains shift.

4 Port budgets
==============

The block was closed against the port budgets below, and the chip must
honour them at each instance (Harlech-PCP specification, sections 6.1 and
6.2). A maximum input delay is the time the chip may take to bring a
signal to the pin, and a maximum output delay is the time that the chip's
path to its capturing register may use. Both count from the clock edge at
the block's mean register arrival (section 3.1), so a chip register
clocked at that arrival sees exactly the budget. The minimum delays are
0 ns, so an input may change at that clock edge at the earliest, and the
chip's path from an output covers the hold of its capturing register by
itself. Drivers and loads are those that the block's constraints and
sign-off limits name.

===================================  =====  ================  ================  ====================
Ports                                Clock  Input max, min    Output max, min   Driver, load
===================================  =====  ================  ================  ====================
``s_axis_*``, ``pulse_strobe``       clk    2.9 ns, 0 ns      2.9 ns, 0 ns      ``sg13g2_buf_2``,
                                                                                15 fF
``m_axis_*``                         clk    3.3 ns, 0 ns      3.3 ns, 0 ns      ``sg13g2_buf_2``,
                                                                                30 fF
AHB-Lite, ``hresetn``                hclk   5.5 ns, 0 ns      5.5 ns, 0 ns      ``sg13g2_buf_2``,
                                                                                30 fF
``scan_in[6:0]``, ``scan_out[6:0]``  clk    25% of the        25% of the        ``sg13g2_buf_2``,
                                            period, 0 ns      period, 0 ns      20 fF
``scan_in[7]``, ``scan_out[7]``      hclk   25% of the        25% of the        ``sg13g2_buf_2``,
                                            period, 0 ns      period, 0 ns      20 fF
``scan_en``, ``scan_mode``           both   25% of the        --                ``sg13g2_buf_2``
                                            period, 0 ns
``rst_n``                            clk    25% of the        --                ``sg13g2_buf_2``
                                            period, 0 ns
===================================  =====  ================  ================  ====================

In the ``shift`` mode 25% of the 40 ns period is 10 ns. Inside the block,
``rst_n`` is bounded by one ``clk`` period from the pin, outside delay
included, and its hold is not timed. The block was timed with 5% OCV on
cells and nets, and with a clock uncertainty of 0.22 ns setup on ``clk``,
0.30 ns setup on ``hclk`` and 0.05 ns hold on both.

5 Test
======

Full scan has eight chains, stitched by placement, with no chain crossing a
clock or ending on a synchronizer's first stage (Harlech-PCP specification,
section 6.5, which gives the planned lengths). The chains as built are
given below. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``.

==========  =====  ===============  ===========
Chains      Clock  Flops            Source
==========  =====  ===============  ===========
0 to 5      clk    862 in each      route-10
6           clk    861              route-10
7           hclk   415              route-10
==========  =====  ===============  ===========

The chains shift with ``scan_mode`` and ``scan_en`` both high, ``rst_n``
and ``hresetn`` high, and both clocks at 40 ns. ``scan_en`` also opens
every clock gate. The two domains' chains shift independently. Shift
through all eight chains is simulated on the routed netlist (Route closure
and first sign-off runs, section 7).

Scan capture and test patterns are not part of this delivery. The
sign-off's comparisons with the RTL hold ``scan_en`` and ``scan_mode``
low. The SRAMs are not in the chains and their BIST ports are tied off
inside, so the replica and template memories can be tested only through
the AHB memory windows, and the other four only through the datapath.

6 Hand-off views
================

The views are given below. ``make gds`` writes the GDS and ``make views``
writes the rest from the routed database: the netlists and abstract in
one OpenROAD session, the SPEF and Liberty of each corner in a session
that loads that corner alone, and the SDC of each mode in a session with
the SPEF of both corners.

===========================  =================================================
View                         Content
===========================  =================================================
GDS                          routed layout streamed by KLayout from the final
                             DEF, with the kit's standard-cell and SRAM
                             layouts merged
``harlech_pcp.lef``          abstract with obstructions on Metal1 to
                             TopMetal1, TopMetal2 free, and the TopMetal1
                             stripes as the ``VDD`` and ``VSS`` pins
``harlech_pcp.v``            netlist without supplies, fill cells left out
``harlech_pcp.pg.v``         netlist with ``VDD`` and ``VSS``, fill cells
                             left out
``harlech_pcp.slow.lib``     timing model at 1.08 V, 125 C, from the slow
                             corner's extracted parasitics
``harlech_pcp.fast.lib``     timing model at 1.32 V, -40 C, from the fast
                             corner's extracted parasitics, with the SRAMs'
                             -55 C view since the kit has no -40 C one
``harlech_pcp.slow.spef``    parasitics of the routed block, capacitance
                             scaled by 1.12
``harlech_pcp.fast.spef``    the same extraction, capacitance scaled by 0.88
``harlech_pcp.func.sdc``     boundary constraints of the ``func`` mode, port
                             delays referred to the clock ports
``harlech_pcp.shift.sdc``    the same for the ``shift`` mode
===========================  =================================================

The timing models are written in the ``func`` mode. The block's own SDC
refers port delays to a register at the mean clock arrival, which the chip
cannot name, so the SDC views add that arrival to each delay. Maximum
delays take the slow corner's arrival and minimum delays the fast
corner's.

The read-back stage of ``make views`` reads the abstract and each timing
model in a fresh OpenROAD session and the GDS in KLayout. It checks the
abstract's class, size, pin sides and layers against the floorplan, its
supply pins and obstructions, and the port names of both netlists against
it. It reads each model's arcs and corner, and each mode's SDC on a top
that instantiates the block, and reports the port slacks there. In the
GDS it checks the outline and every pin label against the abstract, and
that the SRAM and standard-cell layouts are merged. Its results are given
in the release record. The GDS is the file on which run release-1.0 ran DRC
and LVS.

The items below were not checked on the views.

* The timing models carry no power data, and ``scan_en`` and
  ``scan_mode`` have no arcs in them, since the ``func`` mode holds both
  low. Their timing rests on the budgets of section 4. The 1.1 views add
  models with those arcs (section 8.3).
* The abstract carries no antenna data. The 1.1 views add an abstract
  with it (section 8.3).
* The extraction is nominal. Its maximum and minimum are the nominal
  capacitance scaled by 1.12 and 0.88, with the resistance unscaled.
* No crosstalk analysis was run.

7 Work left to the chip
=======================

The block's sign-off leaves the items below to the chip.

* Metal fill and the kit's density rules over the macro. The block's GDS
  holds no metal fill, and its sign-off DRC did not check density.
* DRC and LVS with the SRAM layouts inside. The block's DRC and LVS treat
  the kit's three SRAM macros as black boxes.
* Static IR drop of the chip grid to the crossings of section 2.2, within
  the chip's share of the limit, and a via stack at every crossing.
* Dynamic IR drop and current density. The block's IR check is static
  only.
* Antenna rules on the chip's nets to the block's pins.
* Chip timing of both instances with the block's models or its netlist
  and SPEF, keeping the budgets of section 4.
* Scan capture, test patterns and the joining of the two instances'
  sixteen chains to the chip's test access.

The kit's density deck was run on the block's GDS alone (``make density``,
route-10). It gives the global densities below, so every metal layer
needs fill, and all nine of its 800 um windows on each of Metal2 to
Metal5 lie under the 25% local minimum. TopMetal2 is the chip grid's.

=========  =======  ============  =============
Layer      Density  Kit's range   Source
=========  =======  ============  =============
Activ      36.1%    35 to 55%     route-10
GatPoly    19.4%    15% or more   route-10
Metal1     30.9%    35 to 60%     route-10
Metal2     17.3%    35 to 60%     route-10
Metal3     19.9%    35 to 60%     route-10
Metal4     15.1%    35 to 60%     route-10
Metal5     9.3%     35 to 60%     route-10
TopMetal1  9.0%     25 to 70%     route-10
TopMetal2  0.0%     25 to 70%     route-10
=========  =======  ============  =============

8 Release 1.1
=============

Release 1.1 is a functional ECO of release 1.0: the pulse's saturation
count in record word 0 and a new ``ID``. It is built on the routed 1.0
database by ``make eco1`` at its release commit d0b2dba, and its own
sign-off configuration is ``signoff/harlech_pcp_eco1.toml`` there. Both
releases are rebuilt from their own commits with ``make release-1.0`` and
``make release-1.1``.

8.1 What the chip sees
----------------------

The changes at the block's ports and registers are given below. The
interface document of release 1.1 (Harlech-PCP interface, output packet
and register map, in the patched copy) defines them.

=========================  ==================================================
Item                       Change from 1.0
=========================  ==================================================
record word 0, 31:21       saturation count of the pulse, held at 2,047
                           (1.0: zero); a count above 0 comes with bit 19
``ID`` (0x000)             0x5043_5002 (1.0: 0x5043_5001)
ports, pins, outline       unchanged
scan chains 2 to 5         863, 883, 874 and 870 flops (1.0: 862 each); the
                           42 new flops join chains of their own clock, and
                           chains 0, 1, 6 and 7 keep their lengths
clocks, resets, budgets    unchanged
pulse and block cycles     unchanged (14,652 and 2,543 in the workload run)
=========================  ==================================================

Software that must run on both releases masks bits 31:21 of word 0 and
reads the count only where ``ID`` gives 1.1 (Harlech-PCP design review,
case 20).

8.2 Layers
----------

1.0 holds no spare cells, so the ECO places new cells in sites that held
fill and removes the dead cells of the old logic. The 1.1 GDS therefore
differs from 1.0's on every base layer (Activ, GatPoly, contacts and the
cells' Metal1) in those sites, and on Metal1 to TopMetal1 and their vias
along the nets that were routed again. The outline, the pins, the macros,
the supply grid and every 1.0 cell that was kept are where 1.0 had them.
The chip takes the whole 1.1 GDS and views in place of 1.0's: a metal-only
patch of 1.0 cannot reproduce 1.1.

The ECO of release 1.1 (run eco1-9) added the cells given below, removed
the 504 dead cells of the old logic, and left every kept 1.0 cell in its
place and size. The sign-off counted 3,348 nets routed again.

======================  =======  ============================================
Added cells             Count    Purpose
======================  =======  ============================================
new logic               1,129    the changed cones, 42 flops among them
feed buffers            16       reset and scan enable of the new flops
isolation buffers       456      new loads of 448 1.0 nets
repair buffers          14       setup of the new paths
antenna diodes          5        rerouted nets
======================  =======  ============================================

8.3 Views
---------

The 1.1 views are written from the ECO database by the rules of section 6
and two more.

===================================  =========================================
View                                 Content
===================================  =========================================
``harlech_pcp.slow.func_shift.lib``  timing model at the slow corner with
                                     the arcs of both modes, ``scan_en`` and
                                     ``scan_mode`` among them
``harlech_pcp.fast.func_shift.lib``  the same at the fast corner
``harlech_pcp.antenna.lef``          the abstract with the antenna figures of
                                     each signal pin: the gate area that an
                                     input drives and the diffusion area that
                                     drives an output
===================================  =========================================

One model a corner carries both modes, because a model holds no clock
period and the two modes' models differ only in the case analysis on the
scan controls: with it lifted, the ``func`` and ``shift`` models agreed
within 0.00001 ns. The chip reads one model a corner in every mode and
sets its own case analysis. Arcs that exist only in shift mode then appear
in ``func`` timing too, and ``rst_n`` gains the arcs of the reset
synchronizers' scan bypass. Gate area is given on the pin's own layer and
diffusion on the highest layer that the pin's net reaches inside the
block. OpenROAD's ``check_antennas`` takes the largest figure of a pin
and ignores its layer, and no partial metal area is given.

9 Release 1.2
=============

Release 1.2 is a new base build of the function of release 1.1 with less
power. The top swaps the macro without change: the ports, the pins' names,
layers, shapes and positions, the outline, the function, the register map
and ``ID`` (0x5043_5002) are those of 1.1. The sign-off compares the pins
of the routed block with the list written from the 1.1 database
(``signoff/harlech_pcp.pins.txt``).

What changes for the top is given below, from the release run of 1.2
(run release-1.2, commit 3667675). The pins of the routed block equal the
list of 1.1.

==========================  ======================================  ==========================
Item                        Release 1.1                             Release 1.2
==========================  ======================================  ==========================
power on the workload       63.6 mW                                 38.1 mW (goal 50.0 mW or
                                                                    less)
clock gates                 4 unit gates                            4 unit gates and 84 bank
                                                                    gates (specification,
                                                                    section 3.1)
``clk`` latency to the      1.47 to 2.19 ns slow                    2.29 to 3.28 ns slow,
block's registers                                                   0.99 to 1.46 ns fast
``hclk`` latency            0.53 to 0.59 ns slow                    0.85 to 1.00 ns slow
``clk`` to output, model    2.50 to 3.88 ns slow                    3.36 to 4.72 ns slow
scan chains                 862, 862, 863, 883, 874, 870, 861, 415  868 on each of chains 0
                                                                    to 6 (``clk``), 415 on
                                                                    chain 7 (``hclk``)
ports, pins, outline        section 8.1                             unchanged
function and ``ID``         section 8.1                             unchanged
==========================  ======================================  ==========================

The longer clock latency moves the block's port timing against the top's
clock, and the 1.2 timing models carry it. A top that balanced its own
registers to the 1.1 models has to be timed again with the 1.2 views.

In shift mode (``scan_en`` at 1) every bank gate is open, as the unit gates
are, so the chains shift on every edge of both clocks as before.

10 Release 1.3
==============

Release 1.3 is release 1.2 with two defects of the framer mended
(Harlech-PCP specification, section 6.6). The ports, the pins' names,
layers, shapes and positions, the outline, the register map and ``ID``
(0x5043_5002) are those of 1.2, so software cannot tell the two apart by
``ID``. On 1.0 to 1.2 a DDC that ends every pulse with ``s_axis_tlast``,
and software that commits ``HOLD_OFF`` only while no pulse is in flight,
avoid the two defects.

What changes for the top is given below, from run signoff-9 (commit
6e0c8b3) and the views of its build.

==========================  ======================================  ==========================
Item                        Release 1.2                             Release 1.3
==========================  ======================================  ==========================
power on the workload       38.1 mW                                 37.8 mW
``clk`` latency to the      2.29 to 3.28 ns slow,                   2.31 to 3.20 ns slow,
block's registers           0.99 to 1.46 ns fast                    0.98 to 1.41 ns fast
``hclk`` latency            0.85 to 1.00 ns slow                    0.86 to 0.93 ns slow
``clk`` to output, model    3.36 to 4.72 ns slow                    3.46 to 4.61 ns slow
scan chains                 868 on each of chains 0 to 6            868 on chains 0 to 4, 869
                            (``clk``), 415 on chain 7 (``hclk``)    on chain 5, 867 on chain
                                                                    6, 415 on chain 7
ports, pins, outline        section 9                               unchanged
==========================  ======================================  ==========================

A top timed with the 1.2 views has to be timed again with the 1.3 views,
since the clock latencies and the model's output delays moved.
