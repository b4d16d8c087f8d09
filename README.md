# Harlech-PCP

Harlech-PCP is the pulse compressor and surface-clutter canceller of one
receive polarization of a spaceborne cloud radar backend. It cuts each pulse
of complex baseband samples into 256-point overlap-save blocks, compresses
them with one radix-2 FFT engine and a loaded replica spectrum, finds the
surface echo and subtracts a scaled template around it. It is hardened as
the flat macro `harlech_pcp` on IHP SG13G2 with six SRAMs, a 137 MHz compute
clock and a 100 MHz AHB-Lite fabric clock.

![Routed layout](runs/layout-1.3.png)

The picture is the GDS of release 1.3 (run signoff-9, commit 6e0c8b3):
three SRAM rows with their pin edges toward the two logic bands, Metal5
straps over the SRAMs and TopMetal1 stripes as the supply pins.

## Status

**Release 1.3, signed off; the main line.** Release 1.3 is release 1.2
with two defects of the framer mended, and the same ports, pins, outline,
register map and `ID` (0x5043_5002), so software cannot tell 1.2 and 1.3
apart by `ID`. In a clean clone of commit 6e0c8b3 with an empty `build`
folder, `make signoff SIGNOFF_ARGS=--record` (run signoff-9) gave SIGNOFF
PASS with 30 checks passed and wrote its figures to `runs/signoff.csv`.
With that file committed (0b91633, which changes no input of the flow or
the sign-off besides it), `signoff run signoff/harlech_pcp.toml --release`
on the same build (run release-1.3) gave SIGNOFF PASS with 31 checks passed, `record` among them, and nothing
open. The block
draws 37.8 mW on the workload run (goal 50.0 mW): clock network 8.9 mW,
registers 12.9 mW, SRAMs 11.3 mW, logic 4.8 mW. The records are in
`runs/` ("Release 1.3" and "Power of release 1.3"). The commits after
0b91633 add the records of release 1.3 and this text; none is an input
of a flow stage or of the sign-off.

