# Simpsonite-ICD engine

The Simpsonite-ICD engine is the super-voxel coordinate-descent engine of a model-based CT reconstruction
accelerator, one of 32 in the chip. It loads a super-voxel's sinogram band into eight SRAM banks, takes one
system-matrix column per voxel from the coefficient stream, and updates the 64 voxels of the super-voxel in
raster order with four multiply-accumulate lanes, a quadratic prior, a 16-bit divider and a replay that
subtracts each step's projection from the band. It is hardened as one flat ASAP7 block, `icd_engine`, at
1.0 GHz with ten SRAM macros.

![Final layout: bank pairs along the north edge, column buffers in the middle, cells coloured by unit](runs/final.png)

The picture is the final database of clean run A, after its leakage recovery ECO (`runs/clean-run.rst`): macros
in dark grey, and each cell in its unit's colour, by name for registers and by connection for the flat logic.
Inserted buffers, the clock tree, logic shared between units and taps are light grey.

## Targets and results

Every figure comes from clean run A (commit 936ef23) and equals clean run B's (commit c9531e3, the same flow
inputs and the same databases): `make signoff NUM_CORES=8` in a fresh clone with an empty build folder
(`runs/clean-run.rst`). The final database is the one
after the leakage recovery ECO (configuration `icd_engine_leakage`); the frozen design is the routed database after
the timing fix (configuration `icd_engine`).

