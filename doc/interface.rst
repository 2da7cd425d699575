===============================
Simpsonite-ICD Engine Interface
===============================

The engine exchanges data on five valid/ready streams clocked by core_clk. The band arrives on band_in and leaves
on band_out, the system-matrix columns arrive on coef, and the voxels arrive on vox_in and leave on vox_out. An
AXI4-Lite register port and a level interrupt run on axi_clk, which is half the rate of core_clk and in phase with
it. The arithmetic, the sequence of a super-voxel and the reset lengths are given in the Simpsonite-ICD Engine
Specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 14 34

   * - Port
     - Dir
     - Bits
     - Clock
     - Budget
     - Use
   * - vox_out_data, vox_out_valid, vox_out_ready
     - out, out, in
     - 64, 1, 1
     - core_clk
     - 450 ps
     - Updated voxels
   * - band_out_data, band_out_valid, band_out_ready
     - out, out, in
     - 128, 1, 1
     - core_clk
     - 400 ps
     - Band out
   * - band_in_data, band_in_valid, band_in_ready
     - in, in, out
     - 128, 1, 1
     - core_clk
     - 400 ps
     - Band in
   * - coef_data, coef_valid, coef_ready
     - in, in, out
     - 128, 1, 1
     - core_clk
     - 500 ps
     - Coefficient columns
   * - vox_in_data, vox_in_valid, vox_in_ready
     - in, in, out
     - 64, 1, 1
     - core_clk
     - 450 ps
     - Voxels and halo
   * - s_axi_awaddr, s_axi_awvalid, s_axi_awready
     - in, in, out
     - 12, 1, 1
     - axi_clk
     - 1.0 ns
     - Write address
   * - s_axi_wdata, s_axi_wstrb, s_axi_wvalid, s_axi_wready
     - in, in, in, out
     - 32, 4, 1, 1
     - axi_clk
     - 1.0 ns
     - Write data
   * - s_axi_bresp, s_axi_bvalid, s_axi_bready
     - out, out, in
     - 2, 1, 1
     - axi_clk
     - 1.0 ns
     - Write response
   * - s_axi_araddr, s_axi_arvalid, s_axi_arready
     - in, in, out
     - 12, 1, 1
     - axi_clk
     - 1.0 ns
     - Read address
   * - s_axi_rdata, s_axi_rresp, s_axi_rvalid, s_axi_rready
     - out, out, out, in
     - 32, 2, 1, 1
     - axi_clk
     - 1.0 ns
     - Read data
   * - irq
     - out
     - 1
     - axi_clk
     - 1.0 ns
     - Interrupt, active high level
   * - core_clk
     - in
     - 1
     -
     -
     - 1.0 GHz
   * - axi_clk
     - in
     - 1
     -
     -
     - 500 MHz, in phase with core_clk
   * - core_rst_n
     - in
     - 1
     - core_clk
     - 500 ps
     - Core reset, synchronous, active low
   * - axi_rst_n
     - in
     - 1
     - axi_clk
     - 500 ps
     - Register port reset, synchronous, active low
   * - scan_en, scan_in, scan_out
     - in, in, out
     - 1, 8, 8
     - both
     - 500 ps
     - Scan, scan_en held at 0 in function

The budget is the input or output delay taken outside the block, relative to the port's clock. In scan shift
every port has 3.0 ns at 100 MHz. Inputs are driven by a BUFx2_ASAP7_75t_R and outputs see 5 fF. The five streams
lie on the south edge in the order of the table, from west to east, and everything else on the north edge.

Streams
-------

Transfers
~~~~~~~~~

A beat is transferred at a rising edge of core_clk at which valid and ready are both high. A sender raises valid
without waiting for ready and then holds valid and data unchanged until the transfer. A receiver may raise and
lower ready at any time. The engine follows these rules on its two outputs and expects them on its three inputs.
None of the engine's ready and valid outputs depends combinationally on a signal of the other side, so no loop can
form through a neighbouring block.

Band
~~~~

band_in and band_out have the same format and order. A super-voxel with N views has 4N beats. Beat b holds
channel c = b div (N/4) and view quad t = b mod (N/4), so the band arrives channel by channel. Element k
(k = 0 to 3) of the beat is element (4t + k, c), in bits 32k + 31 to 32k.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Element bits
     - Field
     - Format
   * - 15:0
     - e
     - Error, signed, 8 fraction bits
   * - 23:16
     - w
     - Weight, unsigned
   * - 31:24
     - reserved
     - Returned unchanged on band_out

Coefficients
~~~~~~~~~~~~