**Defects of releases 1.0 to 1.2.** Releases 1.0, 1.1 and 1.2 carry two
defects of the framer, with either `BUTTERFLIES` value (runs/, "Release
1.3", section 1, gives the causes).

- A pulse of one sample without `s_axis_tlast`, ended by the next first
  sample while the engine works on an earlier pulse, can stop the framer:
  `s_axis_tready` stays low and every later pulse is lost until a compute
  reset. A DDC that ends every pulse with `s_axis_tlast` avoids it.
- `HOLD_OFF` committed while all four pulse table entries are in use
  leaves `s_axis_tready` high until the next sample, so the next pulse
  is dropped whole and `STATUS.OVERFLOW` is set. Committing `HOLD_OFF`
  only while no pulse is in flight avoids it.

**Release 1.2, signed off.** Release 1.2 is a new base build of the
function, ports and pins of release 1.1 with less power: 84 clock gates in
front of register banks that seldom load (Harlech-PCP specification,
sections 3.1 and 6.6), a clock tree of `sg13g2_buf_4` leaves and
`sg13g2_buf_8` branches, the flow's timing on the sign-off's cell Liberty,
and two ECO rounds on the routed block. In a clean clone of commit 3667675,
`make signoff` (run signoff-8) gave SIGNOFF PASS with 31 checks passed,
and `signoff run signoff/harlech_pcp.toml --release` (run release-1.2),
run beside it on the same build once the flow and the own checks had
ended, gave SIGNOFF PASS with 31 checks passed and nothing open. It drew
38.1 mW against 63.6 mW for 1.1. The records are in `runs/` ("Release
1.2", "Power of release 1.2", "Power of release 1.1", which gives each
change its reason, and "Run record: power recovery toward release 1.2").

**Release 1.0, signed off.** In a clean clone, `make signoff` (run
signoff-4, on commit b1b6308) gave SIGNOFF PASS, and then `signoff run
signoff/harlech_pcp.toml --release` (run release-1.0, on commit a7705a9)
gave SIGNOFF PASS too, in the `func` and `shift` modes at the slow,
typical and fast corners, with the locked limits and the outline goal.
The records are in `runs/` ("Release 1.0", "Sign-off run signoff-4").

**Release 1.1, signed off.** Release 1.1 adds the pulse's saturation
count to record word 0 (bits 31:21) and reads `ID` as 0x5043_5002
(Harlech-PCP integration, section 8). It was built as a functional ECO on
the routed 1.0 database (run eco1-9: 1,615 cells added, 504 removed, none
of 1.0 moved or resized) and signed off with its own configuration: run
eco1-signoff-1 and, on commit d0b2dba, `signoff run
signoff/harlech_pcp_eco1.toml --release` (run release-1.1), both SIGNOFF
PASS. It was not signed off by one `make signoff` from one commit: the
halves ran at commits efd155c to d0b2dba, and one stamp of the ECO stage
was restored by hand after a fault of the Makefile. The records are in
`runs/` ("Release 1.1", "Run record: functional ECO of 1.1").

Each release is rebuilt from its own commit in a folder of its own:

| Release | Commit | Command | Database |
|---|---|---|---|
| 1.0 | a7705a9 | `make release-1.0` (`RELEASE_GOAL=signoff` for the sign-off) | `build/release-1.0/build/flow/final.odb` |
| 1.1 | d0b2dba | `make release-1.1` (`RELEASE_GOAL=signoff` for both sign-offs) | `build/release-1.1/build/eco1/final.odb` |
| 1.2 | 3667675 | `make release-1.2` (`RELEASE_GOAL=signoff` for the sign-off) | `build/release-1.2/build/flow/final.odb` |
| 1.3 | 6e0c8b3, 0b91633 | `make signoff` in a clean clone, then `signoff run signoff/harlech_pcp.toml --release` | `build/flow/final.odb` |

`make release-1.2` (goal `final`, ten threads, run rebuild-1.2) was run
once on commit 1f95776 and repeated the flow lines of run release-1.2 exactly, from the
synthesis's 43,288 logic cells to the second ECO round's +0.065 ns; its
sign-off was not run again.

The 1.1 ECO's patch and stage scripts (`eco/`) and its sign-off
configuration (`signoff/harlech_pcp_eco1.toml` and its `[frozen]` table)
stay in the tree for reference. Neither the Makefile nor CI uses them;
they run at commit d0b2dba, which `make release-1.1` rebuilds.

The RTL was frozen at commit 0fec15e, and the outline derived then is
fixed in the flow: a die of 1,557.60 x 1,402.38 um (2,184,347 um2), core
1,537.44 x 1,379.70 um, aspect 1.114. After the freeze the RTL changed for
three review cases (commit register, window recovery, priority of forward
stage 0 on the input buffer, with a 32-entry FIFO), for one routed path
(the framer's port registers), for the saturation count of 1.1 and for
the framer mends of 1.3; Harlech-PCP specification, section 6.6, gives
the reasons.

The layout picture above is that of release 1.3. The first table below
gives release 1.0, the second the rows in which 1.1 differs, the third
the rows in which 1.2 differs and the fourth the rows in which 1.3
differs from 1.2. Every figure names its run.

## Targets and results

Figures come from run release-1.0 on commit a7705a9 unless the row names
another run. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV,
hold also at the fast corner (1.32 V, -40 C), with parasitics extracted
from the routed layout.

| Target | Limit | Measured | Run |
|---|---|---|---|
| compute clock `clk`, setup | 7.30 ns, slack >= 0 | +0.233 ns slow, +0.975 ns typical, +1.258 ns fast | release-1.0 |
| fabric clock `hclk`, setup | 10.0 ns, slack >= 0 | met (the worst slack of all groups is +0.233 ns) | release-1.0 |
| hold, every mode and corner | slack >= 0 | +0.059 ns fast, +0.107 ns typical, +0.084 ns slow | release-1.0 |
| scan shift, both domains | 40 ns | setup +25.03 ns slow, hold +0.059 ns fast | release-1.0 |
| clock tree | fanout 8, clock-pin slew 150 ps | latency 2.03 ns slow, skew 0.34 ns, slew 94 ps typical | release-1.0 |
| SRAM clock lead | about 0.5 ns | 0.31 to 0.50 ns slow, 0.15 to 0.23 ns fast, routed | route-10 flow report |
| pulse budget, 1,024 gates | 16,000 cycles | 14,652 cycles, worst of fixed and moving surface | release-1.0 bench |
| block interval | 2,600 cycles | 2,543 cycles, moving peak across a 128-gate window | release-1.0 bench |
| butterfly, SRAM read to write | 10 cycles | 9 cycles, every pass | signoff-4 own checks |
| surface loop | 13 cycles | 11 cycles, five cases | signoff-4 own checks |
| sample FIFO, one sample in 13 cycles | no sample lost with output pauses up to 200 cycles | peak fill 25 of 32 | signoff-4 own checks |
| outline | rectangle, aspect <= 1.4, 56% at freeze | 1,557.60 x 1,402.38 um, aspect 1.114, 55.9% at freeze, 60.3% with the synthesis now, 72.9% routed | release-1.0 |
| cells (planned 32,000, corrected to 44,600 at freeze) | 64,000 | 51,623 logic cells, 66,500 placed with buffers | release-1.0 |
| routing layers | Metal1 to TopMetal1 | 2.51 m of wire, 43 mm on TopMetal1, none on TopMetal2 | release-1.0 |
| static IR drop | 2% per rail | 0.12% (1.5 mV) from the chip straps' 760 crossings | release-1.0 |
| power, workload run | -- | 63.3 mW (clock 23.7 mW, macros 11.3 mW) | release-1.0 |
| DRC, LVS, antennas, router | clean | 0 markers, 0 antenna nets, LVS matched | release-1.0 |
| coverage | 90% lines and branches | 98.0% lines, 97.8% branches | release-1.0 |
| mutants | 85% of all, 70% of control | 96.7%, 90.0% | release-1.0 |

The figures of release 1.1 that differ from 1.0 are given below, from
run eco1-signoff-1 of the ECO configuration, which holds the same locked
limits; run release-1.1 on commit d0b2dba gave the same figures. The
other rows above passed for 1.1 too (run eco1-signoff-1 and the own
checks on the ECO database), with these figures of its own: 48,368 logic
cells in the 1.1 synthesis, against 51,623 in 1.0 (runs/, "Run record:
power recovery toward release 1.2", section 5, gives the cause).

| Target | Limit | Measured, release 1.1 | Run |
|---|---|---|---|
| compute clock `clk`, setup | 7.30 ns, slack >= 0 | +0.225 ns slow, +0.973 ns typical, +1.257 ns fast | eco1-signoff-1 |
| hold, every mode and corner | slack >= 0 | +0.060 ns fast, +0.107 ns typical, +0.087 ns slow | eco1-signoff-1 |
| scan shift, both domains | 40 ns | setup +24.93 ns slow, hold +0.060 ns fast | eco1-signoff-1 |
| static IR drop | 2% per rail | 0.126% (1.5 mV) | eco1-signoff-1 |
| power, workload run | -- | 63.6 mW | eco1-signoff-1 |
| ECO goals | added <= 1,951, removed <= 504, resized 0, moved 0, rerouted <= 3,930 | 1,615 added, 504 removed, 0 resized, 0 moved, 3,348 rerouted | eco1-signoff-1 |
| scan chains | -- | 862, 862, 863, 883, 874, 870, 861, 415 flops, shift clean | eco1-signoff-1 own checks |

The figures of release 1.2 that differ from 1.1 are given below, from
run release-1.2 on commit 3667675 (run signoff-8 gave the same figures).
The other rows of the 1.0 table passed for 1.2 too.

| Target | Limit | Measured, release 1.2 | Run |
|---|---|---|---|
| compute clock `clk`, setup | 7.30 ns, slack >= 0 | +0.149 ns slow (the `hresetn` crossing bound), +0.760 ns typical, +1.108 ns fast; worst register path +0.336 ns | release-1.2 |
| hold, every mode and corner | slack >= 0 | +0.089 ns fast, +0.147 ns typical, +0.190 ns slow | release-1.2 |
| scan shift, both domains | 40 ns | setup +24.88 ns slow, hold +0.089 ns fast | release-1.2 |
| clock tree | fanout 8, clock-pin slew 150 ps | latency 3.02 ns slow, skew 0.63 ns, slew 114 ps typical, 2,158 clock cells | release-1.2 |
| power, workload run | goal 50.0 mW | 38.1 mW (clock 9.2 mW, macros 11.3 mW) | release-1.2 |
| cells | 64,000 | 43,270 logic cells, 58,977 placed with buffers | release-1.2 |
| routing layers | Metal1 to TopMetal1 | 2.42 m of wire, 53 mm on TopMetal1, none on TopMetal2 | release-1.2 |
| static IR drop | 2% per rail | 0.127% (1.5 mV) | release-1.2 |
| coverage | 90% lines and branches | 98.6% lines, 98.6% branches | release-1.2 |
| mutants | 85% of all, 70% of control | 86.7%, 90.0% | release-1.2 |
| scan chains | -- | 868 flops on each of chains 0 to 6, 415 on chain 7, shift clean | signoff-8 own checks |

The figures of release 1.3 that differ from 1.2 are given below, from
run signoff-9 on commit 6e0c8b3; run release-1.3 judged the same build.
The other rows of the 1.2 table passed for 1.3 too, with the same figures
for the pulse budget, block interval, butterfly, surface loop and FIFO.

| Target | Limit | Measured, release 1.3 | Run |
|---|---|---|---|
| compute clock `clk`, setup | 7.30 ns, slack >= 0 | +0.189 ns slow (the `hresetn` crossing bound), +0.780 ns typical, +1.123 ns fast | signoff-9 |
| hold, every mode and corner | slack >= 0 | +0.060 ns fast (`s_axis_tdata[21]`), +0.116 ns typical, +0.184 ns slow | signoff-9 |
| scan shift, both domains | 40 ns | setup +24.97 ns slow, hold +0.060 ns fast | signoff-9 |
| clock tree | fanout 8, clock-pin slew 150 ps | latency 2.31 to 3.20 ns slow, 1,976 cells on `clk` with 151 delay buffers, slew 112 ps typical | signoff-9, views |
| power, workload run | goal 50.0 mW | 37.8 mW (clock 8.9 mW, registers 12.9 mW, macros 11.3 mW, logic 4.8 mW) | signoff-9 |
| cells | 64,000 | 44,149 logic cells | signoff-9 |
| routing layers | Metal1 to TopMetal1 | 2.41 m of wire, none on TopMetal2 | signoff-9 |
| static IR drop | 2% per rail | 0.092% VDD, 0.078% VSS (1.1 mV) | signoff-9 |
| coverage | 90% lines and branches | 98.6% lines, 98.6% branches | signoff-9 |
| mutants | 85% of all, 70% of control | 86.7%, 90.0% | signoff-9 |
| scan chains | -- | 868 flops on chains 0 to 4, 869 on chain 5, 867 on chain 6, 415 on chain 7, shift clean | signoff-9 own checks |

The logic by unit and the reasons for the count are in Harlech-PCP
specification, section 1. The count of 1.2 against 1.1 is explained in
runs/, "Release 1.2", section 4. Power rose from 51.1 mW at the freeze (run
signoff-3). The workload run
now holds ten pulses, seven with moving peaks, and the 32-entry FIFO and
the framer's port registers clock on every sample; the share of each was
not measured.

## Open items and known weaknesses

Nothing that the sign-off judges is open. The items below are outside
its checks or were noted by it, and are written down so that the chip team
sees them (Harlech-PCP integration, section 7, lists the work left to the
chip):

- The block holds no metal fill. The sign-off's drc notes "density was
  not checked", and the kit's density deck on the unfilled GDS finds every
  metal layer under its minimum density, Metal5 at 9.3% and Metal1 at
  30.9% against 35% (Harlech-PCP integration, section 7).
- IR drop is static, with ideal supplies at the 760 crossings of the chip's
  TopMetal2 straps; no dynamic drop or current density was judged.
- Power counts no glitches (activity from a zero-delay run).
- The SRAMs are black boxes for drc and lvs (the kit's macros).
- Two compare points of the RTL comparison,
  `u_locator.square_i_high[23]` and `square_q_high[23]`, rest on random
  runs, not a proof.
- Scan capture is not simulated and no test patterns were generated; only
  shift through all eight chains is simulated.
- Synthesis merges the complex multiplier's keep copies, so their fanout
  split is not in the netlist (Harlech-PCP verification, section 6).
- Three mutants survive, each unseen at the ports for the reasons in
  Harlech-PCP verification, section 3.
- In release 1.0 the flow's own timing read the routed block 0.1 to
  0.3 ns worse than the sign-off; in 1.2 the two agree on every register
  path (see the 1.2 items below).
- The Liberty models are written in the `func` mode, so `scan_en` and
  `scan_mode` carry no arcs, and their setup and hold values are single
  figures, not tables. The abstract carries no antenna figures. The SDC
  views are exact for setup at the slow corner and hold at the fast
  corner only (Harlech-PCP integration, section 6). The 1.1 views give
  both modes' arcs and the antenna figures (section 8.3).

Release 1.1 leaves these open besides (runs/, "Release 1.1" and "Run
record: functional ECO of 1.1"):

- The ECO changes base layers: 1.0 holds no spare cells, so new cells sit
  in sites that held fill (Harlech-PCP integration, section 8.2).
- One buffer tree of 1.0 (`net20618`) had no room for the new loads, so
  three of its 1.0 loads, those with the most setup slack, now reach it
  through an isolation buffer.
- The bound on rerouted nets was raised from 3,280 to 3,930 after the
  sign-off counted 3,323 in trial eco1-8: the first estimate left out the
  neighbours that the detailed router rips up. The ECO's goals are bounds
  from the plan, not tight figures.
- With the flow's constraints on the sign-off's extraction, 1.0 paths into
  `u_locator.in_data` read -0.083 ns after the ECO (-0.066 ns in 1.0); the
  sign-off's own figure is the one that counts.
- The count with `BUTTERFLIES` = 2 is not tested, nor under random output
  pauses. The saturation run's coincidences rest on two constants of the
  case generator, which only the own check `check_saturation.sh` watches.
- Mutants of the seeded draws 1 to 3 leave survivors in 1.0 logic that
  were not analysed; the default draw's three are shown unobservable.
- The 1.1 timing model carries both modes' arcs, so arcs of the shift
  mode appear in `func` timing at the top, and the abstract's antenna
  figures carry no partial metal area.

Releases 1.2 and 1.3 leave these open besides (runs/, "Release 1.2",
"Release 1.3" and "Run record: power recovery toward release 1.2"):

- Release 1.2's release run ran beside `make signoff`'s own sign-off run
  on the same build, once the flow and the own checks had ended, and
  compared with the figures of run signoff-7. Release 1.3's `make
  signoff` ran at 6e0c8b3 and its release run at 0b91633, which differ
  in no input of the flow or the sign-off other than `runs/signoff.csv`.
- The clock tree's latency is 2.31 to 3.20 ns at the slow corner (1.1:
  about 2.0 ns), set by the engine gate's H-tree, to which the tree
  builder balances every other branch with 151 delay buffers. It takes
  that time from the reset and crossing bounds, whose inputs count from a
  register near the mean arrival; the worst setup path is the `hresetn`
  bound at +0.189 ns. Feeding the bank gates from `clk` (trial
  cts-trial-c) made it longer and was not kept.
- The flow's stages read the constraints before the SPEF, so the port
  budgets' reference registers differ from the sign-off's, and on the
  1.2 database input port paths read up to 22 ps better in the flow
  (`make correlation`, not repeated for 1.3); every register path agreed
  to 0.1 ps. The order was not changed.
- A hold delay cell behind the `m_axis_tready` input buffer takes that
  port's setup slack; in the 1.3 views the port has 0.730 ns.
- Downsizing on paths with slack and operand isolation were not tried.
- The sign-off's mutant check counts six survivors on the locked bench
  (86.7% and 90%). The four in logic that 1.2 changed (a FIFO entry's
  overflow flag, the FIFO's close index, `fabric_running` during a
  fabric reset, the locator's `multiply_left` without reset) fail the
  directed top-level scenes of `tests/unit/scenes`; the last is seen
  only in four-state simulation. The two of 1.1 are shown unobservable
  (Harlech-PCP verification, section 3).
- The RTL comparison rests on random cycles for 293 of 21,566 compare
  points behind the `[[retimed]]` registers, which Yosys merges with
  equal ones.
- The gate activity check compares each bank gate with its own load
  signal, so an enable that differs from 1.1's load condition passes it
  (Harlech-PCP design review, finding 24). The idle gate lockstep bench
  compares the block with and without its four idle gates only; it never
  finds the locator's `multiply_busy` or the subtractor's `record_due` as
  the only open term of its gate (Harlech-PCP verification, section 2.2).
- The scenes of the one-sample close meet the FIFO's states at waits
  tuned on the present engine timing; the sweep fails if a timing change
  loses one of the four states.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file, listed in `rtl/files.f` |
| `model/` | bit-exact reference model, its floating-point check and the case and twiddle generators |
| `tb/` | top-level testbench |
| `tests/` | generated cases, unit benches and the benches of the own checks |
| `constraints/` | SDC by mode (`func`, `shift`) and for the flow |
| `flow/` | Yosys and OpenROAD scripts, one a stage, driven by the Makefile |
| `scripts/` | the project's own checks and the sign-off excerpt |
| `signoff/` | sign-off configuration, locked limits, supply sources |
| `doc/` | specification, interface, design review, verification, integration |
| `runs/` | run table, run records, sign-off excerpts and recorded figures |
| `eco/` | the functional ECO of release 1.1, run at commit d0b2dba only |

## Flow

`make place`, `make route` and `make final` run the flow by stage:
synthesis, floorplan at the fixed outline, scan replacement, power grid,
global placement with scan stitching and port buffers, detailed placement,
clock tree, global route, detailed route, and two ECO stages, each of which
repairs the routed block on its own extraction and routes it again (the
second, `flow/eco_timing.tcl`, repairs setup and hold once more with a
margin that covers the first one's full route). `make final`
adds the GDS, the hand-off views in `build/flow/views` with their
read-back (Harlech-PCP integration, section 6), the layout picture, the
IR-drop supply sources and the kit's density deck on the unfilled GDS
(`make density`, a report for the chip and no sign-off check). Each stage saves its database and reruns only when
the content of its inputs changes. `make units` writes the logic by unit.

`make signoff` builds all of that from a clean checkout, runs the
project's own checks on the routed design (butterfly latency, surface
loop, four-state reset simulation, scan shift through all eight chains,
FIFO fill, saturation, gate activity), then the whole `signoff run
signoff/harlech_pcp.toml` in both modes, and writes an excerpt of its
report. On ten threads the 1.3 flow to the read-back of the views took
48 minutes, and the own checks and the sign-off 21 minutes.
`make correlation` compares the flow's timing with the sign-off's on its
ten worst endpoints, and `make clock-tree` counts the clock tree's cells
and levels.

## Tools

The project needs the installed `signoff` command (version 1.6d), which is
its sign-off: only its SIGNOFF PASS signs the block off. It also needs
Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy, the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`, and the IHP platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, whose layer resistance and capacitance the flow takes
before routing. `build/` holds every output and is not kept in the
repository.

## Test command

```
make ci
```

It runs the model's checks, `signoff run signoff/harlech_pcp.toml --only
lock,design,bench,coverage,mutants`, the unit benches, the flow through
detailed placement with the floorplan check and the logic by unit, the
directed top-level scenes, the idle gate lockstep bench, the
butterfly-latency, surface-loop, reset-X, scan-shift, FIFO-fill,
saturation and gate-activity checks, and `signoff run --early` on the
placed database.
