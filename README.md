# Hyrrokkin-MC

Hyrrokkin-MC is the mesh-warp motion-compensation slice of an 8K120
frame-rate converter. It warps each 16 x 16 output quad by bilinear
interpolation of the four corner vectors of a control grid, filters the
previous and next reference frames at the warped positions, and blends them
into the interpolated frame at two pixels per clock. It is implemented flat in
ASAP7 with 18 SRAM macros, for 1.188 GHz on the base revision and 1.2355 GHz
after a timing ECO.

![Routed layout of run S14](doc/images/layout.png)

Routed layout of the base revision, drawn by `flow/image.py` from its DEF
(run S13; S14 rebuilt it byte for byte): wires on M3 to M7, cell outlines
behind them. The two reference windows (eight 128 x 64 register files each,
mirrored in pairs) sit above their fill pins on the south edge, the vector
buffer centre-east, and the logic above.

## Release 1.0

**Release 1.0 is commit 5c60274.** One `make signoff` from a clean checkout
of that commit (run S14, 125 minutes, exit status 0) built both revisions,
ran the project's own checks on each, signed both off, and wrote the
hand-off views of both. The commits after it add records and documents only;
no input of the build changed.

| Revision | Core clock | `make signoff` (S14) | `signoff run --release` |
|---|---|---|---|
| base | 1.188 GHz (841.75 ps) | SIGNOFF PASS, 28 checks, nothing open | SIGNOFF PASS, 29 checks |
| ECO (round E2) | 1.2355 GHz (809.39 ps) | SIGNOFF PASS, 29 checks, frozen table included | SIGNOFF PASS, 30 checks |

**Signed off:** both revisions, by the machine's `signoff` command, with an
empty pending list. **Open:** nothing in the sign-off. The items noticed and
left as they are (none of them fails a check) are listed under Known
limitations below.

## Targets

Figures are from run S14 on commit 5c60274 (base) and its ECO round E2;
S13 (20cae54) and E1 gave the same figures from byte-identical databases.

| Target | Specified | Base, 1.188 GHz | ECO, 1.2355 GHz | Measured by |
|---|---|---|---|---|
| Setup | met at SS with 5% OCV and 3% uncertainty | +35.6 ps | +7.6 ps | signoff slack |
| Hold | met at every corner | +8.6 ps at FF, +14.7 ps at SS | +8.6 ps at FF, +14.7 ps at SS | signoff slack |
| Port skew | at most 5% of the period | 27.4 ps (limit 42.1) | 27.2 ps (limit 40.5) | signoff clocks |
| Clock-pin slew | at most 60 ps at TT | 52.6 ps | 52.6 ps | signoff clocks |
| Static IR drop | at most 3% per rail | 2.00% VDD, 2.09% VSS | 2.05% VDD, 2.13% VSS | signoff ir |
| Power | measured for the grid | 143.3 mW (macros 114.2) | 147.0 mW (macros 116.8) | signoff power, workload at the period |
| ECO touch | at most 4% of instances | -- | 7 of 55,475 (0.01%): 3 Vt swaps, 3 size-ups, 1 both | `scripts/eco_touch.tcl` |
| Frozen | pins, order, outline, logic, clock tree, grid | -- | 0 changes; 66,633 supply shapes equal | signoff frozen, `scripts/grid_unchanged.tcl` |
| SLVT share | at most 25% | 13.3% (7,207 of 54,365) | 13.3% (7,209 of 54,365) | `scripts/check_floorplan.tcl` |
| Full-rate share | at least 0.99 | 1.00 (2.0 pixels per clock, 2 lanes) | same RTL | signoff bench |
| Size | about 50,000 cells | 48,581 logic cells (51,737 with buffers and ties), 7,978 flops | same netlist logic | signoff size |
| Macros | 16 + 2 | 16 fakeregfile_128x64, 2 fakeram7_256x34 | same | signoff macros |
| Outline | die at most 28,050 um2, about 1.6:1, long edge south | die 210.06 x 133.38 um (28,018 um2), core 1.59:1 | same | signoff placement |
| Utilization | 48% at the start | 50.3% routed | 50.3% | signoff |
| Signal layers | M1 to M7 | M2 to M7 signals, M4 to M7 clocks | same | signoff routing |
| DRC, LVS | clean | 0 router violations, drc and lvs pass | same | signoff drc, lvs, routing |
| Scan | every chain shifts | 9 chains, 1,809 bits | 9 chains, 1,809 bits | `scripts/scan_shift.sh` |
| Hold buffers | well under 3,900 (S8) | 1,521 (214 on shift paths) | same | `scripts/hold_buffers.tcl` |
| Coverage | 90% lines and branches | 100% and 100%, one exclusion with its reason | same RTL | signoff coverage |
| Mutants | 85% and 70% | 30 of 30, 20 of 20 | same RTL | signoff mutants |

