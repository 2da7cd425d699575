Runs
====

One row a run that decided something. Timing is at SS (0.63 V, 100 C) with 5% derates and 30 ps of setup
uncertainty. Before the clock tree, clocks are ideal and parasitics are estimated from placement. Area is the
flow's design area less the ten macros (8,730 um2), in um2, taps included; hold counts endpoints below zero.

.. list-table::
   :header-rows: 1

   * - run
     - commit (RTL)
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area
     - record
   * - T1
     - 336ba92
     - synthesis
     - not read
     - not read
     - not read
     - none
     - not run
     - 10,327
     - synthesis-trial.rst
   * - T2
     - between 336ba92 and 33bd577
     - synthesis
     - -277
     - not read
     - not read
     - none
     - not run
     - 7,069
     - synthesis-trial.rst
   * - T3
     - 33bd577
     - synthesis
     - -134
     - not read
     - not read
     - none
     - not run
     - 8,053
     - synthesis-trial.rst
   * - T4
     - 33bd577
     - synthesis
     - no path below 0
     - 0
     - not read
     - none
     - not run
     - 8,054
     - synthesis-trial.rst
   * - flowA
     - 33bd577
     - detailed placement
     - -101
     - -17.7
     - not read
     - 3.10% tiles (placer estimate)
     - not run
     - 9,142
     - placement.rst
   * - flowB
     - 2cb5ed3
     - detailed placement
     - -115
     - -38.8
     - not read
     - 3.19% tiles (placer estimate)
     - not run
     - 9,437
     - placement.rst
   * - flowC
     - 0530e5f
     - detailed placement
     - 0
     - 0
     - 204 (ideal clocks)
     - 2.34% tiles (placer estimate)
     - not run
     - 10,197
     - placement.rst
   * - canonical
     - 0327809
     - detailed placement
     - 0
     - 0
     - 204 (ideal clocks)
     - 2.34% tiles (placer estimate)
     - not run
     - 10,197
     - placement.rst
   * - cts1
     - 0327809
     - global route
     - -13.9 (scan_en free)
     - -0.014
     - 0 at SS and FF
     - 0
     - not run
     - 10,734
     - clock-tree.rst
   * - pass1
     - 0791e5a (0530e5f)
     - GDS, whole sign-off
     - -13.8 (sign-off, SS)
     - -0.016
     - 4 endpoints at FF, -4.6
     - 0
     - 0 beyond stock
     - 10,610
     - first-pass.rst
   * - pass2
     - 3fb80a8 (0530e5f)
     - GDS, whole sign-off
     - +19.2 (sign-off, SS)
     - 0
     - none, +8.3 at FF
     - 0
     - 0 beyond stock
     - 10,938
     - second-pass.rst
   * - final
     - 3138e02 (0530e5f)
     - pass2 after the fix, leakage and rail stages; whole sign-off
     - +13.6 (sign-off, SS)
     - 0
     - none, +3.4 at FF
     - 0
     - 0 beyond stock
     - 10,938
     - second-pass.rst
   * - ctsA
     - 619beaf's settings on pass2's placement
     - tree, hold margin 12 ps
     - +20.7 (estimate)
     - 0
     - none, +10.6 at FF (estimate)
     - not run
     - not run
     - not read
     - hold-correlation.rst
   * - ctsB
     - as ctsA, delay cells free in the whole tree step
     - tree, hold margin 12 ps
     - +23.8 (estimate)
     - 0
     - none, +11.7 at FF (estimate)
     - not run
     - not run
     - not read
     - hold-correlation.rst
   * - dev3
     - 619beaf (0530e5f), placement at 4 threads
     - global route
     - +14.8 (scan_en free)
     - 0
     - none, +12.0 at FF (estimate)
     - 0
     - not run
     - 10,747
     - hold-correlation.rst
   * - clean A
     - 936ef23 (0530e5f), fresh clone, NUM_CORES=8
     - final database after both ECOs, views, sign-off
     - +3.2 (sign-off, SS); +3.3 after the leakage ECO
     - 0
     - none, +9.4 at FF; +10.3 after the leakage ECO
     - 0
     - 0 beyond stock
     - 10,624
     - clean-run.rst
   * - clean B
     - c9531e3 (0530e5f), fresh clone, NUM_CORES=8
     - make signoff end to end, SIGNOFF PASS
     - +3.2 (sign-off, SS); +3.3 after the leakage ECO
     - 0
     - none, +9.4 at FF; +10.3 after the leakage ECO
     - 0
     - 0 beyond stock
     - 10,624
     - clean-run.rst
   * - copies at global route
     - d637ff9 (d637ff9), NUM_CORES=4
     - global route
     - +12.0 (flow's metrics); -18.4 by grt_paths.tcl
     - not read
     - not read
     - none
     - not run
     - not read
     - record-copies.rst
   * - lane guide 1
     - c70a1fb with a lane guide (c70a1fb), NUM_CORES=4
     - global route
     - -49.4 (func, SS)
     - -0.70
     - none, +8.2 at FF
     - none
     - not run
     - not read
     - lane-placement.rst
   * - lane guides 2 and 3
     - d637ff9 with a lane guide (d637ff9)
     - placement, failed
     - not reached
     - not reached
     - not reached
     - not reached
     - not run
     - not read
     - lane-placement.rst
   * - clean C
     - f7546ba (d637ff9), fresh clone, NUM_CORES=8
     - final database after both ECOs, views, sign-off (failed on the record only)
     - +30.7 (sign-off, SS); +30.1 after the leakage ECO
     - 0
     - none, +8.26 at FF on both databases
     - 0
     - 0 beyond stock
     - 10,748
     - release-1.1.rst
   * - clean D
     - b55af11 (d637ff9), fresh clone, NUM_CORES=8
     - final database after both ECOs, views, sign-off (passed, record included); its logs were lost with the machine
     - +30.7 (sign-off, SS); +30.1 after the leakage ECO
     - 0
     - none, +8.26 at FF on both databases
     - 0
     - 0 beyond stock
     - 10,748
     - release-1.1.rst
   * - clean E
     - b55af11 (d637ff9), fresh clone, NUM_CORES=8
     - final database after both ECOs, views, sign-off (passed, record included)
     - +30.7 (sign-off, SS); +30.1 after the leakage ECO
     - 0
     - none, +8.26 at FF on both databases
     - 0
     - 0 beyond stock
     - 10,748
     - release-1.1.rst
   * - F (two lanes)
     - 75e9b19, then 30368af (RTL of 75e9b19), fresh clone, NUM_CORES=8
     - final database after both ECOs, views, sign-off (failed on the record only, which held release 1.1's
       figures); a development run
     - +17.8 (sign-off, SS); +18.3 after the leakage ECO
     - 0
     - none, +7.98 at FF on the frozen design, +9.68 on the final database
     - 0
     - 0 beyond stock
     - 7,935 (sign-off, taps aside)
     - release-2.0.rst
   * - clean G (two lanes)
     - 517bcd4 (1d203e9), fresh clone, NUM_CORES=8; ECO stages at 18dd21a
     - stopped at the timing fix's fresh timing (hold +5.45 ps at FF, under its 6 ps floor); continued at
       18dd21a to the final database and sign-off of both configurations (passed); a development run
     - +23.64 (sign-off, SS); +24.59 after the leakage ECO
     - 0
     - none, +7.58 at FF on the frozen design, +11.88 on the final database
     - 0
     - 0 beyond stock
     - 8,049
     - release-2.0.rst
   * - clean H (two lanes)
     - 13ea59d (1d203e9), fresh clone, NUM_CORES=8
     - final database after both ECOs, views, sign-off (passed, record included), record and release runs
       (passed); release 2.0
     - +23.64 (sign-off, SS); +24.59 after the leakage ECO
     - 0
     - none, +7.58 at FF on the frozen design, +11.88 on the final database
     - 0
     - 0 beyond stock
     - 8,049
     - release-2.0.rst

The four-lane RTL freeze is declared at commit 0530e5f, whose RTL every four-lane run from flowC on has used, with
one change after it in d637ff9 (the record copies). The commit that adds this paragraph declares it. The two-lane
RTL is frozen at commit 1d203e9 (release-2.0.rst, RTL freeze).
