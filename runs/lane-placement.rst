Lane placement
==============

The picture of release 1.0 shows every lane in two groups. The base build of release 1.0 (same RTL and flow)
was read at placement and global route, and a first lane guide was run from floorplan to global route on a copy
of it, 4 threads. No detailed route was run.

What each group holds
---------------------

On the base 3_place.odb each lane's cells (its registers and the unnamed gates attributed to it by their loads)
fall into two clusters:

.. list-table::
   :header-rows: 1

   * - lane
     - replay group (slices, pair sums)
     - accumulation group (selection, products, sums)
   * - 0
     - west, below bank pairs 0 and 1, with replay_rounded
     - north centre, between bank pairs 1 and 2
   * - 1
     - west, below bank pair 1, with replay_rounded
     - north centre, next to the register port
   * - 2
     - south centre, below the column buffers
     - east, below bank pairs 2 and 3, with replay_rounded
   * - 3
     - south centre, beside the update unit
     - east, below bank pair 3, with replay_rounded

The replay group connects to the sweep sequencer (the replay record, 35 to 68 nets a group) and, where it holds
replay_rounded, to the band store's write word. The accumulation group connects to the lane reduction (136 to 196
nets, the 44-bit sums), to the coefficient port (51 to 70 nets, the held beat) and to its banks' read registers.
The lane reduction sat north and east of the column buffers, so lanes 0 and 1 followed it to the north centre,
and the one replay record pulled the slices of lanes 2 and 3 to the south centre, about 100 um from their
replay_rounded registers. The band store's read registers stayed in their channels.

The guide
---------

``flow/floorplan.py`` finds each lane's cells by query and puts them in a region between the bank pair and the
column buffers, sized for half density and stopped 5.4 um short of the banks. The global placer treats every
region as a fence, for the group and for everyone else, so ``flow/global_place.tcl`` removes the regions after
global placement. Each lane then lay as one group inside its region.

Results
-------

Timing is at SS at global route, after the stage's repair. "func" holds scan_en at 0, as sign-off's func mode
does; the flow's own view leaves it free.

.. list-table::
   :header-rows: 1

   * - figure
     - before (base)
     - after (lane guide)
   * - worst setup, func (ps)
     - -8.54
     - -49.41
   * - TNS, func (ns) / violations
     - -0.03 / 5
     - -0.70 / 43
   * - worst setup, flow's view (ps)
     - -8.54
     - -54.76
   * - TNS, flow's view (ns) / violations
     - -0.03 / 5
     - -48.73 / 2,709
   * - worst hold at FF (ps)
     - +12.0
     - +8.2
   * - HPWL after detailed placement (um)
     - 440,819
     - 525,145
   * - global route wire length (um)
     - 662,202
     - 769,675
   * - global route overflow / usage
     - 0 / 18.8%
     - 0 / 22.5%
   * - cells at placement / global route
     - 82,019 / 86,300
     - 82,509 / 86,703

The 20 worst func endpoints before were the write data of bank 1 (5, down to -8.5 ps), bank 3 (6) and bank 5 (1),
slices of lanes 0 and 3 (4), voxel store clock gate enables (3) and coef_ready. After, 16 are bank 2's write data
(-49.4 to -16.3 ps), 3 are voxel out port data and one a voxel store clock gate enable. The worst path now runs

::

  gen_lane[2].u_lane.replay_rounded[14]$_DFF_P_/QN   (198.8, 78.3)  160 ps slew
  _096474_ .. _096562_  AND2, AND3, AND4, AO32       (176, 52..58)  up to 196 ps slew
  _096514_ AND4x1                                    (176.5, 97.5)
  _096577_ OAI21x1, place7646 BUFx2                  (178.5, 96.7), (179.1, 118.8)
  u_band_store.gen_bank[2].u_bank.u_ram/wd_in[46]    -49.41 ps

The write word of bank 2, which the band store forms from its read register and lane 2's replay_rounded, was
fenced out of lane 2's region and found room only in the column buffer's east pin strip, between the region and
the buffer, 20 to 45 um below the bank. Its read registers moved west of bank 2 with it. This is the replay
write's flop to macro path, the worst path of the base, made worse. The flow's view adds scan enable paths from
the north edge to the far lanes (-111 ps at placement), which sign-off does not time in func. The longer wire
comes from the broadcasts (replay record, held beat, step, scan enable) that now reach four corners.

Second attempt
--------------

The second guide ran on the RTL with the record copies (runs/record-copies.rst), 8 threads. Each lane's group
also took the band store cells of its two banks: the read registers, the row address registers, the read flags
and every unnamed gate whose loads reach only those registers, the lane's registers or the two banks (the replay's
write word and the bank port muxes), about 11,400 cells and 1,400 um2 a lane. The region gained a second box over
the bank channel, from the lane box up to the top of the banks.

Global placement kept every lane in one group below its pair, but detailed placement failed:

::

  [INFO DPL-0034] Detailed placement failed on the following 853 instances:

The 853 cells lay in and beside the channels of lanes 0 and 3 and over banks 0, 4 and 7 (x 0 to 40 um and 250 to
270 um, y 110 to 140 um), mostly NOR2, AO21, INV and AND2 of the write word. The channel box drew the whole write
word and the port muxes of two banks into a 10 um channel that is 60% blocked for the hold buffers, and the lanes
at the core's edges had no room to spill. No global route was reached.

Third attempt
-------------

The third guide took only each lane's replay part, the slices, the pair sums, replay_rounded and replay_update with
the unnamed gates that feed only them (about 3,200 cells and 405 um2 a lane), into a box below its pair sized for
half density (for lane 0, 4.3 to 47.8 um by 72.0 to 90.8 um). The write word stayed with the band store in the
channel. Global placement diverged:

::

  [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length
  (Inf or NaN).

No placement was reached, so the guide was not judged.

Outcome
-------

No guide goes into the flow. The first lengthened the worst path by 41 ps and the wire by 16%, the second could
not be legalised, and the third diverged in global placement. Release 1.1 places the lanes unguided, with the record copies. At global route on that
placement the record paths have left the 20 worst endpoints, and the worst path is lane 3's replay_rounded into
bank 7's write data (-18.4 ps, runs/record-copies.rst), so the split of lane 3 still costs the replay write. The
lane placement stays open. The divergence of the third guide was not traced, and a guide by placement
weights or by moving the replay registers after global placement has not been tried.

Not run or not checked: the guides' congestion maps, CTS skew and insertion under a guide, and detailed routing
of any guide.
