Trial synthesis
===============

The first synthesis of the full engine, four lanes and ten macros, was run at the slow corner (SS, 0.63 V,
100 C) with the flow's synthesis step alone. Timing was read from the synthesized netlist with ideal clocks
and no wires, 30 ps of setup uncertainty and no derates, so the slacks below are optimistic and only rank
the paths.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - settings
     - cells
     - flip-flops
     - cell area (um2)
     - worst slack (ps)
   * - T1
     - 336ba92
     - LVT RVT, ABC target 1000 ps
     - 90,004
     - 6,966
     - 10,327
     - not read
   * - T2
     - uncommitted, between 336ba92 and 33bd577
     - LVT RVT, ABC target 1000 ps
     - 61,069
     - 5,904
     - 7,069
     - -277
   * - T3
     - 33bd577
     - LVT RVT, ABC target 600 ps
     - 69,058
     - 6,934
     - 8,053
     - -134
   * - T4
     - 33bd577
     - LVT RVT SLVT, ABC target 600 ps
     - 69,047
     - 6,934
     - 8,054
     - no path below 0

Cell area excludes the macros (8,730 um2).

Cell count
----------

T1 came to 90,004 cells against a planned 50,000. Each lane had two copies of every multiplier, one for each
view of a pair, and the prior unit read five store words at once through 100-way multiplexers. The even
and odd views now share one multiplier chain in consecutive cycles, since the read register holds the
pair for two cycles after the accumulation read, and the prior reads one word a cycle over five cycles.
That gave T2 at 61,069 cells.

Lane count
----------

The lane count stays at four. The specification accepts two to eight lanes after trial synthesis, with the
voxel rate scaling accordingly, so its bound of 40,000 cycles per super-voxel at four lanes is 80,000 at two.
The workload at two lanes does not come near that bound, and the choice rests on what two lanes would save
in cells and core area against the rate that they would lose.

Cells by unit
~~~~~~~~~~~~~

``openroad -no_splash -exit -python scripts/unit_cells.py DATABASE`` counts the cells of a database by unit.
Registers, clock gates and macros keep their unit in their names. The synthesized netlist is flat and the
mapper numbers its logic cells, so each logic cell goes to the unit whose registers, macros or output ports
it feeds, and a cell that feeds several units goes to the one unit that drives it. The cells that the flow
inserts are counted by their names and are also listed by the unit that they serve. The script fails when a
cell matches no row or the database cannot be read, and ``tests/unit_cells/run.sh`` shows it fail on a
renamed register, a renamed buffer and a truncated database. On the placed database of pass2 it reported::

  logic by    cells
  loads       67669
  drivers     2708
  shared      5

The figures below come from run pass2: its frozen synthesis, its placed database and its routed database
before the ECO stages. They are refreshed from a newer run by running the script on that run's databases.
Cells are standard cells without taps, end caps, fill and decap. Area excludes the ten macros (8,730 um2).

.. list-table::
   :header-rows: 1

   * - unit
     - synthesis, cells
     - synthesis, um2
     - placed, cells
     - placed, um2
   * - lane 0
     - 10,180
     - 1,180
     - 9,955
     - 1,206
   * - lane 1
     - 10,413
     - 1,195
     - 10,013
     - 1,210
   * - lane 2
     - 10,352
     - 1,193
     - 9,916
     - 1,204
   * - lane 3
     - 10,132
     - 1,174
     - 9,905
     - 1,200
   * - lane reduction
     - 6,182
     - 730
     - 6,002
     - 773
   * - update unit
     - 2,826
     - 328
     - 2,639
     - 336
   * - prior unit
     - 6,754
     - 706
     - 6,308
     - 685
   * - voxel store
     - 6,852
     - 868
     - 6,355
     - 950
   * - band store
     - 5,874
     - 663
     - 5,586
     - 682
   * - column store
     - 54
     - 7
     - 53
     - 7
   * - band in port
     - 530
     - 76
     - 497
     - 85
   * - band out port
     - 3,700
     - 426
     - 3,416
     - 447
   * - coefficient port
     - 1,885
     - 238
     - 1,762
     - 262
   * - voxel in port
     - 264
     - 38
     - 250
     - 43
   * - voxel out port
     - 4,038
     - 432
     - 3,529
     - 400
   * - register port
     - 431
     - 50
     - 379
     - 51
   * - sweep sequencer
     - 1,493
     - 171
     - 1,291
     - 167
   * - engine control
     - 215
     - 25
     - 155
     - 22
   * - shared logic, tie cells, scan ports and lockup latches
     - 20
     - 2
     - 37
     - 3
   * - repair buffers (place, input, output, wire and load_slew)
     - 0
     - 0
     - 3,853
     - 335
   * - total
     - 82,195
     - 9,501
     - 81,901
     - 10,068

