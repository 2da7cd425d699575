===================================
Simpsonite-ICD Engine Specification
===================================

The Simpsonite-ICD engine updates one super-voxel of a model-based CT reconstruction by iterative coordinate
descent. A super-voxel is an 8x8 group of neighbouring voxels in one slice. Its sinogram band covers up to 256
views of 16 channels along the group's sinusoidal trace. The engine loads the band into eight single-port banks,
takes one system-matrix column for each voxel from the coefficient stream and updates the 64 voxels in raster
order. For each voxel, two multiply-accumulate lanes form the gradient and curvature sums, a quadratic
four-neighbour prior is added, and the update unit divides and clips. The lanes then replay the column and
subtract the step's projection from the errors in the band. At the end the band and the 64 updated voxels leave
the engine.

The accelerator holds 32 engines. The engine is hardened as one flat ASAP7 block named ``icd_engine`` at 1.0 GHz,
with ten SRAM macros. About 50,000 placed cells were planned, an estimate. The two-lane RTL frozen at commit
1d203e9 synthesizes to 59,881 cells (clean run G of release 2.0, 1_synth), and the specification's limit is
100,000. Ports, stream formats and registers are specified in the Simpsonite-ICD Engine Interface. Other figures in
this document are planned or estimated unless they name the run that measured them. Measured figures are kept in
the run records and the README.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Target
   * - Core clock
     - 1.0 GHz. Setup at SS, 0.63 V, 100 C with 5% OCV, hold at SS and FF.
   * - Super-voxel rate
     - At most 40,000 core cycles per super-voxel, sustained over back-to-back super-voxels. This is the bound
       for four lanes, which two lanes also meet. The bound for two lanes would be 80,000.
   * - Step path
     - At most 40 cycles from the acceptance of a voxel's last coefficient beat to the first write of its
       updated errors.
   * - Arithmetic
     - Bit-exact against the reference model.
   * - Static IR drop
     - At most 3% of the supply on each rail, measured from the block's M9 pins.
   * - Vt mix
     - SLVT at most 32% and RVT at least 30% of the standard cells, counted by instances and by area.

Data formats
------------

.. list-table::
   :header-rows: 1
   :widths: 32 12 56

   * - Quantity
     - Bits
     - Format
   * - Error e
     - 16
     - Signed, 8 fraction bits
   * - Weight w
     - 8
     - Unsigned
   * - Coefficient a
     - 10
     - Unsigned
   * - Base channel b
     - 4
     - Unsigned, channel of a\ :sub:`0` in a view record
   * - Voxel x
     - 16
     - Unsigned
   * - Prior weight beta
     - 16
     - Unsigned
   * - Sums G and H
     - 44
     - Exact, G signed and H unsigned, in the lanes and the reduction
   * - Saturated sums G40 and H40
     - 40
     - G40 signed, H40 from 0 to 2\ :sup:`39` − 1
   * - Step
     - 17
     - Signed, x\ :sub:`new` − x
   * - Projection p
     - 27
     - Signed, a · step
   * - Rounded projection r
     - 17
     - Signed, in error units

The band has N views and 16 channels (c = 0 to 15). N is 4 · (quads + 1), where quads is the VIEWS register
field, so N runs from 4 to 256 in steps of 4. Element (v, c) of the band holds e, w and eight reserved bits, which
the engine stores and returns unchanged. A view record holds a\ :sub:`0` to a\ :sub:`3` and the base channel b, and
a\ :sub:`i` belongs to channel b + i. A channel above 15 lies outside the band, so its coefficient is neither
accumulated nor replayed. The bit layouts of elements, records and voxel words are given with the streams in the
interface document.

Super-voxel sequence
--------------------

A START written to the CONTROL register is accepted only while the engine is idle. It latches N and beta, which
stay fixed until the super-voxel ends, and the engine then runs four phases.

1. Load. The band stream delivers exactly 4N beats and the voxel input exactly 25 beats. The two streams are
   independent and may interleave in any way.
2. Sweeps. Sweeps s = 0 to 64 follow each other. Sweep s replays voxel s − 1 (for s ≥ 1) and accumulates voxel s
   (for s ≤ 63), so the first sweep only accumulates and the last only replays. The coefficient stream delivers
   N/2 beats for each voxel, 32N beats in all.
3. Unload. After the last replay write, the band leaves in 4N beats and the 64 voxels in 16 beats, again on two
   independent streams.
4. Done. When both output streams have completed, the done event is sent to the register port and BUSY falls.