A super-voxel takes 32N beats, N/2 for each voxel, voxel 0 first. Voxel j's beat q carries the record of view 2q
in bits 63:0 and of view 2q + 1 in bits 127:64.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Record bits
     - Field
     - Format
   * - 10i + 9 to 10i
     - a\ :sub:`i`, i = 0 to 3
     - Coefficient of channel b + i, unsigned
   * - 43:40
     - b
     - Base channel
   * - 63:44
     -
     - Ignored

A coefficient whose channel b + i exceeds 15 is ignored.

Voxels
~~~~~~

vox_in delivers the 10 x 10 voxel store in 25 beats, including the halo. Beat b holds store indices 4b to
4b + 3, where index 10 · row + col is in bits 16k + 15 to 16k for k = index − 4b. vox_out returns the 64 updated
voxels in 16 beats. Beat b holds voxels 4b to 4b + 3, voxel 4b + k in bits 16k + 15 to 16k. Voxel j lies at row
j div 8 and column j mod 8 of the super-voxel. Every voxel is a 16-bit unsigned value.

Ready and valid
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Signal
     - High when
   * - band_in_ready
     - The engine is loading and fewer than 4N band beats have been accepted
   * - vox_in_ready
     - The engine is loading and fewer than 25 voxel beats have been accepted
   * - coef_ready
     - The engine is sweeping, its port register and its coefficient holding register are empty, and fewer
       than 32N beats have been accepted. The engine is sweeping from the end of load to the last replay write,
       gaps between sweeps included.
   * - band_out_valid
     - The engine is unloading and the next of the 4N band beats is ready
   * - vox_out_valid
     - The engine is unloading and the next of the 16 voxel beats is ready

The engine's latencies at the streams are these, with core edges counted from the edge of the event named as
edge 0.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - From
     - To
   * - The axi_clk edge that accepts a START
     - band_in_ready and vox_in_ready rise after core edge 2, so the first beat of each can be taken at edge 3
   * - The last input beat of load, the later of band_in's and vox_in's last beats
     - coef_ready rises after core edge 2, so the first coefficient beat can be taken at edge 3
   * - The last replay write
     - vox_out_valid rises after core edge 3 and band_out_valid after edge 5, so their first beats can be taken
       at edges 4 and 6. With both readies held high the last output beat is band_out's, at edge 4N + 5, since
       4N ≥ 16, so unload lasts max(4N, 16) + 2 = 4N + 2 cycles from the first vox_out beat.

Load ends when both input streams have delivered all their beats, so coef_ready stays low until the band and the
voxels are complete. A beat accepted at the port moves into the holding register in the next cycle, and the
holding register is emptied at the start of the frame that accumulates its beat, which is once every four cycles
at most. With coef_valid held high one beat is accepted in the first cycle of each frame. Every ready and valid of
the five streams is low while the engine is idle and while the core reset is active.

Register port
-------------

Transfers
~~~~~~~~~

The register port is an AXI4-Lite slave with a 12-bit byte address, 32-bit data and no protection signals. It
decodes address bits 11:2 and ignores bits 1:0. Byte lanes are written only where s_axi_wstrb is set. Every
response is OKAY, so s_axi_bresp and s_axi_rresp are always 0.

* Write. The slave waits for a cycle in which s_axi_awready and s_axi_wready are low, s_axi_awvalid and
  s_axi_wvalid are both high, and no write response is left unaccepted at the cycle's end (s_axi_bvalid low, or
  s_axi_bready high). In the next cycle it raises s_axi_awready and s_axi_wready together for one cycle, and the
  write takes effect at the edge that ends that cycle. s_axi_bvalid rises in the cycle after that edge and stays
  high until s_axi_bready.
* Read. s_axi_arready is high whenever no read response is pending. The value is captured at the edge that
  accepts the address, and s_axi_rvalid rises in the next cycle with s_axi_rdata and stays high until
  s_axi_rready.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 16 46

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x1CD0_0001
     - Bits 31:0, the engine's identification
   * - 0x004
     - CONTROL
     - WO
     - 0
     - Bit 0 START. Writing 1 starts a super-voxel. Reads 0.
   * - 0x008
     - STATUS
     - RO, W1C
     - 0
     - Bits 3:0, listed below
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - 0
     - Bit 0, enables the DONE interrupt
   * - 0x010
     - VIEWS
     - RW
     - 0x3F
     - Bits 5:0 quads, N = 4 · (quads + 1), so the reset value gives N = 256
   * - 0x014
     - PRIOR
     - RW
     - 0
     - Bits 15:0 beta, the prior weight
   * - 0x018
     - SV_COUNT
     - RO
     - 0
     - Bits 15:0, super-voxels completed since the last axi reset, wrapping at 65535

Other addresses read 0, and writes to them are ignored. Unused bits read 0. Writes to read-only registers and
fields are ignored.