The lanes hold 58% of the synthesized cells and 56% of the placed ones. The placed count is lower than the
synthesized one because placement removes the mapper's 4,178 buffers and its repair adds 3,853.
The routed database keeps every unit's count and adds 8,094 hold buffers, 1,478 clock tree cells (854
buffers, 607 loads, 14 axi_clk root delay buffers and 3 delay buffers) and 128 repair buffers, 91,601 cells
and 10,938 um2 in all. The first estimate of the plan was about 50,000 placed cells, and the specification's
limit is 100,000.

Clean run A (``runs/clean-run.rst``), with the committed margins, gave the same synthesis, unit by unit, and the
same placed count of every unit; its placement's repair added 3,961 buffers (82,009 cells). Its final database
(``make unit-cells``) keeps every unit's placed count and adds 2,728 hold cells, 1,478 clock tree cells as in pass2
and 75 more repair cells, 86,290 cells and 10,624 um2 in all. Of its hold cells, 135 serve lanes 2 and 3 alone
(pass2: 780 with half of those serving several lanes), so two lanes would save 645 fewer routed cells than
the table below gives for pass2.

Two lanes
~~~~~~~~~

With two lanes each lane serves two channel classes and the frame grows from three cycles to four. At
N = 256 each of the 65 sweeps of 129 frames takes 129 cycles more, so the 28,904 cycles of the sustained
workload at four lanes (sign-off bench, test=workload) become about 37,300, or 37,289 with the gaps between
sweeps unchanged. That is 47% of the 80,000-cycle bound at two lanes.

The estimate of the saving takes lanes 2 and 3 whole, with their replay and their selection from the column
records. In the lane reduction, half of the centre registers and of the pair adders go, and the three-input
total is counted as unchanged. The hold and repair buffers that serve lanes 2 and 3 go, and half of those
that serve several lanes. These mostly carry the step and the lanes' valid bits, which synthesis merged into
one register for all lanes, and the records that the sweep sequencer and the coefficient port send to every
lane. The reduction's own buffers go in proportion to its share.

.. list-table::
   :header-rows: 1

   * - part
     - synthesis
     - placed
     - routed
   * - lanes 2 and 3
     - 20,484
     - 19,821
     - 19,821
   * - share of the lane reduction
     - 1,823
     - 1,770
     - 1,770
   * - hold buffers
     - 0
     - 0
     - 780
   * - repair buffers
     - 0
     - 427
     - 451
   * - saving
     - 22,307 (27.1%)
     - 22,018 (26.9%)
     - 22,822 (24.9%)
   * - cells left
     - 59,888
     - 59,883
     - 68,779

The saving is an estimate and an upper bound, since it counts none of the logic that two lanes would add,
namely the choice between two channel classes in each lane and the four-cycle frame in the sweep sequencer.
Taken in proportion to the units' cells instead, the buffers would come to about 3,300 rather than 1,231,
but most hold buffers serve the ports, the voxel store and the band and column stores rather than the lanes.

The macros and the bank row set much of the outline. From the frozen synthesis the floorplan script derives
10,056 um2 of cells with scan flops, and the saving takes 2,706 um2 of it. At 53% with the macros the core
would be 246.24 by 123.12 um instead of 267.84 by 133.92 um, 15.5% less area, and its width would be close to
the 244.3 um that the bank row needs.

Two lanes would therefore cost 22.5% of the super-voxel rate (28,904 against 37,289 cycles) to save 15.5% of
the core area, so four lanes give about 9% more super-voxels per unit of core area. The RTL also implements no
four-cycle frame. Eight lanes add no rate, because the banks bound the frame at two reads and one write, and
were not tried.

Release 2.0 builds the two-lane engine instead, since the specification asks for the lane count nearest the
planned size and gives the rate only as a bound (``runs/release-2.0.rst``).

Timing
------

T2's worst paths, with the tool's endpoint lines::

  gen_lane[0].u_lane.replay_rounded[34]$_DFFE_PP_/D  954.08 1230.78 -276.69 (VIOLATED)
  gen_lane[0].u_lane.c_gradient[31]$_DFFE_PP_/D      961.58 1224.00 -262.42 (VIOLATED)
  u_prior_unit.difference[18]$_DFFE_PP_/D            952.51 1213.67 -261.15 (VIOLATED)

The replay product (10 by 17 bits plus the rounding constant) and the gradient product (19 by 16 bits)
took about 30 gate levels of about 35 ps each. Both are now split into registered partial products on
the halves of the narrower operand, summed in the next cycle. The prior's multiplexer output is
registered before the sum of neighbours, and the reduction adds the lanes in pairs before adding the
prior. The step path grew from 32 to 34 cycles (bench FIGURE update_latency 34).

T3 set the synthesis delay target to 600 ps so that the mapper does not stop at the 1,000 ps period
before wires and derates are counted. Its worst endpoints were the split replay products (-134 ps), the
replay write word into the banks (-129 ps) and the gradient partial products (-111 ps), all with regular
threshold cells on the path. T4 allowed SLVT as well, and the mapper used it on 12.7% of the cells
(8,740), with 11.5% LVT and 75.8% RVT. No path was left below zero before placement. T4's settings go to
the flow, and the leakage recovery after closure brings the mix to the specification's limits.