| target | specification | measured | source |
| --- | --- | --- | --- |
| super-voxel rate | at most 40,000 cycles | 28,904 cycles | sign-off bench, test=workload |
| step path | at most 40 cycles | 34 cycles, worst over every run | sign-off bench, every run |
| arithmetic | bit-exact against the model | bit-exact in all twelve runs, on the RTL and the netlists | sign-off bench and gatesim |
| setup at SS, 1.0 GHz | slack not negative | +3.3 ps in func (frozen design +3.2 ps); +4.56 ns in shift | sign-off, both configurations |
| hold at SS and FF | slack not negative; the block keeps 6 ps at FF for the top | +10.3 ps at FF in both modes (frozen design +9.4 ps); +28.3 ps at SS | sign-off, both configurations |
| static IR drop | at most 3% per rail | 0.52% on VDD, 0.59% on VSS, fed at the M9 pins (an estimate) | sign-off, final database |
| power | none | 84.2 mW on the workload at TT, 60.4 mW of it in the macros (an estimate) | sign-off, final database |
| leakage at TT | goal at most 1.40 mW | 1.33 mW, 41.2 uW of it in standard cells; frozen design 1.51 mW | sign-off goal; `make vt-report` |
| Vt mix | SLVT at most 32%, RVT at least 30% of the standard cells | 2.2% SLVT and 87.8% RVT of cells, 1.9% and 80.3% of area | `make vt-report` (`runs/generated-vt-report.tsv`) |
| die | goal at most 39,416 um2 | 39,415 um2, 276.48 by 142.56 um | sign-off goal |
| DRC, LVS, antennas | clean | no judged marker; LVS clean (metal traced to the cells' pins, no device extraction); the kit has no antenna rules | sign-off, both configurations |
| frozen design | the leakage ECO changes only threshold flavours | 0 changes to logic, placement, pins, pin order, outline, clock tree and every wire and via layer | sign-off, `icd_engine_leakage` |
| cells | about 50,000 planned, 100,000 in the specification's limits | 82,195 synthesised, 86,290 placed (taps excluded), 2,728 of them hold cells | sign-off; `make hold-census` |

Setup and hold of paths through the SRAMs rest on their typical-only timing views, and the power and IR figures on
the macro power that the specification states: sign-off marks these figures as estimates.

## Status

The block is signed off, and release 1.0 is declared at commit c9531e3 (`runs/release-1.0.rst`). Clean run B, one
uninterrupted `make signoff NUM_CORES=8` of c9531e3 from a fresh clone and an empty build folder, gave SIGNOFF PASS
for both configurations, `icd_engine` (29 checks passed) and `icd_engine_leakage` (30), with the record check, and
every own script passed: the scan shift simulation (8 of 8 chains), the four-state simulation, the Vt report, the
floorplan and chain check and the outline check. Its databases equal clean run A's DEF for DEF, so the figures
above are run B's too. `signoff run ... --release` passed for both configurations on those databases. Clean run
A's own `make signoff` had failed on the stale record, on memory with the two sign-off runs side by side, and on a
missing variable in the outline target; 4d4931f and c9531e3 fixed these (`runs/clean-run.rst`).

Closed in this pass: the outline is fixed at the goal in flow/config.mk; the grid feeds every cell rail by
construction, with no rail fix stage (IR on VSS 0.59%, where pass2's base read 3.74%); hold at FF is +10.3 ps with
2,728 hold cells, against +3.4 ps with 8,094 in pass2 (`runs/hold-correlation.rst`); the leakage recovery is an ECO
with its own configuration and frozen check; the hand-off views are built and read back, with integration notes in
`doc/integration.rst`.

Open:

- Setup at SS is +3.2 ps on the frozen design, below the +13.6 ps of pass2 that this pass aimed to keep. The worst
  path is the sweep sequencer's replay record fanning out to the lanes' slice logic: it had +14.6 ps on the base
  database, and the timing fix's one pin swap, made for another endpoint, cost it 11.6 ps (`runs/clean-run.rst`,
  section Setup at SS).
- The SRAMs have typical timing views only, and their power is the stated figure: the figures above that rest on
  them are estimates.
- No flat timing of the accelerator's top has been run with this block (`doc/integration.rst`, Hold margin).
- The cell count is 73% over the plan's estimate of 50,000, mostly in the split multipliers, the faster adders of
  the classic mapper and the repair buffers, and lies within the specification's limit of 100,000
  (`runs/synthesis-trial.rst`).
- Four mutants of sign-off's draw survive, three of 30 over all modules and one of 20 in control logic; the
  reasons are in `doc/verification.rst`.

RTL freeze is declared at commit 0530e5f, the RTL of every run since the first placement (`runs/runs.rst`). From
here on every RTL change needs a reason from a report, a review or a failing test, and CI runs coverage as well as
the bench and mutants.

## Tools

The project needs the `signoff` command, which is its sign-off, and OpenROAD-flow-scripts with OpenROAD,
Yosys (with its built-in `read_slang`) and the ASAP7 platform at `$FLOW_HOME`, Verilator 5, Python 3 with
pytest, Icarus Verilog for the four-state simulation (version 13 here), and KLayout's Python module for the layout
picture.

## Build and test

    make test          # model tests, unit benches, signoff lock/design/bench/coverage/mutants, flow to
                       # placement, signoff --early on the placed database, floorplan check and its bad inputs
    make place         # synthesis, floorplan and placement into build/icd_engine
    make fix           # the whole flow to the frozen design: routing and the timing fix ECO
    make leakage       # the leakage recovery ECO on the frozen design, which gives the final database
    make views         # GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC into build/icd_engine/views
    make signoff       # the views, both sign-off configurations and the project's own scripts, with their verdicts
    make scan-shift xprop vt-report outline test-scan   # the own scripts alone
    make hold-census   # hold buffers by the endpoint that they serve
    make unit-cells    # cells by unit on the frozen synthesis, the placed design and the final database
    make picture       # runs/final.png from the final database

`make test` is what CI runs (`.ci/run`). In a clean clone of commit ed1b1ca with NUM_CORES=6 and an empty HOME it
passed in 18 minutes, most of them in synthesis, placement and the mutants, while clean run B used the other
cores. A stage of the flow runs again only when the content of its sources changes. `build/` is a scratch folder
and is not kept in the repository. In clean run A, on 8 threads, the flow to GDS took 70 minutes, the ECO stages
64, the views 10 and sign-off with the own scripts 14; its memory peaked in detailed routing, at about 30 GB.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, bank write monitor, behavioural models of both SRAM macros |
| `model/` | bit-exact reference model, its tests, and the generator of `tests/cases/` |
| `tests/` | generated test cases, unit benches, four-state simulation, bad inputs of the floorplan and scan checks |
| `constraints/` | SDC for the modes func and shift |
| `flow/` | flow settings and stage hooks, floorplan and pin scripts, hand-off view scripts |
| `eco/` | timing fix and leakage recovery on the routed database |
| `scripts/` | floorplan and chain check, scan shift simulation, Vt report, layout picture |
| `signoff/` | sign-off configuration, with the specification's locked limits |
| `doc/` | specification, interface, integration notes, design review, verification |
| `runs/` | run records and the layout picture |
