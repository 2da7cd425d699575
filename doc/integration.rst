=======================================
Simpsonite-ICD Engine Integration Notes
=======================================

The engine is hardened as one flat block, ``icd_engine``, and is placed 32 times in the accelerator. These notes
list what the top must provide for the block's timing, power and pin plan to hold.

Clocks
------

The top must derive axi_clk from the source of core_clk by a divide by two, so that axi_clk rises with every second
rising edge of core_clk and both arrive at the block's pins in phase. The block times every path between the two
clocks in one core cycle and has no synchronizer, so a phase error at the pins appears directly as setup or hold on
those paths. Inside the block the axi_clk root is delayed at the clock tree step until both clocks have the same
mean insertion within 30 ps at SS. On the routed and extracted tree the timing fix ECO (``eco/root_delay.tcl``)
takes root delay buffers out again while axi_clk's mean insertion at SS lies more than 10 ps after core_clk's; it
adds none where axi_clk arrives early. The top must still balance each clock pin to its own insertion below.

.. list-table::
   :header-rows: 1

   * - corner
     - core_clk mean insertion (ps)
     - axi_clk mean insertion (ps)
   * - SS
     - 294.1
     - 301.1
   * - FF
     - 171.3
     - 169.0

The figures are the mean clock arrival at the registers of the final database of clean run H (commit 13ea59d),
one corner a session, from ``make insertion`` (``flow/views/insertion.tcl``); sign-off's clock arrivals of the
same database agree to the tenth of a picosecond. In clean run H the gap at SS before the timing fix was 9.4 ps,
so the fix removed no buffer.

In scan shift the top must bypass its divider, so that axi_clk runs at the 100 MHz shift clock in phase with
core_clk. A divided axi_clk would shift the register port's part of a chain on every second edge only.

Hold margin
-----------

The block's worst hold slack at FF is +11.88 ps in both modes on the final database and +7.58 ps on the frozen
design (input port band_in_data[26] into the band in port's write register), from sign-off of clean run H (commit
13ea59d). The leakage recovery's swaps toward RVT raised the worst hold at FF from 7.6 to 11.9 ps in its own log.
Flat timing across the accelerator's top, with both netlists and their parasitics, can read hold inside a block 4
to 6 ps worse than the block timed alone. The block keeps at least 6 ps for that, and the top must still check hold
flat across the boundary, since no flat timing of the accelerator has been run with this block.

Resets
------

Both resets are synchronous and active low, core_rst_n on core_clk and axi_rst_n on axi_clk. Each must stay low for
at least the minimum length given in the specification, section Resets. At power-up both resets must be low
together, each for at least its minimum length. Either may be released first. After that either may be applied
alone.

An AXI transfer in progress at an axi reset gets no response, so the master on the register port must be reset with
axi_rst_n. A core reset withdraws a beat offered on band_out or vox_out without a transfer, and the engine takes no
more of the abandoned super-voxel's input beats, which the next super-voxel would take as its own first beats. The
blocks on the five streams must be reset with core_rst_n.

Power
-----

The block's grid is fed at its M9 pins. The specification allows 3% of static drop on each rail for the whole chip,
and the levels share it, since the drop of the accelerator's grid between the bumps and the block's pins adds to the
block's own. On the final database of clean run H (commit 13ea59d) the block drops 0.79% on VDD (5.56 mV) and
0.86% on VSS (6.04 mV), both at the clock buffer clkbuf_leaf_198_core_clk_regs, from its M9 pins at the workload's
power of 78.8 mW (sign-off's IR and power analysis), so the accelerator's grid must keep its drop between the bumps
and the block's pins within 2.21% on VDD and 2.14% on VSS.

The block's figure is an estimate in one respect. Sign-off adds the power that the specification states for each
macro (3 mW for each band bank and 4 mW for each column buffer) to the power that the macros' Liberty views give on
the workload (about 2.8 mW each), so the block's drop is judged at about twice the stated macro power, and the share
left to the top is the smaller for it.

Pins
----

The five stream buses sit on the south edge in the band buffer's pin order, from west to east vox_out, band_out,
band_in, coef and vox_in. Each bus has its least significant bit to the west and its valid and ready at its east
end. The layers and pitch of the 522 pins are given in the specification, section Floorplan. The band buffer abuts
this edge and must present its pins in the same order, so that the channel between the two blocks runs straight. The
register port, irq, the clocks, the resets and the scan ports are on the north edge. The block uses M1 to M7 for
signals, and M8 and M9 for power only.

Hand-off views
--------------

``make views`` writes the views from the final database into ``build/icd_engine/views``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - notes
   * - layout
     - ``icd_engine.gds``
     - streamed with the platform's layer map; the SRAMs are empty cells, to be filled by the top's stream
   * - abstract
     - ``icd_engine.lef``
     - signal pins on M5 and M7, supply pins as the M9 straps, one obstruction over the core on M1 to M8, M9 left
       open so that the top's straps can cross the block
   * - timing
     - ``icd_engine_ss.lib``, ``icd_engine_tt.lib``, ``icd_engine_ff.lib``
     - one corner a session, from extracted parasitics and the functional constraints without driving cells;
       they carry no OCV margin, so the top applies its own derates to them
   * - netlist
     - ``icd_engine.v``
     - without taps, fill and decap
   * - parasitics
     - ``icd_engine.spef``
     - extracted with the platform's rules
   * - constraints
     - ``icd_engine_func.sdc``, ``icd_engine_shift.sdc``
     - plain SDC written by OpenSTA for this netlist, with propagated clocks and the port budgets resolved
