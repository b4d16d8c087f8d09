.. ---------------------------------------------------------------------------
.. index.rst   Table of flow runs
.. ---------------------------------------------------------------------------

=================================
Harlech-PCP runs
=================================

Every run that decided something is listed below, newest last. Timing is
at the slow corner (1.08 V, 125 C) with 5% OCV unless a column says
otherwise. WNS and TNS are setup figures in the ``func`` mode, and hold is
the worst hold slack. Each run has a short record in this folder, named in
the last column by its title: Run record: trial netlist; Run record: clock
tree and routing; Route closure and first sign-off runs; Review changes
and closure at the fixed outline; Sign-off run NAME; Release 1.0; Run record: functional ECO of 1.1; Release 1.1; Run record:
clock latency, correlation and power recovery; Run record: power recovery
toward release 1.2; Release 1.2; Release 1.3. A run
whose commit reads "not kept" ran on an intermediate state of the files
that is not in the project's history, and its record names the change.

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
     - Trial netlist
   * - synth-b2
     - 87e99dc
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 58,304 cells, 0.839 mm2
     - Trial netlist
   * - place-1
     - 87e99dc
     - detailed placement
     - +0.099
     - 0.000
     - -0.641
     - --
     - --
     - die 2.202 mm2
     - Trial netlist
   * - cts-1
     - 0911b0c
     - clock tree
     - +0.009
     - 0.000
     - +0.069 slow, +0.019 fast
     - --
     - --
     - 45,686 cells
     - Clock tree and routing
   * - route-0
     - before 0911b0c
     - global route (signals to Metal5)
     - not timed
     - --
     - --
     - 2,884
     - --
     - --
     - Clock tree and routing
   * - route-1
     - 0911b0c
     - global route (signals to TopMetal1); detailed route started
     - -0.120
     - -0.250
     - +0.100 slow, +0.050 fast
     - 0
     - 47 router markers (Metal4 shorts to SRAM supplies), stopped
     - --
     - Clock tree and routing
   * - route-2
     - 89f22ff
     - global route with Metal4 closed over the SRAMs; detailed route running
     - -0.120
     - -0.250
     - +0.100 slow, +0.050 fast
     - 0
     - 7 router markers (TopMetal1 shorts) from the 29th iteration, stopped
     - --
     - Clock tree and routing; Route closure
   * - route-3
     - 0fec15e
     - detailed route (TopMetal1 guarded, locator operand registered)
     - -0.120 at global route
     - -0.492
     - +0.090 slow, +0.051 fast at global route
     - 0
     - 0 router markers, 0 antenna nets
     - 48,299 cells, die 2.261 mm2
     - Route closure
   * - trial-a
     - 0fec15e
     - whole sign-off of route-3
     - -0.101
     - --
     - -0.014 slow, -0.009 fast
     - --
     - drc and lvs pass
     - 51.2 mW
     - Route closure
   * - route-4
     - e27df48
     - ECO stage (port buffers added)
     - +0.054 (own extraction)
     - 0.000
     - +0.093 slow, +0.021 fast
     - 0
     - 0 router markers, 0 antenna nets
     - 48,299 cells
     - Route closure
   * - trial-b
     - e27df48
     - sign-off of route-4 without function, logic and drc
     - +0.177
     - 0.000
     - +0.030
     - --
     - lvs pass; 3 SRAM pins over slew or load
     - 51.3 mW
     - Route closure
   * - route-5
     - 5d118d4
     - detailed route, synthesis without recoding
     - +0.018 (own extraction, before ECO)
     - 0.000
     - -0.080 slow, -0.079 fast before ECO
     - 0
     - 0 router markers, 0 antenna nets
     - 44,641 cells, die 2.184 mm2
     - Route closure
   * - signoff-1
     - a1cd106
     - ECO (hold margin 0.12 ns) and the whole sign-off, both modes
     - +0.325
     - 0.000
     - +0.309 slow, +0.116 fast
     - 0
     - drc, lvs, router and antenna clean; SIGNOFF PASS
     - 44,616 cells, die 2.184 mm2, 51.1 mW
     - Route closure; Sign-off run signoff-1
   * - signoff-3
     - a53875d
     - whole sign-off after the new surface test, both modes
     - +0.325
     - 0.000
     - +0.309 slow, +0.116 fast
     - 0
     - drc, lvs, router and antenna clean; SIGNOFF PASS
     - mutants 29 of 30 caught
     - Route closure; Sign-off run signoff-3
   * - place-r1
     - not kept
     - detailed placement of the review changes, outline still derived
     - +0.130
     - 0.000
     - -0.588 (ideal clocks)
     - --
     - --
     - 48,788 cells
     - Review changes
   * - route-6
     - not kept
     - ECO stage; stopped for the lock and FIFO findings
     - +0.064 (``func``, own extraction)
     - 0.000
     - +0.257 slow, +0.102 fast
     - 0
     - 0 router markers, 0 antenna nets
     - 48,788 cells, 58.1% start
     - Review changes
   * - route-7
     - not kept
     - views stage; read-back failed on ``s_axis_tvalid``
     - -0.193 (``func``, own extraction)
     - -0.264
     - +0.252 slow, +0.073 fast
     - 0
     - 0 router markers, 0 antenna nets
     - 48,411 cells, 58.7% start
     - Review changes
   * - route-8
     - not kept
     - sign-off of the routed block (trial-c)
     - +0.456
     - 0.000
     - +0.320 slow, +0.094 fast
     - 0
     - drc and lvs pass; 2 replica inputs over slew
     - 48,397 cells, 62.8 mW
     - Review changes
   * - route-9
     - not kept
     - sign-off of the routed block (trial-d)
     - +0.211
     - 0.000
     - +0.242 slow, +0.088 fast
     - 0
     - 3 replica inputs over slew
     - 51,623 cells, 63.2 mW
     - Review changes
   * - signoff-4
     - b1b6308
     - route-10: ``make signoff`` in a clean clone, both modes
     - +0.233
     - 0.000
     - +0.084 slow, +0.059 fast
     - 0
     - drc, lvs, router and antenna clean; SIGNOFF PASS
     - 51,623 cells, die 2.184 mm2, 63.3 mW
     - Sign-off run signoff-4; Release 1.0
   * - release-1.0
     - a7705a9
     - ``signoff run --release`` on route-10
     - +0.233
     - 0.000
     - +0.084 slow, +0.059 fast
     - 0
     - drc, lvs, router and antenna clean; SIGNOFF PASS, 31 checks
     - 51,623 cells, die 2.184 mm2, 63.3 mW
     - Release 1.0
   * - signoff-5
     - b8f90b0
     - route-10 rebuilt: ``make signoff`` in a clean clone, both modes
     - +0.233
     - 0.000
     - +0.084 slow, +0.059 fast
     - 0
     - drc, lvs, router and antenna clean; SIGNOFF PASS, 31 checks
     - 51,623 cells, die 2.184 mm2, 63.3 mW
     - Run record: functional ECO of 1.1
   * - eco1-1
     - not kept
     - ECO on route-10, routed
     - -3.356
     - --
     - +0.073 slow, +0.053 fast
     - 0
     - 0 markers, 3 antenna nets fixed
     - 886 cells added, 504 removed
     - Run record: functional ECO of 1.1
   * - eco1-2
     - not kept
     - ECO on route-10, routed
     - -2.149
     - -225.917
     - +0.073 slow, +0.053 fast
     - 0
     - 0 markers, 6 antenna nets fixed
     - 1,858 cells added, 504 removed
     - Run record: functional ECO of 1.1
   * - eco1-3
     - not kept
     - ECO on route-10, routed
     - -3.016
     - -249.557
     - +0.076 slow, +0.054 fast
     - 0
     - 0 markers, 7 antenna nets fixed
     - 1,138 cells added, 504 removed
     - Run record: functional ECO of 1.1
   * - eco1-4
     - d24bcb9
     - ECO on route-10, routed; second round stopped
     - -0.753
     - -25.843
     - +0.076 slow, +0.054 fast
     - 0
     - 0 markers, 9 antenna nets fixed
     - 1,238 cells added, 504 removed
     - Run record: functional ECO of 1.1
   * - eco1-5
     - not kept
     - ECO on route-10, stopped at the repair
     - -1.120 (estimate)
     - --
     - --
     - --
     - --
     - --
     - Run record: functional ECO of 1.1
   * - eco1-6
     - not kept
     - ECO on route-10, routed; second round stopped
     - -0.377
     - -16.454
     - +0.072 slow, +0.052 fast
     - 0
     - 0 markers, 7 antenna nets fixed
     - 1,640 cells added, 504 removed
     - Run record: functional ECO of 1.1
   * - eco1-7
     - not kept
     - ECO on route-10, stopped at the repair
     - --
     - --
     - --
     - --
     - --
     - --
     - Run record: functional ECO of 1.1
   * - eco1-8
     - 85c3c84
     - ECO on route-10, final
     - +0.166 (ECO endpoints)
     - 0.000 (ECO endpoints)
     - +0.074 slow, +0.053 fast
     - 0
     - 0 markers, 2 antenna nets fixed
     - 1,595 cells added, 504 removed
     - Run record: functional ECO of 1.1
   * - eco1-9
     - 595b22c
     - ECO on route-10, final (release clone)
     - +0.110 (ECO endpoints)
     - 0.000 (ECO endpoints)
     - +0.076 slow, +0.054 fast
     - 0
     - 0 markers, 4 antenna nets fixed
     - 1,620 cells added, 504 removed
     - Run record: functional ECO of 1.1
   * - signoff-6
     - 85c3c84, moved to 595b22c during the run
     - whole 1.0 sign-off in the release-1.1 clone, SIGNOFF PASS
     - +0.233
     - 0.000
     - +0.059 fast, +0.084 slow
     - 0
     - 0
     - 66,500 placed cells
     - Release 1.1
   * - eco1-signoff-1
     - 29ae550
     - whole ECO sign-off of eco1-9, SIGNOFF PASS
     - +0.225
     - 0.000
     - +0.060 fast, +0.087 slow
     - 0
     - 0
     - 67,616 placed cells
     - Release 1.1
   * - release-1.1
     - d0b2dba
     - ``--release`` of the ECO configuration on eco1-9, SIGNOFF PASS
     - +0.225
     - 0.000
     - +0.060 fast, +0.087 slow
     - 0
     - 0
     - 67,616 placed cells
     - Release 1.1
   * - cts-trial-a
     - not kept
     - clock tree on the 1.0 placement, flow settings
     - --
     - --
     - --
     - --
     - --
     - 1,346 clock buffers, all ``sg13g2_buf_16``
     - Run record: power recovery toward release 1.2
   * - cts-trial-b
     - not kept
     - clock tree on the 1.0 placement, ``buf_4`` leaves, ``buf_8`` branches
     - --
     - --
     - --
     - --
     - --
     - 1,346 clock buffers, clock power halved
     - Run record: power recovery toward release 1.2
   * - flow-1.2-a
     - a9c48ef
     - clock tree, stopped: no SRAM clock tap on the tree of ``u_engine.input_a_clock``
     - --
     - --
     - --
     - --
     - --
     - 43,252 logic cells at the floorplan
     - Run record: power recovery toward release 1.2
   * - flow-1.2-b
     - 67ab7e3
     - final database after one ECO round (clock stage: -0.116 ns, TNS -25.8 ns, hold +0.018 ns slow)
     - -0.221
     - -1.930
     - +0.149 slow, +0.035 fast
     - 0
     - 0
     - 43,252 logic cells at the floorplan
     - Run record: power recovery toward release 1.2
   * - power-1.2b
     - 67ab7e3
     - ``--only power,ir`` on flow-1.2-b: 38.114 mW, IR drop passed
     - --
     - --
     - --
     - --
     - --
     - --
     - Run record: power recovery toward release 1.2
   * - cts-trial-c
     - not kept
     - clock tree and its repair, bank gates fed from ``clk``
     - -0.366
     - -310.0
     - +0.054 slow, +0.040 fast
     - --
     - --
     - 43,349 logic cells at the floorplan
     - Run record: power recovery toward release 1.2
   * - flow-1.2-b-eco2
     - not kept
     - second ECO round on flow-1.2-b, without its fanout and reset fixes
     - -0.055
     - -0.055
     - +0.192 slow, +0.091 fast
     - 0
     - 0
     - 43,252 logic cells at the floorplan
     - Run record: power recovery toward release 1.2
   * - check-1.2b
     - 149a870
     - whole sign-off on flow-1.2-b: SIGNOFF FAIL (rtl, slack, electrical, record), 27 passed
     - -0.253
     - -2.429
     - +0.149 slow, +0.035 fast
     - 0
     - 0
     - 38.1 mW on the workload
     - Run record: power recovery toward release 1.2
   * - rtl-test
     - 1894aff
     - ``--only rtl`` on flow-1.2-b with ``[[retimed]]``: passed
     - --
     - --
     - --
     - --
     - --
     - --
     - Run record: power recovery toward release 1.2
   * - flow-1.2-c
     - 1a27853
     - clean clone, ten threads, final database after the second ECO round
     - +0.065
     - 0.000
     - +0.190 slow, +0.089 fast
     - 0
     - 0
     - 43,288 logic cells at the floorplan
     - Sign-off run signoff-7
   * - signoff-7
     - 7a48d81
     - whole sign-off of flow-1.2-c: SIGNOFF FAIL (one open net: routing, lvs, parasitics)
     - +0.149
     - 0.000
     - +0.089 fast, +0.190 slow
     - 0
     - 0
     - 38.15 mW on the workload
     - Sign-off run signoff-7
   * - correlation-7
     - 99c3b7d
     - flow timer on signoff-7's database at the sign-off's ten worst endpoints, constraints read before and after the SPEF
     - +0.149
     - --
     - --
     - --
     - --
     - equal to the sign-off on compute paths; hresetn 22 ps better with the constraints first
     - Release 1.2
   * - signoff-8
     - 3667675
     - clean clone, ``make signoff`` from synthesis: SIGNOFF PASS, 31 passed
     - +0.149
     - 0.000
     - +0.089 fast, +0.190 slow
     - 0
     - 0
     - 38.146 mW on the workload, 43,270 logic cells
     - Release 1.2
   * - release-1.2
     - 3667675
     - ``signoff run --release`` on signoff-8's build: SIGNOFF PASS, 31 passed
     - +0.149
     - 0.000
     - +0.089 fast, +0.190 slow
     - 0
     - 0
     - 38.146 mW on the workload
     - Release 1.2
   * - signoff-9
     - 6e0c8b3
     - clean clone, ``make signoff`` with ``--record`` from synthesis: SIGNOFF PASS, 30 passed, record written
     - +0.189
     - 0.000
     - +0.060 fast, +0.184 slow
     - 0
     - 0
     - 37.850 mW on the workload, 44,149 logic cells
     - Release 1.3
   * - release-1.3
     - 0b91633
     - ``signoff run --release`` on signoff-9's build: SIGNOFF PASS, 31 passed, record compared with signoff-9
     - +0.189
     - 0.000
     - +0.060 fast, +0.184 slow
     - 0
     - 0
     - 37.850 mW on the workload
     - Release 1.3
   * - rebuild-1.2
     - 1f95776
     - ``make release-1.2``: release 1.2 rebuilt from 3667675 to ``final``, flow lines equal to release-1.2's
     - +0.171 (flow)
     - 0.000
     - +0.089 fast, +0.190 slow (flow)
     - 0
     - 0
     - 43,288 logic cells at the floorplan
     - Release 1.3
