# Harlech-PCP

Harlech-PCP is the pulse compressor and surface-clutter canceller of one
receive polarization of a spaceborne cloud radar backend. It cuts each pulse
of complex baseband samples into 256-point overlap-save blocks, compresses
them with one radix-2 FFT engine and a loaded replica spectrum, finds the
surface echo and subtracts a scaled template around it. It is hardened as
the flat macro `harlech_pcp` on IHP SG13G2 with six SRAMs, a 137 MHz compute
clock and a 100 MHz AHB-Lite fabric clock.

![Layout after global route](runs/layout.png)

The picture shows the floorplan, power grid and macros after global route,
from run route-1 (the flow scripts of commit 0911b0c).

## Targets and results

The design is **not signed off**. No whole `signoff` run has been made yet,
because there is no routed database: the first detailed route stalled on
Metal4 shorts to the SRAM supply pins, and the second, with Metal4 closed
over the macros (commit 89f22ff), had not finished. The open items are
listed under Status. Each figure names the run and commit that gave it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| compute clock, slow corner, 5% OCV | 7.30 ns, WNS >= 0 | -0.120 ns at global route (`func`), +0.009 ns after the tree | route-1, 0911b0c |
| hold, slow and fast corners | >= 0 | +0.100 ns slow, +0.050 ns fast at global route | route-1, 0911b0c |
| fabric clock | 10.0 ns | met at global route (no `hclk` path among the worst) | route-1, 0911b0c |
| pulse budget, 1,024 gates | 16,000 cycles | 14,992 cycles (`FIGURE pulse_cycles`) | bench workload, 0911b0c |
| block interval | 2,600 cycles | 2,505 cycles (`FIGURE block_cycles`) | bench workload, 0911b0c |
| butterfly, SRAM read to write | 10 cycles | 9 cycles, every pass | check_butterfly_latency.sh, 0911b0c |
| surface loop | 13 cycles | 11 cycles, five cases | check_surface_loop.sh, 0911b0c |
| outline aspect | 1.4 | 1.105 (core 1,537.44 x 1,391.04 um) | place-1, 87e99dc |
| starting utilization | 56% | 55.9% | place-1, 87e99dc |
| pin edges, macro orientation, chains | plan | pass (floorplan check) | place-1, 87e99dc |
| routing layers | Metal1 to TopMetal1 | signals and clocks Metal2 to TopMetal1, nothing on TopMetal2 | route-1, 0911b0c |
| cells (planned 32,000, ceiling 64,000) | 64,000 | 45,686 logic cells after synthesis | route-1, 0911b0c |
| static IR drop | 2% per rail | not measured | open |
| DRC, LVS, antennas | clean | not run | open |

## Status

Closed:
- specification, interface and design review, with the second reading's
  three cases fixed in the specification and the RTL;
- bit-exact model, RTL of every unit at full size, and a testbench of ten
  runs that passes bit-exact, with coverage and mutants in CI;
- constraints for the `func` and `shift` modes, and the flow through
  synthesis, floorplan, scan, power grid, placement, clock tree and global
  route, with no overflow;
- the early sign-off on the placed database, and the project's own
  latency, reset-X, scan-shift and floorplan checks.

Open:
- detailed route (run route-2 in `runs/`), GDS, hand-off views and the
  whole `signoff` run in both modes, and so the sign-off pending list;
- setup at global route is 0.120 ns short on one locator group;
- static IR drop, DRC, LVS and antenna checks;
- RTL freeze.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file, listed in `rtl/files.f` |
| `model/` | bit-exact reference model, its floating-point check and the case and twiddle generators |
| `tb/` | top-level testbench |
| `tests/` | generated cases, unit benches and the benches of the own checks |
| `constraints/` | SDC by mode (`func`, `shift`) and for the flow |
| `flow/` | Yosys and OpenROAD scripts, one a stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface, design review, verification |
| `runs/` | table and records of the flow runs |

## Tools

The project needs the installed `signoff` command (version 1.6d), which is
its sign-off, together with Yosys (with `read_slang`), OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2
kit in `$PDK_ROOT/ihp-sg13g2`. `build/` holds every output and is not kept
in the repository.

## Test command

```
make ci
```

It runs the model's checks, `signoff run signoff/harlech_pcp.toml --only
lock,design,bench,coverage,mutants`, the unit benches, the flow through
detailed placement with the floorplan check, the butterfly-latency,
surface-loop, reset-X and scan-shift checks, and `signoff run --early` on
the placed database. `make place` runs the flow through placement, and
`make route` through routing.
