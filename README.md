# Simpsonite-ICD engine

The Simpsonite-ICD engine is the super-voxel coordinate-descent engine of a model-based CT reconstruction
accelerator, one of 32 in the chip. It loads a super-voxel's sinogram band into eight SRAM banks, takes one
system-matrix column per voxel from the coefficient stream, and updates the 64 voxels of the super-voxel in
raster order with four multiply-accumulate lanes, a quadratic prior, a 16-bit divider and a replay that
subtracts each step's projection from the band. It is hardened as one flat ASAP7 block, `icd_engine`, at
1.0 GHz with ten SRAM macros.

![Final layout: bank pairs along the north edge, column buffers in the middle, cells coloured by unit](runs/final.png)

The picture is the final database of run pass2 after its ECO stages (`runs/second-pass.rst`): macros in dark
grey, cells coloured by unit.

## Targets and results

| target | specification | measured | run |
| --- | --- | --- | --- |
| super-voxel rate | at most 40,000 cycles | 28,904 cycles | sign-off bench, test=workload |
| step path | at most 40 cycles | 34 cycles, worst over every run | sign-off bench, every run |
| arithmetic | bit-exact against the model | bit-exact in all eleven runs, RTL and both netlists | sign-off bench and gatesim |
| setup at SS, 1.0 GHz | slack not negative | +13.6 ps at SS in func; +4.69 ns in shift | whole sign-off run "final", `runs/second-pass.rst` |
| hold at SS and FF | slack not negative | +39.0 ps at SS and +3.4 ps at FF, both modes | whole sign-off run "final", `runs/second-pass.rst` |
| static IR drop | at most 3% per rail | 0.75% on VDD, 0.59% on VSS, fed at the M9 pins | whole sign-off run "final", `runs/second-pass.rst` |
| power | none | 84.4 mW on the workload at TT, 60.4 mW of it in the macros; 1.33 mW of leakage | whole sign-off run "final", `runs/second-pass.rst` |
| Vt mix | SLVT at most 32%, RVT at least 30% of the standard cells | 1.6% SLVT and 89.2% RVT of cells, 1.4% and 82.1% of area; 37.2 uW of standard-cell leakage at TT | `scripts/vt_report.py` on the final database |
| DRC, LVS, antennas | clean | no marker beyond the rules that stock blocks break; LVS clean; the kit has no antenna rules | whole sign-off run "final", `runs/second-pass.rst` |
| cells | about 50,000 planned, 100,000 in the specification's limits | 82,195 synthesised, 91,605 placed | whole sign-off run "final", `runs/second-pass.rst` |

The block is signed off: `signoff run signoff/icd_engine.toml` gave SIGNOFF PASS on the final database, the
routed second pass after its timing fix, leakage recovery and rail fix (`runs/second-pass.rst`), with
`runs/signoff.csv` recorded from that run. The project's own scripts pass on it: the scan shift simulation
(8 of 8 chains) and the Vt report, and the floorplan and chain check on its placed database; the four-state simulation passes on the RTL
and the synthesised netlist. Three things stand open. Two flow settings changed while the second pass ran, so
a rebuild from a clean checkout repeats it with the committed settings and gives a database that has not been
signed off, and `make signoff` has not yet run end to end. Hold at FF is +3.4 ps, less than the 4 to 6 ps by
which flat timing at a top can read worse. The cell count is 83% over the plan's estimate of 50,000, mostly in
the split multipliers, the faster adders of the classic mapper and the hold buffers (`runs/synthesis-trial.rst`),
and lies within the specification's planned size of 100,000.

RTL freeze is declared at commit 0530e5f, the RTL of every run since the first placement; this README
declares it (`runs/runs.rst`). From here on every RTL change needs a reason from a report, a review or a
failing test, and CI runs coverage as well as the bench and mutants.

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

`make test` is what CI runs (`.ci/run`). In a clean clone with 8 threads and an empty HOME it took 18 minutes,
most of them in synthesis, placement and the mutants. A stage of the flow runs again only
when the content of its sources changes. `build/` is a scratch folder and is not kept in the repository; the
whole flow to GDS took 78 minutes on 8 threads and the ECO stages about 50 more.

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
