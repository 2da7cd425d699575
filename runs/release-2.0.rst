Release 2.0
===========

Release 2.0 is the engine with two lanes, declared at commit 13ea59d on clean run H (below). Releases 1.0 and 1.1
had four lanes and synthesized to 82,977 cells, 73% over the planned size of about 50,000, with 58% of the cells in
the lanes. The specification accepts two to eight lanes after trial synthesis and asks for the count that comes
nearest the planned size. The trial synthesis record (``runs/synthesis-trial.rst``, Two lanes) estimated about
61,000 cells for two lanes, before the logic that chooses between a lane's two classes, and about 37,300 cycles per
super-voxel on the sustained workload. Two lanes therefore meet the bound of 40,000 cycles that the specification
sets for four lanes, because the banks and not the lanes bound the frame. The record's case for four lanes rested
on voxel rate per core area. The specification gives the rate as a bound, which two lanes meet, and the
accelerator's 32 engines are planned around the planned size, so the core area is what the chip spends. The
repository holds the two-lane engine alone, and release 1.1 stays buildable from commit b55af11.

The change follows the plan's Units, Schedule and Floorplan sections as written for two lanes and the review of
the two-lane plan (``doc/design_review.rst``, Review of the two-lane engine, findings T1 to T7).

RTL
---

.. list-table::
   :header-rows: 1

   * - unit
     - change
   * - icd_pkg
     - LANES is the constant 2, and the channel selection takes a class rather than a lane
   * - sweep_sequencer
     - Four-cycle frame, with phase 3 free for the first class's banks
   * - band_store
     - The banks of each lane's second class (1, 3, 5 and 7) take every sweep access one register later
   * - mac_lane
     - Two copies. The replay datapath takes the first class at the frame decision and the second one cycle
       later. The accumulation chain takes four elements a frame and holds the coefficients of the last three.
   * - lane_reduction
     - Two lane sums and the prior in one exact sum, one stage less than the four-lane pairwise sum
   * - icd_engine
     - Two lanes, wired to banks 2k, 2k + 1, 4 + 2k and 5 + 2k

The record copies and the held-beat copies of release 1.1 stay, now one for each lane. The reference model's
schedule constants follow the four-cycle frame, and ``model/make_cases.py`` wrote the cases' cycle counts again
(no other case file changed).

The sign-off bench (``make test-bench``, commit 75e9b19) passed all 16 of its items on the RTL, bit-exact in
every run: 37,286 cycles per super-voxel on the sustained workload (FIGURE sv_cycles, bound 40,000, plan about
37,300) and a worst update latency of 36 cycles in every run (FIGURE update_latency, bound 40, plan about 35).
The extra cycle against the plan is the wait from a beat's acceptance to the start of its frame, three cycles
with four-cycle frames (``doc/specification.rst``, Step path).

RTL freeze
----------

The two-lane RTL is frozen at commit 1d203e9. CI of commit 517bcd4 (``make test``, empty HOME, 6 threads, 1,716 s
beside a flow on 8 threads) ran on it the sign-off bench (16 of 16 items), coverage (749 of 751 lines and 320 of
321 branches), the mutant draw (28 of 30 over all modules and 19 of 20 in control logic, with the three survivors
of ``doc/verification.rst``), the four-state simulation on the RTL and the synthesized netlist, the flow to
placement with ``signoff --early`` on the placed database, and the floorplan check with its bad inputs. All
passed. The synthesis has 59,881 cells. The gate-level runs of the bench on the netlists are part of each
sign-off run.

Cells by unit
-------------

