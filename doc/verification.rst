============
Verification
============

The engine is verified against a bit-exact reference model in Python (``model/icd_model.py``). The model's
own tests work small cases by hand, and its case generator (``model/make_cases.py``) writes the stimulus and
expected outputs of the top-level testbench into ``tests/cases``. The testbench (``tb/icd_engine_tb.sv``) was
written from the specification and the interface document, drives only the ports, and checks every band and
voxel beat bit-exact. The bank model counts its writes in ``bank_monitor_pkg``, which is how the bench sees the
first replay write of each voxel without reaching inside the design.

Testbench runs
--------------

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Run
     - Checks
   * - test=workload case=workload
     - Three back-to-back super-voxels at 256 views with no stall. Prints FIGURE sv_cycles, the mean interval
       between start writes, and FIGURE update_latency.
   * - test=stalls case=random seed=2
     - Random gaps on every stream and on the register port, 12 and 20 views, base channels 12 to 15.
   * - test=stalls case=small,r4_saturation,r13_ties seed=5
     - The same stalls on the small, saturation and tie cases.
   * - test=stalls case=workload seed=3
     - The same stalls on the sustained workload.
   * - test=cases case=small
     - 4 and 8 views.
   * - test=cases case=r1_bases
     - Review findings R1 and R3: constant base channels and a base that changes every view, distinct
       coefficients in every beat.
   * - test=cases case=r4_saturation
     - Finding R4, with STATUS.SAT read back and cleared.
   * - test=cases case=r4_positive
     - Finding R4 with positive totals. At 256 views with errors from 30,000 to 32,767, voxels 0 to 39 saturate
       high and the later ones do not. Two super-voxels of 32 views then differ in one halo word, which moves
       the total of voxel 0 from 2^39 − 1 to 2^39 at beta = 1. Their outputs are equal, and only the second
       sets STATUS.SAT.
   * - test=cases case=r5_curvature,r7_prior,r13_ties
     - Findings R5, R7 and R13, and a quotient beyond 16 bits from a dividend under 2^32.
   * - test=gaps case=resets
     - coef_valid held low for 60 cycles before the first beat of several voxels (second review, case 2).
   * - test=registers case=small
     - Every register, byte strobes, write-1-to-clear against a hardware set, a read and a write together,
       unmapped addresses, irq, starts while busy, ends of super-voxels on both phases of axi_clk.
   * - test=resets case=resets
     - Each reset alone and both together at the minimum length, in mid-traffic on every port, in each cycle
       of a register transfer, an access in the first cycle after each reset, and the three cases of the
       second review's case 1.

Every run checks the step path against its bound of 40 cycles.

Unit benches
------------

``tests/unit/run.sh`` builds two unit benches with Verilator. The update unit's bench compares 20,000 random
and 877 corner cases with a Python reference of the normalization, division, saturation and clip. The register
port's bench makes 679 checks of the register map, the handshakes and the reset rules of the event flags.

Mutants
-------

The sign-off tool's mutant draw on the two-lane RTL catches 28 of 30 mutants over all modules and 19 of 20 in
control logic (mutants check of ``make test-bench`` in CI of commit 75e9b19, and the same three survivors in CI of
commit 517bcd4, whose mac_lane indexes the element multiplexer by one variable). Three survive, and no legal
stimulus can show them:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Reason it survives
   * - Reset value of column_write in coef_port inverted
     - The column buffer is written with the held word while the core reset lasts. Every word of a buffer is
       written again by the next voxel that uses it before the replay reads it, so nothing reaches a port.
   * - Coefficient beat bit 111 stuck at 0 at column buffer 1's write data (the draw names the net
       accumulate_record[47] of lane 0)
     - Bit 111 is bit 47 of the odd view's record, in the field (bits 63:44) that the specification ignores.
   * - Reset term of flight_valid in band_out_port removed
     - The two-stage flag shifts in zeros while the registered reset holds the read requests low, so it is
       empty after two of the four reset cycles.

The four-lane RTL of releases 1.0 and 1.1 left a fourth survivor, the reset term of odd_pending in mac_lane,
which the two-lane lane no longer has. The bench is locked, so no survivor has a new test.

The divider's overflow test (dividend bits 31:16 against the divisor) survived the first draw because a
remainder that starts above the divisor saturates every quotient digit. The r5_curvature case now has a
quotient whose first remainder wraps to zero, which the mutant turns into 50,062 instead of 65,535.

