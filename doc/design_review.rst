=============
Design Review
=============

The plan was reviewed against the requirements before design work began, and a second review of the plan added
cases C1 to C3. Each finding is a concrete case worked through the plan. The specification carries every fix
below. Bench runs are named as in the testbench, and flow runs by the stage that shows the result.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - Serious
     - With a write-data register after the read register, the replay write of pair q lands at edge 3q + 3 or
       later, after pair q + 1 has read the same word (views 2q and 2q + 2 of one channel). Pair q + 1 then writes
       back the old error of view 2q, and the next voxel accumulates it. Replay reads issued ahead of the step fail
       the same way.
     - The read register is loaded at the end of phase 1, and the new word is formed from it and the precomputed
       r in phase 2 and written at the end of that phase. Frame 0 starts only when the step has reached the lanes.
     - Bench r1_bases (a constant base channel over every view, and one that changes every view), small and
       workload. Timing of the read register to macro path at SS after placement and at sign-off.
   * - R2
     - Serious
     - A done pulse one core cycle long that falls between axi_clk edges is never sampled, so about half of the
       done events and interrupts are lost. A START strobe one axi_clk cycle long is seen on two core edges and
       starts the engine twice.
     - Every event crosses as a toggled flag, and the receiver compares it with its own copy.
     - Bench registers, with super-voxels ending on both phases of axi_clk (interrupt count equal to the
       super-voxel count) and START written on both phases.
   * - R3
     - Moderate
     - fakeram7_64x256 has no write mask. Writing each coefficient beat as it arrives lets beat 2w + 1 overwrite
       beat 2w, and the replay then uses wrong coefficients and base channels.
     - The even beat is held in a register and written together with the odd one.
     - Bench r1_bases, with distinct coefficients and base channels in every beat.
   * - R4
     - Moderate
     - With w = 255 and a = 1023 everywhere, e = −32768 on views 0 to 127 and +32767 on views 128 to 255, 40-bit
       lane sums saturate early, the reduction saturates positive and the step takes the wrong sign. The result
       also depends on the lane count.
     - Lane sums and the reduction are exact in 44 bits. The total with the prior saturates once to 40 bits and
       sets the sticky bit SAT. The model does the same.
     - Bench r4_saturation, bit-exact, with SAT read back and cleared. Model test of the sums with two and four
       lanes.
   * - R5
     - Moderate
     - With all weights or coefficients zero and beta = 0 the curvature is zero, the divider returns all ones and
       a voxel with no data jumps to 0 or 65535. A quotient of 2\ :sup:`16` or more keeps only its low bits.
     - Zero curvature gives a step of zero. An overflow test saturates the quotient to 65535 before the clip.
     - Bench r5_curvature, with zero curvature and with tiny curvature against large gradients of both signs.
   * - R6
     - Moderate
     - Because the reset is registered at entry, the ports show ready and valid high for one cycle after
       core_rst_n is sampled low and complete beats that are then discarded.
     - The one-cycle latency is specified, the registered reset forces every handshake low, and the beat of
       that cycle is dropped by definition. axi_rst_n behaves the same on axi_clk.
     - Bench resets, with each reset alone and both together in mid-traffic at the minimum length, and an access
       in the first cycle after each reset ends.
   * - R7
     - Moderate
     - If the prior of voxel j + 1 reads the store before x\ :sub:`j` is written, every voxel with a left
       neighbour uses that neighbour's old value.
     - The prior reads the store only after the update of voxel j has written x\ :sub:`j`.
     - Bench r7_prior and workload, where 56 of the 64 voxels have a left neighbour.
   * - R8
     - Moderate
     - Four bank pairs (174 um) and a column buffer pair facing a shared channel fill the 250 um width, and that
       channel would carry 1,046 pins.
     - The column buffers stand side by side in the middle of the core, buffer 0 facing west and buffer 1 facing
       east onto the lane regions.
     - Floorplan and global route, with the congestion map at the bank channels and the buffers' pin edges, and
       the floorplan check for macro clearance.
   * - R9
     - Moderate
     - axi_clk drives only axi_regs, so its tree is about 200 ps shorter than core_clk's. Every axi to core path
       then needs about 200 ps of hold delay, and core to axi paths lose as much setup.
     - After the clock tree is built, the axi_clk root is delayed by BUFx2_ASAP7_75t_L buffers until the mean
       insertions of both clocks agree within 30 ps at SS. The gap at FF is reported, and sign-off times every
       crossing path at both corners.
     - Clock tree run record with the mean insertion of both clocks at SS and FF and the crossing paths' setup
       and hold. Sign-off timing.
   * - R10
     - Moderate
     - In scan shift at 100 MHz a divided axi_clk runs at 50 MHz, so the part of a chain in the register port
       shifts on every second edge only.
     - The integration notes require the top to bypass its divider in shift. Chains that change domain have a
       lockup latch.
     - Scan shift simulation through every chain with both clocks at 10 ns in phase.
   * - R11
     - Moderate
     - The block's 3% static drop is measured from its M9 pins, and the accelerator's grid adds its own drop
       above them.
     - None to the limit, which belongs to this block. The integration notes state the feed and that the top's
       drop adds.
     - Sign-off IR analysis, with the figure and the feed points recorded.
   * - R12
     - Minor
     - Eight lanes keep the three-cycle frame that the banks impose, so they add area and no rate.
     - The lane count is two or four, and four are built. Eight are not built. Release 2.0, in progress, is
       built with two (T7).
     - Trial synthesis record with the cell count and voxel rate of the chosen lane count.
   * - R13
     - Minor
     - Rounding the new error half up differs from subtracting a product rounded half up at ties (e = 0 and
       a · step = +0.5 LSB give 0 against −1). The cycle estimate counted 128 frames a sweep instead of 129.
     - The new error is e − ceil(p − 1/2), saturated. The estimate counts 129 frames.
     - Bench r13_ties with ties of both signs. Workload figure sv_cycles.
   * - C1
     - Serious
     - core_rst_n alone after one start clears the core's copy of the start flag while the flag stays 1, and the
       engine starts by itself with the old N = 256. The host then writes N = 128 and START, which meets a busy
       engine, sends 512 band beats and waits for ever while the engine waits for 1,024. axi_rst_n alone after an
       odd number of starts also starts the engine, and core_rst_n alone after an odd number of done events
       raises a false DONE.
     - Each registered reset is passed to the other domain. A receiver holds its copy at 0 while the sender is in
       reset and follows the flag while it is in reset itself, with no event in either case. The minimum reset
       lengths cover this hand-over.
     - Bench resets, with each of the three cases followed by a restarted super-voxel checked bit-exact.
   * - C2
     - Serious
     - If every frame waits for its coefficient beat, a gap of 50 cycles before the next voxel's first beat delays
       the first replay write of the previous voxel far beyond 40 cycles. Short random gaps stay within the slack
       and hide the fault.
     - Frame 0 of a replaying sweep starts when the step reaches the lanes and never waits for a beat. Only later
       frames wait.
     - Bench column_gap, with coef_valid held low for 60 cycles before the first beat of some voxels, bit-exact
       results and update_latency within 40. Bench stalls.
   * - C3
     - Moderate
     - The outcome of a START written while the engine is busy was open. If it is dropped, the host waits for ever
       for its DONE. If it stays pending, its configuration is taken later, and a second START toggles the flag
       back so that both vanish without an error.
     - engine_control consumes every start toggle at once. A START seen while busy is ignored and sets the sticky
       bit START_IGNORED.
     - Bench registers, with a START while busy (START_IGNORED set, one start, no hang).