``scripts/unit_cells.py`` counts the cells of each unit, without taps, end caps and fill. The synthesis of release
1.1 (commit b55af11, synthesized again for this table) and of release 2.0 (clean run G's 1_synth.odb, commit
517bcd4, RTL of 1d203e9):

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.1, cells
     - release 1.1, um2
     - release 2.0, cells
     - release 2.0, um2
   * - lanes
     - 41,105 (four)
     - 4,775
     - 21,639 (two)
     - 2,514
   * - lane reduction
     - 6,244
     - 734
     - 2,903
     - 339
   * - update unit
     - 2,801
     - 328
     - 2,782
     - 325
   * - prior unit
     - 6,783
     - 710
     - 6,836
     - 713
   * - voxel store
     - 6,846
     - 869
     - 6,830
     - 869
   * - band store
     - 5,905
     - 665
     - 5,749
     - 662
   * - column store
     - 54
     - 7
     - 53
     - 7
   * - band in port
     - 531
     - 76
     - 528
     - 76
   * - band out port
     - 3,704
     - 426
     - 3,709
     - 426
   * - coefficient port
     - 2,129
     - 279
     - 2,089
     - 277
   * - voxel in port
     - 264
     - 38
     - 265
     - 38
   * - voxel out port
     - 3,921
     - 423
     - 4,008
     - 428
   * - register port
     - 437
     - 50
     - 443
     - 50
   * - sweep sequencer
     - 2,005
     - 258
     - 1,817
     - 245
   * - engine control
     - 228
     - 28
     - 209
     - 24
   * - shared logic, tie cells and scan ports
     - 20
     - 1
     - 11
     - 1
   * - total
     - 82,977
     - 9,667
     - 59,881
     - 6,995

The synthesis comes to 59,881 cells, within the aim of about 65,000 and 20% over the planned 50,000. Run F's
synthesis of the RTL before 1d203e9 gave 59,867. Each two-lane lane holds about 10,800 cells against about 10,300
at four lanes. The extra 6% is the selection of a second class: four coefficients selected a frame instead of two,
three held coefficients, the class multiplexer in front of each replay datapath and the four-way multiplexer in
front of the accumulation chain. The lane reduction halves, since it registers two lane sums instead of four and
has one adder stage instead of two. The other units keep their size within 10%, since the lane count does not reach
them. The prior unit (6,836 cells) and the voxel store (6,830) remain the largest units after the lanes. They hold
the 100 voxels of the store in flip-flops and the multiplexers that read five of them at once, which the
specification's prior needs.  The placed databases count as follows: release 1.1's flow at commit b55af11 placed
again for this table (4 threads), and clean run G (8 threads); run F placed 59,503 cells. The repair buffers are
those of the placement's repair.

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.1, placed cells
     - release 1.1, um2
     - release 2.0, placed cells
     - release 2.0, um2
   * - lanes
     - 39,859 (four)
     - 4,852
     - 20,898 (two)
     - 2,549
   * - lane reduction
     - 6,061
     - 776
     - 2,817
     - 359
   * - update unit
     - 2,618
     - 336
     - 2,600
     - 334
   * - prior unit
     - 6,346
     - 691
     - 6,380
     - 691
   * - voxel store
     - 6,330
     - 949
     - 6,311
     - 948
   * - band store
     - 5,612
     - 683
     - 5,441
     - 681
   * - column store
     - 53
     - 7
     - 52
     - 7
   * - band in port
     - 498
     - 85
     - 496
     - 85
   * - band out port
     - 3,421
     - 448
     - 3,425
     - 448
   * - coefficient port
     - 1,878
     - 292
     - 1,861
     - 291
   * - voxel in port
     - 250
     - 43
     - 250
     - 43
   * - voxel out port
     - 3,430
     - 392
     - 3,501
     - 397
   * - register port
     - 384
     - 51
     - 391
     - 51
   * - sweep sequencer
     - 1,397
     - 203
     - 1,267
     - 196
   * - engine control
     - 138
     - 22
     - 161
     - 22
   * - repair buffers (place, input, output, wire and load_slew)
     - 4,006
     - 356
     - 3,672
     - 318
   * - shared logic, tie cells, scan ports and lockup latches
     - 36
     - 3
     - 34
     - 2
   * - total
     - 82,317
     - 10,188
     - 59,557
     - 7,421

Placement and global route
--------------------------

Run F (commit 75e9b19, below) was read at placement and global route before its detailed route, with
``runs/scripts/grt_paths.tcl`` on copies of its 3_place.odb and 5_1_grt.odb (the 20 worst setup endpoints at SS
in func, with scan_en at 0 as sign-off holds it). The release 1.1 figures come from the run with the record
copies in ``runs/record-copies.rst``, the same script on the four-lane floorplan.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 2.0
   * - worst setup at placement, ideal clocks
     - not read
     - +53.5 ps, voxel out port data
   * - worst setup at global route (grt_paths.tcl)
     - -18.4 ps, lane 3 replay_rounded to bank 7 write data
     - -17.5 ps, engine_control state to bank 0 write data (5 endpoints below zero)
   * - global route wire length
     - 679,911 um
     - 574,333 um
   * - global route overflow and usage
     - none
     - none, 19.8% (M2 33.0%, M3 26.2%)
   * - mean insertion at global route, SS, core_clk and axi_clk
     - not read
     - 320.2 and 320.6 ps

