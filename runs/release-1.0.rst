Release 1.0
===========

Release 1.0 of the ``icd_engine`` block is the design of commit c9531e3: RTL frozen at 0530e5f, the committed
flow, ECO scripts, constraints and sign-off configurations, and ``runs/signoff.csv`` recorded from clean run A.
Its databases and views are those that ``make signoff`` builds from that commit (``runs/clean-run.rst``).

Release checks
--------------

Each configuration was judged with the release bars in a clone of c9531e3 whose ``build`` is linked to clean run
A's build folder, each with its own ``--out``, one after the other::

    signoff run signoff/icd_engine.toml --release --out /var/cache/simpsonite-release/icd_engine
    signoff run signoff/icd_engine_leakage.toml --release --out /var/cache/simpsonite-release/icd_engine_leakage

.. list-table::
   :header-rows: 1

   * - configuration
     - database
     - verdict
     - time, peak memory
   * - icd_engine
     - frozen design, after the timing fix
     - ``SIGNOFF PASS icd_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
     - 10.3 min, 10.2 GB
   * - icd_engine_leakage
     - final database, after the leakage recovery
     - ``SIGNOFF PASS icd_engine_leakage: 30 passed; not applicable: antenna, rebuilt, levels, faults``
     - 11.3 min, 11.8 GB

In both, the record check compared the run's figures with ``runs/signoff.csv`` and passed (16 of 16 items each).
The not applicable checks: the frozen design's configuration freezes nothing (the leakage configuration's frozen
check passed, 25 of 25 items), the kit has no antenna rules, no committed view is listed for a rebuild comparison,
no macro is a hardened block, and no project fault is listed.

Own scripts
-----------

From clean run B's ``make signoff`` (``runs/clean-run.rst``): the scan shift simulation (8 of 8 chains), the
four-state simulation, the Vt report (2.22% SLVT and 87.83% RVT of cells), the floorplan and chain check (14 of
14) and the outline check passed. In clean run A the outline check had failed for a missing variable, fixed in
4d4931f.

Figures
-------

From the release runs, final database unless marked:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - super-voxel rate, workload
     - 28,904 cycles (at most 40,000)
   * - step path
     - 34 cycles (at most 40)
   * - setup at SS, func
     - +3.3 ps (frozen design +3.2 ps)
   * - hold at FF, both modes
     - +10.3 ps (frozen design +9.4 ps)
   * - IR drop, VDD and VSS
     - 0.52% and 0.59% (estimate: stated macro power)
   * - power on the workload at TT
     - 84.2 mW, 60.4 mW in the macros (estimate)
   * - leakage at TT
     - 1.33 mW (goal at most 1.40)
   * - die
     - 39,415 um2 (goal at most 39,416)
   * - placed cells, taps excluded
     - 86,290, 10,624 um2

Clean run B
-----------

Clean run B, one uninterrupted ``make signoff NUM_CORES=8`` of c9531e3 from a fresh clone and an empty build
folder, gave SIGNOFF PASS in both configurations (29 and 30 checks passed, record included) and passed every own
script: the scan shift simulation (8 of 8 chains), the four-state simulation, the Vt report, the floorplan and
chain check (14 of 14) and the outline check (``runs/clean-run.rst``). Its base, frozen and final databases are
the same, DEF for DEF, as clean run A's, on which the release checks above ran.

Release 1.0 is declared at commit c9531e3.