Voxel j (j = 0 to 63) lies at row y = j div 8 and column x = j mod 8 of the super-voxel. The voxel store holds
10 x 10 words of 16 bits, with index 10 · row + col. Rows 0 and 9 and columns 0 and 9 are the halo, which is loaded
and never updated. Voxel j is store word (y + 1, x + 1).

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 8 18

   * - Instance
     - Macro
     - Size (um)
     - Count
     - Use
   * - ``gen_bank[k].u_bank`` in band_store
     - fakeram_256x64
     - 16.72 x 42.0
     - 8
     - Band
   * - ``gen_buffer[k].u_buffer`` in column_store
     - fakeram7_64x256
     - 33.25 x 46.8
     - 2
     - Columns

Each macro sits behind its wrapper (band_bank, column_buffer). The kit's model of fakeram7_64x256 is an empty
stub, so the project supplies behavioural models of both macros for simulation. Neither macro has a write mask,
so every write carries a whole word.

Band banks
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Value for element (v, c)
   * - Bank
     - 4 · (v mod 2) + (c mod 4)
   * - Address
     - 64 · (c div 4) + (v div 4)
   * - Slot
     - (v div 2) mod 2, where slot 0 is bits 31:0 and slot 1 is bits 63:32 of the word

One word holds views v and v + 2 of one channel. Banks 0 to 3 hold the even views and banks 4 to 7 the odd views,
so each view's footprint of up to four channels lands in four different banks. The band arrives channel-major,
four consecutive views of one channel in each beat. Beat (c, t) therefore writes the word {element (4t + 2, c),
element (4t, c)} into bank c mod 4 and the word {element (4t + 3, c), element (4t + 1, c)} into bank
4 + (c mod 4), both at address 64 · (c div 4) + t. Loading needs no read-modify-write and makes 8N bank writes.
Unloading reads the same words in the same order.

Column buffers
~~~~~~~~~~~~~~

Voxel j's column goes to buffer j mod 2. Word w holds the voxel's coefficient beats 2w in bits 127:0 and 2w + 1
in bits 255:128, which are views 4w to 4w + 3, so a column takes N/4 words. The even beat is held in a register
and written together with the odd one. Buffer j mod 2 is written while voxel j accumulates and read while
voxel j replays in the next sweep.

Sweep schedule
--------------

Voxel j + 1 needs the errors that voxel j writes. The replay of voxel j and the accumulation of voxel j + 1 are
therefore run together in one sweep over the views, and every accumulation read follows the replay write of the
same word.

A sweep consists of frames f = 0 to N/2 of four cycles each, called phases 0 to 3. Pair q is views 2q and 2q + 1.
Frame f replays pair f if the sweep replays and f < N/2, and accumulates pair f − 1 if the sweep accumulates and
f ≥ 1. Banks 0 to 3 serve the even view of a pair and banks 4 to 7 the odd view.

Channel class m is the set of channels c with c mod 4 = m, and its banks are m and 4 + m. Lane k serves classes
2k and 2k + 1 and their four banks. Lane 0 takes banks 0 and 4 (class 0) and banks 1 and 5 (class 1), which are
bank pairs 0 and 1 in the west. Lane 1 takes banks 2 and 6 (class 2) and banks 3 and 7 (class 3), which are bank
pairs 2 and 3 in the east. The banks of each lane's first class (banks 0, 2, 4 and 6) make the frame's three
accesses in phases 0 to 2. The banks of the second class (banks 1, 3, 5 and 7) make the same accesses one cycle
later, because band_store delays their enable, write and address by one register.

.. list-table::
   :header-rows: 1
   :widths: 8 23 23 23 23

   * - Phase
     - Banks 0, 2, 4 and 6 at the closing edge
     - Their read registers take
     - Banks 1, 3, 5 and 7 at the closing edge
     - Their read registers take
   * - 0
     - Replay read of pair f
     -
     - Free
     -
   * - 1
     - Accumulation read of pair f − 1
     - The replay word of pair f
     - Replay read of pair f
     -
   * - 2
     - Replay write of pair f
     - The accumulation word of pair f − 1
     - Accumulation read of pair f − 1
     - The replay word of pair f
   * - 3
     - Free
     -
     - Replay write of pair f
     - The accumulation word of pair f − 1

A bank's write word is formed in its write cycle from its own read register and the rounded projection r. There is
no write-data register, so the write of pair f lands at the end of phase 2 (first class) or phase 3 (second class)
of frame f, and the replay read of pair f + 1 follows in phase 0 or 1 of the next frame. Pairs f and f + 1 often
share a word, and in every bank the write of pair q lands before the read of pair q + 1. The accumulation read of
pair f − 1 in frame f comes after that pair's write in frame f − 1. Neither read can see a stale word.

