Second full pass and the ECOs
=============================

Run pass2 rebuilt the block from synthesis with the changes that the first pass called for
(``runs/first-pass.rst``): straps at half their pitch on M5 to M9 and over the SRAMs, one SRAM clock pin to a
leaf net, distinct names for the axi_clk root delay nets, and repair margins over the flow's estimates. It ran
with 8 threads in 78 minutes to GDS, 44 of them in detailed routing.

Two settings changed while the run was under way, and the run does not follow the committed flow/config.mk
exactly. The placement's resize step ran before the slew and capacitance margins were set, so it repaired with
none. The tree's repair took the 20 ps hold margin that the file now gives, and the repair at global route a
15 ps one. The stamps of the Makefile were written for this run afterwards (``make -t``). A rebuild from a
clean checkout repeats every stage with the committed settings and will not give the same cells.

Base database
-------------

The clock tree put each SRAM on a leaf of its own, 5 to 31 um from its buffer, and 14 root delay buffers brought
axi_clk's mean insertion to 321 ps at SS against core_clk's 319 ps (180 and 194 ps at FF). The tree's repair
inserted 8,080 hold buffers with the 20 ps margin. Global routing kept the platform's layer adjustment of 0.25
on M2 to M7, since the first pass's congestion report showed no overflow on any layer at 18% usage, and no
antenna repair ran, since the kit has no antenna rules. Detailed routing converged to no marker.

``signoff run signoff/icd_engine.toml -D variant=base`` (24 minutes) passed every check but two:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - ir, drop/VSS
     - 3.74% (26.2 mV) at clkbuf_0_core_clk_regs, against 3%; VDD 0.84%
     - the VSS rail at y = 45.36 um under the column buffers meets no strap between x = 98.8 and 174.4 um,
       since the core straps stop at the buffers' halo, and its cells, among them the root of the core_clk
       tree, draw their current along 75 um of M1 and M2 rail
   * - record
     - no row
     - runs/signoff.csv not yet written

Setup slack was +19.2 ps at SS and hold +8.3 ps at FF. Power on the workload was 85.4 mW at TT, 60.4 mW of it in
the macros. The drop map outside that one rail stays under 4.1 mV on VSS.

ECO stages
----------

Three scripted stages follow the base run on the routed database, each as a flow variant with its own final
report, so that each writes its database and DEF before extraction.

1. fix (``eco/timing_fix.tcl``): repair of slew, setup and hold on the extracted layout with 10 ps margins,
   unchanged cells locked while the new ones are legalised, and the nets of the changed cells and of their
   neighbours within 3 um routed again.
2. leakage (``eco/leakage_recovery.tcl``): Vt swaps toward RVT by slack, keeping 30 ps of setup and the hold
   margin, with every footprint and wire unchanged.
3. rail (``eco/rail_fix.tcl``): the logic cells on rails that reach no strap within 15 um move two rows away
   from that rail, and their nets are routed again.

ECO results
-----------

The fix stage found no slew, capacitance or setup miss on the extracted base and four hold endpoints under its
10 ps margin at FF. It inserted four hold buffers and routed 367 nets again, converging to no marker; the
flow's report on its extraction read +14.6 ps of setup and +7.5 ps of hold.

The leakage stage swapped 15,241 SLVT cells to RVT, 3,170 SLVT cells to LVT and 10,077 LVT cells to RVT in
350 s, and cut the standard cells' leakage at TT from 209.8 to 37.2 uW. The macros' 1,289 uW are untouched, so
the block's leakage fell from 1.50 to 1.33 mW. Its own timing read +16.5 ps of setup at SS and +11.5 ps of hold
at FF after the swaps.

.. list-table::
   :header-rows: 1

   * - class
     - cells before
     - cells after
     - area after (um2)
     - TT leakage after (uW)
   * - SLVT
     - 19,885 (21.7%)
     - 1,474 (1.6%)
     - 155.4 (1.4%)
     - 14.2
   * - LVT
     - 15,283 (16.7%)
     - 8,376 (9.1%)
     - 1,800.7 (16.5%)
     - 15.8
   * - RVT
     - 56,437 (61.6%)
     - 81,755 (89.2%)
     - 8,981.7 (82.1%)
     - 7.2

The rail stage found 33 logic cells on rails without a strap within 15 um: 25 under the column buffers, among
them the root of the core_clk tree, and 8 beside the banks at y = 93.96 um. The legaliser kept four of them on
their rows (clkload8, hold15254, clkbuf_5_31_0_core_clk_regs, hold12881), since the moves only asked for a
place two rows away. 70 nets were routed again, converging to no marker.

Sign-off of the final database
------------------------------

``signoff run signoff/icd_engine.toml --record`` on the rail variant took 20 minutes and gave SIGNOFF PASS:
28 checks passed and five had nothing to judge (no frozen table, no antenna rules in the kit, no rebuilt view,
no hardened level, no listed fault); record wrote ``runs/signoff.csv`` from this run. ``runs/signoff-final.txt``
holds its summary lines, and ``runs/signoff-pass1.txt`` those of the first pass.

.. list-table::
   :header-rows: 1

   * - figure
     - base of pass2
     - final
   * - setup, func, SS
     - +19.2 ps
     - +13.6 ps
   * - hold, FF
     - +8.3 ps
     - +3.4 ps
   * - static drop, VDD and VSS
     - 0.84% and 3.74%
     - 0.75% and 0.59%
   * - power on the workload, TT
     - 85.4 mW
     - 84.4 mW
   * - leakage, TT
     - 1.51 mW
     - 1.33 mW

The final database lost 5.6 ps of setup and 4.9 ps of hold at FF against the base. This record first put the
loss on the Vt swaps. A later comparison on the same databases (``runs/hold-correlation.rst``) found that the
leakage stage's own figures (+16.5 and +11.5 ps) equal sign-off's loading, and that the rail fix, which moved
two cells of the core_clk tree, took hold from +11.5 to +3.4 ps. On the same
database the scan shift simulation passed 8 of 8 chains, and ``scripts/vt_report.py`` wrote
``runs/vt-final.tsv`` (its output, committed as generated).
