.. ---------------------------------------------------------------------------
.. eco1.rst   Run record: functional ECO of release 1.1
.. ---------------------------------------------------------------------------

=======================================
Run record: functional ECO of 1.1
=======================================

1 Change and method
===================

Release 1.1 adds the saturation count to record word 0 and reads ``ID`` as
0x5043_5002. The 1.1 RTL is the 1.0 RTL with ``eco/harlech_pcp_1v1.patch``
applied. It adds 42 flops (the counts and two pending flags) in the engine,
locator and subtractor, and keeps every 1.0 register. The ECO stage works
on the routed 1.0 database of ``make final`` (the database of run
release-1.0, rebuilt exactly on this machine: the 1.0 repair stage again
read -0.066 ns and +0.073 ns hold on its own extraction).

No tool computes a functional patch, so the ECO is made in three steps.

* ``eco/netlist_eco.py`` compares Yosys's generic netlists of the 1.0 and
  1.1 RTL, before ABC. A first trial compared the mapped netlists, where
  ABC's mapping of the new RTL differed all over the block: 4,461 of 6,528
  registers read as changed for a change in two units. On the generic
  netlists 101 registers change (``hrdata[1:0]`` for ``ID``,
  ``m_axis_tdata[31:21]`` and eleven bits of each of the eight output
  queue entries) and 42 are new. Two 1.0 registers carry other names in
  1.1, because Yosys keeps either name of a merged pair
  (``u_engine.stage_valid[8]``, ``u_locator.square_i_low[0]``); they are
  paired by their next-state function.
* The same script copies the new mapped cones of those registers into the
  database. Every net of a cone whose structure (buffers and drive
  strength aside) already exists in the database is taken from it: 505 of
  2,357 nets.
* ``eco/eco1.tcl`` applies the edits, removes the 504 cells of the old
  cones that drive nothing any more, places the new cells with every 1.0
  cell locked, clocks the new flops from the nearest leaf of their clock
  gate's tree with fewer than eight sinks, puts each on the scan chain of
  the nearest flop of that tree, repairs only new cells (1.0 cells are
  dont_touch), and routes only the touched nets. ``eco/eco1_final.tcl`` then
  times the result on the sign-off's extraction of the ECO database and
  repairs new cells once more where it is short.

2 Trials
========

The trials are given below. Timing is the setup slack at the slow corner
on the sign-off's own extraction (``signoff run --only parasitics``) of
the routed ECO database, read with the flow's constraints. From eco1-8 on
it is read at the ECO's own endpoints; the whole block reads -0.048 ns
(eco1-8) and -0.083 ns (eco1-9) there, on 1.0 paths that read -0.066 ns
in 1.0.

======  ===========  =====  =======  =======  ========  =============
Trial   Cells added  Dead   Touched  Router   Antenna   Setup, slow
                     cells  nets     markers  nets      (sign-off RC)
======  ===========  =====  =======  =======  ========  =============
eco1-1  886          504    1,974    0        3, fixed  -3.356 ns
eco1-2  1,858        504    2,959    0        6, fixed  -2.149 ns
eco1-3  1,138        504    2,249    0        7, fixed  -3.016 ns
eco1-4  1,238        504    2,349    0        9, fixed  -0.753 ns
eco1-5  --           504    --       --       --        stopped
eco1-6  1,640        504    2,759    0        7, fixed  -0.377 ns
eco1-7  --           504    --       --       --        stopped
eco1-8  1,595        504    2,729    0        2, fixed  +0.166 ns
eco1-9  1,620        504    2,753    0        4, fixed  +0.110 ns
======  ===========  =====  =======  =======  ========  =============

In every trial no 1.0 cell moved or changed size, the detailed router kept
the wires of the untouched nets without a stop (the earlier DRT-1010 of the
1.0 repair stage did not appear), and hold stayed at +0.073 ns slow and
+0.053 ns fast.

eco1-1 copied the cones without the synthesis's buffers, as the 1.0 flow
removes them at the floorplan. Two new gates then drove 24 and 22 pins
(``eco1_cell_29``, a nand3_1 switching in 2.99 ns), and the output register
``m_axis_tdata[21]`` missed by 3.356 ns. ``repair_design``, which would
buffer them, stopped at once with RSZ-3006 on a net that also loads 1.0
cells, which the repair may not touch, and it had replaced the sign-off's
parasitics of every net with estimates before it stopped. The new flops'
resets had been put on the nearest copy of the reset net, a buf_1 leaf
that then drove 27 pins, and a ``rst_n`` path missed its 7.30 ns maximum
delay by 0.745 ns. The second round of this trial also cleared 21,235
nets, because its list of 1.0 cells was read as Tcl lists and lost the
backslashes of the flops' names; it was stopped.

