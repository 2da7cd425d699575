Hold correlation
================

Run pass2 was signed off with hold at +3.4 ps at FF, after a tree repair at a 20 ps margin that inserted 8,080
hold buffers. This record compares the flow's hold figures with sign-off's on the databases of pass2, finds where
the slack went, and derives the margins of the clean run from the comparison. Every figure below was read from
the pass2 databases under the build folder, in OpenROAD sessions started by ``make run`` of the flow with the
project's configuration.

Flow against sign-off
---------------------

The ECO stages load the routed database with both corners, the platform's libraries and the flow's own
extraction read once for each corner (``eco/load_routed.tcl``). On the final database of pass2 that loading gave
exactly sign-off's hold at FF, and so did every other combination tried:

.. list-table::
   :header-rows: 1

   * - corners loaded
     - parasitics
     - worst hold at FF (ps)
   * - slow and fast
     - flow's extraction
     - +3.42
   * - fast only
     - flow's extraction
     - +3.42
   * - fast only
     - sign-off's extraction
     - +3.42
   * - slow and fast
     - sign-off's extraction
     - +3.42
   * - sign-off, func and shift
     - sign-off's extraction
     - +3.418

The flow's setup at SS read +7.6 ps in the same sessions against sign-off's +13.6 ps. The difference is the
scan enable, which the flow's constraints leave free in the functional mode so that shift paths get hold repair,
and which sign-off holds at 0 there. The flow is the more pessimistic of the two.

The stock final report (``6_report``) reads the extraction once for both corners and gave +5.9 ps at FF on the
base of pass2, where the ECO loading and sign-off gave +8.3 ps. The ECO stages therefore judge the layout as
sign-off does, and the stock report does not.

Where the slack went
--------------------

Worst hold at FF at each step of pass2:

.. list-table::
   :header-rows: 1

   * - step
     - parasitics
     - worst hold at FF (ps)
   * - tree, after its repair at 20 ps
     - placement estimate
     - +19.7
   * - global route, after its repair at 15 ps
     - global route estimate
     - +15.4
   * - base, routed
     - extraction
     - +8.3
   * - timing fix, 10 ps margin
     - extraction
     - +9.8
   * - leakage recovery
     - extraction
     - +11.5
   * - rail fix
     - extraction
     - +3.4

The loss of 8.1 ps came from the rail fix, which moved 33 cells two rows off the unfed rails, among them
``clkbuf_5_31_0_core_clk_regs`` and ``clkload8`` of the core_clk tree. The worst endpoint of the final database,
``u_sweep_sequencer.replay_records[15]$_DFFE_PP_/SI``, had +17.3 ps after the leakage recovery and +3.4 ps after
the rail fix. The second-pass record had put that loss on the Vt swaps, which in fact raised hold by 1.7 ps.

Estimate against extraction
---------------------------

Every endpoint's hold slack at FF was read after the tree's repair (placement estimate, 14,976 endpoints under
60 ps) and on the routed base (extraction, 15,140 endpoints), and the two compared where both exist (14,914).

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - 1st percentile (ps)
     - 5th percentile (ps)
     - median (ps)
     - worst (ps)
   * - scan inputs (SI)
     - 7,619
     - -4.7
     - -2.1
     - 0.0
     - not listed
   * - other flop inputs
     - 6,244
     - -4.4
     - -1.6
     - +0.1
     - not listed
   * - SRAM inputs
     - 1,051
     - -19.8
     - -9.1
     - +2.2
     - -23.7

The flop inputs move by less than 5 ps in 99 cases out of 100, but the SRAM inputs scatter by -24 to +34 ps.
Their pins sit on the macros' west edges on M4, and the routed clock and data wires to them differ most from
the placement's estimate.

Hold buffers
------------

``scripts/hold_census.py`` counts the hold buffers of a database by the endpoint that each one delays. On the
base of pass2:

.. list-table::
   :header-rows: 1

   * - class
     - buffers
   * - scan inputs
     - 5,027
   * - SRAM address, data and write enable
     - 404
   * - paths between core_clk and axi_clk
     - 0
   * - launched at an input port
     - 816
   * - other
     - 1,144
   * - more than one class
     - 703
   * - total, all BUFx2_ASAP7_75t_R
     - 8,094 (8.4% of the cells)

Two thirds of them delay a scan input, where the 20 ps margin asked for two buffers on most hops between
neighbouring flops.

Margins for the clean run
-------------------------

Hold at FF must be at least +6 ps at sign-off, since flat timing at the accelerator's top reads hold inside a
block 4 to 6 ps worse than the block alone.

* Tree and global route (``HOLD_SLACK_MARGIN``): 12 ps, the 6 ps aim plus the 4.7 ps by which one flop input
  in a hundred lost slack from the estimate to the extraction, rounded up.
* SRAM inputs: 14 ps more (``SRAM_HOLD_MARGIN``), set as hold uncertainty on the ten SRAM clock pins from the
  tree's repair to the end of global routing's repair (``flow/cts.tcl``, ``flow/global_route.tcl``), which
  covers the 1st percentile of their shift (-19.8 ps) on top of the 6 ps aim. The constraints that the ECO stages
  and sign-off read carry none of it.
