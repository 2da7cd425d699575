# Simpsonite-ICD engine

The Simpsonite-ICD engine is the super-voxel coordinate-descent engine of a model-based CT reconstruction
accelerator, one of 32 in the chip. It loads a super-voxel's sinogram band into eight SRAM banks, takes one
system-matrix column per voxel from the coefficient stream, and updates the 64 voxels of the super-voxel in raster
order with two multiply-accumulate lanes, a quadratic prior, a 16-bit divider and a replay that subtracts each
step's projection from the band. It is hardened as one flat ASAP7 block, `icd_engine`, at 1.0 GHz with ten SRAM
macros.

![Final layout: bank pairs along the north edge, column buffers in the middle, cells coloured by unit](runs/final.png)

The picture is the final database of release 2.0's two-lane engine, clean run H, after its leakage recovery ECO
(`runs/release-2.0.rst`): macros in dark grey, and each cell in its unit's colour, by name for registers and by
connection for the flat logic. Inserted buffers, the clock tree, logic shared between units and taps are light
grey. Lane 1 lies east of the column buffers; lane 0 lies in two groups, north and west of them.

## Targets and results

Every figure comes from clean run H, one `make signoff NUM_CORES=8` of commit 13ea59d in a fresh clone with an
empty build folder (`runs/release-2.0.rst`, Clean run H). The final database is the one after the leakage recovery
ECO (configuration `icd_engine_leakage`); the frozen design is the routed database after the timing fix
(configuration `icd_engine`).

| target | specification | measured | source |
| --- | --- | --- | --- |
| super-voxel rate | at most 40,000 cycles | 37,286 cycles | sign-off bench, test=workload |
| step path | at most 40 cycles | 36 cycles, worst over every run | sign-off bench, every run |
| arithmetic | bit-exact against the model | bit-exact in all twelve runs, on the RTL and the netlists | sign-off bench and gatesim |
| setup at SS, 1.0 GHz | slack not negative | +24.59 ps in func (frozen design +23.64 ps); +4.60 ns in shift | sign-off, both configurations |
| hold at SS and FF | slack not negative; the block keeps 6 ps at FF for the top | +11.88 ps at FF in both modes on the final database, +7.58 ps on the frozen design; +34.40 ps at SS (frozen design +25.85 ps) | sign-off, both configurations |
| static IR drop | at most 3% per rail | 0.79% on VDD, 0.86% on VSS, fed at the M9 pins (an estimate) | sign-off, final database |
| power | none | 78.8 mW on the workload at TT, 60.4 mW of it in the macros (an estimate) | sign-off, final database |
| leakage at TT | goal at most 1.40 mW | 1.32 mW, 27.0 uW of it in standard cells; frozen design 1.43 mW | sign-off goal; `make vt-report` |
| Vt mix | SLVT at most 32%, RVT at least 30% of the standard cells | 2.4% SLVT and 90.6% RVT of cells, 2.0% and 88.8% of area | `make vt-report` (`runs/generated-vt-report.tsv`) |
| die | goal at most 39,416 um2 | 34,152 um2, 263.52 by 129.6 um | sign-off goal |
| DRC, LVS, antennas | clean | no judged marker (the deck ran on 71 of the die's 351 windows); LVS clean (metal traced to the cells' pins, no device extraction); the kit has no antenna rules | sign-off, both configurations |
| frozen design | the leakage ECO changes only threshold flavours | 0 changes to logic, placement, pins, pin order, outline, clock tree and every wire and via layer | sign-off, `icd_engine_leakage` |
| cells | about 50,000 planned, 100,000 in the specification's limits | 59,871 synthesised, 63,694 placed (taps excluded), 2,770 of them hold cells | sign-off; `make hold-census` |

Setup and hold of paths through the SRAMs rest on their typical-only timing views, and the power and IR figures on
the macro power that the specification states: sign-off marks these figures as estimates.

## Status

Release 2.0 at commit 13ea59d is the signed-off design: the two-lane engine (issue: the engine re-sized to two
lanes, nearest the planned size; reasons in `runs/release-2.0.rst`). Clean run H, one uninterrupted `make signoff
NUM_CORES=8` of 13ea59d from a fresh clone and an empty build folder, built every stage, ECO stage and view, gave
SIGNOFF PASS for `icd_engine` (29 checks) and `icd_engine_leakage` (30), the record check included, and passed
every own script. `signoff run ... --record` on its databases renewed `runs/signoff.csv`, and `signoff run ...
--release` passed for both configurations on that record (29 and 30 checks). Every figure in the picture and the
table above comes from clean run H.