Each lane has one replay datapath for the even view and one for the odd view. Each takes the first class's
coefficient in the frame decision cycle and the second class's coefficient one cycle later (register
replay_second), so that r of each class is ready in the cycle in which that class's banks write. The rounded
projections of a lane's two classes share wires into band_store, each valid in its own write cycle.

Each lane has one accumulation chain, which takes four elements a frame in consecutive cycles: the first class's
even and odd views, then the second class's even and odd views. It starts in the cycle after the first class's
accumulation word is registered. Each read register keeps its accumulation word until it takes the word of the
bank's next replay read. The coefficients of all four elements are selected from the held beat in phase 0. The
last three elements are taken after the next selection, so their coefficients are held in the lane from the
capture of the first element (held_coefficient).

For a view with base channel b, class m takes channel b + ((m − b) mod 4) and coefficient
a\ :sub:`(m − b) mod 4`. The element takes part only when that channel is at most 15. Every replay frame writes
all eight banks, and a bank whose channel lies outside the band gets its word back unchanged. One voxel's replay
therefore makes exactly 4N bank writes, and voxel j's first replay write is bank write number 8N + 4N · j + 1
after the start.

The sweep sequencer keeps one copy of the replay record for each lane, and the coefficient port one copy of the
held beat for each lane. The two copies of either register are loaded from the same source at the same edge. A
lane selects its coefficients from its own copies, and the four bank channels on its side form their row
addresses from them. The column buffers alternate by voxel, so each lane's record copy loads from both buffers.

The frames wait only for coefficient beats, by these rules.

* Frame f ≥ 1 of an accumulating sweep starts only after beat f − 1 of the voxel has been accepted.
* A beat is consumed at the start of the frame that accumulates it. The port then accepts the next beat into its
  port register, which passes it to the holding register one cycle later. During accumulation the port therefore
  accepts one beat per four-cycle frame at most. With coef_valid held high, one beat is accepted in phase 0 of
  each frame and reaches the holding register in phase 1.
* Frame 0 of a replaying sweep starts as soon as the step of the replayed voxel has reached the lanes. It never
  waits for a coefficient beat, so a late first beat of the next voxel delays frame 1 only.
* The frames of the replay-only sweep never wait. Frame N/2 of an accumulating sweep has no replay. Frames with
  nothing to do (frame 0 of the first sweep and frame N/2 of the last) are skipped.

Update arithmetic
-----------------

Every quantity below is an exact integer, and the reference model computes the same values bit for bit.

Accumulation
~~~~~~~~~~~~

The sums run over every view v < N and every i = 0 to 3 whose channel c = b\ :sub:`v` + i is at most 15::

   G = sum of w(v, c) * a_i * e(v, c)
   H = sum of w(v, c) * a_i * a_i

G fits in 44 signed bits, since 1,024 elements of at most 255 · 1023 · 32768 each stay below 2\ :sup:`43`.
H stays below 2\ :sup:`39`. Each lane keeps 44-bit partial sums and the reduction adds them exactly, so the order
of summation and the lane count do not change the result.

Prior
~~~~~

The centre x and the neighbours n, s, w' and e' at (row − 1, col), (row + 1, col), (row, col − 1) and
(row, col + 1) are read from the voxel store after voxel j − 1's new value has been written::

   D  = n + s + w' + e' - 4 * x        (signed, 19 bits)
   Pg = beta * D
   Ph = beta * 4096

With no data and beta > 0, the update moves x to the mean of its four neighbours, with the distance truncated
toward zero. This holds because 4096 is 4 · 2\ :sup:`10` and the divide scales the quotient by 2\ :sup:`10`.

Totals and saturation
~~~~~~~~~~~~~~~~~~~~~

::

   Gt  = G + Pg
   Ht  = H + Ph
   G40 = clamp(Gt, -2^39, 2^39 - 1)
   H40 = clamp(Ht, 0, 2^39 - 1)

This is the only saturation of the sums. If G40 differs from Gt or H40 from Ht, the saturation event is sent to
the register port, where it sets the sticky bit STATUS.SAT. Ht is never negative, and at the largest inputs it
stays below 2\ :sup:`39`.

Division
~~~~~~~~

A curvature of zero gives a quotient of zero. Otherwise the curvature is normalized to a 16-bit divisor and the
magnitude of the gradient is divided with truncation toward zero::

   L = bit length of H40                (1 to 39)
   s = max(0, L - 16)
   d = H40 >> s                         (1 to 65535)
   m = |G40|
   n = (m << 10) >> s
   q = min(floor(n / d), 65535)
   delta = -q if G40 < 0, else q

