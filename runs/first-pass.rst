First full pass
===============

The canonical build of commit 0791e5a (RTL of commit 0530e5f) was taken from its placed database through the
clock tree, global and detailed routing, fill, the final report and the GDS stream with 8 threads, and the whole
sign-off run judged it in both modes at SS, TT and FF. This is run pass1 of the runs table. Its stage times
were 6 minutes for the tree, 10 for global routing, 44 for detailed routing (27 GB at its peak), 5 for the final
report and under a minute for the GDS.

Layout
------

Detailed routing converged in its iterations from 11,588 markers to none. Sign-off's routing check found no
violation, open or short, drc no marker outside the rules that stock blocks break (22,209 of those, in 84 of
the die's 420 windows), and lvs traced every pin. The database holds 87,294 standard cells (10,610 um2, 54.3%
of the core with the macros), 528,512 um of signal wire and 839,733 vias.

Sign-off
--------

``signoff run signoff/icd_engine.toml -D variant=base`` took 18 minutes and failed six checks. All others
passed, among them bench, coverage (99.46% of lines, 99.35% of branches), mutants (27 of 30 and 19 of 20),
gatesim, equiv, rtl, crossings, drc, lvs, routing, grid and power.

.. list-table::
   :header-rows: 1

   * - check
     - item
     - figure
     - cause
   * - structure
     - constant_output
     - 10 outputs
     - s_axi_rdata bits 16 to 31 that no register drives high were not listed; now allowed with their reason
   * - slack
     - setup/func/SS
     - -13.8 ps, 2 endpoints
     - u_vox_out_port.beat[1] to vox_out_data[55], through a BUFx10 with 34 loads and 127 ps of wire
   * - slack
     - hold/func/FF and hold/shift/FF
     - -4.6 ps, 4 endpoints
     - band_store read register into the write data of bank 7, whose clock pin shares a leaf with bank 3
   * - electrical
     - slew in both modes at every corner
     - 0.394 ns against 0.32, 39 to 57 pins
     - the loads of the same BUFx10, whose slew the global route's estimate had kept under the limit
   * - clocks
     - slew/TT in both modes
     - 63.7 ps against 60, 3 pins
     - flops on the leaf nets that carry two SRAM clock pins
   * - ir
     - drop/VDD and drop/VSS
     - 4.31% and 5.08%, against 3%
     - a grid too sparse for 85 mW in 0.036 mm2, 60 mW of it in the macros
   * - record
     - run
     - no row
     - runs/signoff.csv not yet written

Power came to 85.2 mW on the workload at TT (workload of 86.8 us). The ten macros give 60.4 mW of it, since
sign-off adds power.macro_mw (3 mW a bank, 4 mW a column buffer) to the 2.8 mW that their Liberty views state
for each. The specification asks for 3 and 4 mW per macro in the IR analysis, so the drop is judged at about
twice the macro power that it states. This is listed under signoff/pending.

Own scripts
-----------

On the same database the scan shift simulation passed all eight chains (953 flops each, lockup latches in chains
3 and 4, 85 s), and the Vt report gave 22.7% SLVT and 59.7% RVT of the standard cells by count, 20.7% and 45.0%
by area, with 0.209 mW of standard-cell leakage at TT against 1.29 mW in the macros. The four-state simulation
passed on the RTL and on the synthesised netlist.

What followed
-------------

The second pass (pdn2) changes what these figures call for: the grid's straps at half their pitch on M5 to M9
and over the SRAMs, one SRAM clock pin to a leaf net, distinct names for the axi_clk root delay nets, and
setup, hold, slew and capacitance margins over the flow's estimates. A timing ECO on the routed database and the
leakage recovery follow it.