eco1-2 kept every buffer of the synthesis in the copied cones (975 of the
1,858 cells). The fanout was then spread, but ABC's delay chains stayed:
the copied subtractor arithmetic from ``sum_q[11]`` to ``store[5][25]``
ran through 41 stages, every other one a buffer, and missed by 2.149 ns.
A 1.0 reset path missed by 0.532 ns, with four new flops on buf_1 leaves
already loaded to twelve pins. The second round's ``repair_timing``
stopped with RSZ-0074 and rerouted 2,339 nets; it was stopped.

eco1-3 keeps only the buffers that split a new net's fanout (one load in
and six or more out, or a net into several buffers), drops ABC's delay
chains (1,129 cells), leaves ``repair_design`` out, and puts each new
reset, scan-enable and other shared input on the nearest copy of its net
that drives fewer than eight pins from a buffer stronger than buf_1.

In all three the repair before routing read +0.07 to +0.10 ns, which
hid the misses. The cause is the order of the parasitics: the stage set
placement estimates and then read the sign-off's SPEF of the 1.0 block
for the nets that the edits had not touched, and OpenSTA's ``read_spef``
replaces the parasitics of every net, so every new net was timed with no
wire. The sign-off's extraction of eco1-3 shows the same kind of path as
the others: weak new gates (nand2_1, a21oi_1) driving 0.03 to 0.12 pF of
wire between new cells that legalization placed up to 253 um from their
start, from ``u_locator.pulse_saturation_count[1]`` to
``u_subtractor.m_axis_tdata[22]``, 3.016 ns late.

eco1-4 times the new cells on placement estimates of every net before
routing, and leaves the sign-off's SPEF to the second round, which reads
it whole. Its repair started from -2.216 ns, reached -0.373 ns and then
stopped with ODB-0370 on a move into a 1.0 cell (a dont_touch cell). The
routed result reads -0.753 ns setup (TNS -25.843 ns) at the slow corner
on the sign-off's extraction, and +0.076 ns slow and +0.054 ns fast hold,
so the estimate before routing and the sign-off's extraction now differ
by 0.38 ns, against 2 to 3 ns in the trials before. The second round's
``repair_timing`` again stopped with RSZ-0074 on a 1.0 net's global
routes, even with placement estimates set before the SPEF was read, and
then began to route 1,677 nets; it was stopped to land this record, so
eco1-4 has no final database.

eco1-5 held every net that loads a 1.0 cell or a port as dont_touch for
the repair, so that it could not move 1.0 pins, and left buffer removal
and cloning out. Buffer removal then stopped it at once:

.. code-block:: text

   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net eco1_net_78

With pin swaps left out too, the repair ran, but stopped at -1.120 ns on
a recovery path from ``rst_n`` into a new flop: the reset choice had put
new flops on the buf_2 leaves of the reset tree (``place19495`` to
``place19493``, each at a fanout of eight and a slew of 0.73 ns), and the
1.0 flops on those leaves read -1.111 ns with them. The new flops now take
reset and scan enable from buffers of their own (``eco1_feed_buffer_*``,
one per group of up to seven flops of a unit), each placed beside the
driver of the nearest copy of the net that a buf_8 or buf_16 drives, so
that the 1.0 net gains one pin and no wire. With the feed buffers among
the flops instead, 1.0 reset paths still read -0.09 ns. Every other 1.0
net that new cells read now reaches them through an isolation buffer
beside its driver (432 of them in eco1-6), so that the repair is free on the new
side.

The same trial showed the second fault of the parasitics: with every net
estimated, the 1.0 block alone reads -0.150 ns at ``u_locator.in_data[20]``,
where the sign-off's extraction reads -0.066 ns with the flow's
constraints, so the repair spent its effort on 1.0 paths that it may not
change. From eco1-6 on, the stage reads the sign-off's extraction of the
1.0 block (``--only parasitics`` on the 1.0 database, its own ``--out``)
and then estimates every touched net one by one
(``est::estimate_parasitic_net``). The new paths then read -2.014 ns
before the repair.

eco1-6 routed with 0 markers, 1,640 cells added (1,129 of the cones, 16
feed buffers, 432 isolation buffers, 54 repair buffers and 9 diodes), 504
removed and none of 1.0 resized or moved. Its repair had stopped at
-0.091 ns and legalization took it to -0.251 ns, and the sign-off's
extraction read -0.377 ns (TNS -16.454 ns), so the estimate and the
extraction now differ by 0.13 ns. The worst path ran from
``u_subtractor.sum_q[1]`` through 30 new gates to
``u_subtractor.store[0][26]``, with new gates driving 0.06 to 0.07 pF of
wire. Its second round stopped on RSZ-0089, since the stage had not set
the wire resistance.

