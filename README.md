# Simpsonite-ICD engine

The Simpsonite-ICD engine is the super-voxel coordinate-descent engine of a model-based CT reconstruction
accelerator, one of 32 in the chip. It loads a super-voxel's sinogram band into eight SRAM banks, takes one
system-matrix column per voxel from the coefficient stream, and updates the 64 voxels of the super-voxel in raster
order with two multiply-accumulate lanes, a quadratic prior, a 16-bit divider and a replay that subtracts each
step's projection from the band. It is hardened as one flat ASAP7 block, `icd_engine`, at 1.0 GHz with ten SRAM
macros.

![Final layout: bank pairs along the north edge, column buffers in the middle, cells coloured by unit](runs/final.png)

The picture is the final database of release 1.1's four-lane engine, clean run E, after its leakage recovery ECO
(`runs/release-1.1.rst`): macros in dark grey, and each cell in its unit's colour, by name for registers and by
connection for the flat logic. Inserted buffers, the clock tree, logic shared between units and taps are light
grey.

## Targets and results

Every figure comes from clean run E, one `make signoff NUM_CORES=8` of commit b55af11 in a fresh clone with an
empty build folder (`runs/release-1.1.rst`), and equals clean run C's (commit f7546ba, the same flow inputs) to the
last digit that sign-off prints. The final database is the one after the leakage recovery ECO
(configuration `icd_engine_leakage`); the frozen design is the routed database after the timing fix (configuration
`icd_engine`).

