.. ---------------------------------------------------------------------------
.. signoff-7.rst   First whole sign-off of a 1.2 build from a clean clone
.. ---------------------------------------------------------------------------

======================
Sign-off run signoff-7
======================

Run signoff-7 is the first sign-off of release 1.2 built from a clean
clone. It failed on one signal net that the second ECO round left
unrouted, and every other check passed. No release run followed.

1 How it ran
============

A clean clone of commit 1a27853 with an empty ``build`` folder ran
``make signoff THREADS=10 SIGNOFF_CORES=10 SIGNOFF_ARGS=--record``
(``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` only, empty
``HOME``). The flow up to the first ECO round gave the same figures as
run flow-1.2-b at eight threads, line for line. When the flow had written
the final database, views and picture, make was stopped at the start of
the own checks, and the clone was moved to commit 7a48d81. That commit
changes no input of the flow: it adds the ``[[retimed]]`` list of
``signoff/harlech_pcp.toml`` and records. ``make signoff-checks`` then ran
the own checks (no stage ran again, by the content stamps) beside
``signoff run signoff/harlech_pcp.toml -j 12 --record``. The build is
therefore not one ``make signoff`` of one commit, which release 1.2
requires. The clone lay outside the project's neighbourhood, so the
``lock`` check had nothing to compare (N/A); ``signoff lock`` passed in
the clone afterwards.

2 Flow
======

The stages' own lines are given below.

.. code-block:: text

   outline: 43288 logic cells of 675877 um2, 46437 ABC buffers left out
   timing: cts slow setup WNS -0.116 ns, TNS -25.807 ns, hold WNS 0.018 ns, TNS 0.000 ns
   timing: global_route slow setup WNS -0.144 ns, TNS -4.594 ns, hold WNS 0.104 ns, TNS 0.000 ns
   timing: eco after slow setup WNS -0.221 ns, TNS -1.930 ns, hold WNS 0.149 ns, TNS 0.000 ns
   eco: clkbuf_0_u_ahb_slave.register_clock drove 16 loads, 8 moved to clkbuf_0_u_ahb_slave.register_clock_copy
   eco: pending_config\[62\] drove 10 loads, 3 moved to fanout_buffer_1
   eco: u_subtractor.template_i\[4\] drove 9 loads, 2 moved to fanout_buffer_2
   eco: u_fabric_reset_sync.first_stage$_DFF_PN0_ D moved to net11264, the first buffer behind hresetn
   eco: 48 SRAM outputs buffered beside the pin
   eco: second round, 66 cells new, resized or moved; wires of 59263 nets cleared for routing
   route: 0 DRC markers after detailed routing
   route: 0 nets break the antenna rules
   timing: eco timing after slow setup WNS 0.065 ns, TNS 0.000 ns, hold WNS 0.190 ns, TNS 0.000 ns
   timing: eco timing after fast setup WNS 1.071 ns, TNS 0.000 ns, hold WNS 0.089 ns, TNS 0.000 ns
   eco: timing after 0 slew, capacitance and fanout violations

The layout picture of this build (``runs/layout-1.2.png``, written by
``flow/layout_image.py`` from the GDS of flow-1.2-c) shows the same
floorplan as 1.0: three SRAM rows with their pin edges toward the two
logic bands.

The views read back without a fault. At the slow corner the ``clk``
latency to the block's registers is 2.29 to 3.28 ns (1.0: 1.47 to
2.19 ns), and the setup slack at the inputs of ``clk`` is 0.830 ns at
``m_axis_tready`` (1.1: 0.457 ns). The chains are 868 flops on each of
the seven ``clk`` chains and 415 on the ``hclk`` chain.

3 Result
========

Every own check passed: butterfly latency (9 cycles at most), surface
loop (11 cycles), four-state reset, scan shift through all eight chains at
their new lengths, FIFO fill (peak 25 of 32), saturation and gate
activity (88 gates). The sign-off's checks are given below.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        5 of 5 items passed
   FAIL  parasitics   0 of 3 items passed
         fail slow_1p08V_125C: 1 of 59316 loaded nets have no or partial parasitics (unrouted or open?): fanout_net_223557
   FAIL  routing      5 of 6 items passed
         fail opens: 1 of 59413 signal nets open: fanout_net_223557 (fanout_buffer_223558/X on Metal1 at 426.902 1204.138 um does not reach ANTENNA_18/A)
   FAIL  lvs          11 of 12 items passed
         fail opens: 1 opens: fanout_net_223557 is in 3 pieces, the smallest with place17527/A (429.60, 1048.95)
   figures: ... synth_cells=89725 cell_area_um2=9.5912e+05 wire_length_um=2.4193e+06 power_mw=38.146 setup_slack_ns=0.14881 hold_slack_ns=0.088884 ...
   SIGNOFF FAIL harlech_pcp (not signed off): 26 passed; failed: routing, lvs, parasitics; not applicable: lock, frozen, levels, faults, record

The net is one that the second round made: the buffer that took the
loads above seven of ``pending_config[62]``, which drives one load 155 um
away. After the round's first detailed route it was the one net over the
antenna ratio. ``repair_antennas`` put a diode on it and routed it again
globally, and the detailed route that followed left it with no wire at
all, while reporting no DRC marker and no antenna violation. The flow has
no check of unrouted nets, so the stage ended without an error.

``route_and_repair`` in ``flow/routing.tcl`` now ends with a check that
every signal net with more than one pin has a wire, and stops the stage
otherwise. It was seen to fail on this run's database ("route: 1 nets
have no wire: fanout_net_223557") and to pass on that of flow-1.2-b.

Before that check, ``route_unrouted`` routes such nets again. The net had
no route guide left (the global router had routed a seven-pin net again
in its place), and the incremental global router rerouted no net when one
of its pins was taken off and put back, so the procedure writes guides in
the global router's form: the pin layer with a via up at each pin's
gcell, a Metal3 run to the first pin's column, and a Metal2 trunk along
it. Run on this run's database (``fanout_net_223557`` over three pins,
trunk at x 424.80 um from y 1044.00 to 1209.60 um), the detailed route
that followed ended with 0 DRC markers, the antenna check found 0 nets,
and every net carried a wire.

The run's main figures are given below. They are those of a database
with one open net of about 160 um in 2.42 m of wire; the other figures
do not depend on it. ``runs/signoff.csv``, which the run's ``--record``
wrote in the clone, was first left out for that reason, and then taken
into the project as the 1.2 record (commit 3667675), so that the record
check of the next 1.2 run compares with a 1.2 build and not with 1.1.

The setup and hold figures are the worst slacks of the ``func`` mode in
the run's timing reports, and the power is the sum of its per-instance
power table (typical corner, workload activity).

==============================  ==================  ===================
Figure                          release 1.1         signoff-7
==============================  ==================  ===================
setup slack, slow               +0.225 ns           +0.149 ns
hold slack, fast / slow         +0.060 / +0.087 ns  +0.089 / +0.190 ns
power on the workload           63.6 mW             38.146 mW
logic cells at the floorplan    48,368 (sign-off)   43,288 (flow)
==============================  ==================  ===================

4 Not done
==========

* The release run (``--release``) was not made, since this run failed.
* No 1.2 build has come from one ``make signoff`` of one commit.
