.. ---------------------------------------------------------------------------
.. index.rst   Table of flow runs
.. ---------------------------------------------------------------------------

=================================
Harlech-PCP runs
=================================

Every run that decided something is listed below, newest last. Timing is
at the slow corner (1.08 V, 125 C) with 5% OCV unless a column says
otherwise. WNS and TNS are setup figures in the ``func`` mode, and hold is
the worst hold slack. Each run has a short record in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - synth-b1
     - 87e99dc
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 45,598 cells, 0.667 mm2
     - trial_netlist.rst
   * - synth-b2
     - 87e99dc
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 58,304 cells, 0.839 mm2
     - trial_netlist.rst
   * - place-1
     - 87e99dc
     - detailed placement
     - +0.099
     - 0.000
     - -0.641
     - --
     - --
     - die 2.202 mm2
     - trial_netlist.rst
   * - cts-1
     - 0911b0c
     - clock tree
     - +0.009
     - 0.000
     - +0.069 slow, +0.019 fast
     - --
     - --
     - 45,686 cells
     - first_route.rst
   * - route-0
     - before 0911b0c
     - global route (signals to Metal5)
     - not timed
     - --
     - --
     - 2,884
     - --
     - --
     - first_route.rst
   * - route-1
     - 0911b0c
     - global route (signals to TopMetal1); detailed route started
     - -0.120
     - -0.250
     - +0.100 slow, +0.050 fast
     - 0
     - 47 router markers (Metal4 shorts to SRAM supplies), stopped
     - --
     - first_route.rst
   * - route-2
     - 89f22ff
     - global route with Metal4 closed over the SRAMs; detailed route running
     - -0.120
     - -0.250
     - +0.100 slow, +0.050 fast
     - 0
     - 9 router markers after 14 iterations, not finished
     - --
     - first_route.rst
