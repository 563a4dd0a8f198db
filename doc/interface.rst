Taiko-SDD interface
===================

This is what is seen at the ports and registers of ``sdd_top`` and of the lane
partition ``sdd_lane``. All clk-domain ports are sampled on the rising edge of
``clk``. Streams follow AXI4-Stream: a beat transfers in a cycle where
``tvalid`` and ``tready`` are both high, ``tready`` never depends on ``tvalid``
in the same cycle, and a source holds ``tvalid`` and ``tdata`` until its beat
transfers.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - clk
     - in
     - 1
     - core clock, 115 MHz
   * - rst_n
     - in
     - 1
     - active-low reset of the clk domain, released on a clk edge
   * - s_range_tdata
     - in
     - 32
     - two range heights, the lower column in bits 15:0
   * - s_range_tvalid, s_range_tready
     - in, out
     - 1
     - range handshake
   * - s_range_tlast
     - in
     - 1
     - last beat of a line (beat 239)
   * - s_range_tuser
     - in
     - 1
     - first beat of a frame
   * - s_model_tdata, s_model_tvalid, s_model_tready, s_model_tlast, s_model_tuser
     - in, in, out, in, in
     - 32, 1, 1, 1, 1
     - model stream, same format
   * - m_rec_tdata
     - out
     - 64
     - record beats
   * - m_rec_tvalid, m_rec_tready
     - out, in
     - 1
     - record handshake
   * - m_rec_tlast
     - out
     - 1
     - band trailer
   * - hsel, haddr[11:0], htrans[1:0], hwrite, hsize[2:0], hburst[2:0], hprot[3:0], hwdata[31:0], hready
     - in
     -
     - AHB-Lite slave inputs
   * - hrdata[31:0], hreadyout, hresp
     - out
     -
     - AHB-Lite slave outputs
   * - irq
     - out
     - 1
     - level interrupt, high while any enabled status bit is set
   * - test_mode
     - in
     - 1
     - scan test; bypasses the reset synchroniser
   * - scan_en
     - in
     - 1
     - scan shift enable
   * - scan_in[31:0], scan_out[31:0]
     - in, out
     - 32
     - scan chains
   * - tck, trst_n, tms, tdi
     - in
     - 1
     - IEEE 1149.1 TAP
   * - tdo, tdo_en
     - out
     - 1
     - TAP data out, changed on the falling edge of tck, and its enable

Streams
-------

A line is 240 beats on each stream, column 2n in bits 15:0 and column 2n+1 in
bits 31:16 of beat n. ``tlast`` marks beat 239 and is checked: a line whose
``tlast`` is missing or early sets the frame error status, and the counters
follow the beat count. ``tuser`` marks beat 0 of line 0 of a frame. A frame has
``8 x FRAME_BANDS`` lines. A range ``tuser`` where the count does not expect
one, or a missing one, sets the frame error status, and the counters keep to
the configured length.

The model stream leads the range stream by 8 lines (4 to 12 work, see the
specification). The lead is the number of model lines begun minus the number of
range lines begun, counting the range line that starts and a model line that
starts in the same cycle. A lead outside 4 to 12 lines when a range line starts
sets the lead error status. The design keeps running, and its records are then
not defined until the next frame. After a frame error the records are those of
the lines where the counters place them.

The model stream's ``tuser`` is not checked. A model beat with ``tuser`` at a
line start begins a model frame, and a missing or extra one sets no status.

Both streams stall together: ``s_range_tready`` and ``s_model_tready`` are
equal in every cycle. At the input rate of one line per 1,150 cycles or slower,
with any burst pattern inside the line, the design never stalls. ``tready`` is
low while ``rst_n`` is low and during the synchronised reset, while BIST runs,
when a lane has no free half in its range buffer, and for a band's last range
beat until the lanes have finished the previous band's tiles and the record
queue has a free place.

While that last beat is held back, ``tready`` can also fall one cycle early.
The design decides ``tready`` a cycle ahead, before it sees whether the beat
before the last is being accepted. When beat 238 of the band's last line is
due and the source has no beat in a cycle with ``tready`` high, ``tready`` is
low in the next cycle, so beat 238 waits one cycle. Beat 238 sent in the cycle
after beat 237 is accepted is not held this way.

Records
-------

