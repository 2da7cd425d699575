Clean runs
==========

A block is signed off when one ``make signoff`` of a committed state, from a fresh clone with an empty build folder,
gives SIGNOFF PASS and the project's own scripts pass. Two such runs were made on one machine of 15 cores and
47 GB, each with ``NUM_CORES=8``:

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - start and end (UTC)
     - result
   * - clean A
     - 936ef23
     - 08:59 to 11:37, 2 h 38 min
     - every stage, ECO stage and view built; ``make signoff`` failed: see below
   * - clean B
     - c9531e3
     - 12:13 to 14:56, 2 h 43 min
     - SIGNOFF PASS in both configurations, every own script passed

The flow's inputs are the same in both commits: c9531e3 adds to 936ef23 only the Makefile's sign-off and outline
targets (4d4931f) and ``runs/signoff.csv`` recorded from clean run A. The script that made each run clones the
commit, links ``build`` to a new folder under /var/cache and runs ``make signoff NUM_CORES=8`` under
``/usr/bin/time -v``, with no other command in that folder.

Clean run A
-----------

Stage times
~~~~~~~~~~~

From the flow's logs (elapsed time of each step, 8 threads):

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - notes
   * - synthesis
     - 1.3
     - 82,195 cells, the frozen synthesis of every run since pass2
   * - floorplan
     - 1.4
     - outline 276.48 by 142.56 um from flow/config.mk
   * - placement
     - 9.0
     - global placement 5.0, resize 1.7, detailed placement 1.9
   * - clock tree
     - 6.1
     - 2,646 hold cells from the tree's repair
   * - global route
     - 6.8
     - no overflow; 82 more hold cells; setup +14.8 ps, hold +12.0 ps (flow's metrics)
   * - detailed route
     - 44.1
     - 0 violations, 27.7 GB at its peak
   * - fill, GDS and final report
     - 5.4
     - base database at 10:09, 70 minutes after the start
   * - timing fix ECO
     - 54
     - with its final report and GDS; its detailed route took most of it, 29.9 GB at its peak
   * - leakage recovery ECO
     - 10
     - swaps in 262 s, then the final report and GDS
   * - views
     - 10
     - GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes, insertion
   * - sign-off and own scripts
     - 14
     - both configurations side by side, then the own scripts

Tool summary lines
~~~~~~~~~~~~~~~~~~

``make signoff`` ended with these verdicts::

    signoff icd_engine_leakage exit 137
    signoff icd_engine exit 1
    scan-shift exit 0
    xprop exit 0
    vt-report exit 0
    check-floorplan exit 0
    outline exit 2

* ``signoff icd_engine`` (the frozen design): ``SIGNOFF FAIL icd_engine (not signed off): 28 passed; failed:
  record``, with ``fail cell_area_um2: 10624, recorded as 10938 (within 219)``. The committed record was still
  pass2's, whose hold buffers made the cell area 3% larger.
* ``signoff icd_engine_leakage`` was killed by the kernel's out-of-memory killer (exit 137) after its frozen
  check, with its python process at 11.2 GB: the two sign-off runs side by side, with their simulator builds,
  took more than the machine's 47 GB.
* ``outline`` stopped with ``floorplan: MACRO_ROWS_HALO_X is not set``: the target ran flow/floorplan.py outside
  the flow, which sets that variable.
* The scan shift simulation (8 of 8 chains), the four-state simulation, the Vt report and the floorplan and chain
  check passed (14 of 14 items, among them ``each of 1337 followpin rails meets a strap within 8 um of every
  point``).

Fixes, committed as 4d4931f: ``make signoff`` runs the two configurations one after the other, and the outline
target passes the rows halo from flow/config.mk. On run A's build ``make outline`` then printed ``outline: the
frozen synthesis gives the configured die (0 0 276.48 142.56) and core (4.32 4.32 272.16 138.24)``.

Record
~~~~~~

``signoff run signoff/NAME.toml --record`` ran on run A's databases, each configuration in its own clone of
4d4931f with ``build`` linked to run A's folder and its own ``--out``, one after the other (about 10 minutes
each)::

    SIGNOFF PASS icd_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS icd_engine_leakage: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` holds the 14 figures of each, committed as c9531e3.

Figures against pass2
~~~~~~~~~~~~~~~~~~~~~

Sign-off figures of the final database (icd_engine_leakage) unless a row says otherwise. Pass2's are from its
final database after the rail fix (``runs/second-pass.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - pass2
     - clean run A
   * - setup at SS, func
     - +13.6 ps
     - +3.3 ps (frozen design +3.2)
   * - setup at SS, shift
     - +4.69 ns
     - +4.56 ns
   * - hold at FF, both modes
     - +3.4 ps
     - +10.3 ps (frozen design +9.4)
   * - hold at SS
     - +39.0 ps
     - +28.3 ps
   * - hold cells
     - 8,094
     - 2,728
   * - placed cells, taps excluded
     - 91,605
     - 86,290
   * - cell area
     - 10,938 um2
     - 10,624 um2 (54.3% of the core with the macros)
   * - die
     - 276.48 by 142.56 um
     - the same, now fixed in flow/config.mk
   * - wire length
     - 534,349 um
     - 530,325 um, 840,624 vias
   * - IR drop, VDD and VSS
     - 0.75% and 0.59% (base before the rail fix: 0.84% and 3.74%)
     - 0.52% and 0.59%, with no rail fix
   * - power on the workload at TT
     - 84.4 mW
     - 84.2 mW, 60.4 mW of it in the macros (frozen design 85.2 mW)
   * - leakage at TT
     - 1.33 mW
     - 1.33 mW (frozen design 1.51 mW; goal at most 1.40)
   * - Vt mix, cells
     - 1.6% SLVT, 89.2% RVT
     - 2.2% SLVT, 87.8% RVT
   * - clock insertion at SS, core_clk and axi_clk
     - 319 and 321 ps
     - 297.6 and 319.6 ps
   * - DRC
     - no judged marker
     - no judged marker; 51,650 markers in 16 rules that stock blocks break, not judged; the deck ran on 84 of
       the die's 420 windows
   * - mutants
     - 27 of 30, 19 of 20 in control
     - 27 of 30, 19 of 20 in control

The IR, power and leakage figures rest on the macro power that the specification states, and the setup and hold
of paths through the SRAMs on their typical-only timing views: sign-off marks both as estimates.

The VSS drop's worst point moved from the rail at y = 45.36 um (3.74% on pass2's base) to 4.16 mV at
(67.8, 124.2) um, a band store read register; VDD's worst point is 3.62 mV at band bank 0. The grid now feeds
every rail by construction (``flow/pdn.tcl``), and no rail fix stage runs.

``runs/generated-vt-report.tsv`` then held the output of ``make vt-report`` on run A's final database, committed as
generated, and ``runs/final.png`` was ``make picture`` on the same database; both now come from clean run C.

Setup at SS
~~~~~~~~~~~

Setup at SS is +3.2 ps on the frozen design, against the +13.6 ps of pass2 that the clean run aimed to keep. The
worst path runs from ``u_sweep_sequencer.replay_records[104]`` to ``gen_lane[2].u_lane.gen_view[1].slice_3[17]``:
the replay record fans out to the lanes through a BUFx5 with 23 loads (98 ps of slew) and an SLVT NOR2x2,
``_081858_``, with 13 (184 ps), then 12 more cells of the lane's slice logic, 920 ps from clock to data.

Read in separate sessions that load run A's databases as the ECO stages do (``runs/scripts/setup_path.tcl``: both
corners, the flow's SPEF for each, scan_en held at 0 as sign-off holds it in func), this path had +14.6 ps on the
base database and +3.16 ps on the frozen design, which equals sign-off. The base database's worst was +0.35 ps,
from a band store read register into bank 1's write data (``wd_in[0]``), as the flow's final report also gave. The
timing fix, with its 10 ps setup margin, worked on the endpoints under that margin, bank 1's write data among them,
with four Vt swaps and one pin swap, and its own table ended at +10.6 ps over those endpoints::

    [INFO RSZ-0051] Resized 4 instances: 0 up, 0 up match, 0 down, 4 VT
    [INFO RSZ-0043] Swapped pins on 1 instances.

The pin swap was on ``_081858_``: its nets on inputs A and B are exchanged between the two databases, and its delay
on this path rose from 78.9 to 90.5 ps at nearly the same load and slew: 11.6 ps, more than the path's whole loss of 11.4 ps. A
repair at a 20 ps margin on the base database (``runs/scripts/setup_repair.tcl``), neither routed nor loaded again,
also swapped the pins of one instance and then read this path at +29.1 ps, so the repair's own timing does not show
what the swap costs the other input's paths. Leaving pin swaps out of the timing fix's moves, or timing the result
again from a fresh load before it is accepted, was not tried in this session. The leakage recovery's swaps may not
take setup below 30 ps or the frozen design's worst, whichever is lower, and setup came out at +3.3 ps.

Unchecked
~~~~~~~~~

* Sign-off was not run on the base database of run A (the flow's final report read +0.35 ps of setup, into bank
  1's write data, and +8.1 ps of hold at FF).
* The DRC deck ran on the windows that sign-off draws, 84 of 420, as in every run without ``--release``.
* The views were read back by ``make views`` (``flow/views/check.tcl``); no top has read them.

Clean run B
-----------

``make signoff NUM_CORES=8`` in a fresh clone of c9531e3 with an empty build folder ran from 12:13 to 14:56
(2 h 43 min, 30.6 GB at its peak) without intervention and exited 0. During its first hour the release checks of
``runs/release-1.0.rst`` and a CI run used the machine's other cores. Its verdicts::

    signoff icd_engine exit 0
    signoff icd_engine_leakage exit 0
    scan-shift exit 0
    xprop exit 0
    vt-report exit 0
    check-floorplan exit 0
    outline exit 0

    SIGNOFF PASS icd_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS icd_engine_leakage: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SCAN SHIFT PASS: 8 of 8 chains shift, 88 s
    xprop: PASS
    14 passed, 0 failed
    outline: the frozen synthesis gives the configured die (0 0 276.48 142.56) and core (4.32 4.32 272.16 138.24)

Both record checks passed (16 of 16 items), and the figures that sign-off printed equal run A's. The DEF of the
base, frozen and final databases is byte for byte the same as run A's (``cmp``), so every figure of run A in this
record and in the README is also run B's.