* Timing fix (``ECO_HOLD_MARGIN``): 8 ps. Its timing equals sign-off's, and its own routing of the changed nets
  cost pass2 less than 0.2 ps against its margin.
* Leakage recovery: unchanged. Its swaps may not take hold below the frozen design's worst slack or 10 ps,
  whichever is lower.

The tree's repair was run again on the placement of pass2 to see the count at the new margins (tree step only,
same inputs):

.. list-table::
   :header-rows: 1

   * - run
     - margin
     - hold cells allowed
     - hold buffers
     - worst hold at FF, estimate (ps)
     - worst setup at SS, estimate (ps)
   * - pass2
     - 20 ps
     - BUFx2
     - 8,080
     - +19.7
     - +20.7
   * - ctsA
     - 12 ps, SRAM 26 ps
     - BUFx2
     - 4,609
     - +10.6
     - +20.7
   * - ctsB
     - 12 ps, SRAM 26 ps
     - BUFx2 and HB1xp67 to HB4xp67
     - 2,513 (all but two HB4xp67)
     - +11.7
     - +23.8

The platform's pattern ``*xp*`` bars the kit's delay cells together with its weak gates. The Makefile now lists
the weak gates by name for the stages from the tree on, so that hold repair there can take the delay cells,
while synthesis and placement keep the platform's list. ctsB's census: 1,168 scan, 246 SRAM, 346 port,
683 other, 70 mixed.

In ctsB the tree builder also took the delay cells, for its balancing buffers, and core_clk's mean insertion at
SS rose from 319 ps to 373 ps. The tree step therefore keeps the platform's list, and its hook frees the delay
cells for the repair alone (``flow/cts.tcl``); the stages after it, global route and the timing fix, run with
the weak gates listed by name.

Run dev3 took the committed grid, outline and margins through global routing, from a placement of its own at
four threads. core_clk's mean insertion came back to 319 ps at SS. The tree's repair inserted 2,646 hold cells
and global routing's 82 more, 2,728 in all (3.0% of the cells): 1,314 at scan inputs, 277 at SRAM inputs, 350
after input ports, 705 other and 82 of mixed endpoints, all but eight of them HB4xp67. The flow read +14.8 ps of
setup at SS and +12.0 ps of hold at FF at global route, with no overflow.

Clean run
---------

Clean run A (commit 936ef23, ``make signoff NUM_CORES=8`` in a fresh clone with an empty build folder; its record
is ``runs/clean-run.rst``) built the same 2,728 hold cells as dev3, and the ECO stages added none. ``make
hold-census`` on the base and the final database::

    hold buffers: 2728 of 90526 cells (3.0%)
      scan        1314
      sram         277
      crossing       0
      port         350
      other        705
      mixed         82
      masters: HB4xp67_ASAP7_75t_R 2716, BUFx2_ASAP7_75t_R 7, BUFx4_ASAP7_75t_R 4, HB1xp67_ASAP7_75t_R 1

(the base database has 2,720 HB4xp67 and no BUFx4; the timing fix resized four buffers). The 90,526 cells count
taps and row end caps and no fill.

The timing fix read, on the base database with both corners and the flow's SPEF for each::

    before slow: worst setup 0.4 ps, worst hold 28.6 ps
    before fast: worst setup 142.7 ps, worst hold 8.9 ps
    [INFO RSZ-0094] Found 5 endpoints with setup violations.
    [INFO RSZ-0051] Resized 4 instances: 0 up, 0 up match, 0 down, 4 VT
    [INFO RSZ-0033] No hold violations found.

Its worst setup of +0.4 ps is on a path into bank 1's write data; the setup loss that the fix caused elsewhere is
in ``runs/clean-run.rst``, section Setup at SS. The leakage recovery then read::

    before fast: worst setup 144.9 ps, worst hold 9.4 ps, setup violations 0, hold violations 0
    after fast: worst setup 146.0 ps, worst hold 10.3 ps, setup violations 0, hold violations 0

and sign-off, on each database in its own configuration (``signoff run ... --record``):

.. list-table::
   :header-rows: 1

   * - database
     - hold at FF, func and shift (ps)
     - hold at SS (ps)
     - setup at SS, func (ps)
   * - pass2 final (rail fix)
     - +3.4
     - +39.0
     - +13.6
   * - clean run A, frozen design (fix)
     - +9.4
     - +28.3
     - +3.2
   * - clean run A, final (leakage)
     - +10.3
     - +28.3
     - +3.3

The leakage recovery read the same hold at FF as sign-off on both of its databases, to 0.1 ps (+9.4 and +10.3).
Sign-off was not run on the base database of clean run A, so the timing fix's +8.9 ps there has no sign-off
figure beside it. Hold at FF meets the
+6 ps aim with 2,728 hold cells against pass2's 8,094. Setup at SS is 10 ps below pass2's; its cause is in
``runs/clean-run.rst``.