Every band produces, in order: two beats for each region that the band's rows
closed (in order of the entry index), one overflow record (two beats) if any run
of the band joined the overflow entry, and a trailer beat with ``tlast``.

.. list-table:: Region and overflow record, beat 0
   :header-rows: 1

   * - Bits
     - Field
   * - 8:0
     - smallest column (0 to 479)
   * - 17:9
     - largest column
   * - 28:18
     - first row, counted in the frame
   * - 39:29
     - last row
   * - 55:40
     - frame number, counted from reset or the last BIST run (wraps)
   * - 62:56
     - zero
   * - 63
     - 1 for the overflow record

.. list-table:: Region and overflow record, beat 1
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - area, the number of defect heights
   * - 63:24
     - volume, the sum of the residual magnitudes in LSB

.. list-table:: Band trailer
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - frame number
   * - 23:16
     - band index in the frame
   * - 31:24
     - records in the band, the overflow record included
   * - 47:32
     - runs that joined the overflow entry in this band (saturating), each
       counted once at the end of its row when its region is then the overflow
       entry, and runs joined across a lane edge as one
   * - 61:48
     - zero
   * - 62
     - sticky late status when the trailer is offered, or 1 when this band
       was late
   * - 63
     - this band was late

The first beat of a band's records is offered (``m_rec_tvalid`` high with that
beat) exactly 8,192 cycles after the cycle in which the band's last range beat
(beat 239 of its last line) was accepted, and with ``m_rec_tready`` high it
transfers in that cycle. The beats of one band follow in consecutive cycles
while ``m_rec_tready`` is high. A band is late when its first beat is not
offered in its release cycle. This happens only after ``m_rec_tready`` held
back an earlier band's records: that band is still sending, or the band
cannot start labeling before the earlier records have left. The number and
position of a band's runs and the pacing of the streams never make a band
late. A late band is sent as soon as it can. A band offered on time and then held by
``m_rec_tready`` is not late, since its data cannot change while it is
offered. The sticky LATE status is set by the missed release, so a late band's
own trailer shows bit 62 set. Record contents never depend on the pacing of
either stream or of ``m_rec_tready``.
For the overflow record the bounding box, area and volume cover the runs that
joined the overflow entry in this band. A region touched by such a run merges
into the overflow entry with all its statistics, so the overflow record can
cover rows of earlier bands.

Registers
---------

The AHB-Lite slave takes 32-bit accesses (``hsize`` = 2) with zero wait states
once out of reset. Any other size gets the two-cycle ERROR response and changes
nothing. ``htrans`` IDLE and BUSY get OKAY with no effect. Unmapped addresses
read as zero and ignore writes, with OKAY. ``hburst`` and ``hprot`` are not
used. Bits not listed read as zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5DD0_0100
     - identification
   * - 0x004
     - CTRL
     - RW
     - 0
     - 0 IRQ_LATE_EN, 1 IRQ_ERROR_EN, 2 IRQ_BIST_EN. ``irq`` is high while
       LATE and IRQ_LATE_EN, FRAME_ERROR or LEAD_ERROR and IRQ_ERROR_EN, or
       BIST_DONE and IRQ_BIST_EN are set. OVERFLOW and BIST_ABORT raise no
       interrupt.
   * - 0x008
     - FRAME_BANDS
     - RW
     - 10
     - 7:0 bands per frame, 2 to 255 (smaller writes are stored, and read back, as 2)
   * - 0x00C
     - TOLERANCE
     - RW
     - 5
     - 14:0 tolerance in LSB (a height is a defect when its residual magnitude exceeds it)
   * - 0x010
     - DET_THRESHOLD
     - RW
     - 1
     - 15:0 determinant threshold, in units of 2^18 of the normalised determinant
   * - 0x014
     - STATUS
     - RO, W1C
     - 0
     - 0 LATE, 1 FRAME_ERROR, 2 LEAD_ERROR, 3 OVERFLOW, 4 BIST_DONE, 5 BIST_ABORT (sticky, write 1 to clear)
   * - 0x018
     - BANDS
     - RO
     - 0
     - bands whose trailer was sent (wraps at 2^32)
   * - 0x01C
     - RECORDS
     - RO
     - 0
     - region and overflow records sent
   * - 0x020
     - OVERFLOW_RUNS
     - RO
     - 0
     - runs that joined the overflow entry
   * - 0x024
     - SINGULAR
     - RO
     - 0
     - passes whose determinant was below the threshold, all lanes
   * - 0x028
     - LONGEST_TILE
     - RO, write clears
     - 0
     - 8:0 longest tile in cycles over all lanes since reset or the last write
   * - 0x02C
     - BIST_CTRL
     - WO
     - 0
     - 0 START (write 1 to start March C-; ignored while BIST runs)
   * - 0x030
     - BIST_STATUS
     - RO
     - 0
     - 19:0 fail bits, bit 5k + m for macro m of lane k (m = 0 to 3 the model macros, 4 the range macro), 24 DONE (cleared when a run starts), 25 BUSY, 26 started from AHB-Lite, 27 started from the TAP
   * - 0x034
     - BIST_CYCLES
     - RO
     - 0
     - cycles of the last BIST run, from start to done