The two-lane RTL is frozen at commit 1d203e9. In CI of commit 517bcd4 it passed the sign-off bench (16 of 16
items, bit-exact), coverage (749 of 751 lines, 320 of 321 branches), the mutant draw (28 of 30 and 19 of 20) and
the four-state simulation. Development runs F and G led to the flow of release 2.0 (`runs/release-2.0.rst`): run
F's setup repair ended on a net without a global route (RSZ-0074), and clean run G's fresh timing stopped at
+5.45 ps of hold at FF, below the 6 ps that the block keeps for the top, since the repair's two-corner session read
that input path 4.6 ps better; commit 18dd21a raised the repair's hold margin from 8 to 12 ps. Commit 13ea59d makes
each flow stage's make target a mark written last, after run G's leakage stage, stopped by the end of a session,
had left a database that make took as done.

Release 1.1 at commit b55af11 is the four-lane engine (82,977 synthesised cells, `runs/release-1.1.rst`), and stays
buildable from that commit; release 1.0 stays buildable from commit c9531e3 (`runs/release-1.0.rst`).

Open, for release 2.0:

- Lane 1 is placed as one group east of the column buffers. Lane 0 is in two: the back of its accumulation chain
  (292 of its 724 registers in run F) lies north of the column buffers beside the lane reduction. No lane guide
  was run, since the split cost no timing at global route and the three guides of the four-lane engine failed
  (`runs/lane-placement.rst`).
- The SRAMs have typical timing views only, and their power is the stated figure: the figures that rest on them
  are estimates.
- No flat timing of the accelerator's top has been run with this block (`doc/integration.rst`, Hold margin).
- The cell count is 20% over the plan's estimate of 50,000 and lies within the specification's limit of 100,000
  (`runs/release-2.0.rst`, Cells by unit).
- Three mutants of sign-off's draw survive on the two-lane RTL, two of 30 over all modules and one of 20 in control
  logic; the reasons are in `doc/verification.rst`. The bench is locked, so no survivor has a new test.
- The DRC deck judges a part of the layout's windows (71 of 351), as sign-off's report says.
- Hold at FF on the frozen design is +7.58 ps, 1.58 ps over the 6 ps kept for the top. The repair's hold margin of
  12 ps adds 80 hold buffers, after which the incremental route redraws 15,417 nets, and the timing fix takes about
  110 minutes.
- The frozen design's leakage at TT is 1.43 mW, over the goal of 1.40 mW that the final database meets.
- The Makefile's stage stamps hash the flow's command line, NUM_CORES included, so a build folder made with
  another thread count is built again from synthesis.

## Tools

The project needs the `signoff` command, which is its sign-off, and OpenROAD-flow-scripts with OpenROAD,
Yosys (with its built-in `read_slang`) and the ASAP7 platform at `$FLOW_HOME`, Verilator 5, Python 3 with
pytest, Icarus Verilog for the four-state simulation (version 13 here), and KLayout's Python module for the layout
picture.

## Build and test

    make test          # model tests, unit benches, signoff lock/design/bench/coverage/mutants, four-state
                       # simulation, flow to placement, signoff --early on the placed database, floorplan check
                       # and its bad inputs
    make place         # synthesis, floorplan and placement into build/icd_engine
    make fix           # the whole flow to the frozen design: routing and the timing fix ECO
    make leakage       # the leakage recovery ECO on the frozen design, which gives the final database
    make views         # GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC into build/icd_engine/views
    make signoff       # the views, both sign-off configurations and the project's own scripts, with their verdicts
    make scan-shift xprop vt-report outline test-scan   # the own scripts alone
    make hold-census   # hold buffers by the endpoint that they serve
    make unit-cells    # cells by unit on the frozen synthesis, the placed design and the final database
    make picture       # runs/final.png from the final database

`make test` is what CI runs (`.ci/run`). On the two-lane engine it passed in clean clones of 517bcd4 (1,716 s),
18dd21a (2,177 s) and 2bdb2bf (1,758 s), with NUM_CORES=6 and an empty HOME, each beside a flow on 8 threads, most
of the time in synthesis, placement and the mutants. A stage of the flow runs again only when the content of its
sources changes, and a stage stopped part way runs again from its start. `build/` is a scratch folder and is not
kept in the repository. In clean run H of release 2.0, on 8 threads, the whole `make signoff` took 5 h 21 min: the
flow to GDS 141 minutes (93 of them in detailed routing), the ECO stages 117 (78.5 of them in the timing fix's
incremental route), the views 21 and sign-off with the own scripts 41, with other runs beside it for most of the
time. Its memory peaked at 25.5 GB in the timing fix.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, bank write monitor, behavioural models of both SRAM macros |
| `model/` | bit-exact reference model, its tests, and the generator of `tests/cases/` |
| `tests/` | generated test cases, unit benches, four-state simulation, bad inputs of the floorplan and scan checks |
| `constraints/` | SDC for the modes func and shift |
| `flow/` | flow settings and stage hooks, floorplan and pin scripts, hand-off view scripts |
| `eco/` | timing fix and leakage recovery on the routed database, and the fresh timing of each |
| `scripts/` | floorplan and chain check, scan shift simulation, Vt report, layout picture |
| `signoff/` | sign-off configuration, with the specification's locked limits |
| `doc/` | specification, interface, integration notes, design review, verification |
| `runs/` | run records and the layout picture |