The five endpoints below zero are the load multiplexer of bank 0's write data, selected by the engine control's
state at the middle of the north edge. The next are bank 4's write word from its read register (+12.3 ps) and
the voxel out port's data (+19.9 ps). The worst setup into either lane's registers is +78.8 ps and out of them
+65.2 ps (lane 0's replay_rounded into bank 5's write data), so no lane path is among the 20 worst.

Review finding T1 asked for the paths from both column buffers' read data to both lanes' record copies. They
have +315 to +524 ps at global route and +436 to +535 ps at placement, far from the worst, so the buffers' read
words are not registered beside their edges.

The router found no overflow, so it wrote no congestion map. The picture of the placed database
(``runs/placed-2.0.png``, drawn by ``make picture``'s two scripts from run F's 3_place.odb) shows lane 1 as one
group south-east of the column buffers, below bank pairs 2 and 3, with the update unit inside it. Lane 0 is in two
groups. Its replay datapaths and the front of its accumulation chain lie below bank pairs 0 and 1. The back of its
accumulation chain, the products and the sums (292 of its 724 registers), lies north of the column buffers between
the two bank groups, beside the lane reduction that its sums feed and the prior unit, which the placer also put
there rather than south of the buffers as the plan has it. Since the split costs no timing at global route, and the
three guides tried on the four-lane engine (``runs/lane-placement.rst``) lengthened the worst path or failed to
place, no lane guide was run on the two-lane engine.

Run F
-----

Run F is a development run, not a clean run. It began as one ``make signoff NUM_CORES=8`` of commit 75e9b19 in
a fresh clone with an empty build folder, and stopped in the timing fix ECO: the setup repair's buffering asked for
the global route of a net (the output of place9143) that the routed database does not keep, and OpenROAD ended
with RSZ-0074. Commits 1e3d6d2 and 30368af turned off buffering, then also buffer removal and gate cloning, in the
setup repair (``eco/timing_fix.tcl``), and commit 209636e added the removal of axi_clk root delay buffers
(``eco/root_delay.tcl``). The run then went on in the same build folder at 30368af, and the Makefile's content
stamps kept every stage up to the finished layout. Its figures are therefore those of no single commit, and it
stands as a development record only.

Both configurations failed only on ``record``, which still held release 1.1's figures: ``icd_engine`` passed its
other 28 checks and ``icd_engine_leakage`` its other 29. Of the own scripts, scan-shift, vt-report,
check-floorplan and outline passed. The four-state simulation (xprop) exited 2: Icarus Verilog could not build
``mac_lane``, whose element multiplexer indexed a packed array by two variables. Commit 1d203e9 indexes it by one
variable; the sign-off bench passes all 16 items on that RTL (37,286 cycles, latency 36), and the four-state
simulation passes. That RTL synthesizes to 59,881 cells, not 59,867, since Yosys maps the new multiplexer
differently, and the outline is unchanged. ``signoff run ... --record`` then passed for both configurations on run
F's databases, and ``runs/signoff.csv`` holds those figures (commit 517bcd4).

.. list-table:: Run F against release 1.1 (clean run E)
   :header-rows: 1

   * - figure
     - release 1.1
     - run F
   * - setup at SS in func, frozen design
     - +30.7 ps
     - +17.8 ps, sweep_sequencer sweep[1] to the clock gate enable of voxel_store row 3
   * - setup at SS in func, final database
     - +30.1 ps
     - +18.3 ps, vox_out_port beat to vox_out_data
   * - hold at FF, frozen and final
     - +8.26 and +8.26 ps
     - +7.98 and +9.68 ps
   * - mean insertion, final database, core_clk and axi_clk (``make insertion``)
     - 51.7 ps apart at SS
     - SS 287.6 and 288.3 ps, FF 167.2 and 161.2 ps
   * - power at TT, frozen and final
     - 85.8 and 85.0 mW
     - 79.7 and 79.0 mW
   * - leakage at TT, final (goal 1.40 mW)
     - 1.33 mW
     - 1.32 mW
   * - Vt mix, final, of cells (of area)
     - SLVT 1.1% (1.0%), RVT 78.3% (64.2%)
     - SLVT 1.5%, RVT 88.2% (83.8%)
   * - static IR drop, VDD and VSS
     - 0.52% and 0.55%
     - 0.98% and 0.82%
   * - die and core
     - 39,415 and 35,869 um2
     - 34,152 and 30,830 um2
   * - cell area, frozen
     - 10,747.7 um2
     - 7,934.9 um2
   * - routed wire length
     - 547,687 um
     - 469,676 um
   * - synthesized cells and timed endpoints
     - 82,977 and 33,930
     - 59,867 and 27,378