The update unit divides magnitudes and corrects the sign at the end, as the reference documents describe for
signed division (Design of a 32-bit Divider Based on FPGA, chapter 2, sections 2.2.1 and 2.2.2, and the account of
two's complement division in Zeng Xin, Xiong Bo, Yu Dehai and Xing Yongqiang, a synthesizable divider for any
integer divisor in VHDL). Dividing magnitudes and negating the quotient gives truncation toward zero (Division and
Remainder in Digital Circuits, section 2). The divider is a restoring shift-and-subtract recurrence (Division and
Remainder in Digital Circuits, section 1, and Why Hardware Needs a Divider, sections 2 to 4). It retires two
quotient bits a cycle over eight cycles. An overflow test ahead of it saturates q to 65535 when (n >> 16) ≥ d, so
the recurrence only ever produces 16 bits.

Clip and step
~~~~~~~~~~~~~

::

   x_new = clamp(x + delta, 0, 65535)
   step  = x_new - x

x\ :sub:`new` is written into the voxel store, and the step goes to the lanes.

Replay
~~~~~~

For every element (v, c) of the voxel's column with c ≤ 15::

   p     = a_i * step
   r     = (p + 511) >>> 10
   e_new = clamp(e - r, -32768, 32767)

The arithmetic shift gives r = floor((p + 511) / 1024), so e − r is the exact new error e − p/1024 rounded half
up. The rounding applies to the new error, not to the product. At e = 0 and p/1024 = +0.5 the new error is 0,
whereas rounding the product half up would give −1. The weight and the reserved bits are written back unchanged.

Step path
---------

The step path runs from the acceptance of voxel j's last coefficient beat to voxel j's first replay write. With no
stall it takes 36 cycles against the bound of 40. The sign-off bench measured 36 cycles (FIGURE update_latency) in
every run on the two-lane RTL.

.. list-table::
   :header-rows: 1
   :widths: 60 14 26

   * - Stage
     - Cycles
     - Unit
   * - Last beat to the start of its frame
     - 3
     - sweep_sequencer
   * - Bank address
     - 1
     - sweep_sequencer
   * - Bank read and read register
     - 2
     - band_store
   * - Capture in the lane, four elements
     - 4
     - mac_lane
   * - w · a, partial products, their sum, accumulation
     - 4
     - mac_lane
   * - Lane sums at the centre, two-way sum with the prior, saturation
     - 3
     - lane_reduction
   * - Normalization
     - 2
     - update_unit
   * - Overflow test
     - 1
     - update_unit
   * - Divide
     - 8
     - update_unit
   * - Sign correction and saturation
     - 1
     - update_unit
   * - Clip and step
     - 1
     - update_unit
   * - Broadcast to the lanes
     - 2
     - sweep_sequencer
   * - Frame 0 start
     - 1
     - sweep_sequencer
   * - Partial products of a · step
     - 1
     - mac_lane
   * - Their sum and the rounding
     - 1
     - mac_lane
   * - Write
     - 1
     - band_store
   * - Total
     - 36
     -

The first replay read is issued in the multiply cycle, which is phase 0 of frame 0. The path crosses the block
twice, from the lanes to the central units and back. The four spare cycles are left for a register on each
crossing if placement needs one. A late coefficient beat cannot lengthen the path, because frame 0 does not wait
for beats and the last beat's own frame starts no later than three cycles after the beat is accepted.

Throughput
----------

With no stalls a super-voxel takes the sum of these parts.

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - Part
     - Cycles
     - At N = 256
   * - Load, one band beat a cycle
     - 4N
     - 1,024
   * - 65 sweeps of N/2 + 1 frames
     - 65 · (2N + 4)
     - 33,540
   * - 64 gaps between sweeps
     - 64 · 26
     - 1,664
   * - Unload, one band beat a cycle
     - 4N
     - 1,024
   * - Total, plus a few cycles of start and done
     -
     - about 37,300

A gap runs from the end of a sweep's last frame to the start of frame 0 of the next sweep. It is the 36-cycle step
path less the seven cycles from the last beat to the end of its frame and the three cycles of frame 0 up to its
first write. The estimate is 7% under the bound of 40,000, which leaves room for stalls on the coefficient stream.
The voxel streams move during load and unload and add no time.