Coverage
--------

All runs together cover 99.73% of the two-lane RTL's lines and 99.69% of its branches, which is 749 of 751 lines
and 320 of 321 branches (coverage check of ``make test-bench`` in CI of commits 75e9b19 and 517bcd4). The four-lane
RTL of commit 0530e5f gave 738 of 740 lines and 309 of 310 branches with the same branch left out. The one branch
not reached is the saturation of the curvature in lane_reduction. It cannot occur, since the largest curvature with
the largest prior, 273,538,083,840, lies below 2^39. CI runs the coverage check on every landing.

The positive saturation of the gradient is reached by legal inputs. One element adds at most 255 · 1023 · 32,767
= 8,547,763,455 to G, and the prior moves the total by at most 65,535 · 262,140 = 17,179,344,900 either way. A
total above 2^39 − 1 = 549,755,813,887 therefore needs at least 63 such elements with the largest positive prior
and 67 with the largest negative one. N = 16 reaches it only with a large positive prior, and N = 20 with any
prior. At N = 256 with full weights and coefficients on all 1,024 elements and beta = 0, a mean error above 2,058
LSB (+8.04) is enough. The other cases miss it because their errors are centred on zero or negative. The coverage
check on the same RTL without the r4_positive case left this branch and the curvature's unreached (99.46% of
lines and 99.35% of branches).

The r4_positive run was seen to fail on three altered copies of lane_reduction, built outside the repository with
the same bench. With the positive saturation removed it reports 1,184 errors, from the first voxel and band beats
of super-voxel 0 on. With the comparison made inclusive, STATUS.SAT is set after the super-voxel whose largest
total is 2^39 − 1. With the positive term left out of the saturation event, STATUS.SAT stays clear after
super-voxels 0 and 2. The r4_saturation run passes on all three.

Gate level and layout
---------------------

The sign-off run of the first full pass (``runs/first-pass.rst``) ran every bench run on the synthesised and the
final netlists from three random starts and from all ones, and proved the final netlist equal to the synthesised
one and to the RTL with scan_en held at 0. The r4_positive run, added after that pass, passes on the synthesised
netlist and on the netlist of run pass2's timing fix database from the same four starts (sign-off gate-level check
alone, all twelve runs passed). Sign-off of clean runs C and E (``runs/release-1.1.rst``), on the RTL with the
record copies, ran the gate-level check on the synthesised netlist and on the netlists of the frozen design and the
final database (24 of 24 items each) and the equivalence proofs on both (6 of 6). Three scripts of the project
cover what the sign-off tool does not.

.. list-table::
   :header-rows: 1

   * - script
     - what it checks
     - bad inputs that it is seen to fail on
   * - ``scripts/scan_shift.py``
     - Traces each of the eight chains from scan_out back to scan_in through the netlist, counts the inverting
       stages and lockup latches, and shifts a walking one and random bits through every chain in Verilator
       with scan_en high, in phase and with either clock leading by 1 ns.
     - ``tests/scan/run.sh``: a link moved to another chain, an open link, a lockup latch removed, one scan
       enable tied low
   * - ``tests/xprop/run.sh``
     - Icarus from an all-unknown start: after both resets at their minimum length, every control output is
       known for 500 cycles and every register reads its reset value, on the RTL and on the synthesised
       netlist with four-state cell models.
     - a missing reset on bvalid and on the band input's enable, flop models that start at 0, a core reset
       never applied
   * - ``scripts/vt_report.py``
     - Vt mix by count and area over the standard cells (taps, fill and decap apart), and the TT leakage by
       class, from a database; fails outside 32% SLVT or 30% RVT.
     - a copy with half the RVT cells turned SLVT, an unreadable database
   * - ``scripts/check_floorplan.py``
     - Floorplan, macros, pins and supplies, and now the chains: eight of them, balanced within one flop,
       lockup latches at each change of clock, no chain ending on a synchroniser, scan_en on every SE pin.
     - ``tests/floorplan/run.sh``: ten bad databases

The four-state simulation covers idle inputs after one simultaneous reset. It does not start an operation,
put unknowns on the data inputs or run in scan mode. The scan shift simulation is zero-delay: skew between the
clocks appears only as one clock leading the other.
