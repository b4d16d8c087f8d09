# Harlech-PCP

Harlech-PCP is the pulse compressor and surface-clutter canceller of one
receive polarization of a spaceborne cloud radar backend. It cuts each pulse
of complex baseband samples into 256-point overlap-save blocks, compresses
them with one radix-2 FFT engine and a loaded replica spectrum, finds the
surface echo and subtracts a scaled template around it. It is hardened as
the flat macro `harlech_pcp` on IHP SG13G2 with six SRAMs, a 137 MHz compute
clock and a 100 MHz AHB-Lite fabric clock.

![Routed layout](runs/layout.png)

The picture is the GDS of run route-5 as signed off in runs signoff-1 and
signoff-3: three
SRAM rows with their pin edges toward the two logic bands, Metal5 straps
over the SRAMs and TopMetal1 stripes as the supply pins.

## Status

**Signed off.** The whole `signoff run signoff/harlech_pcp.toml` on the
routed design gave SIGNOFF PASS in run signoff-3 (commit a53875d): 30
checks passed, in the `func` and `shift` modes at the slow, typical and
fast corners; frozen, levels, faults and record had nothing to judge
(record, because that run wrote the recorded figures). The same layout
had passed in run signoff-1 (`make signoff`, commit a1cd106), before one
bench test was added. The excerpts of both reports are records in `runs/`
("Sign-off run signoff-1", "Sign-off run signoff-3"), and no check failed,
so `signoff/pending` has no row.

The RTL is frozen at commit 0fec15e. The outline declared at freeze is a
die of 1,557.60 x 1,402.38 um (2,184,347 um2), core 1,537.44 x 1,379.70 um,
aspect 1.114, at 55.9% starting utilization, derived from the synthesized
cell area plus the macros (specification, section 6.6).

## Targets and results

Figures come from run signoff-3 (on the files of commit a53875d) unless
the row names another run. Timing is at the slow
corner (1.08 V, 125 C) with 5% OCV, hold also at the fast corner
(1.32 V, -40 C), with parasitics extracted from the routed layout.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| compute clock `clk`, setup | 7.30 ns, slack >= 0 | +0.325 ns slow, +0.910 ns typical, +1.214 ns fast | signoff-3, a53875d |
| fabric clock `hclk`, setup | 10.0 ns, slack >= 0 | met (the worst slack of all groups is +0.325 ns) | signoff-3, a53875d |
| hold, every mode and corner | slack >= 0 | +0.116 ns fast, +0.197 ns typical, +0.309 ns slow | signoff-3, a53875d |
| scan shift, both domains | 40 ns | setup +25.14 ns slow, hold +0.116 ns fast | signoff-3, a53875d |
| clock tree | fanout 8, clock-pin slew 150 ps | latency 2.10 ns slow, skew 0.41 ns, slew 54 ps typical | signoff-3, a53875d |
| SRAM clock lead | about 0.5 ns | 0.47 to 0.51 ns at the slow corner | route-5 flow report, a1cd106 |
| pulse budget, 1,024 gates | 16,000 cycles | 14,992 cycles | signoff-3 bench, a53875d |
| block interval | 2,600 cycles | 2,505 cycles | signoff-3 bench, a53875d |
| butterfly, SRAM read to write | 10 cycles | 9 cycles, every pass | signoff-1 own checks, a1cd106 |
| surface loop | 13 cycles | 11 cycles, five cases | signoff-1 own checks, a1cd106 |
| outline | rectangle, aspect <= 1.4, 56% start | 1,557.60 x 1,402.38 um, aspect 1.114, 55.9% start, 67.1% routed | route-5, signoff-3, a53875d |
| cells (planned 32,000) | 64,000 | 44,616 logic cells, 57,807 placed with buffers | signoff-3, a53875d |
| routing layers | Metal1 to TopMetal1 | 2.37 m of wire, 87 mm on TopMetal1, none on TopMetal2 | signoff-3, a53875d |
| static IR drop | 2% per rail | 0.10% (1.2 mV) from the chip straps' 760 crossings | signoff-3, a53875d |
| power, workload run | -- | 51.1 mW (clock 19.4 mW, macros 7.6 mW) | signoff-3, a53875d |
| DRC, LVS, antennas, router | clean | 0 markers, 0 antenna nets, LVS matched | signoff-3, a53875d |
| coverage | 90% lines and branches | 97.9% lines, 97.8% branches | signoff-3, a53875d |
| mutants | 85% of all, 70% of control | 96.7%, 90.0% | signoff-3, a53875d |

## Open items and known weaknesses

Nothing that the sign-off judges is open. The items below are outside
its checks or were noted by it, and are written down so that the chip team
sees them:

- Metal fill and the kit's density rules were not run (the sign-off's drc
  notes "density was not checked"); TopMetal1 and the lower metals need
  fill at chip level.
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
  split is not in the netlist (Harlech-PCP verification, section 5).
- Three mutants of the sign-off's mutant check survive, each unseen at the
  ports for the reasons in Harlech-PCP verification, section 3; a fourth
  (a threshold bit of the locator) got a new surface test in this pass.
- The logic is 44,616 cells against the planned 32,000 (within the
  ceiling of 64,000), so the die is larger than the plan's.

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
| `doc/` | specification, interface, design review, verification |
| `runs/` | run table, run records, sign-off excerpts and recorded figures |

## Flow

`make place`, `make route` and `make final` run the flow by stage:
synthesis, floorplan, scan replacement, power grid, global placement with
scan stitching and port buffers, detailed placement, clock tree, global
route, detailed route, and the ECO stage, which repairs the routed block on
its own extraction and routes it again. `make final` adds the GDS, the
hand-off views in `build/flow/views` (netlist with and without supplies,
abstract LEF, SDC, and SPEF and Liberty for the slow and the fast corner,
each from a session with that corner alone), the layout picture and the
IR-drop supply sources. Each stage saves its database and reruns only when
the content of its inputs changes.

`make signoff` builds all of that from a clean checkout, runs the
project's own checks on the routed design (butterfly latency, surface
loop, four-state reset simulation, scan shift through all eight chains),
then the whole `signoff run signoff/harlech_pcp.toml` in both modes, and
writes an excerpt of its report. The routed flow took about 70 minutes on
eight threads, and the sign-off run about 30.

## Tools

The project needs the installed `signoff` command (version 1.6d), which is
its sign-off: only its SIGNOFF PASS signs the block off. It also needs
Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`. `build/` holds every output and is not kept in the
repository.

## Test command

```
make ci
```

It runs the model's checks, `signoff run signoff/harlech_pcp.toml --only
lock,design,bench,coverage,mutants`, the unit benches, the flow through
detailed placement with the floorplan check, the butterfly-latency,
surface-loop, reset-X and scan-shift checks, and `signoff run --early` on
the placed database.
