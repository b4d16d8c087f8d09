.. ---------------------------------------------------------------------------
.. release-1.0.rst   Release run of the macro
.. ---------------------------------------------------------------------------

===========
Release 1.0
===========

Release 1.0 of ``harlech_pcp`` is the layout of route-10. In a clean
clone of commit a11fc53, ``make final`` built the flow from synthesis to
the final database, the GDS and the views. The clone was then moved
forward to commit b1b6308, whose changes touch documents and add the
density report, so no stage of the flow ran again, and ``make signoff``
ran the project's own checks and the whole sign-off run (signoff-4,
record "Sign-off run signoff-4"). It gave SIGNOFF PASS with 30 checks
passed and wrote the recorded figures. The clone was then moved to commit
a7705a9, which adds those figures and the record, and ``signoff run
signoff/harlech_pcp.toml --release`` gave SIGNOFF PASS with 31 checks
passed, the lock and the record among them. Nothing is on the pending
list.

The same files had been routed once before, in states of the files that
are not kept in the project's history. This build repeated that run
exactly at eight threads: the read-back of the views below and the layout
picture are the same byte for byte, and so are the recorded figures.

1 Flow of route-10
==================

The timing of the flow's stages is given below, at the slow corner on the
flow's own parasitics, which read this block 0.1 to 0.3 ns worse than the
sign-off's.

=========================  ============  ==========================
Stage                      Setup (ns)    Hold (ns), slow / fast
=========================  ============  ==========================
global route               -0.033        +0.058 / +0.052
ECO, before (flow SDC)     -0.102        -0.052 / -0.072
ECO, after (flow SDC)      -0.066        +0.073 / +0.053
sign-off, ``func``         +0.233        +0.084 / +0.059
=========================  ============  ==========================

The ECO stage put 278 buffers beside SRAM inputs and pins over a limit
and changed 745 cells, routed every signal net again with no marker and
no antenna violation, and left no SRAM pin over its limit at the
sign-off.

2 Hand-off views
================

``make views`` wrote the views from the final database and read them back
as the top will. The lines of the read-back are given below.