| target | specification | measured | source |
| --- | --- | --- | --- |
| super-voxel rate | at most 40,000 cycles | 28,904 cycles | sign-off bench, test=workload |
| step path | at most 40 cycles | 34 cycles, worst over every run | sign-off bench, every run |
| arithmetic | bit-exact against the model | bit-exact in all twelve runs, on the RTL and the netlists | sign-off bench and gatesim |
| setup at SS, 1.0 GHz | slack not negative | +30.1 ps in func (frozen design +30.7 ps); +4.61 ns in shift | sign-off, both configurations |
| hold at SS and FF | slack not negative; the block keeps 6 ps at FF for the top | +8.26 ps at FF in both modes, on both databases; +15.4 ps at SS | sign-off, both configurations |
| static IR drop | at most 3% per rail | 0.52% on VDD, 0.55% on VSS, fed at the M9 pins (an estimate) | sign-off, final database |
| power | none | 85.0 mW on the workload at TT, 60.4 mW of it in the macros (an estimate) | sign-off, final database |
| leakage at TT | goal at most 1.40 mW | 1.33 mW, 46.0 uW of it in standard cells; frozen design 1.49 mW | sign-off goal; `make vt-report` |
| Vt mix | SLVT at most 32%, RVT at least 30% of the standard cells | 1.1% SLVT and 78.3% RVT of cells, 1.0% and 64.2% of area | `make vt-report` (`runs/generated-vt-report.tsv`) |
| die | goal at most 39,416 um2 | 39,415 um2, 276.48 by 142.56 um | sign-off goal |
| DRC, LVS, antennas | clean | no judged marker; LVS clean (metal traced to the cells' pins, no device extraction); the kit has no antenna rules | sign-off, both configurations |
| frozen design | the leakage ECO changes only threshold flavours | 0 changes to logic, placement, pins, pin order, outline, clock tree and every wire and via layer | sign-off, `icd_engine_leakage` |
| cells | about 50,000 planned, 100,000 in the specification's limits | 82,977 synthesised, 86,710 placed (taps excluded), 2,756 of them hold cells | sign-off; `make hold-census` |

Setup and hold of paths through the SRAMs rest on their typical-only timing views, and the power and IR figures on
the macro power that the specification states: sign-off marks these figures as estimates.

## Status

Release 1.1 at commit b55af11 is the signed-off four-lane design, and every figure in the picture and the table
above comes from its clean run E. The head holds the two-lane engine of release 2.0 (issue: the engine re-sized
to two lanes, nearest the planned size; reasons in `runs/release-2.0.rst`), which is not yet signed off. Its RTL
passes the sign-off bench (all 16 items, 37,286 cycles per super-voxel and a worst update latency of 36 cycles)
and the four-state simulation, synthesizes to 59,881 cells, and its outline, 263.52 by 129.6 um, is derived from
that synthesis (`doc/specification.rst`, Floorplan).

Development run F (`runs/release-2.0.rst`, Run F) built the two-lane layout from commit 75e9b19 and, after a
stop in the timing fix ECO, went on at 30368af. It gave setup at SS of +17.8 ps on the frozen design and +18.3 ps
on the final database, hold at FF of +8.0 and +9.7 ps, the two clocks' mean insertions within 7 ps of each other
at SS and FF, 1.32 mW leakage at TT and 79.0 mW power. Both sign-off configurations failed only on the record,
which still held release 1.1's figures, and the four-state simulation could not build the RTL of that commit;
commits 1d203e9 and 517bcd4 mend both, and `runs/signoff.csv` holds run F's figures.

Clean run G, `make signoff NUM_CORES=8` of 517bcd4 from a fresh clone and an empty build folder, stopped after 3 h
29 min in the timing fix's fresh timing: hold at FF was +5.45 ps on the input port band_in_data[44], below the 6 ps
that the block keeps for the top, with setup at SS at +17.91 ps (`runs/release-2.0.rst`, Clean run G). The repair's
two-corner session read that path 4.6 ps better, so commit 18dd21a raises the repair's hold margin from 8 to 12 ps.
Run G went on at 18dd21a in the same build. Its timing fix added 80 hold buffers, and the fresh timing of the
frozen design gave setup at SS of +23.64 ps and hold at FF of +7.58 ps. Sign-off of that frozen design gave SIGNOFF
PASS (29 checks, record included, gatesim 24 of 24). The session ended before its leakage recovery and the final
database's sign-off had finished, and run G is no clean run, so release 2.0 is not declared. The next step is one
clean `make signoff` of a landed commit, with the record renewed from it.

Release 1.1 adds a copy of the replay record and of the held coefficient beat for each side of the core
(`runs/record-copies.rst`) and ECO stages that time their routed results as sign-off does, with no pin swaps in the
timing fix (`runs/eco-timing.rst`). Release 1.1 is declared at commit b55af11 (`runs/release-1.1.rst`). Clean run
E, one uninterrupted `make signoff NUM_CORES=8` of b55af11 from a fresh clone and an empty build folder, built
every stage, ECO stage and view, gave SIGNOFF PASS for `icd_engine` (29 checks passed) and `icd_engine_leakage`
(30), the record check included, and passed every own script. `signoff run ... --record` then passed for both
configurations on its databases and left the record as it was, and `signoff run ... --release` passed for both,
with 29 and 30 checks.

Open, for the head:

- Lane 1 is placed as one group below bank pairs 2 and 3. Lane 0 is in two: the back of its accumulation chain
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
- The DRC deck judges a part of the layout's windows (71 of 351 in run F), as sign-off's report says.
- Hold at FF on the input ports: run F kept +7.98 ps, clean run G +5.45 ps with the repair's margin of 8 ps,
  and run G continued at 18dd21a +7.58 ps with 12 ps. The larger margin added 80 hold buffers and made the
  incremental route redraw 15,417 nets, which took it 89 minutes and the whole timing fix 109.
- The Makefile's stage stamps hash the flow's command line, NUM_CORES included, so a build folder made with
  another thread count is built again from synthesis.

The two-lane RTL is frozen at commit 1d203e9. In CI of commit 517bcd4 it passed the sign-off bench (16 of 16
items, bit-exact), coverage (749 of 751 lines, 320 of 321 branches), the mutant draw (28 of 30 and 19 of 20) and
the four-state simulation, and it synthesizes to 59,881 cells, within the aim of about 65,000. Its gate-level runs
are part of the clean run's sign-off. The four-lane RTL changed after its freeze of commit 0530e5f once, in
d637ff9 (the record copies), for the worst-path report of release 1.0's clean run. Release 1.0 stays buildable
from commit c9531e3 (`runs/release-1.0.rst`).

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

`make test` is what CI runs (`.ci/run`). In a clean clone of commit 8dc414d with NUM_CORES=6 and an empty HOME it
passed in 1,201 s (20.0 minutes), most of them in synthesis, placement and the mutants, while the record and
release runs of clean run E ran beside it. On the two-lane engine it passed in clean clones of 517bcd4 (1,716 s)
and 18dd21a (2,177 s), each beside a flow on 8 threads in detailed or incremental routing. A stage of the flow
runs again only when the content of its sources changes. `build/` is a scratch folder and is not kept in the
repository. In clean run E of release 1.1, on 8 threads, the whole `make signoff` took 2 h 41 min: the flow to
GDS 79 minutes (46 of them in detailed routing), the ECO stages 53, the views 7 and sign-off with the own scripts
23. Its memory peaked at 30.8 GB in the timing fix's incremental route, and at 28.7 GB in detailed routing. On the
two-lane engine, clean run G's detailed routing alone took 93 minutes (23.1 GB at its peak), on a later machine of
the same kind.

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