eco1-7 places the new cells in eight more passes, each cell at the mean of
its nets' centres, which took the new paths to -0.763 ns before the repair.
Its pin swaps stopped on ODB-0373 again, on a new net that drives a 1.0
flop and new gates alike, and the connection check of the stage found the
pin that the stopped move had left open. eco1-8 leaves pin swaps out,
repairs in two rounds with legalization between them, and, in the second
round on the sign-off's extraction, only resizes new cells and routes the
nets of the cells that changed.

eco1-8 reached -0.040 ns before routing in its first round, on a 1.0
path, with the new paths above it, and its second round changed nothing.
Routed with 0 markers (2 antenna nets repaired), 1,595 cells added (1,129
of the cones, 16 feed buffers, 433 isolation buffers, 15 repair buffers
and 2 diodes), 504 removed and no 1.0 cell resized or moved, it reads on
the sign-off's extraction:

.. code-block:: text

   timing: eco1 on the sign-off's extraction slow setup WNS -0.048 ns, TNS -0.282 ns, hold WNS 0.074 ns
   timing: eco1 on the sign-off's extraction fast setup WNS 1.253 ns, TNS 0.000 ns, hold WNS 0.053 ns
   eco1: 227 ECO endpoints, worst setup slack 0.166 ns at u_subtractor.m_axis_tdata\[21\]$_DFFE_PN0P_/D

The overall figure is that of 1.0 paths into ``u_locator.in_data``, which
read -0.066 ns on the 1.0 block with the same constraints and extraction
and +0.233 ns in the sign-off. Before routing, the estimate put every
new path above -0.040 ns, and the extraction reads them at +0.166 ns or
better, so the mixed parasitics now err on the safe side. The
second round of ``eco/eco1_final.tcl`` is now judged on the ECO's
endpoints alone (new flops, and 1.0 flops that a new cell drives), so
that it is not run for 1.0 paths that no repair of new cells can
change.

The sign-off's check of the electrical limits then showed eight 1.0 nets
driving nine pins (one more than the limit of eight: each had gained an
isolation buffer), seven isolation buffers driving 9 to 16 pins, and a
clock buffer driving 11, since the leaf choice had counted only the clock
pins of a net and not its tree buffers. eco1-9 gives each isolation buffer
up to eight new loads and puts it on the nearest net of the same buffer
tree that has room for one more pin, moves the 1.0 load with the most
setup slack behind the buffer where a whole tree is full (one tree, three
1.0 loads), and counts every load of a clock leaf. The edited netlist then
has no net over eight. eco1-9 is the run of the release clone (record
"Release 1.1"): 1,620 cells added (1,087 gates and 42 flops of the cones,
16 feed buffers, 456 isolation buffers, 14 repair buffers and 5 diodes),
504 removed, none of 1.0 resized or moved, 2,753 nets touched, 0 markers,
and on the sign-off's extraction with the flow's constraints:

.. code-block:: text

   timing: eco1 on the sign-off's extraction slow setup WNS -0.083 ns, TNS -0.676 ns, hold WNS 0.076 ns
   eco1: 227 ECO endpoints, worst setup slack 0.110 ns at u_subtractor.m_axis_tdata\[21\]$_DFFE_PN0P_/D

3 State
=======

The ECO stage now meets setup at every endpoint that it made or changed
on the sign-off's own extraction, with every 1.0 cell in place and only
the touched nets routed again. The sign-off of the ECO database is
recorded in "Release 1.1".

4 Release 1.0 rebuilt
=====================

A clean clone of commit b8f90b0 on this machine ran ``make final`` and
then ``make signoff`` (run signoff-5). The flow repeated route-10 exactly:
its repair stage read -0.066 ns setup and +0.073 ns hold on its own
extraction as before. The sign-off gave SIGNOFF PASS with 31 checks
passed and the figures of release-1.0, among them the lines below
(excerpt in this folder, "Sign-off run signoff-5").

=========================================  =========  ===========
Figure                                     signoff-5  release-1.0
=========================================  =========  ===========
setup, ``func``, slow (ns)                 +0.233     +0.233
hold, ``func``, fast (ns)                  +0.059     +0.059
hold, ``func``, slow (ns)                  +0.084     +0.084
logic cells                                51,623     51,623
power, workload run (mW)                   63.3       63.3
static IR drop (%)                         0.124      0.12
pulse and block cycles                     14,652     14,652
                                           2,543      2,543
=========================================  =========  ===========

