# Hyrrokkin-MC

Hyrrokkin-MC is the mesh-warp motion-compensation slice of an 8K120
frame-rate converter. It warps each 16 x 16 output quad by bilinear
interpolation of the four corner vectors of a control grid, filters the
previous and next reference frames at the warped positions, and blends them
into the interpolated frame at two pixels per clock. It is implemented flat in
ASAP7 with 18 SRAM macros, for 1.188 GHz on the base revision and 1.2355 GHz
after a timing ECO.

![Routed layout of run S13](doc/images/layout.png)

Routed layout of run S13, drawn by `flow/image.py` from its DEF (wires on M3
to M7, cell outlines behind them): the two reference windows (eight
128 x 64 register files each, mirrored in pairs) sit above their fill pins on
the south edge, the vector buffer centre-east, and the logic above.

## Status

The base revision is **signed off** at 1.188 GHz. `make signoff` from a
clean checkout of commit 20cae54 (run S13) gave SIGNOFF PASS for
`hyrrokkin_mc`, with 28 checks passing and nothing open, and every own check
passed on the routed design. The RTL is frozen (see below).

The ECO revision is **signed off** at 1.2355 GHz. The same `make signoff`
built it from S13's final database (round E1), and its own checks passed.
Its `signoff run` there failed only power and ir, because the configuration
ran the power workload at the base period. With the period passed to the
bench (commit after 20cae54, configuration only), `signoff run
signoff/hyrrokkin_mc_eco.toml` on E1's database gave SIGNOFF PASS with 29
checks passing, the frozen table included. `signoff run --release` then gave SIGNOFF PASS on both configurations
(base: 29 checks on S13's database; ECO: 30 checks on E1's). Release 1.0 is
not declared yet, because one clean `make signoff` that builds both
revisions with the ECO configuration of 434e040 has not run.

| Target | Specified | Measured | Run |
|---|---|---|---|
| Core clock, base | 1.188 GHz, setup at SS with 5% OCV, hold also at FF | setup +35.6 ps at SS, hold +8.6 ps at FF and +14.7 ps at SS, by signoff | S13 |
| Core clock, ECO | 1.2355 GHz | setup +7.6 ps at SS, hold +8.6 ps at FF, by signoff on the ECO revision | S13, round E1 |
| ECO touch | at most 4% of instances | 7 cells resized of 55,475 (0.01%) by `scripts/eco_touch.tcl`, grid unchanged by `scripts/grid_unchanged.tcl` | S13, round E1 |
| Full-rate share | at least 0.99 | 1.00 (2.0 pixels per clock, 2 lanes) | signoff bench, workload |
| Size | about 50,000 cells | 48,581 logic cells by signoff's size check (51,737 with buffers and ties), 7,978 flops | S13 synthesis |
| Macros | 16 + 2 | 16 fakeregfile_128x64, 2 fakeram7_256x34 | S13 |
| Outline | die at most 28,050 um2, about 1.6:1, long edge south | core 205.74 x 129.06 um (1.59:1), die 210.06 x 133.38 um (28,018 um2) | S13 |
| Utilization | 48% at the start | 50.3% routed, by signoff | S13 |
| SLVT share | at most 25% | 13.3% of routed logic cells (base and ECO) | S13, `scripts/check_floorplan.tcl` |
| Signal layers | M1 to M7 | M2 to M7 signals, M4 to M7 clocks | S13 |
| Clocks | port skew at most 5% of the period, clock-pin slew at most 60 ps at TT | port skew 27.4 ps (ECO 27.2 ps), slew 52.6 ps | S13 |
| Power | measured for the grid | base 143.3 mW (macros 114.2 mW), ECO 147.0 mW (macros 116.8 mW), on the workload run | S13 and E1, signoff power |
| Static IR drop | at most 3% per rail | base 2.00% on VDD, 2.09% on VSS; ECO 2.05% and 2.13% | S13 and E1, signoff ir |
| DRC, LVS | clean | drc (62 of 308 windows drawn by signoff), lvs and routing pass, 0 router violations | S13 |
| Hold buffers | well under 3,900 (S8) | 1,521 (214 on shift paths) | S13, `scripts/hold_buffers.tcl` |
| Coverage | 90% lines and branches | 100% of lines and branches, one exclusion with its reason | signoff coverage, S13 |
| Mutants | 85% and 70% | 30 of 30, 20 of 20 | signoff mutants, S13 |

## RTL freeze

The RTL is frozen, unchanged since 9d0e862. The synthesized netlist has 7,502 um2
of cells (scan flops included) and 5,244 um2 of macros, 12,746 um2 in all,
so at 48% utilization the core is 205.74 x 129.06 um (26,553 um2, 1.59:1,
long edge south) and the die 210.06 x 133.38 um. Later RTL changes need a
reason from a report, a review or a failing test.

## Sign-off

S13's `signoff run` on the base ended in SIGNOFF PASS: lock, design, bench,
coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics,
slack, clocks, electrical, sdc, constrained, exceptions and goals. The
project's own checks passed on the routed design: the floorplan check
(utilization, SLVT share, pins, keep-outs, chains and layers), the shift
through all nine chains of the routed netlist (1,809 bits) and the four-state
reset simulation. On the ECO revision the floorplan check, the scan shift,
`eco_touch` and `grid_unchanged` passed.

The grid and the clock-tree structure are frozen for the ECO revision (see
the specification's Clock trees and Power sections). `signoff/pending` is
empty. The records of the closure are in `runs/s11-s13.rst` and the runs
table in `runs/runs.rst`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, GNU make
and Python 3 with its standard library. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`; no kit file is copied into the repository.

## Test command

```
.ci/run
```

It runs `make ci`: the reference model's tests and a check that the committed
cases equal the generator's output, synthesis, floorplan and placement with
the floorplan check, `signoff run --early` on the placed database, and
`signoff run --only lock,design,bench,coverage,mutants`, the four-state reset
simulation and the scan shift through every chain of the placed netlist
(`scripts/`). It takes about 17 minutes on four threads.

`make signoff` runs the whole flow to GDS on eight threads (synthesis,
floorplan, placement, clock tree, routing, the post-route ECO stage, final
views), the floorplan, SLVT and scan checks, the scan shift through every
chain of the routed netlist and the four-state reset simulation, and then
`signoff run` in both modes at both corners. It then builds the ECO revision
from the base's final database (`eco/round1.tcl` through the post-route
stage), runs its own checks and its `signoff run`, and writes the hand-off
views of both revisions (`make views`, `make eco-views`). Every stage is
keyed on the content of its inputs, so a kept build folder reuses what has
not changed. From a clean checkout S13 took 75 minutes of base flow, 10
minutes of base sign-off and about 45 minutes for the ECO revision.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, verification plan |
| `rtl/` | SystemVerilog RTL, one module per file, top `hyrrokkin_mc` |
| `models/` | simulation models of the two macros and of the clock gate |
| `model/` | bit-exact Python reference model, its tests and the case generator |
| `tests/cases/` | bench cases written by `model/gen_cases.py` |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD flow, block floorplan, pin order, power grid and clock tree |
| `scripts/` | floorplan, scan shift and reset checks, ECO touch and grid checks, hold-buffer report, stage keys |
| `eco/` | ECO rounds and the ECO revision's functional SDC |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `runs/` | runs table, run records and the recorded sign-off figures |
