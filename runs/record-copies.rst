Record copies
=============

The worst setup path of clean run A (sign-off, frozen design, +3.2 ps) started at the sweep sequencer's replay
record register and ended in a replay slice of lane 2, 920 ps after the clock edge:

.. code-block:: text

   u_sweep_sequencer.replay_records[104]$_DFFE_PP_/QN
     BUFx5 with 23 loads, 98 ps of slew
     NOR2x2 _081858_ with 13 loads, 184 ps of slew
   gen_lane[2].u_lane.gen_view[1].slice_3[17]$_DFF_P_/D

One replay record register and one held coefficient beat fed the coefficient selection of all four lanes and the
row addresses of all eight bank channels, across the die. This RTL change after freeze gives each side of the core
its own copy of both registers, loaded from the same source at the same edge as the single register was (plan,
Floorplan). Lanes 0 and 1 and bank pairs 0 and 1 take the west copy, lanes 2 and 3 and bank pairs 2 and 3 the east
copy, and each bank channel forms its row address from its own side's copy (design review D1 and D2). No stage is
added, so the three-cycle frame keeps its phases and the lane strobes are unchanged. The column buffer's write data
takes the west copy of the beat.

Synthesis merges equal registers, so each copy's process carries the keep attribute. The synthesised netlist holds
256 flops of each register, and the flow removes the flops of the record field that the specification ignores
(bits 63:44 of each view). `make check-floorplan` traces every copy flop of the used fields through one cycle of
logic on the placed database and fails when a copy is missing or reaches a lane or bank address of the other side.
tests/floorplan/merged_copies.tcl moves the loads of one east flop onto its west twin, and the check then fails
with 169 endpoints of the other side.

Bench and checks on the new RTL (sign-off run ``--only lock,design,bench,coverage,mutants``): 16 of 16 bench items
passed, bit-exact in all twelve runs, sv_cycles 28,904 and the worst update latency 34, as before. Coverage is
99.73% of lines and 99.68% of branches, and mutants 27 of 30 and 19 of 20 with the four survivors listed in
doc/verification.rst. The four-state simulation of the synthesised netlist passed. The gate-level runs and the
equivalence check come with the clean run.

Global route
------------

Both runs below are the same flow on release 1.0's floorplan, with and without the copies. The endpoints come from
runs/scripts/grt_paths.tcl, which routes the stage's database again in the session, so its figures differ from the
stage's own report by a few picoseconds.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 RTL
     - record copies
   * - synthesised cells
     - 82,195
     - 82,987
   * - worst setup at SS (stage report)
     - +14.8 ps
     - +12.0 ps
   * - worst setup at SS (grt_paths.tcl)
     - -8.1 ps, band store read register to bank 1 write data
     - -18.4 ps, lane 3 replay_rounded to bank 7 write data
   * - worst replay record path
     - +17.3 ps (replay_records[104] to lane 3), six of the 20 worst endpoints
     - none of the 20 worst endpoints (all above +31 ps)
   * - global route wire length
     - 662,202 um
     - 679,911 um
   * - overflow
     - none
     - none

The copies take the record paths out of the worst group. What remains are the one-cycle paths into the banks'
write data: from a band store read register in the baseline, and from lane 3's rounded projection into bank 7 with
the copies. Both end at a bank of a lane whose cells the placer splits in two groups, which the lane placement
addresses (runs/lane-placement.rst).
