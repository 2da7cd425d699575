Release 1.1
===========

Release 1.1 of the ``icd_engine`` block restores the setup margin that release 1.0 lost at its causes. Each side of
the core keeps its own copy of the replay record and the held coefficient beat (runs/record-copies.rst), and the
ECO stages time their routed results as sign-off does and make no pin swaps (runs/eco-timing.rst). The lanes are
placed unguided, since none of three lane guides could be used (runs/lane-placement.rst). The design is still the
four-lane engine, and release 1.0 stays buildable from its commit.

Clean run C
-----------

Clean run C was one uninterrupted ``make signoff NUM_CORES=8`` of commit f7546ba, from a fresh clone with
``build`` linked to a new, empty folder under /var/cache, from 21:13 to 00:30 UTC on 23 and 24 December (3 h 17 min). It built
every stage, ECO stage and view.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - notes
   * - synthesis
     - 1.5
     - 82,977 cells
   * - floorplan and placement
     - 12.3
     - global placement 5.4
   * - clock tree
     - 7.0
     - mean insertion at SS after the root delay: core_clk 383.1 ps, axi_clk 385.9 ps
   * - global route
     - 9.1
     - no overflow
   * - detailed route
     - 60.1
     - 0 violations, 29.2 GB at its peak
   * - final report and GDS
     - 6.1
     -
   * - timing fix, with its fresh timing
     - 44
     - 10 cells changed, 1,966 nets routed again; the incremental route ended with 0 violations
   * - leakage recovery, with its fresh timing
     - 19
     - 13,657 SLVT to RVT, 4,007 SLVT to LVT and 1,565 LVT to RVT
   * - views
     - 9
     - GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes, insertion
   * - sign-off, both configurations
     - 24
     - one after the other

Sign-off gave SIGNOFF FAIL in both configurations, on the record check alone:

::

  FAIL  record       13 of 16 items passed, 0 s
          fail setup_slack_ns: 0.030688, recorded as 0.003156 (within 0.02)
          fail timed_endpoints: 33930, recorded as 33226 (within 665)
          fail wire_length_um: 5.4769e+05, recorded as 5.3032e+05 (within 1.06e+04)
  SIGNOFF FAIL icd_engine (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt,
  levels, faults

The final database's configuration failed the same way, with every other check passed, the frozen check
included (0 changes to logic, placement, pins and wires):

::

  FAIL  record       13 of 16 items passed, 0 s
          fail setup_slack_ns: 0.03013, recorded as 0.003331 (within 0.02)
  SIGNOFF FAIL icd_engine_leakage (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt,
  levels, faults

The record held release 1.0's figures. Setup moved by 27.5 ps against the 20 ps that the record allows, the copies
added 704 timed endpoints, and the wire grew by 3.3%. Every other check passed. Every own script passed: the scan shift simulation (8 of 8 chains), the
four-state simulation, the Vt report, the floorplan and chain check (15 of 15, record copies included) and the
outline check. ``make signoff`` then exited non-zero, as it must when a sign-off run fails.

Record and release checks
-------------------------

The record was renewed from clean run C's databases, in its clone, one configuration after the other::

    signoff run signoff/icd_engine.toml --record --out /var/cache/simpsonite-record11/icd_engine
    signoff run signoff/icd_engine_leakage.toml --record --out /var/cache/simpsonite-record11/icd_engine_leakage

Both gave SIGNOFF PASS with the record check not applicable (``14 figures were written to runs/signoff.csv, not
compared``): icd_engine 28 checks passed in 12.5 minutes at 10.2 GB, icd_engine_leakage 29 in 13.6 minutes.

The release checks ran in the same clone, updated to the record's commit ecbcf51, on the same databases, each
with its own ``--out``, one after the other::

    signoff run signoff/icd_engine.toml --release --out /var/cache/simpsonite-release11/icd_engine
    signoff run signoff/icd_engine_leakage.toml --release --out /var/cache/simpsonite-release11/icd_engine_leakage

.. list-table::
   :header-rows: 1

   * - configuration
     - database
     - verdict
     - time, peak memory
   * - icd_engine
     - frozen design, after the timing fix
     - ``SIGNOFF PASS icd_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
     - 11.2 min, 10.2 GB
   * - icd_engine_leakage
     - final database, after the leakage recovery
     - ``SIGNOFF PASS icd_engine_leakage: 30 passed; not applicable: antenna, rebuilt, levels, faults``
     - 14.2 min, 10.2 GB

In both, the record check compared the run's figures with the renewed ``runs/signoff.csv`` and passed (16 of 16
items), and the leakage configuration's frozen check passed (25 of 25 items). The checks that are not applicable
are those of release 1.0, for the same reasons (runs/release-1.0.rst).

``make signoff NUM_CORES=8`` of ecbcf51 then ran in the same clone over clean run C's build folder, where no
stage was out of date, so it made the views and ran both sign-off configurations and the own scripts again, from
01:25 to 02:05. It exited 0: SIGNOFF PASS for icd_engine (29 checks passed) and icd_engine_leakage (30), the
record check included, and every own script passed.

That left one condition met only in part. The one uninterrupted ``make signoff`` from an empty build folder was
made of f7546ba, whose flow inputs ecbcf51 keeps unchanged, and it failed on the stale record alone. Clean run E
meets it.

Clean runs D and E
------------------

Clean run D was ``make signoff NUM_CORES=8`` of commit b55af11, from a fresh clone with an empty build folder,
from 02:42 to 06:20 UTC on 24 December. It exited 0 with SIGNOFF PASS in both configurations, the record check
16 of 16 in both, and every own script passed, with the figures of clean run C. The machine was then replaced
while run D's record run was under way, and its build folder and logs went with it before any of them was
committed. Nothing of run D is kept but these verdicts, and the release does not rest on it.

Clean run E was the same command of b55af11 on the new machine, from a fresh clone with ``build`` linked to a new,
empty folder under /var/cache, from 06:50 to 09:31 UTC on 24 December (2 h 41 min). Nothing else ran in that
clone until ``make signoff`` had ended. A CI run (``.ci/run`` of b55af11, 6 threads, empty HOME) in another clone
used 6 of the other cores during its first 20 minutes and passed in 1,226 s. Stage times come from the
modification times of the flow's logs:

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - notes
   * - synthesis
     - 1.7
     - 82,977 cells
   * - floorplan and placement
     - 11.4
     - global placement 5.0
   * - clock tree
     - 6.5
     -
   * - global route
     - 8.6
     - no overflow
   * - detailed route
     - 45.5
     - 0 violations, 28.7 GB at its peak
   * - final report and GDS
     - 5.0
     -
   * - timing fix, with its fresh timing
     - 37.5
     - 10 cells changed, 1,966 nets routed again; the incremental route ended with 0 violations after 24.4
       minutes, 30.8 GB at its peak, the run's highest
   * - leakage recovery, with its fresh timing
     - 15.0
     - 13,657 SLVT to RVT, 4,007 SLVT to LVT and 1,565 LVT to RVT
   * - views
     - 7.1
     - GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes, insertion
   * - sign-off, both configurations
     - 20.2
     - one after the other, 10.0 and 10.2 minutes
   * - own scripts
     - 2.6
     - scan shift, four-state simulation, Vt report, floorplan and chain check, outline

``make signoff`` exited 0. Its verdicts::

    signoff icd_engine exit 0
    signoff icd_engine_leakage exit 0
    scan-shift exit 0
    xprop exit 0
    vt-report exit 0
    check-floorplan exit 0
    outline exit 0

    SIGNOFF PASS icd_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS icd_engine_leakage: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed 16 of 16 items in both configurations, against the record renewed from clean run C, and
the leakage configuration's frozen check passed 25 of 25. Sign-off's figures lines::

    icd_engine: bench_sv_cycles=28904 bench_update_latency=34 synth_cells=82977 die_area_um2=39415
      core_area_um2=35869 cell_area_um2=10748 wire_length_um=5.4769e+05 power_mw=85.765 period_ns=1
      setup_slack_ns=0.030688 hold_slack_ns=0.00826 timed_endpoints=33930 exceptions=2 excepted_endpoints=0
    icd_engine_leakage: the same, except power_mw=85.011 and setup_slack_ns=0.03013

Each figure equals clean run C's to the last digit that sign-off prints, and both ECO stages' fresh timing tables
equal clean run C's to the hundredth of a picosecond (timing fix: func +30.69 ps at SS and +8.26 ps of hold at FF;
leakage recovery: +30.13 and +8.26 ps). ``make vt-report`` on run E's final database gave a file equal, byte for
byte, to ``runs/generated-vt-report.tsv``, and ``make picture``'s two scripts on it drew a picture equal, byte
for byte, to ``runs/final.png``.