The reference model's count for each test case is an estimate. It counts 2 + 3 + 4 + 1 cycles for the start, the
end of load, the start of unload and the done, and it takes the gap between sweeps as 24 cycles (35 − 3 − 2 · 4),
where the table derives 26 from the 36-cycle step path. Without stalls at N = 256 it counts 37,134 cycles, 126
fewer than the 37,260 cycles from start to done that the sign-off bench measured, and the gaps alone account for
128 of them (64 · 2). The figures that count are the measured ones: on the two-lane RTL the sign-off bench measured
37,286 cycles per super-voxel on the sustained workload (FIGURE sv_cycles) and 37,260 cycles from start to done of
each super-voxel.

The lane count is a fixed constant (LANES in icd_pkg). Two to eight lanes are accepted after trial synthesis, and
the count is set nearest the planned size of about 50,000 cells. Releases 1.0 and 1.1 were built with four lanes
and came to 82,977 synthesized cells, about 58% of them in the lanes. The trial synthesis of the two-lane RTL (the
flow's yosys step, 1_synth, 2026-12-24) gave 59,867 cells, and the frozen RTL gives 59,881. Halving the lanes
lengthens the frame from three cycles to four rather than six, because the banks, with two reads and one write a
frame, bound the four-lane frame. Two lanes therefore still meet the bound of 40,000 cycles. For the same reason
eight lanes would add area and no rate, and they are not built.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Module
     - Function
   * - icd_engine
     - Top, port wiring only
   * - axi_regs
     - AXI4-Lite slave and register file on axi_clk
   * - engine_control
     - Super-voxel sequence, configuration latched at each start, done and status events
   * - band_in_port, band_out_port
     - Band beats, beat counts, bank addresses for load and unload
   * - band_store, band_bank
     - Eight bank wrappers, read registers, slot selection and write words, and the one-cycle delay of the
       second class's bank accesses
   * - coef_port, column_store, column_buffer
     - Coefficient holding register (a copy for each lane), even-beat register, column buffer writes and replay
       reads
   * - sweep_sequencer
     - Four-cycle frame timing, pair counters, bank addresses for both phases, replay record (a copy for each
       lane), step broadcast
   * - mac_lane
     - Two copies, each serving two channel classes. Accumulation (w · a · e and w · a · a into 44-bit sums,
       four elements a frame in consecutive cycles through one multiplier chain) and replay (r for both views,
       first class then second)
   * - lane_reduction
     - Sum of the two lanes' partial sums with the prior, single saturation to 40 bits (one register at the
       centre, one sum stage, one saturation stage)
   * - voxel_store, prior_unit
     - 10 x 10 voxel registers, the centre and four neighbours of the current voxel, and the prior terms
   * - update_unit
     - Normalization, overflow test, divide, sign correction, clip and step
   * - vox_in_port, vox_out_port
     - Voxel beats into and out of the store
   * - clock_gate
     - Wrapper of ICGx1_ASAP7_75t_R

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Clock
     - Period
     - Use
   * - core_clk
     - 1.0 ns
     - Everything except the register port
   * - axi_clk
     - 2.0 ns
     - axi_regs

The top divides axi_clk from the source of core_clk, and both clocks arrive at the block in phase. Every axi_clk
edge coincides with a core_clk edge, so the two clocks are synchronous, every path between them is timed in one
core cycle and no synchronizer is used.

An axi_clk cycle spans two core cycles, so a one-cycle pulse would be lost in one direction and seen twice in the
other. Every event therefore crosses as a toggle of a flag. The receiver keeps a copy of the sender's flag and
sees one event whenever the two differ, then updates the copy.

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - Flag
     - Direction
     - Event
   * - start
     - axi to core
     - A START write
   * - done
     - core to axi
     - End of a super-voxel, sets STATUS.DONE and counts in SV_COUNT
   * - saturated
     - core to axi
     - A voxel whose sums saturated, sets STATUS.SAT
   * - start_ignored
     - core to axi
     - A START seen while busy, sets STATUS.START_IGNORED

engine_control consumes every start toggle in the core cycle after it appears. A start seen while the engine is
busy is ignored and toggles start_ignored. The configuration in VIEWS and PRIOR is sampled only when a start is
accepted. BUSY and the configuration registers cross as levels.

Resets
------

Each clock domain has its own synchronous reset, active low (core_rst_n on core_clk, axi_rst_n on axi_clk). The
pin is registered where it enters, so the reset acts one cycle of its own clock after the pin is first sampled low.
While a registered reset is active, every ready and valid that its domain drives at the ports is low. Port-level
behaviour around a reset is given in the interface document.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset alone
     - Cleared
     - Kept
   * - core_rst_n
     - The super-voxel in progress, which ends without a done event. Band and voxel contents. All five streams,
       which stay idle until the next start. BUSY reads 0.
     - VIEWS, PRIOR, IRQ_ENABLE, SV_COUNT and the STATUS sticky bits
   * - axi_rst_n
     - Every register to its reset value, the sticky bits, irq, and any AXI transfer in progress, which gets no
       response
     - The engine and a super-voxel in progress. A done event during the reset is lost, and one after it is
       reported.