Configuration registers (FRAME_BANDS, TOLERANCE, DET_THRESHOLD) are shadowed:
a write takes effect at the next band boundary, and the frame length at the next
frame. After reset or BIST, until the range stream's first ``tuser`` beat, the
band configuration follows the registers, so the first frame takes the values
written before it. A read returns the last value written.

BANDS, RECORDS, OVERFLOW_RUNS and STATUS.OVERFLOW change when a band's trailer
is sent.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Boundary scan
belongs to the chip.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0001
     - 32 bits, 0x05DD_A0C1 (loaded at reset)
   * - MBIST_START
     - 1000
     - 1 bit; Capture-DR loads 0, and Update-DR with a 1 shifted in starts March C-
   * - MBIST_STATUS
     - 1001
     - 22 bits, captured in Capture-DR: 19:0 fail bits, 20 DONE, 21 BUSY. The bits cross from clk as one word, so every capture shows BUSY, DONE and the fail bits of one clk cycle. A capture with DONE 1 holds that run's fail bits, and once a start has been captured none shows DONE 0 with BUSY 0. A change is captured within six tck periods of the clk edge that makes it, or within nine when it follows the previous change within that time (a start just after DONE).
   * - BYPASS
     - 1111 and every other code
     - 1 bit

``tdo_en`` is high in Shift-IR and Shift-DR. Capture-IR loads 0001.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - AHB-Lite and TAP start BIST in the same cycle
     - One run starts and both source bits are set. A start from either side while BIST runs is ignored.
   * - BIST start while a band is in flight
     - Inspection stops: both streams stall, every band in flight and every record beat not yet offered is dropped without a trailer, and BIST_ABORT is set if any was dropped. A record beat already offered stays offered, with its ``tdata`` and ``tlast``, until it transfers. A beat can still be offered for the first time in the cycle after the start reaches the controller (the second cycle after the BIST_CTRL data phase), and from the cycle after that no further beat of the dropped records is offered. A band is in flight from its first range beat until its trailer has been sent, and model lines alone are not a band in flight. After done, each stream waits for its own next ``tuser``. The model stream runs 4 to 12 lines ahead, so when BIST starts after it has begun the next frame, the first range frame after BIST has no model frame: that frame sets LEAD_ERROR and its records are not defined. After BIST both streams should therefore start again from the same frame.
   * - Configuration write during a band
     - The band keeps the values it started with. The next band takes the new tolerance and threshold, the next frame the new length. A write counts for the next band when its data phase is no later than the cycle after the one in which the band's last range beat was accepted, which can be the cycle in which the next band's first beat is accepted. A write one cycle later counts from the band after that. The frame length follows the same rule at a frame's last band.
   * - AHB-Lite write and the hardware setting a STATUS bit in the same cycle
     - The bit is set (the set wins over the clear).
   * - LONGEST_TILE write and a tile ending in the same cycle
     - The register is cleared and then holds that tile's count.
   * - ``rst_n`` low in mid-traffic
     - The whole clk domain resets: streams and records stop at once (``m_rec_tvalid`` low, partial band lost), registers return to reset values, a BIST run stops. The TAP is not reset; its MBIST_STATUS then reads zeros, and a TAP start is lost while the clk domain is in reset and for two tck cycles after ``rst_n`` rises.
   * - ``trst_n`` low in mid-traffic
     - The TAP alone resets to Test-Logic-Reset with IDCODE selected. Inspection and a running BIST continue.
   * - First AHB-Lite access after ``rst_n`` rises
     - Its address phase is captured. The data phase has one wait state (``hreadyout`` low) while the synchronised reset ends, and completes at the third rising clk edge after ``rst_n`` rises.
   * - First stream beat after ``rst_n`` rises
     - ``tready`` rises once the synchronised reset has ended. Beats are then accepted and dropped until ``tuser``.
   * - First TAP access after ``trst_n`` rises
     - The TAP starts in Test-Logic-Reset, and the first IDCODE scan returns the code.