.. list-table::
   :header-rows: 1
   :widths: 8 22 12 58

   * - Bit
     - STATUS field
     - Access
     - Meaning
   * - 0
     - BUSY
     - RO
     - The engine is running a super-voxel. It follows the engine and is not cleared by an axi reset.
   * - 1
     - DONE
     - W1C
     - Set by each completed super-voxel, at the first axi_clk edge that comes two or more core edges after its
       last output beat (the later of band_out's and vox_out's last beats)
   * - 2
     - SAT
     - W1C
     - Set when the sums of a voxel saturated to 40 bits, 18 to 20 core cycles after the acceptance of that
       voxel's last coefficient beat. A super-voxel's SAT is set before its DONE.
   * - 3
     - START_IGNORED
     - W1C
     - Set when a START arrived while the engine was busy, at the next axi_clk edge after the edge that accepted
       the START

irq is a register on axi_clk that equals DONE and IRQ_ENABLE bit 0. It changes at the same edge as those bits, and
it falls when DONE is cleared or the enable is written 0. SV_COUNT counts at the edge that sets DONE.

A read accepted in a later axi_clk cycle than an accepted START write returns BUSY = 1 until that super-voxel ends,
unless the core reset intervenes. When a super-voxel ends, BUSY can read 0 for up to one axi_clk cycle before DONE
reads 1, so completion is detected by DONE or irq and not by BUSY alone.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - A read and a write of one register accepted in the same axi_clk cycle
     - The read returns the value before the write.
   * - A W1C of a STATUS bit in the cycle in which the engine sets that bit
     - The bit stays set, and irq follows it.
   * - VIEWS or PRIOR written while the engine is busy
     - The register takes and reads back the new value at once. The running super-voxel keeps the values latched
       at its start, and the next accepted START uses the new ones.
   * - START written while the engine is busy
     - The START is ignored and START_IGNORED is set. The running super-voxel goes on and ends with one DONE.
   * - START accepted as a super-voxel ends
     - A START accepted at or before the edge of the last output beat (the later of band_out's and vox_out's
       last beats) is ignored and sets START_IGNORED. One accepted at any later edge is honoured, and the ending
       super-voxel's DONE can then be set one axi_clk cycle after it. With the last output beat at core edge B
       and an axi_clk edge at B + 1, a START accepted at B + 1 starts load, and the ending super-voxel's DONE is
       set at B + 3.
   * - VIEWS or PRIOR written before a START
     - The START uses the values of every write accepted before it.
   * - A write to CONTROL with bit 0 clear or with s_axi_wstrb bit 0 clear
     - No effect.
   * - Gaps in band_in_valid or vox_in_valid
     - Load waits. The results do not change.
   * - Gaps in coef_valid
     - Each frame that needs a missing beat waits, together with the replay in that frame. The first replay frame
       of a voxel never waits, so the 40-cycle step path holds after any gap. The results do not change.
   * - band_out_ready or vox_out_ready low
     - That stream waits and the other goes on. DONE follows the last beat of both.
   * - Input beats offered beyond a super-voxel's count, or before its phase
     - ready stays low, and the beats wait for the next super-voxel's phase that takes them.
   * - core_rst_n alone while the register port runs
     - The register port completes every transfer normally. BUSY reads 0 and the abandoned super-voxel gives no
       DONE. A START accepted at an edge that samples core_rst_n low is lost without START_IGNORED. A START
       accepted at or after the first edge that samples core_rst_n high is honoured.
   * - axi_rst_n alone while a super-voxel runs
     - The engine and its streams go on. A super-voxel that ends while the axi reset is active sets no DONE and is
       not counted. One that ends later is reported normally.
   * - Either reset alone, after any number of starts and done events
     - No start, DONE, SAT or START_IGNORED event arises from the reset.
   * - A beat or an AXI transfer accepted in the cycle in which its reset pin is first sampled low
     - The handshake may complete at the pins, but the beat is dropped. A register write accepted in that cycle is
       undone by the reset, and no response follows.
   * - A request in the first cycle after a reset pin is sampled high
     - An AXI request waits one cycle for its ready and then completes normally. The streams stay idle until the
       next START.

Resets at the ports
-------------------

Each reset pin is registered where it enters, so a reset acts one cycle of its own clock after the pin is first
sampled low and ends one cycle after the pin is first sampled high. While the core reset is active, every ready
and valid of the five streams is low. While the axi reset is active, s_axi_awready, s_axi_wready, s_axi_arready,
s_axi_bvalid and s_axi_rvalid are low. irq is cleared with the registers at the first edge that sees the
registered reset, so it is low from the second cycle of the reset. The minimum length of
each reset and what each clears are given in the specification, section Resets.