Each registered reset is also sent to the other domain, so that a reset of one side alone raises no false event.
While the sender's reset is active, the receiver holds its copy of the sender's flags at their reset value of 0.
While the receiver's own reset is active, its copy follows the sender's flag. In both cases no event is reported.
Without this rule a core reset after one start would leave the start flag at 1 and the cleared copy at 0, and the
engine would start by itself with the old N.

The minimum length of each reset is set by this hand-over. Within its own domain one active cycle of the registered
reset clears every register that has a reset. The sender's flags are 0 after the first edge that sees its registered
reset, and the receiver must then sample that reset at least once more.

* core_rst_n sampled low at edges k to k + L − 1 makes the registered reset visible at edges k + 1 to k + L, and
  the core's flags are 0 after edge k + 1. An axi_clk edge falls on every second core edge, so the edges k + 2 to
  k + L are sure to include an axi_clk edge only when L ≥ 3.
* axi_rst_n sampled low for L axi_clk cycles clears the start flag at the second axi_clk edge of the reset. The
  registered reset is still active at the next core edge only when L ≥ 2.

The minimum lengths are therefore core_rst_n low for 4 core_clk cycles and axi_rst_n low for 2 axi_clk cycles.
Both are 4 ns, and the core reset keeps one cycle of margin over its bound.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Mode
     - Clocks
     - Case analysis
   * - func
     - core_clk 1.0 ns, axi_clk 2.0 ns
     - scan_en = 0
   * - shift
     - core_clk and axi_clk 10 ns, in phase
     - scan_en = 1

Scan flip-flops replace the plain ones before placement, and eight chains from scan_in[i] to scan_out[i] are
stitched by location after global placement. SDFHx1_ASAP7_75t_R has only an inverted output, so the chains invert.
A chain that passes from one clock domain to the other takes a DLLx1_ASAP7_75t_R lockup latch at the change.
Clock gates take scan_en on their test enable. The scan ports stand in the RTL with scan_out tied low until the
chains are stitched. In shift the top must bypass its divider, so that axi_clk runs at the shift rate in phase
with core_clk.

Floorplan
---------

Outline
~~~~~~~

The core is a rectangle of about 2:1 at 53% starting utilization, and never narrower than the north edge needs.
The outline step of the floorplan script derives it from a synthesis (``make outline`` prints the derivation), and
the outline is fixed from the frozen synthesis at RTL freeze. Run on the trial synthesis of the two-lane RTL, the
step counts 7,457 um\ :sup:`2` of cells with their scan flip-flops and 8,730 um\ :sup:`2` of macros (eight banks of
702 um\ :sup:`2` and two column buffers of 1,556 um\ :sup:`2`). At 53% and 2:1 these give a core of 246.24 by
123.12 um.

The north edge needs 254.02 um for four bank pairs of 43.44 um (two banks of 16.72 um and a 10 um channel) and a
middle column of 80.26 um. The middle column holds the two column buffers of 33.25 um, each with a pin strip of
6.88 um on its outer edge. A strip is the area of the buffer's pin registers and hold buffers at 60% density over
the buffer's 46.8 um height. The aspect ratio therefore gives way. The core widens to 254.88 um, a multiple of the
2.16 um outline grid, and its height is rounded up to 120.96 um so that cells and macros take no more than 53%
(52.5%), an aspect of 2.11:1. The die is 263.52 by 129.6 um (34,152 um\ :sup:`2`) with the core 4.32 um inside its
edge, against 276.48 by 142.56 um (39,415 um\ :sup:`2`) in release 1.1. Cells then fill about a third of the free
area, which leaves room for the clock tree, hold buffers and timing repair.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Region
     - Position
     - Size (um)
   * - Bank pairs 0 and 1
     - North edge, west
     - 2 x 43.44 by 42.0
   * - North pins, axi_regs
     - North edge, between the bank groups
     - 81.12 wide
   * - Bank pairs 2 and 3
     - North edge, east
     - 2 x 43.44 by 42.0
   * - Lane 0
     - South of bank pairs 0 and 1, west of column buffer 0
     - about 87 wide
   * - Lane 1
     - South of bank pairs 2 and 3, east of column buffer 1
     - about 87 wide
   * - Column buffers
     - Middle of the core below the north pins, side by side, backs together
     - 2 x (33.25 + 6.88) by 46.8 with their pin strips
   * - update_unit, lane_reduction, voxel_store, prior_unit
     - South of the column buffers, equidistant from the two lanes
     -
   * - Port registers
     - Strip along the south edge in pin order
     - about 5 tall