The record was then renewed from clean run E's databases and the release checks run on them, in run E's clone,
each with its own ``--out`` and one after the other, from 09:31 to 10:14 UTC::

    signoff run signoff/icd_engine.toml --record --out /var/cache/simpsonite-record13/icd_engine
    signoff run signoff/icd_engine_leakage.toml --record --out /var/cache/simpsonite-record13/icd_engine_leakage
    signoff run signoff/icd_engine.toml --release --out /var/cache/simpsonite-release13/icd_engine
    signoff run signoff/icd_engine_leakage.toml --release --out /var/cache/simpsonite-release13/icd_engine_leakage

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - minutes
   * - record, icd_engine
     - ``SIGNOFF PASS icd_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
     - 11.6
   * - record, icd_engine_leakage
     - ``SIGNOFF PASS icd_engine_leakage: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``
     - 11.8
   * - release, icd_engine
     - ``SIGNOFF PASS icd_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
     - 9.8
   * - release, icd_engine_leakage
     - ``SIGNOFF PASS icd_engine_leakage: 30 passed; not applicable: antenna, rebuilt, levels, faults``
     - 9.8

The record runs wrote their 14 figures to ``runs/signoff.csv``, which then equalled the committed file (``git
status`` of the clone showed no change), so the record stands as renewed at ecbcf51. In both release runs the
record check passed 16 of 16 items, and the leakage configuration's frozen check 25 of 25. No process of these
runs took more than 10.0 GB (sampled every 20 s). As in every run of this project, the DRC deck ran on the 84 of
the die's 420 windows that sign-off draws, ``--release`` included.

Release 1.1 is declared at commit b55af11, the commit of clean run E, with the record and release runs above.

Stage timing against sign-off
-----------------------------

Both ECO stages end with a fresh timing table. It agrees with sign-off to the last digit that sign-off prints.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - stage's own timing after its repair
     - fresh timing table
     - sign-off
   * - timing fix
     - setup at SS, func
     - +24.2 ps (before the incremental route)
     - +30.69 ps
     - +30.688 ps
   * - timing fix
     - hold at FF
     - +9.2 ps (before the incremental route)
     - +8.26 ps
     - +8.26 ps
   * - leakage recovery
     - setup at SS, func
     - +30.1 ps
     - +30.13 ps
     - +30.13 ps
   * - leakage recovery
     - hold at FF
     - +8.3 ps
     - +8.26 ps
     - +8.26 ps

The timing fix's own figures come before its incremental route, with the global route's estimates on the nets it
routed again, and read setup 6.5 ps low. The fresh step is the stage's final table.

Worst paths
-----------