Lane ports
----------

The lane is only ever driven by the top, so its stream beats use a plain
valid and ready pair.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - clk
     - in
     - 1
     - core clock (pin at the middle of the south edge)
   * - rst_n
     - in
     - 1
     - synchronised core reset from the top
   * - rng_valid, rng_ready
     - in, out
     - 1
     - range beat handshake
   * - rng_data
     - in
     - 32
     - two range heights
   * - rng_sof
     - in
     - 1
     - the lane's first beat of line 0 of a frame
   * - rng_eol
     - in
     - 1
     - the lane's last beat of a line
   * - mdl_valid, mdl_ready, mdl_data, mdl_sof, mdl_eol
     - in, out, in, in, in
     - 1, 1, 32, 1, 1
     - model beats, same format
   * - cfg_edge_west, cfg_edge_east
     - in
     - 1
     - straps: the lane is lane 0 or lane 3
   * - cfg_frame_bands
     - in
     - 8
     - band configuration: frame length in bands
   * - cfg_tolerance
     - in
     - 15
     - band configuration: tolerance
   * - cfg_det_threshold
     - in
     - 16
     - band configuration: determinant threshold
   * - cfg_tile_clear
     - in
     - 1
     - pulse: clear the longest-tile count
   * - cfg_abort
     - in
     - 1
     - pulse: drop all bands in flight and wait for the next frame (BIST start)
   * - run_valid, run_ready
     - out, in
     - 1
     - run handshake
   * - run_eor
     - out
     - 1
     - row end; the run fields are zero
   * - run_band_end, run_frame_end
     - out
     - 1
     - with run_eor: the row is the last of its band, of its frame
   * - run_start, run_end
     - out
     - 7
     - first and last lane column of the run (0 to 119)
   * - run_count
     - out
     - 7
     - defect heights in the run
   * - run_sum
     - out
     - 22
     - sum of the residual magnitudes
   * - run_edge_west, run_edge_east
     - out
     - 1
     - the run touches column 0, column 119
   * - run_overflow
     - out
     - 1
     - the run took in the row's defects beyond the 16th run
   * - sts_tile_max
     - out
     - 9
     - longest tile since the last clear
   * - sts_singular
     - out
     - 1
     - pulse for each singular pass
   * - sts_lead_error, sts_frame_error
     - out
     - 1
     - pulses
   * - sts_idle
     - out
     - 1
     - no band in the buffer, no tile running, no run to send
   * - bist_en
     - in
     - 1
     - macros on their BIST pins
   * - bist_men, bist_wen, bist_ren
     - in
     - 1
     - broadcast March C- step
   * - bist_addr
     - in
     - 9
     - step address
   * - bist_data
     - in
     - 1
     - data background for writes (every bit)
   * - bist_check, bist_expect
     - in
     - 1
     - compare the read data of this step with every bit equal to bist_expect
   * - bist_clear
     - in
     - 1
     - clear the fail bits
   * - bist_fail
     - out
     - 5
     - sticky fail bits, 0 to 3 the model macros (row parity x 2 + column parity), 4 the range macro
   * - scan_in, scan_out
     - in, out
     - 32
     - scan chain segments (scan_out is low in the RTL)
   * - scan_en, test_mode
     - in
     - 1
     - scan controls

A lane run stream sends, for each row of a band in order, its runs in column
order and then a row end. The lane goes on extracting runs while
``run_ready`` is low until 16 beats wait. Once the lane has read a row whole,
its beats can be taken in consecutive cycles up to its row end.

The BIST step reaches the macros two cycles after it appears on the bist
ports and the compare happens two cycles after the macro read, so the
controller allows four cycles of pipeline before reading ``bist_fail``.