signoff's drc draws its own sample of windows (62 of the die's 308). The
memories have typical-only Liberty views, so every figure that depends on
them is an estimate (see the integration notes, section "SRAM views").

## Hand-off views

`make views` and `make eco-views` write each revision's views from its own
final database: LEF abstract (signal pins on M4 and M5, supply pins on M9,
obstructions), Liberty at SS, TT and FF (one OpenROAD session a corner, from
the functional SDC without input drivers), the routed netlist, SPEF under
each corner's name (the kit has one extraction model), the SDC of both modes
and the GDS, in `build/hyrrokkin_mc/views/` and
`build/hyrrokkin_mc_eco/views/`. The LEF is the same for both revisions; a
chip timed at 1.2355 GHz uses the ECO revision's other views.
`doc/integration.rst` gives pins, clocks, resets, port budgets, supplies
and rebuilding.

## Known limitations

- `pix_ready` paths into the output FIFO bind both setup and hold; at a
  30 ps setup margin their hold could not be met in run S8. Both pass with
  margin in S14.
- A full-chip `drt::check_drc` on S8's routed base reported 596 items where
  the router reported 0; signoff's routing and drc checks pass on S14. It
  was not run on S14.
- `write_timing_model` writes the Liberty `area` attribute without its
  semicolon, and the tied-low `ahb_hrdata` bits have no arc in the models.
- The shift SDC's reference registers are chosen at SS.
- The ECO round's setup margin (10 ps) is not reached on the flow's own
  extraction (+7.6 ps), so repair_timing warns (RSZ-0062); signoff's slack
  equals that figure.

## RTL freeze

The RTL is frozen, unchanged since 9d0e862. The synthesized netlist has 7,502 um2
of cells (scan flops included) and 5,244 um2 of macros, 12,746 um2 in all,
so at 48% utilization the core is 205.74 x 129.06 um (26,553 um2, 1.59:1,
long edge south) and the die 210.06 x 133.38 um. Later RTL changes need a
reason from a report, a review or a failing test.

## Sign-off

S14's `signoff run` on the base ended in SIGNOFF PASS: lock, design, bench,
coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics,
slack, clocks, electrical, sdc, constrained, exceptions and goals. On the
ECO revision the same checks and frozen passed. The `--release` runs add
the record check against `runs/signoff.csv` and passed on both. The
project's own checks passed on both routed revisions: the floorplan check
(utilization, SLVT share, pins, keep-outs, chains and layers) and the shift
through all nine chains of the routed netlist (1,809 bits); on the base the
four-state reset simulation, and on the ECO revision `eco_touch` and
`grid_unchanged`. Each of the project's own checks has been seen failing on
a bad input (records in `runs/`).

The grid and the clock-tree structure are frozen for the ECO revision (see
the specification's Clock trees and Power sections). `signoff/pending` is
empty. The release run is recorded in `runs/s14.rst`, the closure in
`runs/s11-s13.rst`, and the runs table is `runs/runs.rst`.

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
not changed. From a clean checkout S14 took 125 minutes: 66 of base flow,
10 of base sign-off, 31 for the ECO round with its final stage and checks,
10 of ECO sign-off and 6 for the views of both revisions.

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