Review after release 1.0
========================

Release 1.0 was read against its clean run's reports and layout picture, and the plan was reviewed for a
derivative. Findings S1 to S4 come from the release's worst paths and picture, D1 and D2 from the plan's review.
The derivative, the two-lane engine, was not built for release 1.1 and has now been built for release 2.0, which
is in progress.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - Moderate
     - One replay record register and one held beat feed the coefficient selection of every lane and the row
       addresses of all eight bank channels. The worst setup path of release 1.0 runs from the record through a
       BUFx5 with 23 loads and a NOR2x2 with 13 into lane 2, 920 ps after the clock edge, and leaves +3.2 ps.
     - A copy of each register for each side of the core, loaded at the same edge (D1, D2).
     - runs/record-copies.rst (worst paths at global route before and after); `make check-floorplan` (record
       copies) with the fault merged_copies; the release 1.1 clean run.
   * - S2
     - Moderate
     - The timing fix's one pin swap cost the worst path 11.6 ps at sign-off while the stage's own table showed
       +10.6 ps, because the stage timed its routed result with estimated parasitics.
     - The timing fix makes no pin swaps, and a fresh timing step times each ECO stage's extracted result, one
       mode and corner a session, and fails the stage below the block's bars.
     - The fresh timing tables of the release 1.1 clean run against its sign-off figures
       (runs/release-1.1.rst).
   * - S3
     - Moderate
     - Each lane is placed in two groups, far apart, and the worst path ends in one of them.
     - Three lane guides were run and none goes in (runs/lane-placement.rst). Open.
     - runs/lane-placement.rst.
   * - S4
     - Moderate
     - The base database's worst path runs from a band store read register into bank 1's write data, the
       one-cycle flop to macro path of the replay write (R1).
     - The read registers stay in their channels. The path is repaired by the flow and the timing fix.
     - The worst paths of the release 1.1 clean run (runs/release-1.1.rst).
   * - D1
     - Serious
     - A register behind the replay record, added to cut its fan-out, makes the lane slices take pair 1's record
       one cycle late at frame 1 of every replaying sweep, and a delayed accumulate capture takes the odd view
       after the read register has reloaded.
     - Copies of the record register, one for each side, each loaded from the column buffer read data at the
       same edge as the single register. No stage is added.
     - Bench, bit-exact in all twelve runs on the RTL and the netlists, with the base channel and coefficients
       changing between neighbouring view pairs (r1_bases, workload).
   * - D2
     - Moderate
     - The record and the held beat also form the row addresses of all eight bank channels, so the far side's
       channels stay on a cross-die path even with copies at the lanes.
     - The bank channels of each side take their rows from that side's copy.
     - `make check-floorplan` (record copies: no copy reaches the other side's bank addresses); worst paths into
       the bank address pins in runs/release-1.1.rst.

Review of the two-lane engine
=============================

The engine was re-sized from four lanes to two, and the changed plan was reviewed against the requirements. The
four-cycle frame was worked bank by bank. In every bank the order is replay read, accumulation read and write, and
the write of pair q lands before the read of pair q + 1. At 256 views, sweeps of 129 four-cycle frames give about
37,300 cycles per super-voxel against the bound of 40,000. Findings T1 to T6 come from that review, and T7 records
the lane count against the planned size.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - Moderate
     - The column buffers alternate by voxel, not by lane, so each lane's record copy loads from both buffers.
       While voxel 0 replays, buffer 0's read word leaves its west edge and crosses both buffers to lane 1's copy,
       a single-cycle path from a macro output. Release 1.1 had the same path from buffer 0 to the east copy and
       met timing on it.
     - Where the path shows among the worst, each buffer's read word is registered beside its own pin edge and
       the buffer is read one cycle earlier. A buffer is read once every two frames, so the earlier read costs no
       frame time and stays off the step path.
     - Worst setup paths from both buffers' read data to both lanes' copies (runs/scripts/grt_paths.tcl): +436
       to +535 ps at placement and +315 to +524 ps at global route in run F (runs/release-2.0.rst), so
       neither buffer's read word is registered.
   * - T2
     - Serious in the plan, met in the specification
     - With toggled start and done flags and each domain clearing its own on reset, axi_rst_n alone after one
       start leaves the start flag at 0 against the core's copy at 1. The core then starts a super-voxel that was
       never requested and reports a false done.
     - None needed. The reset hand-over of the specification (Resets) already applies. Each registered reset is
       sent to the other domain, and a receiver holds its copy at 0 while the sender is in reset and follows the
       flag while it is in reset itself.
     - Bench test=resets case=resets (each reset alone in mid-traffic, an access in the first cycle after it),
       which passed on the two-lane RTL in the sign-off bench run of 2026-12-24 (all 16 bench items). The
       netlist runs passed in the gatesim check (24 of 24 items) of the frozen design's sign-off in run G
       continued and of both configurations' sign-off in clean run H (runs/release-2.0.rst).
   * - T3
     - Moderate
     - A least core width of about 244 um counted the four bank pairs only. The middle column holds the north
       pins above and both column buffers below, so a core at 53% and 2:1 whose width lies between 244 um and the
       true least width cannot hold the buffers. The two-lane synthesis gives such a core, 246.24 um wide.
     - The least width is derived from the macros' LEF sizes with the middle column and the buffers' pin strips
       (254.02 um), and the aspect gives way to it. The core is 254.88 by 120.96 um.
     - Outline derivation in the specification (Floorplan, Outline), macro clearance in
       `make check-floorplan`, and global route of run F with no overflow, so no congestion map was
       written (runs/release-2.0.rst).
   * - T4
     - Minor
     - The block is held to the whole 3% static drop from its own M9 pins, while the accelerator's grid adds its
       drop above them.
     - None to the limit, which the requirements give for this block. Release 1.1 dropped 0.52% on VDD and
       0.55% on VSS (clean run E), and release 2.0 drops 0.79% and 0.86% (clean run H); the integration notes
       leave the rest to the accelerator's grid.
     - Sign-off IR analysis with the feed points, and the IR paragraph of the integration notes.
   * - T5
     - Minor
     - The bank master fakeram_256x64 has no ``fakeram7_`` prefix, so a query by the kit's prefix would match
       nothing.
     - None. The kit holds the bank under that name, and releases 1.0 and 1.1 place it by query on that name.
     - The flow to placement in CI (`make early`), which fails on a query that matches nothing.
   * - T6
     - Minor
     - At LANES = 4 the rule that lane k serves classes 2k and 2k + 1 names classes 4 to 7, which do not exist,
       and the four-cycle frame is written for two lanes only.
     - The lane count is a fixed constant, LANES = 2 in icd_pkg.
     - The whole sign-off bench on the built engine, passed on the two-lane RTL (bench run of 2026-12-24, 16 of
       16 items).
   * - T7
     - Moderate
     - Two to eight lanes are accepted after trial synthesis, and the count is set nearest the planned size. The
       four-lane engine of release 1.1 has 86,710 placed cells without taps (82,977 synthesized), 73% over the
       planned 50,000, and about 58% of its synthesized cells are in the lanes. Two lanes come nearest the
       planned size and meet the 40,000-cycle bound.
     - LANES = 2, a fixed constant. The two-lane RTL frozen at 1d203e9 synthesizes to 59,881 cells (clean run G,
       1_synth).
     - Cells by unit of the two-lane synthesis and placement against release 1.1 (runs/release-2.0.rst, from
       scripts/unit_cells.py). Bench test=workload case=workload, FIGURE sv_cycles (37,286 cycles on the two-lane
       RTL against 40,000).
