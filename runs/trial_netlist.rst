.. ---------------------------------------------------------------------------
.. trial_netlist.rst   Trial synthesis and first placement
.. ---------------------------------------------------------------------------

=====================================
Run record: trial netlist
=====================================

1 Butterfly count
=================

The whole RTL was synthesized at both values of ``BUTTERFLIES`` with the
project's Yosys script (``make synth``). The counts below leave out the
buffers that ABC leaves behind and the tie cells, which the floorplan
removes before sizing the core.

==============  ============  ======  =============  ==========
BUTTERFLIES     Logic cells   Flops   Logic area     SRAMs
==============  ============  ======  =============  ==========
1               45,598        5,731   0.667 mm2      6
2               58,304        7,023   0.839 mm2      8
==============  ============  ======  =============  ==========

With one butterfly the count lies 13,600 cells above the planned 32,000,
and with two 26,300 above it, so ``BUTTERFLIES`` stays at 1. Two
butterflies would also gain less than half the block time, because the
single-port replica memory gives one bin a cycle in the product pass and
the input buffer has two ports for forward stage 0 (1,419 against 2,379
cycles a block in the engine's unit bench). The logic is larger than the
plan's estimate of 0.50 mm2. The locator and subtractor hold about 17,600
cells, mostly the pipelined power, threshold and template multipliers.

2 First placement
=================

The floorplan script sizes the core from the synthesized area at 56%
starting utilization. The south row (replica, work bank 0) sets the least
core width of 1,537.3 um.

.. code-block:: text

   outline: 45600 logic cells of 666863 um2, 50018 ABC buffers left out
   outline: core 1537.44 x 1391.04 um, aspect 1.105, utilization 55.9% against 56%
   outline: die 1557.60 x 1413.72 um

Placed timing at the slow corner (5% OCV, 220 ps uncertainty, scan flops
and clock gates in, ideal clocks, placement parasitics) is given below.

.. code-block:: text

   stage detail_place, mode func, corner slow_1p08V_125C, ideal clocks, placement parasitics
   setup worst slack             0.099 ns
   setup total negative          0.000 ns
   hold worst slack             -0.641 ns

Setup met with 0.099 ns to spare after ``repair_timing`` in global
placement, which took the worst slack from -0.64 ns to +0.03 ns before
legalization. Hold misses by up to 0.64 ns on the SRAM data inputs, whose
hold need is met by clocking the SRAM clock pins early once the clock tree
is built. The floorplan check passes on this database.
