# Hyrrokkin-MC

Hyrrokkin-MC is the mesh-warp motion-compensation slice of an 8K120
frame-rate converter. It warps each 16 x 16 output quad by bilinear
interpolation of the four corner vectors of a control grid, filters the
previous and next reference frames at the warped positions, and blends them
into the interpolated frame at two pixels per clock. It is implemented flat in
ASAP7 with 18 SRAM macros, for 1.188 GHz on the base revision and 1.2355 GHz
after a timing ECO.

![Routed layout of run S8](doc/images/layout.png)

Routed layout of run S8, drawn by `flow/image.py` from its DEF (wires on M3
to M7, cell outlines behind them): the two reference windows
(eight 128 x 64 register files each, mirrored in pairs) sit above their fill
pins on the south edge, the vector buffer centre-east, and the logic above.

## Status

The design is **not signed off**. The RTL is frozen (see below). `make
signoff` has run from a clean checkout to GDS and the whole sign-off (run
S8, commit 5849966), with the verdict and the failing checks listed under
Sign-off. The flow has been changed since to fix what S8 found (commit
31d14ba), and its first whole run (S10) had not finished when this was
written. The ECO revision has not started.

| Target | Specified | Measured | Run |
|---|---|---|---|
| Core clock, base | 1.188 GHz, setup at SS with 5% OCV, hold also at FF | setup +30.4 ps at SS, hold -9.1 ps at FF (62 endpoints) by signoff | S8 |
| Core clock, ECO | 1.2355 GHz | the S8 database timed at 809.39 ps by the flow: WNS -1.0 ps, 2 endpoints, 41 cells on their paths | S8 |
| Full-rate share | at least 0.99 | 1.00 (2.0 pixels per clock, 2 lanes) | signoff bench, workload |
| Size | about 50,000 cells | 48,581 logic cells by signoff's size check (51,737 with buffers and ties), 7,978 flops | S8 synthesis |
| Macros | 16 + 2 | 16 fakeregfile_128x64, 2 fakeram7_256x34 | S8 |
| Outline | about 1.6:1, long edge south | core 205.74 x 129.06 um (1.59:1), die 210.06 x 133.38 um | S8 |
| Utilization | 48% at the start | 48.6% at floorplan with taps, 51.5% routed without fillers | S8 |
| SLVT share | at most 25% | 15.5% of synthesized cells, 12.4% of routed logic cells | S8 |
| Signal layers | M1 to M7 | M2 to M7 signals, M4 to M7 clocks | S8 |
| Power | none; measured for the grid (R8) | 144.0 mW, of which the macros 114.2 mW, on the workload run | S8 database, signoff power |
| Static IR drop | at most 3% per rail | 3.20% on VDD, 3.15% on VSS, at the window macros (over the limit) | S8 database, signoff ir |
| DRC, LVS | clean | drc, lvs and routing pass (drc on the 62 of 308 windows that signoff drew) | S8 |
| ECO touch | at most 4% of instances | not run | |
| Coverage | 90% lines and branches | 100% of lines and branches, one exclusion with its reason | signoff coverage, S8 |
| Mutants | 85% and 70% | 30 of 30, 20 of 20 | signoff mutants, S8 |

## RTL freeze

The RTL is frozen as it stands in commit 31d14ba, unchanged since 9d0e862. The synthesized netlist has 7,502 um2
of cells (scan flops included) and 5,244 um2 of macros, 12,746 um2 in all,
so at 48% utilization the core is 205.74 x 129.06 um (26,553 um2, 1.59:1,
long edge south) and the die 210.06 x 133.38 um. Later RTL changes need a
reason from a report, a review or a failing test.

## Sign-off

S8's `signoff run` ended in SIGNOFF FAIL. Twenty checks passed, among them
drc, lvs, routing, equiv, rtl, gatesim, crossings, structure, sdc,
constrained, exceptions, bench, coverage and mutants, and the project's own
checks passed on the routed design: the floorplan check, the shift through
all nine chains of the routed netlist and the four-state reset simulation.

| Check | S8 figure | Cause | Fix |
|---|---|---|---|
| electrical | `scan_in[5]` meets logic with no buffer | scan inputs are unread in the RTL, so no port buffer was added | the stitcher buffers every scan input (d6c7f20) |
| slack | hold -9.1 ps at FF, 62 endpoints (blend to FIFO) | lifted clock-gate copies on trunk nets made the gated arrivals late after routing | tree rebuilt (31d14ba), 20 ps hold margin at global route |
| clocks | port skew 70.4 ps against 42.1 ps (44 of 389 port registers), clock-pin slew 77.5 ps at TT against 60 ps (104 pins) | the same | the same |
| power, ir | not measured, because the workload was not named as a bench run | configuration | `test=workload,seed=1`; a later run on S8's database gave 144.0 mW and 3.20% of drop, over the 3% limit, so the grid needs more straps over the windows |
| routing, drc, lvs | pass, but failed on stale pending rows | | rows removed |

`signoff/pending` lists each failing check with its figure, and
`runs/c7-s10.rst` has the diagnosis. With the fixes of 31d14ba, S10's
detailed route reached one violation in two hours and was still in its 53rd
pass when this was written, because global-route repair with 20 ps of hold
margin added 5,524 hold buffers to the tree stage's 6,274. The runs table and
the record of each deciding run are in `runs/`.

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

`make signoff` runs the whole flow to GDS on eight threads, the floorplan,
SLVT and scan checks, the scan shift through every chain of the routed
netlist and the four-state reset simulation, and then `signoff run` in both
modes at both corners. From a clean checkout S8 took 62 minutes of flow and 11 minutes of sign-off.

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
| `scripts/` | floorplan, scan shift and reset checks |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `runs/` | runs table, run records and the recorded sign-off figures |