The five worst setup endpoints at SS in func on the frozen design, from the fix stage's fresh timing:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - startpoint
     - endpoint
   * - +30.69
     - gen_lane[3].u_lane.replay_rounded[5]
     - u_band_store.gen_bank[3].u_bank.u_ram/wd_in[6]
   * - +30.97
     - u_sweep_sequencer.sweep[3]
     - u_voxel_store.gen_row[8].u_gate.u_icg/ENA
   * - +33.76
     - gen_lane[3].u_lane.replay_rounded[5]
     - u_band_store.gen_bank[3].u_bank.u_ram/wd_in[14]
   * - +35.34
     - u_sweep_sequencer.frame[0]
     - u_band_store.gen_bank[2].u_bank.u_ram/wd_in[0]
   * - +37.52
     - u_sweep_sequencer.sweep[3]
     - u_voxel_store.gen_row[3].u_gate.u_icg/ENA

On the final database the worst five lie within 0.25 ps of each other: u_prior_unit.product_low[18] (+30.13),
bank 4's write data from u_band_store.read_data[260] (+30.15), u_update_unit.delta[15] (+30.33), a lane 3 slice
from the east record copy replay_records[168] (+30.34) and lane 0's b_weighted_error[14] (+30.35). The leakage
recovery swapped toward RVT until its setup floor of 30 ps held.

Release 1.0's frozen design had +3.2 ps, on the replay record into lane 2 (runs/clean-run.rst). Its base
database, rebuilt here from the release 1.0 flow, had these five worst, all but one into bank 1's write data from
the band store's read register u_band_store.read_data[71]: +0.35, +1.53, +2.88, +6.24 (lane 0 slice_0[16] from
the record) and +9.75 ps.

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup at SS, func, frozen design
     - +3.2 ps
     - +30.7 ps
   * - setup at SS, func, final database
     - +3.3 ps
     - +30.1 ps
   * - setup at SS, shift
     - +4.56 ns
     - +4.61 ns
   * - hold at FF, func and shift
     - +10.3 ps (frozen design +9.4 ps)
     - +8.26 ps (frozen design +8.26 ps)
   * - hold at SS
     - +28.3 ps
     - +15.1 ps
   * - hold cells, final database
     - 2,728
     - 2,756
   * - synthesised cells
     - 82,195
     - 82,977
   * - placed cells, taps excluded
     - 86,290, 10,624 um2
     - 86,710, 10,748 um2
   * - timed endpoints
     - 33,226
     - 33,930
   * - wire length
     - 530,325 um
     - 547,687 um
   * - leakage at TT
     - 1.33 mW
     - 1.33 mW (1,334.95 uW, 46.0 uW of it in standard cells); frozen design 1.49 mW
   * - Vt mix, cells
     - 2.2% SLVT, 87.8% RVT
     - 1.1% SLVT, 78.3% RVT (1.0% and 64.2% of area)
   * - IR drop, VDD and VSS
     - 0.52% and 0.59%
     - 0.52% and 0.55%
   * - power on the workload at TT
     - 84.2 mW
     - 85.0 mW, 60.4 mW of it in the macros (frozen design 85.8 mW)
   * - clock insertion at SS, core_clk and axi_clk
     - 297.6 and 319.6 ps
     - 349.6 and 401.3 ps

``runs/generated-vt-report.tsv`` is the output of ``make vt-report`` (``scripts/vt_report.py``) on clean run C's
final database, committed as generated, and ``runs/final.png`` was drawn from the same database by ``make
picture``'s two scripts.

Open
----

- The lanes are still placed in two groups each, and the worst paths end at the replay's write data of the lanes
  that are split (runs/lane-placement.rst).
- axi_clk's mean insertion at SS is 51.7 ps after core_clk's on the final database, against 2.8 ps when the
  clock tree step set the root delay (383.1 and 385.9 ps). The tree's hold repair then raised axi_clk's to
  406.6 ps, and the routed, extracted tree gives core_clk 349.6 ps. The plan's 30 ps holds at the tree step only.
  Every path between the clocks passes sign-off, and the views give each clock's insertion to the top
  (doc/integration.rst).
- The Makefile's stage stamps hash the flow's command line, NUM_CORES included, so a build made with another
  thread count is built again from synthesis.
- Setup and hold through the SRAMs rest on their typical-only views, and power and IR on the stated macro power.
