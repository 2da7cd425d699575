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
inserted 8,080 hold buffers with the 20 ps margin. Detailed routing converged to no marker.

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