Bank pairs
~~~~~~~~~~

Pair k holds bank k, mirrored with its pins to the east, and bank 4 + k with its pins to the west. Both are flush
with the north edge and face each other across a channel of 10 um. Every pin of fakeram_256x64 lies on the
macro's left edge on M4, 139 signal pins at a pitch of 0.288 um. The channel holds what each bank needs at its
pins.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Content, for one bank
     - Cells
     - Area (um²)
   * - Address, enable and read registers (8 + 2 + 64)
     - 74
     - 27
   * - Write word (two 17-bit subtractions with saturation and the word multiplexer)
     - about 150
     - 15
   * - Hold buffers, five on each of 74 macro inputs
     - 370
     - 27
   * - Total for one bank, about
     -
     - 70

The register area assumes scan flip-flops of 0.36 um\ :sup:`2` and the buffers 0.073 um\ :sup:`2` each. The
fakeram inputs need about 50 ps of hold at every corner, which is about five buffers at the fast corner. A pair
needs about 140 um\ :sup:`2`. A halo of 2 um on each macro leaves 6 um of rows over the 42 um height, which is
252 um\ :sup:`2` and a starting density of 56% in the channel. A narrower channel would leave too little room for
the hold repair. The four pairs take 4 · (2 · 16.72 + 10) = 173.76 um of the north edge.

Column buffers
~~~~~~~~~~~~~~

Both lanes read both column buffers, so the buffers sit in the middle of the core between the lanes.
fakeram7_64x256 has 521 signal pins on one edge on every M4 track (0.048 um). Each buffer needs about 1,300 hold
buffers and 256 read registers at that edge, about 190 um\ :sup:`2`, which is its pin strip of 6.88 um at 60%
density in front of the 46.8 um edge. Two such edges facing one channel would need twice that in one strip, with
1,042 pins competing for its M4 tracks. Buffer 0 therefore faces west toward lane 0 and buffer 1 faces east toward
lane 1, and their pinless backs stand together. With their strips they take 80.26 um of the 81.12 um between the
bank groups.

The read word of the far buffer crosses the middle of the core to a lane's record copy, a single-cycle path from a
macro output. Where that path shows among the worst, each buffer's read word is registered beside its own pin edge
and the buffer is read one cycle earlier. A buffer is read once every two frames, so the earlier read costs no
frame time and stays off the step path.

Central units and port strip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The step path runs from both lanes to the reduction and update unit and back, so those units, the voxel store and
the prior unit sit south of the column buffers at an equal distance from the two lanes. The port registers lie in
a strip of their own along the south edge, under the pins and in their order. They need about 450 um\ :sup:`2`
(about 1,100 flip-flops and the input buffers, an estimate), a strip about 5 um tall at 50% over the 200 um span
of the pins. Band traffic between the ports and the banks is pipelined and is not on the step path.

Pins
~~~~

The five buses sit on the south edge in the band buffer's pin order, from west to east vox_out, band_out,
band_in, coef and vox_in. Each bus has its least significant bit to the west, and its valid and ready at its east
end. These are 522 pins (66 + 130 + 130 + 130 + 66).

The pins stand on the vertical layers M5 (track pitch 0.048 um) and M7 (0.064 um). At a spacing of two tracks, 522
pins would fill 50 um on M5 alone or 67 um on M7 alone, so the 254.88 um core edge offers four to five times the
room needed. The pins are spread at 0.384 um, twice the smallest pitch common to both layers' tracks (0.192 um),
and alternate between M5 and M7. The row then spans 522 · 0.384 = 200 um, centred on the core with about 27 um
spare at each end, and each layer has a pin every 0.768 um, 16 M5 or 12 M7 tracks apart. The spread lets the
port registers stand in one thin strip under their pins and keeps the band buffer's channel straight.

The register port, irq, the clocks, the resets and the scan ports take 128 pins on the north edge between the bank
groups, 49 um at the same pitch, with axi_regs below them. Signals route on M1 to M7, and M8 and M9 carry only
power. Macro and pin placement are scripts that find every macro and port by query.

The first floorplan and global route check this arrangement. The congestion map at the bank channels and at the
column buffers' pin edges and the macro clearance in the floorplan check decide whether the outline holds.

Power grid
----------

