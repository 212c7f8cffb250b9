# Hyrrokkin-MC

Hyrrokkin-MC is the mesh-warp motion-compensation slice of an 8K120
frame-rate converter. It warps each 16 x 16 output quad by bilinear
interpolation of the four corner vectors of a control grid, filters the
previous and next reference frames at the warped positions, and blends them
into the interpolated frame at two pixels per clock. It is implemented flat in
ASAP7 with 18 SRAM macros, for 1.188 GHz on the base revision and 1.2355 GHz
after a timing ECO.

![Placement of run P4](doc/images/placement.png)

Placement of run P4: the two reference windows (eight 128 x 64 register files
each, in two rows of four) sit above their fill pins on the south edge, the
vector buffer centre-east.

## Status

The design is **not signed off**. It has been placed (run P4, commit 9d0e862)
and given its clock trees (run C5, commit 9e222f6). Global routing has no
overflow, but detailed routing has not finished, so there is no routed
database, GDS or full sign-off run yet, and the ECO revision is still to come.

| Target | Specified | Measured | Run |
|---|---|---|---|
| Core clock, base | 1.188 GHz, setup at SS with 5% OCV | WNS -1.8 ps after the clock tree and repair, hold +7.1 ps at FF; -17.6 ps placed with ideal clocks | C5, P4 |
| Core clock, ECO | 1.2355 GHz | the C5 database timed at 809.39 ps: WNS -31.4 ps, TNS -1717.9 ps | C5 |
| Full-rate share | at least 0.99 | 1.00 (2.0 pixels per clock, 2 lanes) | signoff bench, workload |
| Size | about 50,000 cells | 48,581 logic cells by signoff's size check (51,737 with buffers and ties), 7,978 flops | P4 synthesis |
| Macros | 16 + 2 | 16 fakeregfile_128x64, 2 fakeram7_256x34 | P4 |
| Outline | about 1.6:1, long edge south | core 205.74 x 129.06 um (1.59:1) | P4 |
| Utilization | 48% at the start | 48.0% at floorplan, 49.0% placed | P4 |
| SLVT share | at most 25% | 15.5% of synthesized cells | P4 synthesis |
| Signal layers | M1 to M7 | set to M7 in the flow; no routing yet | P4 |
| Static IR drop | at most 3% per rail | not run | |
| ECO touch | at most 4% of instances | not run | |
| Coverage | 90% lines and branches | 98.96% lines, 98.67% branches | signoff coverage at 5afc346 |
| Mutants | 85% and 70% | 30 of 30, 20 of 20 | signoff mutants at fb55ca0 |

`signoff run --early` on the placed database gives SIGNOFF PARTIAL with lock,
placement taps, sdc, constrained and exceptions passing, and the crossings and
structure checks pass on the placed netlist. The clock tree of C5 has 315 ps of
skew between gated and free branches and took 11,118 hold buffers, which is the
next thing to fix (see `runs/c5-r6.rst`). The runs table and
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
| `flow/` | Yosys and OpenROAD flow, block floorplan, pin order and power grid |
| `scripts/` | floorplan and scan check |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | runs table and run records |