.. code-block:: text

   lef         harlech_pcp.lef: CLASS BLOCK, SIZE 1557.600 x 1402.380 um, 181 signal pins, 2 supply pins
   lef         signal pins by side: 39 west on Metal3, 88 north on Metal2, 36 east on Metal3, 18 south on Metal2
   lef         supply pins on TopMetal1: VSS USE GROUND 21 shapes, VDD USE POWER 21 shapes
   lef         obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2 free
   lef         harlech_pcp.v: module harlech_pcp, 181 ports, the same names as the abstract
   lef         harlech_pcp.pg.v: module harlech_pcp, 183 ports, the same names as the abstract
   slow func   harlech_pcp.slow.lib: library harlech_pcp_slow_1p08V_125C, 1.08 V, 125 C, area 2184347.0 um2 (abstract 1557.600 x 1402.380 um)
   slow func   supply pins: VSS primary_ground, VDD primary_power
   slow func   pin capacitance 0.004 to 0.134 pF on 102 inputs
   slow func   arcs against clk: 46 setup, 45 hold, 43 clock-to-output
   slow func   arcs against hclk: 53 setup, 53 hold, 35 clock-to-output
   slow func   no arcs on htrans[0], scan_en, scan_mode, setup only on rst_n
   slow func   harlech_pcp.slow.spef: design harlech_pcp, capacitance unit 1.12 pF
   slow func   harlech_pcp.func.sdc read on a top of the block, every object found
   slow func   clock clk latency 1.465 to 2.185 ns to the registers of the block, of which 1.387 to 2.100 ns inside it
   slow func   clock hclk latency 0.528 to 0.587 ns to the registers of the block, of which 0.495 to 0.550 ns inside it
   slow func   setup at the inputs of clk: worst slack 0.720 ns at u_block/m_axis_tready
   slow func   setup at the outputs of clk: worst slack 2.822 ns at m_axis_tvalid
   slow func   clock clk to output through the model: latest 3.876 ns at scan_out[4], earliest 2.494 ns at m_axis_tdata[19]
   slow func   setup at the inputs of hclk: worst slack 1.523 ns at u_block/hresetn
   slow func   setup at the outputs of hclk: worst slack 3.348 ns at hrdata[3]
   slow func   clock hclk to output through the model: latest 1.867 ns at scan_out[7], earliest 1.129 ns at hrdata[19]
   slow shift  harlech_pcp.shift.sdc read on a top of the block, every object found
   slow shift  clock clk latency 1.465 to 2.185 ns to the registers of the block, of which 1.387 to 2.100 ns inside it
   slow shift  clock hclk latency 0.528 to 0.587 ns to the registers of the block, of which 0.495 to 0.550 ns inside it
   slow shift  setup at the inputs of clk: worst slack 28.085 ns at u_block/scan_in[0]
   slow shift  setup at the outputs of clk: worst slack 27.930 ns at scan_out[4]
   slow shift  clock clk to output through the model: latest 3.876 ns at scan_out[4], earliest 2.494 ns at m_axis_tdata[19]
   slow shift  setup at the inputs of hclk: worst slack 28.583 ns at u_block/scan_in[7]
   slow shift  setup at the outputs of hclk: worst slack 28.414 ns at scan_out[7]
   slow shift  clock hclk to output through the model: latest 1.867 ns at scan_out[7], earliest 1.129 ns at hrdata[19]
   fast func   harlech_pcp.fast.lib: library harlech_pcp_fast_1p32V_m40C, 1.32 V, -40 C, area 2184347.0 um2 (abstract 1557.600 x 1402.380 um)
   fast func   supply pins: VSS primary_ground, VDD primary_power
   fast func   pin capacitance 0.003 to 0.118 pF on 102 inputs
   fast func   arcs against clk: 46 setup, 45 hold, 43 clock-to-output
   fast func   arcs against hclk: 53 setup, 53 hold, 35 clock-to-output
   fast func   no arcs on htrans[0], scan_en, scan_mode, setup only on rst_n
   fast func   harlech_pcp.fast.spef: design harlech_pcp, capacitance unit 0.88 pF
   fast func   harlech_pcp.func.sdc read on a top of the block, every object found
   fast func   clock clk latency 0.653 to 1.005 ns to the registers of the block, of which 0.624 to 0.974 ns inside it
   fast func   clock hclk latency 0.233 to 0.274 ns to the registers of the block, of which 0.220 to 0.261 ns inside it
   fast func   hold at the inputs of clk: worst slack 0.285 ns at u_block/scan_in[4]
   fast func   hold at the outputs of clk: worst slack 0.155 ns at m_axis_tdata[19]
   fast func   clock clk to output through the model: latest 1.626 ns at scan_out[4], earliest 1.103 ns at m_axis_tdata[19]
   fast func   hold at the inputs of hclk: worst slack 0.169 ns at u_block/haddr[3]
   fast func   hold at the outputs of hclk: worst slack 0.190 ns at hrdata[29]
   fast func   clock hclk to output through the model: latest 0.793 ns at scan_out[7], earliest 0.494 ns at hrdata[29]
   fast shift  harlech_pcp.shift.sdc read on a top of the block, every object found
   fast shift  clock clk latency 0.653 to 1.005 ns to the registers of the block, of which 0.624 to 0.974 ns inside it
   fast shift  clock hclk latency 0.233 to 0.274 ns to the registers of the block, of which 0.220 to 0.261 ns inside it
   fast shift  hold at the inputs of clk: worst slack 0.285 ns at u_block/scan_in[4]
   fast shift  hold at the outputs of clk: worst slack 0.155 ns at m_axis_tdata[19]
   fast shift  clock clk to output through the model: latest 1.626 ns at scan_out[4], earliest 1.103 ns at m_axis_tdata[19]
   fast shift  hold at the inputs of hclk: worst slack 0.169 ns at u_block/haddr[3]
   fast shift  hold at the outputs of hclk: worst slack 0.190 ns at hrdata[29]
   fast shift  clock hclk to output through the model: latest 0.793 ns at scan_out[7], earliest 0.494 ns at hrdata[29]
   gds         harlech_pcp.gds: one top cell harlech_pcp, bounding box 0.000 0.000 1557.600 1402.380 um, LEF SIZE 1557.600 x 1402.380 um
   gds         183 pin labels on the top cell for 183 LEF pins; each LEF pin has its label on its own shape and layer
   gds         SRAM layouts merged: 1 RM_IHPSG13_1P_256x32_c2_bm_bist, 1 RM_IHPSG13_1P_256x64_c2_bm_bist, 4 RM_IHPSG13_2P_256x32_c2_bm_bist
   gds         standard cell layouts merged: 52 masters, 137506 instances; every placed cell has front-end layers

The kit's density deck ran on the unfilled GDS in ``make final`` of the
same clone (``make density``). It is a report for the chip and no
sign-off check. Its table is given below. The deck also marked the
global rules of Metal1 to TopMetal2 and all nine 800 um windows on each
of Metal2 to Metal5 (M2Fil.h to M5Fil.h), 43 markers in all.

.. code-block:: text

   layer       density    min    max  result
   Activ        36.09%  35.0%  55.0%  within
   GatPoly      19.35%  15.0%     --  within
   Metal1       30.94%  35.0%  60.0%  below the minimum
   Metal2       17.34%  35.0%  60.0%  below the minimum
   Metal3       19.90%  35.0%  60.0%  below the minimum
   Metal4       15.05%  35.0%  60.0%  below the minimum
   Metal5        9.33%  35.0%  60.0%  below the minimum
   TopMetal1     8.98%  25.0%  70.0%  below the minimum
   TopMetal2     0.00%  25.0%  70.0%  below the minimum

3 Sign-off excerpt
==================

.. include:: release-1.0-excerpt.rst