The grid is fed at the block's M9 pins, which are the M9 straps. The banks draw 3 mW each and the column buffers
4 mW each for IR analysis. The logic is estimated at 40 mW, which gives about 72 mW in all and an average of about
3.3 uA/um\ :sup:`2` at the typical supply of 0.7 V.

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 26 30

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a VDD/VSS pair (um)
     - Role
   * - M1, M2
     - Along rows
     - 0.018
     - 0.54
     - Cell rails
   * - M5
     - Vertical
     - 0.12
     - 5.4, and 2.7 over macros
     - Joins the rails, crosses the macros' M4 supply pins
   * - M6
     - Horizontal
     - 0.288
     - 5.4
     - Mesh
   * - M7
     - Vertical
     - 0.544
     - 10.8
     - Mesh
   * - M8
     - Horizontal
     - 1.6
     - 10.8
     - Mesh
   * - M9
     - Vertical
     - 1.6
     - 10.8
     - Mesh and block pins

The macros' supply pins are M4 stripes across the whole macro, so the M5 straps above them reach every macro.
The core's straps stop 1 um from a macro, inside the rows' 2 um halo, so that they cross the last rail of the
rows beside it. Straps that stopped at the rows' edge met that rail only at its edge and dropped its vias, which
left a 75 um rail under the column buffers with no strap.
Over the banks the M5 pitch is halved because a bank draws about 6 uA/um\ :sup:`2`, twice the average, which keeps
the current of each M5 strap equal to that over logic. The straps take about 4% of the M5 tracks and 6 to 7% of
the M6 and M7 tracks. The vias between the M6 and M7 straps and between the M8 and M9 straps are given a cut pitch
wider than the tool's default, because the default arrays break the via spacing rules.

The drop estimate treats each layer as lines fed at the straps of the layer above, with the worst point midway,
and uses the platform's layer resistances.

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Segment
     - Drop (mV)
   * - M2 rail between M5 straps
     - 1.2
   * - M5 between M6 straps
     - 2.0
   * - M6 between M7 straps
     - 2.7
   * - M7 between M8 straps
     - 3.1
   * - M8 between M9 straps
     - 0.9
   * - Via stacks
     - about 2
   * - Total, an estimate
     - about 12, or 1.7%

The limit of 3% is 21 mV, so the estimate leaves about 9 mV of margin for the uneven power of the lanes. The
estimate was made for the first grid, at twice the pitches above, which dropped 4.3% on VDD and 5.1% on VSS in
sign-off's analysis at the workload's power (run pass1), so the pitches were halved. The figure that counts is
sign-off's IR analysis.

Clock structure
---------------

core_clk enters at the middle of the north edge and drives one tree built by clock tree synthesis. With wide
buffers and the clock wired on M5, a tree of this size is expected to reach about 300 ps of insertion at the slow
corner (an estimate).

The ten SRAM clock pins are disconnected before clock tree synthesis and attached afterwards to the leaf nets that
clock their own registers, the bank channel registers and the column buffers' registers. Built as a separate macro
tree, their arrival would differ from those registers by up to about 150 ps, and every macro input would need that
much more hold delay on top of its own 50 ps.

axi_clk drives only axi_regs, about 100 registers, so its tree is about 200 ps shorter than core_clk's. The core
tree is built from BUFx12_ASAP7_75t_L. After clock tree synthesis a delay of BUFx2_ASAP7_75t_L buffers is inserted
at the axi_clk root until the mean insertion of the two clocks agrees within 30 ps at SS. The gap at FF is reported
and not bounded, and sign-off times every crossing path at both corners. About 30 paths cross between the clocks
(the start flag, VIEWS, PRIOR and the axi reset into the core, and the event flags, BUSY and the core reset into
axi_regs). A residual skew of 30 ps costs those paths as much setup as the clock uncertainty does, and adds at most
30 ps of hold delay to the paths in one direction.

Threshold voltage mix
---------------------

Synthesis maps to LVT and RVT cells, and SLVT only where timing needs it. The divide, the reduction and the rest of
the step path are expected to stay LVT. After timing closes, a leakage recovery ECO swaps cells toward RVT by slack
until the mix meets its target, and the block is signed off again at both corners. Taps, fill and decap cells are
not counted. A project script reports the mix and the typical-corner leakage by Vt class from the final database.

Reference model
---------------

``model/icd_model.py`` implements the arithmetic of this document, the bank map and the stream order in Python
integers, and ``model/make_cases.py`` writes the test cases under ``tests/cases/`` with the expected outputs and
the model's estimate of the cycle count without stalls (section Throughput). The testbench compares every output
beat with these files.