The timing fix's setup repair changed 17 cells and routed 2,785 nets again; its hold repair added few cells. The
root delay removal took out one axi_clk buffer, which moved axi_clk's insertion at SS from 19.3 ps after core_clk's
to 1.1 ps before it, and at FF from 4.6 ps after to 6.5 ps before. The fix stage's fresh timing from a new load of
the routed database (+17.83 ps setup at SS, +7.98 ps hold at FF) agreed with sign-off. The DRC deck judged 71 of
the 351 windows, LVS was clean with the metal traced to the cells' pins, and the frozen design check found no
change. Run F's machine was replaced before its hold census and picture were read, so those come from the clean
run below.

Clean run G
-----------

Clean run G was ``make signoff NUM_CORES=8`` of commit 517bcd4 (the RTL of 1d203e9 and run F's record), from a
fresh clone with ``build`` linked to a new, empty folder under /var/cache, on a new machine of the same kind, from
18:32:53 UTC on 24 December. A CI run (``.ci/run`` of 517bcd4) used 6 of the other cores during its first 29
minutes. Stage times come from the flow's logs:

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - notes
   * - synthesis
     - 2.5
     - 59,881 cells
   * - floorplan and placement
     - 16
     - global placement 7.8
   * - clock tree
     - 7.7
     -
   * - global route
     - 11
     - no overflow, 568,962 um
   * - detailed route
     - 92.7
     - 0 violations, 23.1 GB at its peak
   * - final report and GDS
     - 8
     -
   * - timing fix
     - 67
     - 12 cells resized (2 up, 10 to a faster Vt) and 1 hold buffer; no axi_clk root delay buffer removed,
       since axi_clk's mean insertion at SS was 9.4 ps after core_clk's; the incremental route ended with 0
       violations and 466,095 um of wire
   * - fresh timing of the timing fix
     - 5
     - stopped the run

The timing fix's fresh timing gave setup at SS in func of +17.91 ps, hold at SS of +11.09 ps, setup at SS in
shift of +4,604 ps and hold at FF of +5.45 ps in both modes, below the 6 ps that the block keeps for the top. The
stage failed, as its floor asks, and ``make signoff`` exited 2 at 22:02:10, after 3 h 29 min, before the leakage
recovery, the views and sign-off. The worst hold path runs from the input port band_in_data[44] through its input
buffer and the load multiplexer into u_band_in_port.write_data[44]. The next are three more band_in_data bits
(+6.33 to +6.70 ps) and scan_in[7] (+6.86 ps).

The repair did not see it. A session with the routed database loaded as the timing fix loads it, with both
corners, timed the same path at FF at +10.02 ps. The input port's budget is drawn from the clock's mean arrival,
which read 162.10 ps there against 158.72 ps in the fresh timing's one-corner session, and the capture clock
arrived 1.2 ps earlier. With a hold margin of 8 ps the repair left the path alone. Commit 18dd21a raises the
timing fix's hold margin to 12 ps, which covers the 4.6 ps of difference, and adds the margins to the fix
stage's content stamp, so that a change of margin redoes the stage.

Run G continued
---------------

The clone was updated to 18dd21a and ``make signoff NUM_CORES=8`` ran again in the same build folder from 22:06:48.
The content stamps kept every stage up to the finished layout, and the timing fix ran again from the routed
database. With the 12 ps margin its hold repair found 80 endpoints below the margin at FF and inserted 80 hold
buffers, and the setup repair again resized 12 cells; the session's own figures after the repair were setup at SS
+18.2 ps and hold at FF +12.0 ps. The new and resized cells and their neighbours within 3 um gave 86 changed cells
and 15,417 nets to route again, against 2,785 in run F. The incremental route's first pass ended with 17,244
violations after 29.7 minutes, and the route ended with none after 89 minutes (25.3 GB at its peak). With its final
report and fresh timing the stage took 109 minutes, against 72 for the first timing fix of run G.

Its fresh timing passed its floors: setup at SS in func +23.64 ps, hold at FF +7.58 ps in both modes, hold at SS
+25.85 ps and setup at SS in shift +4,605 ps. The worst hold paths are again band_in_data bits into the band in
port's write register (+7.58, +7.75 and +8.64 ps). The five worst setup endpoints at SS in func:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - startpoint
     - endpoint
   * - +23.64
     - u_vox_out_port.beat[1]
     - u_vox_out_port.vox_out_data[34]
   * - +28.20
     - u_vox_out_port.beat[1]
     - u_vox_out_port.vox_out_data[23]
   * - +29.63
     - gen_lane[1].u_lane.replay_rounded[8]
     - bank 2's write data (u_band_store.gen_bank[2].u_bank.u_ram)
   * - +29.69
     - u_sweep_sequencer.sweep[2]
     - the clock gate of voxel_store row 1
   * - +29.88
     - u_vox_out_port.beat[1]
     - u_vox_out_port.vox_out_data[16]

Setup rose from +17.91 ps with the margin of 8 ps to +23.64 ps, since the larger incremental route drew anew the
nets around the worst setup paths as well.

Sign-off of the frozen design ran from run G's clone beside the leakage recovery, with its own folder::

    signoff run signoff/icd_engine.toml --out /var/cache/signG/icd_engine

It gave ``SIGNOFF PASS icd_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` in
about 18 minutes, with the record check 16 of 16 against run F's record, gatesim 24 of 24 on the two-lane netlists,
equiv 6 of 6, lvs 7 of 7 and drc 3 of 3 (the deck ran on 71 of the die's 351 windows). Its figures::

    bench_sv_cycles=37286 bench_update_latency=36 synth_cells=59871 die_area_um2=34152 core_area_um2=30830
    cell_area_um2=7935.7 wire_length_um=4.6575e+05 power_mw=79.58 period_ns=1 setup_slack_ns=0.023638
    hold_slack_ns=0.007581 timed_endpoints=27378 exceptions=2 excepted_endpoints=0

The fresh timing of the stage equals sign-off's setup and hold to the hundredth of a picosecond.

The session ended inside the leakage stage's final report. The flow had already written the stage's
6_final.odb, and ``make`` took that file as the stage's result, although the report, the GDS and the fresh timing
had not run: the next ``make signoff`` stopped only because the GDS was missing. Commit 13ea59d makes each stage's
make target a mark that its recipe writes last (``runs/eco-timing.rst``).

Run G, final database
---------------------

At the start of the next session the leakage stage's 6_final.odb was removed by hand, and ``make signoff
NUM_CORES=8`` ran again at 18dd21a in the same clone and build from 00:57 UTC on 25 December, beside clean run H
(commit 13ea59d). It ran the whole leakage stage, the views, both sign-off configurations and the own scripts, and
exited 0 at 02:22:59.

The leakage recovery swapped 8,854 cells from SLVT to RVT, 1,743 from SLVT to LVT and 9,786 from LVT to RVT in
254 s, and its fresh timing passed: setup at SS in func +24.59 ps, hold at FF +11.88 ps in both modes, hold at SS
+34.40 ps. The views gave these mean clock insertions at the registers (``make insertion``): at SS 294.1 ps for
core_clk and 301.1 ps for axi_clk, at FF 171.3 and 169.0 ps.

.. list-table:: Sign-off of run G (18dd21a), both configurations
   :header-rows: 1

   * - figure
     - frozen design (``icd_engine``)
     - final database (``icd_engine_leakage``)
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - setup at SS in func, worst path
     - +23.64 ps, u_vox_out_port.beat[1] to vox_out_data[34]
     - +24.59 ps, the same path
   * - hold at FF, func and shift
     - +7.58 ps, band_in_data[26] into the band in port
     - +11.88 ps, u_lane_reduction centre_curvature[44] to total_gradient[0] (scan input)
   * - hold at SS
     - +25.85 ps
     - +34.40 ps
   * - setup at SS in shift
     - +4,605 ps
     - +4,599 ps
   * - power at TT on the workload, of it in the macros
     - 79.58 mW, 60.45 mW
     - 78.83 mW, 60.45 mW
   * - leakage at TT (goal 1.40 mW)
     - 1.433 mW
     - 1.318 mW
   * - static IR drop, VDD and VSS
     - 0.80% and 0.87%
     - 0.79% and 0.86%, at clkbuf_leaf_198_core_clk_regs

The own scripts passed: scan-shift, xprop, vt-report, check-floorplan and outline. The Vt report of the final
database counts 63,694 standard cells: SLVT 2.36% of cells (2.01% of area), LVT 7.05% (9.20%) and RVT 90.58%
(88.80%), with 27.0 uW of the 1,316 uW leakage in standard cells. ``make hold-census`` counted 2,690 hold buffers
on the flow's result and 2,770 on the final database, 4.1% of its cells: 1,394 on scan paths, 258 at SRAM pins,
339 at ports, 673 on other paths and 106 on mixed ones. ``make picture`` drew the two-lane layout for the first
time.

Run G is still no clean run of one commit, since its layout was made at 517bcd4 and its ECO stages at 18dd21a.

Clean run H
-----------

Clean run H is ``make signoff NUM_CORES=8`` of commit 13ea59d, from a fresh clone with ``build`` linked to a new,
empty folder under /var/cache, from 00:58:41 UTC on 25 December. Its flow inputs are those of 18dd21a; 13ea59d
changes only how the Makefile marks a stage as done. Run G's final database (above) shared the machine until
03:27, and a CI run of commit 2bdb2bf from 03:44 to 04:14. From 05:00 the record and release runs below ran beside
it from clones of their own. Stage times come from the flow's logs:

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - notes
   * - synthesis
     - 2.4
     - 59,881 cells, as in run G
   * - floorplan and placement
     - 15.9
     - global placement 7.7
   * - clock tree
     - 7.9
     -
   * - global route
     - 15.4
     - no overflow
   * - detailed route
     - 92.8
     - 0 violations, 23.5 GB at its peak
   * - final report and GDS
     - 6.3
     -
   * - timing fix, with its report, GDS and fresh timing
     - 97
     - no axi_clk root delay buffer removed (gap 9.4 ps at SS); 80 hold buffers and 12 resized cells; 86
       changed cells and 15,417 nets routed again, in 78.5 minutes of incremental route (24.9 GB at its peak)
   * - leakage recovery, with its report, GDS and fresh timing
     - 20
     - 8,854 cells from SLVT to RVT, 1,743 from SLVT to LVT and 9,786 from LVT to RVT
   * - views
     - 21
     -
   * - sign-off of both configurations and the own scripts
     - 41
     -

The layout equals run G's: the DEF of the flow's finished layout, of the frozen design and of the final database
are byte for byte those of run G, so the figures of run G's sections above hold for clean run H as well. Each
figure below was read from clean run H's own reports.

The timing fix's fresh timing gave setup at SS in func of +23.64 ps and hold at FF of +7.58 ps in both modes, and
the leakage recovery's +24.59 ps and +11.88 ps. ``make signoff`` exited 0 at 06:19:13, after 5 h 21 min (25.5 GB at
its peak, in the timing fix). Its verdicts file, with the last line of each sign-off log beside it::

    signoff icd_engine exit 0            SIGNOFF PASS icd_engine: 29 passed
    signoff icd_engine_leakage exit 0    SIGNOFF PASS icd_engine_leakage: 30 passed
    scan-shift exit 0
    xprop exit 0
    vt-report exit 0
    check-floorplan exit 0
    outline exit 0

Both sign-off runs judged the record against run F's record, as committed at 13ea59d, and passed it 16 of 16.
Not applicable in both were antenna (the kit has no antenna rules), rebuilt, levels and faults, and frozen in
``icd_engine``, which freezes nothing.

Record and release runs
~~~~~~~~~~~~~~~~~~~~~~~

Once the timing fix and then the leakage recovery had written their marks, ``signoff run ... --record`` ran for
each configuration in a second clone of 13ea59d, and ``signoff run ... --release`` in a third, each with ``build``
linked to clean run H's folder and its own ``--out`` under /var/cache, beside the run's own sign-off. The record
took clean run H's figures (commit e2315da), and the release runs read that record:

.. list-table::
   :header-rows: 1

   * - command
     - verdict
   * - ``signoff run signoff/icd_engine.toml --record``
     - SIGNOFF PASS, 28 checks (the record check does not apply to a run that writes the record)
   * - ``signoff run signoff/icd_engine_leakage.toml --record``
     - SIGNOFF PASS, 29 checks
   * - ``signoff run signoff/icd_engine.toml --release``
     - SIGNOFF PASS, 29 checks, record 16 of 16
   * - ``signoff run signoff/icd_engine_leakage.toml --release``
     - SIGNOFF PASS, 30 checks, record 16 of 16

Against release 1.1
~~~~~~~~~~~~~~~~~~~

.. list-table:: Clean run H against release 1.1 (clean run E)
   :header-rows: 1

   * - figure
     - release 1.1
     - release 2.0, clean run H
   * - super-voxel rate and worst update latency
     - 28,904 cycles, 34 cycles
     - 37,286 cycles, 36 cycles
   * - setup at SS in func, frozen design and final database
     - +30.7 and +30.1 ps
     - +23.64 and +24.59 ps, u_vox_out_port.beat[1] to vox_out_data[34] in both
   * - setup at SS in shift, final database
     - +4.61 ns
     - +4.60 ns
   * - hold at FF, both modes, frozen design and final database
     - +8.26 and +8.26 ps
     - +7.58 ps (band_in_data[26] into the band in port) and +11.88 ps (a scan input in the lane reduction)
   * - hold at SS, frozen design and final database
     - +15.4 ps on the final database
     - +25.85 and +34.40 ps
   * - hold cells on the final database (``make hold-census``)
     - 2,756
     - 2,770: 1,394 on scan paths, 258 at SRAM pins, 339 at ports, 673 on other paths, 106 on mixed ones
   * - mean insertion, final database, core_clk and axi_clk (``make insertion``)
     - SS 349.6 and 401.3 ps, FF 202.5 and 223.2 ps
     - SS 294.1 and 301.1 ps, FF 171.3 and 169.0 ps
   * - power at TT on the workload, frozen design and final database
     - 85.8 and 85.0 mW
     - 79.58 and 78.83 mW, 60.45 mW of it in the macros
   * - leakage at TT, final database (goal 1.40 mW), and frozen design
     - 1.33 mW, 1.49 mW
     - 1.318 mW (27.0 uW in standard cells), 1.433 mW
   * - Vt mix of the final database, of cells (of area)
     - SLVT 1.1% (1.0%), RVT 78.3% (64.2%)
     - SLVT 2.36% (2.01%), LVT 7.05% (9.20%), RVT 90.58% (88.80%)
   * - static IR drop, VDD and VSS, final database
     - 0.52% and 0.55%
     - 0.79% and 0.86%, at clkbuf_leaf_198_core_clk_regs
   * - die and core
     - 39,415 and 35,869 um2
     - 34,152 and 30,830 um2
   * - cell area and routed wire length
     - 10,747.7 um2, 547,687 um
     - 7,935.7 um2, 465,751 um
   * - synthesized cells, placed cells (taps aside) and timed endpoints
     - 82,977, 86,710 and 33,930
     - 59,871, 63,694 and 27,378

The worst five setup paths at SS in func on the frozen design are those of run G continued, above, and the
final database keeps the worst of them at +24.59 ps. The DRC deck judged 71 of the die's 351 windows in each
configuration, and LVS traced the metal to the cells' pins with no device extraction.

``make picture``'s two scripts (``scripts/layout_dump.py``, ``scripts/layout_picture.py``) on clean run H's final
database drew ``runs/final.png``, byte for byte the picture of run G. ``runs/generated-vt-report.tsv`` now holds
the output of ``scripts/vt_report.py`` on that database, the same table as run G's ``make vt-report``; release
1.1's stays at commit b55af11. The hold census, the picture and the Vt report ran from the record run's clone
while the clean run's own sign-off went on, since they only read its databases.

Release 2.0
~~~~~~~~~~~

Release 2.0 is the design of commit 13ea59d, built by clean run H, and the commit that adds this section declares
it. The commits after 13ea59d change the record, the picture, the Vt report and documents only.
