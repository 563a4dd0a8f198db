Taiko-SDD specification
=======================

Taiko-SDD compares each 8x8 tile of a laser profiler's height map with a golden
height model, registers the tile against the model, flags the heights that
leave a tolerance band, joins the flagged heights into regions and sends one
record per region. It is built in IHP SG13G2 for a 115 MHz core clock
(8.695 ns) as two hardened levels: the lane partition ``sdd_lane``, placed four
times as ``u_lane0`` to ``u_lane3``, and the top ``sdd_top``.

The ports and registers, and what happens where requests meet, are given in
the interface specification. This document gives the data flow, the
arithmetic, the floorplan and the clocking.

Rates and sizes
---------------

We size everything from the profiler's peak rate of 100,000 lines per second.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Line period
     - 1,150 cycles
     - 115 MHz / 100,000 lines/s
   * - Band
     - 8 lines, 9,200 cycles
     - one row of 8x8 tiles
   * - Heights per line
     - 480, 16 bits unsigned
     - 240 beats of 32 bits on each stream
   * - Lane strip
     - 120 columns, 15 tiles per band
     - 480 / 4
   * - Tile budget
     - 420 cycles
     - 5 passes of 64 samples and 5 turnarounds of at most 20 cycles
   * - Lane work per band
     - 6,300 cycles
     - 15 x 420, which leaves 2,900 cycles of each band idle
   * - Record latency
     - 8,192 cycles
     - from a band's last accepted range beat to the first beat of its records

A lane keeps 128 model columns: its 120 and a halo of four on each side. The
model ring is 32 rows x 128 columns x 16 bits, exactly four 512x32 macros. The
range buffer holds two bands of 8 rows x 120 columns, four heights to a 64-bit
word, in one 512x64 macro.

The registration shift is clamped to [-4, +4 - 1/64] pixels on each axis and
carries 6 fractional bits. Band k therefore reads model rows 8k-4 to 8k+11 and
lane columns -4 to +123. The model stream leads the range stream by 8 lines.
Leads from 4 to 12 lines work: with a lead of 4 the last model row that band k
needs arrives with the band's last range line, and with a lead of 12 the model
rows written while band k is processed (up to row 8k+27) still miss the ring
slots of rows 8k-4 to 8k+11.

Frames
------

A frame is a whole number of bands. Its length in bands (``FRAME_BANDS``, 2 to
255) is a register. The range stream's ``tuser`` marks the first beat of a
frame, and the input checks it against the length. After ``rst_n`` or a BIST
run, beats are accepted and dropped until the first beat with ``tuser``, on the
range and the model stream separately.

Ring slots are counted across frames. Each lane remembers the ring slot of each
model frame's first row in a two-entry queue, so a range frame finds its own
model even while the next frame's model is arriving. The address generator
clamps model rows to the frame's first and last rows, as the edge lanes clamp
the outer columns, so no read depends on a row that was never written.

Configuration in flight
-----------------------

The configuration registers are shadowed. The top copies them into a band
configuration register between bands, when a band's last range beat has been
accepted, and each lane captures that copy with the first range beat of the
band. The frame length is taken only at the first band of a frame. The captured
values (tolerance, determinant threshold, frame length, first and last band of
the frame) then travel with the band through the tile sequencer, the row
streamer (as flags on its row ends), the labeler and the record scheduler. So a
write during a band never changes a band that has started, and every unit sees
the same frame end.

Lane data flow
--------------

Input receiver
  Takes the range and model beats that the top sends to the lane, counts beats,
  lines, bands and frames, checks the model lead (4 to 12 lines, counted when a
  range line starts) and reports a lead error as a sticky status. The edge
  lanes (straps ``cfg_edge_west`` and ``cfg_edge_east``) fill their outer halo
  with copies of their edge height, so the top sends only real beats.

Ring writer
  Packs model heights into words (columns c and c+2 of one row and column
  parity) and writes the four model macros in cycles that reads leave free,
  through a queue of four words per macro. A lane column j (0 to 127, lane
  column -4 is j = 0) and ring slot s (0 to 31) live in macro (s mod 2, j mod 2)
  at address 32 x floor(s / 2) + floor(j / 4), in the low half of the word when
  floor(j / 2) is even.

Band writer
  Packs range heights four to a word into the free half of the range buffer,
  through a two-word queue, at address 256 x half + 32 x row + word (word 0 to
  29 holds columns 4w to 4w+3, the lowest column in bits 15:0). It drops
  ``rng_ready`` when no half is free, and for the last beat of a band while the
  previous band's tiles are still running.

Range macro port
  The port runs a fixed four-cycle schedule: phase 0 for the tile's range read,
  phase 2 for the residual write-back, phases 1 and 3 for the band writer, or
  for the row streamer when the band writer has nothing to write. A full-rate
  burst needs one write every two cycles, so it fits with no stall.

Tile sequencer
  Starts a band once its last range line is in the buffer and the previous
  band's tiles are done. It runs the 15 tiles, the 5 passes of a tile and the 64
  samples of a pass (row by row, x fastest), and measures each tile from its
  first address issue to its last residual write. The longest tile since the
  last clear is a status output.

Address generator and interpolator
  Forms the four word addresses from the integer shift and the clamped rows,
  keeps the words it has read so that each model macro is read on at most 3 of
  every 8 sample cycles, and computes the bilinear sample and the gradients.

Accumulators
  Sum the products and moments listed under Registration arithmetic.

Solver
  Normalises the sums, forms the determinant and the numerators, takes the
  reciprocal by table lookup and a first-order Taylor term (Leeser and Wang,
  "Variable Precision Floating Point Division and Square Root", section 2,
  after Hung et al.), and updates the shift and the plane.

Residual stage
  In the fifth pass it rounds the error to whole LSB, applies the tolerance and
  writes a 16-bit entry (bit 15 the defect flag, bits 14:0 the saturated
  magnitude) back over the range height.

Row streamer
  After a band's last tile it reads the band row by row and sends runs of
  defect heights: start and end column, number of defect heights, sum of
  magnitudes and edge flags, then a row end. At most 16 runs per row per lane
  are sent. Further defect heights of the row join the 16th run, which is
  flagged and whose end moves to the last defect height.

  The runs go into a queue of 16 beats whose head drives the run ports from a
  register. The streamer stops only while 16 beats wait, so it extracts a
  whole row of 16 runs while the labeler serves the other lanes, and only the
  row end then waits until the labeler takes the row's first run. It reads
  one range word in each odd phase that the band writer leaves free and
  encodes two columns a cycle, so a row takes 62 cycles, and two more for
  each word that the band writer writes meanwhile. A pushed beat spends a
  cycle in a stage register before its slot is written, so the 15 slot clock
  gates decode registers only. The band's half of the range buffer is freed
  when its last row end enters the queue.

BIST collar
  Registers the broadcast March C- step, drives the five macros' ``A_BIST_*``
  pins, registers ``A_DOUT``, compares it and keeps a sticky fail bit for each
  macro.

Registration arithmetic
-----------------------

This section is exact: the reference model and the RTL give the same bits.
``>>>`` is an arithmetic shift right (floor), ``sat16`` saturates to a signed
16-bit value, and ``bitlen(v)`` is the number of bits of the magnitude of v
(``bitlen(0) = 0``).

Per tile, the state starts at zero: shift ``(sx, sy)`` in 1/64 pixel (signed
9-bit, -256 to 255), plane ``p0`` (1/64 LSB, signed 24-bit), tilts ``px`` and
``py`` (1/64 LSB per unit of XC, signed 20-bit), and the gradient plane
coefficients ``ax, bx, cx, ay, by, cy``.

Sample at tile position (x, y), 0 to 7, of tile t in band k:

- ``ix = sx >>> 6``, ``fx = sx & 63``, and likewise ``iy``, ``fy``.
- Lane column ``j = 8t + x + ix + 4`` (0 to 126), frame row ``r = 8k + y + iy``.
  ``r0 = clamp(r, 0, L-2)`` and ``r1 = r0 + 1`` for a frame of L lines.
- The sample is at the frame's edge when ``r < 0`` or ``r >= L-1``. The row
  weight ``wy`` is then 0 for ``r < 0`` and 64 for ``r >= L-1``, and ``fy``
  otherwise.
- ``m00 = M(r0, j)``, ``m10 = M(r0, j+1)``, ``m01 = M(r1, j)``, ``m11 = M(r1, j+1)``.
- ``I = (m00 (64-fx) + m10 fx)(64-wy) + (m01 (64-fx) + m11 fx) wy`` in 1/4096 LSB.
- ``gx = sat16(((m10-m00)(64-wy) + (m11-m01) wy) >>> 4)`` and
  ``gy = sat16(((m01-m00)(64-fx) + (m11-m10) fx) >>> n)``, in 1/4 LSB per
  pixel, with n = 5 at the frame's edge and 4 elsewhere.
- ``XC = 2x - 7`` and ``YC = 2y - 7``.
- ``P = (I >> 6) + p0 + px XC + py YC`` and ``E64 = 64 h - P`` for the range height h.
- ``e = sat16(E64 >>> 4)``, in 1/4 LSB.
- ``gpx = sat16(gx - ax - ((bx XC + cx YC) >>> 4))`` and
  ``gpy = sat16(gy - ay - ((by XC + cy YC) >>> 4))``, both taken as zero at
  the frame's edge.

The error is taken net of the plane and the gradients net of the gradient
plane, both fitted in the previous pass, before the sums are formed. In the
first pass both planes are still zero, so U and V hold the part's offset and
tilt times the raw gradients. Its shift increments are therefore not applied
(step 7 below), and the first pass only fits the two planes. The second pass
samples at the same shift, so its error and gradients are net of their own
planes up to rounding, and its 2x2 system is the least-squares system of the
shift with the offset and tilt eliminated. A part offset or tilt then stays out
of the shift, and passes two to four move it. Only the part of the gradients
outside their plane enters the system, so where the model varies along one
direction only (a ridge on a ramp, or a ridge alone, at any angle) the
gradients lie close to that direction and the system is singular or nearly
so. Such a pass moves the shift along the gradient direction by the part that
the data determine (step 4 below).

At the frame's edge the value I is the clamped read, since the edge row
carries all the weight. The vertical gradient there is known only on the
side inside the frame, and is zero on the other, so the mean of the two, half
the inner difference, enters the gradient plane. The sample stays out of the
shift's sums, because whether a part's range goes on past the frame like the
model's inner rows or like the clamped read cannot be told from the tile.

Sums over the 64 samples of a pass:

.. list-table::
   :header-rows: 1

   * - Sum
     - Terms
     - Sum
     - Terms
   * - A
     - gpx gpx
     - GX
     - gx
   * - B
     - gpx gpy
     - GY
     - gy
   * - C
     - gpy gpy
     - GXX
     - gx XC
   * - U
     - gpx e
     - GXY
     - gx YC
   * - V
     - gpy e
     - GYX
     - gy XC
   * - E
     - e
     - GYY
     - gy YC
   * - EX
     - e XC
     - EY
     - e YC

Solve, after each of the first four passes:

1. ``s = max(0, bitlen(max(|A|, |B|, |C|)) - 17)`` and ``a = A >>> s``,
   ``b = B >>> s``, ``c = C >>> s``. ``t = max(0, bitlen(max(|U|, |V|)) - 17)``
   and ``u = U >>> t``, ``v = V >>> t``.
2. ``det = a c - b b``.
3. If ``det > 0``, ``det >= THRESHOLD x 2^18`` and
   ``det >= 4 floor((a + c) / 8)^2``, the divisor is det and the numerators
   are ``nx = c u - b v`` and ``ny = a v - b u``.
4. Otherwise the tile is singular in this pass and the singular count rises
   by one. The divisor is the trace ``a + c`` and the numerators are
   ``nx = u`` and ``ny = v``. A trace of zero gives zero increments.
5. ``k = bitlen(divisor) - 1`` and ``D = floor(divisor x 2^16 / 2^k)``
   (65,536 to 131,071). ``Yh = D >> 9`` (128 to 255),
   ``T = floor(2^31 / Yh^2)``, ``R = ((1024 Yh - D) T) >> 17``. R is the
   reciprocal of ``D / 2^16`` scaled by 2^16.
6. For n in (nx, ny): ``q = max(0, bitlen(n) - 17)``, ``nm = n >>> q``,
   ``z = 10 + k + s - t - q``, and the increment is
   ``(nm R + 2^(z-1)) >>> z`` when z is positive and ``(nm R) << -z``
   otherwise, saturated to -512 to 511.
7. The new shift is the old shift plus the increment, clamped to -256 to 255.
   After the first pass the increments are zero whatever steps 5 and 6 give,
   but a singular first pass still counts. ``dx`` and ``dy`` below are the
   increments actually applied.

Where every gradient points along one direction n, the matrix is
``(A + C) n n^T`` and ``(U, V)`` is a multiple of n, so ``64 (U, V) / (A + C)``
is the displacement's component along n in 1/64 pixel. The shift along the
level direction is left as it is, since the data do not determine it. A nearly
singular system, whose second eigenvalue is small beside the first, gives the
same move up to that eigenvalue's share. The test
``det < 4 floor((a + c) / 8)^2``, which is ``16 det < (a + c)^2`` but for the
floor, takes every system whose second eigenvalue is below about 0.072 of the
first (7 - 4 sqrt(3)) as singular, whatever its size, so a pass does not move
the shift far along a ridge that the data barely determine. One of the
multipliers that the solve leaves free forms the square. det and the trace are
normalised side by side and the singular check selects between them, so the
step costs no turnaround cycle. The increment is rounded to nearest, so a solution below half
a step in size leaves the shift where it is.

Plane and gradient plane, after the solve of each of the first four passes:

- ``E' = E - ((dx GX + dy GY) >>> 6)``, ``EX' = EX - ((dx GXX + dy GYX) >>> 6)``,
  ``EY' = EY - ((dx GXY + dy GYY) >>> 6)``.
- ``p0 += E' >>> 2``, ``px += (EX' x 12483) >>> 20``,
  ``py += (EY' x 12483) >>> 20``, each saturated to its width.
  12483 / 2^20 is 1/84, and 84 is the sum of XC^2 over the tile (1,344) over 16,
  the ratio of the e and plane units.
- ``ax = GX >>> 6``, ``bx = (GXX x 12483) >>> 20``, ``cx = (GXY x 12483) >>> 20``,
  ``ay = GY >>> 6``, ``by = (GYX x 12483) >>> 20``, ``cy = (GYY x 12483) >>> 20``.

Residual pass (the fifth): ``res = (E64 + 32) >>> 6``, ``mag = min(|res|, 32767)``,
defect when ``mag > TOLERANCE``.

Capture range
~~~~~~~~~~~~~

The table gives, from the reference model (``model/capture_range.py``), how
many of 39 tiles end within 1/64 pixel and within 1/8 pixel of their
displacement. The tiles are tiles 1 to 13 of lane 1 in band 2 of a 5-band
frame, each displaced in x, in y and along the diagonal. Their range is the
bilinear interpolation of the model grid, rounded to whole LSB, with no offset
or noise, and THRESHOLD is 1.

.. list-table::
   :header-rows: 1

   * - Model surface
     - 0.25
     - 0.5
     - 1
     - 1.5
     - 2
     - 2.5
     - 3
     - 3.5 pixels
   * - Waves of 16 pixels, 150 LSB
     - 39 / 39
     - 39 / 39
     - 39 / 39
     - 39 / 39
     - 39 / 39
     - 6 / 6
     - 26 / 26
     - 0 / 6
   * - Waves of 24 pixels, 300 LSB
     - 39 / 39
     - 39 / 39
     - 39 / 39
     - 39 / 39
     - 35 / 35
     - 5 / 9
     - 17 / 17
     - 0 / 0
   * - Waves of 32 pixels, 400 LSB
     - 32 / 39
     - 32 / 39
     - 39 / 39
     - 36 / 36
     - 39 / 39
     - 0 / 4
     - 6 / 10
     - 0 / 0
   * - Waves of 60 pixels, 1,000 LSB
     - 10 / 37
     - 16 / 38
     - 19 / 36
     - 9 / 21
     - 6 / 23
     - 1 / 3
     - 5 / 6
     - 1 / 1
   * - Workload texture
     - 1 / 26
     - 0 / 13
     - 1 / 8
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0

The waves are ``A sin(2 pi c / L) + A sin(2 pi r / L)``, and the texture is
one drawn as the workload case draws its surfaces. On waves of 16 pixels
all 39 tiles end within 1/8 pixel up to 2 pixels, on 24-pixel waves 35 or more,
on 32-pixel waves 36 or more, and on 60-pixel waves 21 or more. Past 2 pixels
at most 26 tiles are captured on any surface. On the 60-pixel waves 13 to 31
of the 39 tiles are singular in the fourth solve.

The texture's gradients are close to planar over a tile, so 34 to 37 of its 39
tiles are singular in the fourth solve. Those passes move the shift along the
one direction that the gradients still show, and the plane takes up the rest
of the displacement: the worst residual is 1, 1, 2 and 3 LSB at 0.5, 1, 2 and
3 pixels.

Turnaround budget
~~~~~~~~~~~~~~~~~

The shift is the only value on the path from one pass's last sample to the next
pass's first sample. The plane and gradient plane are needed only when the first
new sample reaches the error stage, so their updates run beside the reciprocal.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Last products into the accumulators
     - 2
   * - Normalise the sums: lengths, then shifts
     - 2
   * - Determinant and numerators (products, then differences)
     - 2
   * - Normalise the determinant and the numerators
     - 1
   * - Reciprocal: table, Taylor term, product
     - 3
   * - Shift increments and denormalise
     - 3
   * - Clamp, new addresses and weights
     - 2
   * - SRAM read, address register to ``A_DOUT`` register
     - 2
   * - Bilinear sample
     - 3
   * - Total
     - 20

Top data flow
-------------

Stream splitter
  Two AXI4-Stream slave ports. Every stream input is taken into one bank of
  port registers beside the west pins, which loads in every cycle without a
  clock gate, and a beat accepted at the port moves on from the bank in the
  next cycle into a three-entry buffer. The shared ``tready`` is a register
  too. It is decided before the bank shows whether a beat is being accepted,
  so one buffer entry is kept free for that beat whenever ``tready`` is high.
  For the same reason, while the release of a band's last range beat is
  withheld, that beat is held back whenever it could be the next one, which
  can cost an idle cycle only during that wait. A beat leaves the buffer into
  a beat register of every lane whose columns 120k-4 to 120k+123 include it,
  and each lane takes it from there when it is ready. The next
  beat leaves only once every lane has taken the current one, so a halo beat
  reaches its two lanes at most one beat apart. The lanes' beat and band
  configuration pins come straight from registers. Both streams stall together whenever the
  buffers fill, so the model lead is kept under backpressure. The splitter
  finds frame starts by ``tuser``. It reports a band's last range beat to the
  record scheduler two cycles after its acceptance at the port, one in the
  port bank and one in its own register, and the scheduler allows for both,
  so records still leave exactly 8,192 cycles after the port accepted the
  beat.

Labeler
  Takes each row's runs from lane 0 to lane 3 in turn, joins runs that meet
  across a lane edge, and joins them to the previous row's runs by
  8-connectivity (columns overlap or touch diagonally). Open regions live in the
  region table of ``REGION_ENTRIES`` entries (12, chosen at the first synthesis from the 12 to 20 allowed),
  each with bounding box, area and volume (sum of residual magnitudes). Two
  regions that a run joins merge into the entry with the lower index, and a
  new region takes the lowest free entry. An entry that a merge frees is free
  at once, for a later run of the same row. A region that no run of
  the current row continues is closed, tagged with its band, and waits in its
  entry for its record. A run that finds no free entry joins the reserved
  overflow entry, and so does every run that touches an overflow run. A
  region touched by a run that joins the overflow entry merges into the
  overflow entry with all its statistics, so the overflow record can cover
  rows of earlier bands. The labeler never waits for an entry.

  The run list holds the previous and the current row's runs in 80 slots.
  A push or a relabel reaches the slots one cycle after the labeler decides
  it, through a register of the operation, so each slot's clock gate decodes
  registers only. The statistics update takes its operation register on the
  same terms: the register loads whenever the update could take an
  operation, and its busy flag says whether it holds one.

  The head's start, end and label are registers too. They are loaded one
  cycle ahead, on a pop from the slot after the head and on a row end from a
  copy of the current row's first slot, which takes the same writes and
  relabels as that slot. A relabel still pending and a merge in the same
  cycle are applied to the label on its way in. A slot pushed in the last
  cycle belongs to the current row, which the head reaches only after a row
  end, so the slot read never needs a pending push. The region table's
  strobes wait only for the update's ready, because every table operation
  also needs the update. None of this moves a cycle at the ports.

  The labeler starts a band's first row only once every record of the bands
  before it has been sent, so the entries those records free are free for
  the new band whatever the pacing of ``m_rec_tready``. With
  ``m_rec_tready`` high this never waits. A band's last range beat waits
  until the previous band's tiles are done, and 15 tiles take at least
  4,800 cycles, so the next band's first row reaches the labeler at least
  9,400 cycles after the previous band's last range beat, about 1,200 cycles
  after its records have left (about 5,600 at the rated line period). During
  a long ``m_rec_tready`` stall the wait holds the row streamers, then the
  lanes' range buffers, and finally the input.

Band records
  A band's records are the regions that its rows close. A region on a band's
  last row closes at the earliest in the next band's first row and goes out
  with that band. At a frame's last row every open region closes. At the end of
  each band the overflow entry's statistics and the band's trailer fields are
  copied into a record queue of four bands, and the overflow entry restarts.
  When the queue is full the splitter holds the next band's last range beat
  until a place is free.

Record scheduler
  Timestamps each band's last accepted range beat and sends that band's
  records exactly 8,192 cycles later: two 64-bit beats per closed region, one
  overflow record if the band used the overflow entry, and the trailer with
  ``tlast``. Labeling ends before the release whatever the number and
  position of a band's runs and the pacing of the streams (Labeling budget).
  A release is missed only when ``m_rec_tready`` held back an earlier band's
  records, which are then still being sent, or which the labeler waits for
  before it starts the band. The records then go out as soon as they can,
  the trailer's late bit is set and the sticky late status is set. The
  outputs come straight from registers, and the first beat is offered in the
  release cycle whether or not ``m_rec_tready`` is high.

Registers, TAP and BIST
  The AHB-Lite slave sits at the north end of the spine, and the TAP and the
  BIST controller just south of it, in the spine's north quarter, where the
  placer puts them beside the registers that they read and write (run
  top-44: the TAP's cells at a mean height of 2,600 um and the BIST
  controller's at 2,670 to 2,740 um, of 3,223.5 um). March C- runs on all 20 macros at once through
  their BIST ports: 10 x 512 = 5,120 operations and a pipeline of a few cycles.

Labeling budget
~~~~~~~~~~~~~~~

Let E be the cycle in which a band's last range beat is accepted. That beat
belongs to lane 3, which starts the band's tiles 6 cycles later. Its 15 tiles
take at most 15 x 420 cycles and its row streamer starts 2 cycles after the
last one, so by E + 6,308 every lane is streaming the band. The record queue,
the record reader and the scheduler's registered launch take 5 cycles after
the band's last row end has been labeled, so labeling must end by E + 8,187.
That leaves 1,879 cycles for the rows that are not yet labeled.

We count the labeler's own work per row. A row of n lane runs whose scan
passes p runs of the row above takes one cycle per run and per run passed,
at most two stall cycles per merge, and five more for its first run, its row
end and the three lane row ends. A row has at most ``REGION_ENTRIES`` merges,
since each one removes one of the at most 13 labels of the row above.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Cycles
   * - Budget from the last row streamer's start to the last row end
     - 1,879
   * - Labeler work for a row of 64 runs below 64 runs (n + p + 24 + 5)
     - 157
   * - Labeler work for a band of 512 runs (8 rows)
     - 1,256
   * - Reading of a lane row, no write competing (30 odd phases, close, row end)
     - 62
   * - Reading of a lane row that meets a full-rate burst of the lane's 30
       words of a next-band line (bursts are at least 240 cycles apart)
     - 122
   * - First row of a band, with the read latency
     - 125

Each lane's queue holds a whole row, so once the labeler has taken a lane's
row end, that lane's next row is read within 122 cycles. The labeler waits at
a lane only for the part of this that the three lane rows labeled since did
not use, and each of those took at least a cycle for each of its runs, each
run of the row above that it passed, and its row end. A round of four lane
rows therefore takes at most its work plus that uncovered wait, and only
the first round can wait a whole 125 cycles. Summing the rounds with every
lane row empty, half full or full, every run of the row above passed by
whichever lane row would shorten the waits least, and a write burst in every
row read, gives at most 1,766 cycles (``model/labeling_bound.py``), which rows
alternating between full and nearly empty ones reach. That is 113 cycles
inside the budget. The bound is an estimate: it rests on the cycle costs
above, not on a simulation of every case. Without
competing writes (``--row-read 62 --first-row-read 65``) the bound is 1,343
cycles, and with 64 runs in every row (``--counts 16 --last 64``) 1,686, or
1,332 without competing writes. In simulation of the top with 16 one-height runs in every lane row
the labeling ended 1,049 to 1,112 cycles before the release, at one line per
1,150 cycles, at the full input rate and with the next band's lines arriving
at full rate during the labeling.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Notes
   * - clk
     - clk
     - 8.695 ns, 40 ns in shift
     - core clock, shared with the fabric
   * - tck
     - tck
     - 50 ns
     - TAP, asynchronous to clk

``rst_n`` comes from the fabric, which releases it on a clk edge. The core is
reset through a two-stage synchroniser, which ``test_mode`` bypasses. The
AHB-Lite front end (address-phase register, ``hreadyout``, ``hresp``) is reset
by ``rst_n`` directly, so a transfer whose address phase is in the first cycle
after ``rst_n`` rises is captured, and its data phase waits with ``hreadyout``
low until the synchronised reset has ended. ``trst_n`` resets the TAP alone.

The tck registers of the crossing (the TAP's start toggle, the status word
and its acknowledge toggle) are cleared by ``rst_n``, so that a core reset
never reads as a start and the status word restarts with the controller. They
are reset through a second two-stage synchroniser clocked by tck, which
``test_mode`` bypasses like the core's, so their release is timed in the tck
domain and no path runs from ``rst_n`` to their reset pins. A TAP start is lost while ``rst_n`` is low and for the two tck
cycles after it rises.

Crossings between tck and clk use two-flop synchronisers behind the
``sdd_sync2`` wrapper: a toggle for each TAP start, and a request and an
acknowledge toggle for the BIST status word. The clk side holds the 22 status
bits in one register and changes it only after tck has acknowledged the last
word, so tck loads all 22 bits at once from a word that has been stable for at
least two tck periods. Each crossing is bounded by ``set_max_delay``.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - clk (ns)
     - test_mode
     - scan_en
     - What differs
   * - func
     - 8.695
     - 0
     - 0
     - ``trst_n`` held low, so the TAP is quiet
   * - shift
     - 40
     - 1
     - free
     - ``scan_en`` timed as a test port
   * - capture
     - 8.695
     - 1
     - 0
     - functional paths, resets from the pin
   * - bist
     - 8.695
     - 0
     - 0
     - macros on their BIST pins (``bist_en`` held at 1 in the lanes)
   * - tap
     - 8.695
     - 0
     - 0
     - TAP live, crossings bounded by ``set_max_delay``

Every mode defines tck at 50 ns. The lane has no tck logic, and its tap mode
is timed like func.

Reset protocol
~~~~~~~~~~~~~~

The tester and the fabric drive the resets as follows, and each mode's
constraints time exactly what the protocol leaves free.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``rst_n``
     - ``trst_n``
     - What is timed
   * - func
     - asserted at any time, released on a clk edge within the input budget
       (40% of the period from the mean clock arrival)
     - held low
     - release through the core synchroniser to every core register, as
       recovery and removal against clk, and ``rst_n`` straight to the
       AHB-Lite front end as a port path
   * - bist, tap
     - as in func
     - released within the TAP input budget (40% of the tck period) after a
       rising tck edge, then held high for the access
     - as in func, and ``trst_n`` to the TAP registers as recovery and
       removal against tck, on both tck edges
   * - shift, capture
     - held high from before the first shift to after the last capture pulse
     - free
     - no release from ``rst_n``: with ``test_mode`` high the pin reaches the
       registers directly, and the tester never toggles it during scan

Reset itself is covered by the four-state reset check (no control output
unknown after reset) and by the functional testbench, not by scan patterns.

- The core synchroniser's output feeds a buffered reset tree that the flow
  repairs for recovery, removal, slew and load like any timed net.
- ``rst_n`` reaches the tck synchroniser's two flops asynchronously. That
  release is a crossing from clk to tck, bounded like the other crossings,
  and the two stages absorb it.

Flow constraints
~~~~~~~~~~~~~~~~

Sign-off times each mode with its own file, but the top's layout stages read
one merged file (constraints/sdd_top/flow.sdc), so that what only the test
modes time is built before routing. It is the func mode with these changes:

- ``scan_en`` and ``trst_n`` are free. Repair buffers ``scan_en`` to every
  scan flop and mends hold on the chains, and ``trst_n`` is timed as
  recovery and removal at the TAP's flops, as in the tap mode.
- ``scan_en`` switches only at the shift period (40 ns), so its setup is
  taken over three functional cycles (26.09 ns), and the paths into the
  lanes' ``scan_in`` pins over two (17.39 ns). Neither is looser than
  shift for any start: from a port, shift leaves 24 ns after the 16 ns
  port budget, and from a lane's lockup latch, which launches on the
  falling edge, 20 ns. Hold stays at the usual edge.
- The lanes' ``scan_in`` pins are timed, where the func mode declares them
  false (Timing exceptions), so placement and hold repair build the delay
  that shift needs there. With ``scan_en`` low no lane register captures a
  lane's ``scan_in`` (scripts/check_lane_scan_inputs.tcl), so only shift
  uses these paths, and sign-off times them there at 40 ns.
- Lane 0's ``scan_out`` pins, which feed the top's own chain segments, and
  the chains' last flops, which feed the ``scan_out`` ports, keep the
  functional period, since the func mode times them so.

The trees that only the test modes need are planned before routing:

- ``trst_n`` gets its tree in the place stage, before repair: repeaters
  about 0.7 mm apart from the south pin to the TAP's flops, which the
  placer puts at the spine's north end (2.7 mm, four repeaters in run
  top-36), a root, two middle buffers and a leaf buffer for each group of
  at most eight of its 58 flops, the TAP's.
- In the tree stage every tree buffer that the builder left over the
  fanout limit of 8 gets a clone beside it that takes half its loads
  (tck's root in run top-19).
- Each lane ``scan_out`` gets a ``sg13g2_buf_8`` beside its pin in the tree
  stage, since repair does not buffer a net that a hardened block drives.

The ECO stages then only size, buffer and trim on the extracted wires.

Floorplan
---------

Lane
  The five macros stand in one row along the north edge in orientation R0,
  so their pins on the bottom edge face the logic: the four model macros at
  the west and in the middle, the range macro at the east, 20 um apart and
  10 um from the die edge. The macro row sets the width:
  10 + 4 x 416.64 + 4 x 20 + 784.48 + 10 = 2,551.2 um. A 15 um keep-out lies
  under the pin edge. Range and model beats enter on the west edge, runs,
  status, BIST and scan pins leave on the east edge, and clk sits at the
  middle of the south edge.

  The height follows from the routed standard-cell area. The netlist reads
  667,558 um2 of cells as the floorplan reads them (run lane-38), about
  781,000 um2 once grown by the factor below. Held at 52%, those cells need
  about 1,502,000 um2 of rows, 157 rows of 2,546.40 um or 593.5 um. With
  206.34 um for the macro row and its keep-out, rounded up to whole rows,
  and 7.56 um of core margins, the lane is at most about 815 um tall, so its
  die area is held at 2,080,000 um2 at most.

  The floorplan sizes the rows before placement. It takes the netlist's
  cell area as it reads it (scan flops in, ABC's buffers out), multiplies it
  by a growth factor of 1.17, which is the routed over the synthesized area
  of run lane-13, and divides by 52%. For the netlist of run lane-48 this
  gives 158 rows and a lane of 2,551.2 x 812.70 um. A row is dropped when
  rounding would take the outline past 815 um.

Utilization
  The 52% target is held on the routed standard-cell area, spare cells
  included and fill, decap and taps excluded, over the row area, which is
  the core less the macros and their keep-outs. Run lane-13 reads 53.3%
  placed and 56.4% routed on its 134 rows. The sign-off command's figure
  counts the macros as well and reads 65.8% for the same lane.

  The layout targets check holds the routed figure within 3 points of 52%
  (49% to 55%). The rows are fixed before placement, in whole rows, from the
  synthesized area and the growth factor of 1.17 measured on run lane-13.
  The band covers the error of that factor on a later netlist and the spare
  cells, which the rows do not count and which add about 0.5 points (run
  lane-23: 53.0% routed). A figure outside it means that the growth factor
  no longer holds for the netlist and the rows must be sized again. Run
  lane-48 reads 53.4% after its ECO on its 158 rows.

Top
  A 160 um ingress strip on the west holds the stream splitter, the four
  lanes are stacked north to south (``u_lane0`` north) with 29.82 um channels
  (at most 30 um, rounded down to the 0.42 um track pitch), and a 460 um
  spine on the east holds the labeler, the record scheduler, the registers
  and the TAP and BIST controller in its north quarter. The
  margins are 40 um. AHB-Lite pins are on the north edge over the spine,
  streams and clk on the west, records and irq on the east, and test and
  TAP pins on the south near the spine.

  Both the strip and the spine were widened for global-route overflow. At
  80 um the strip left no vertical room for the beat buses to the four lanes
  beside the splitter's registers, which are held near the stream ports, and
  run top-15 ended global routing with 7,177 overflows, 5,590 of them over
  lane 1 beside the strip. At 160 um run top-17 routed without overflow.
  The spine was widened from 340 um to 460 um because the global router
  could not clear its overflow around the labeler's run list (run top-11).

  With lanes of up to 815 um the die is at most about 3,251 x 3,430 um
  (2 x 39.9 + 4 x 815 + 3 x 29.82 = 3,429.26 um tall), so the top's die area
  is held at 11,160,000 um2 at most. With the lanes of run lane-38
  (808.92 um tall) it is 3,250.56 x 3,404.94 um, 11,067,962 um2.

Clock
  clk enters on the west edge at mid-height. The lane's tree starts at its
  pin in the middle of the south edge (insertion 2.84 to 3.15 ns at the slow
  corner in the lane's timing view, rising edge, run lane-15; 2.62 to
  3.20 ns in run lane-13). The top's tree runs down the ingress strip, on
  two trunks from the port (north and south), to a tap at the west end of
  each lane's south channel, along that channel
  through a repeater at its middle to the lane's clock pin, and on to the
  spine. It is balanced to the lanes' internal latency, so that every lane
  flop sees at most 5.1 ns from clk with at most 0.8 ns of skew, measured
  flat. The tree stage balances on global routes: each wire is estimated on
  the layers that the global router gives it, at the extraction rules'
  resistance of that layer (0.44 ohm/um on Metal2 to Metal5) and the
  technology's resistance a cut (20 ohm), and at a capacitance fitted to
  the extraction of a routed top (0.147 to 0.171 fF/um on Metal2 to Metal4),
  scaled for each corner as sign-off scales it; a placement estimate takes
  every clock wire at the kit's clock value of 2.49 ohm/um. That fitted
  capacitance carries the share that couples to neighbours (41% over a
  routed top, run top-44), which a wire routed alone does not have, so the
  eleven nets of the plan that run along the strip and the channels (the
  lane trunk, the east feed and middle, and each lane's two spokes) route
  on a non-default rule with 1.17 um of spacing on Metal2 to Metal5, two
  free tracks to either side, and the tree stage reads each of them at the
  share of the fitted capacitance that it carried so routed: 0.48 for the
  spokes, 0.47 for the east middle, 0.57 for the east feed and 0.77 for
  the lane trunk, which runs under the strip's crossing wires (trial
  top-45). The nets between the balance's own delay cells and buffers,
  which sit side by side, are read at most at their pins' half perimeter
  times 1.5, since the global router gives a net inside one of its cells
  a cell's length of wire. The goal is a
  routed database within 0.10 ns of the tree stage's estimate at the
  lanes' clock pins and at each register branch's mean. In trial run
  top-40 the routed pins came within 0.012 to 0.143 ns and the branches
  within 0.024 to 0.141 ns before the estimate, so the goal is met at lanes
  0 and 1 and three branches and missed elsewhere (with the platform's
  layer values, run top-38: 0.27 to 0.50 ns). The ECO stage trims what is left on the extracted wires.
  It may also delay the clock of a register group behind one clock gate
  that misses setup, by buffers at the gate's output, where every path that
  the group launches keeps the delay plus 0.10 ns and no port register in
  the group comes more than 0.45 ns after the mean clock arrival (0.05 ns
  inside sign-off's 0.5 ns). The singular-event counter, which adds the four
  lanes' ``sts_singular`` bits through a 32-bit carry chain, is the group
  that needed it in trial run top-40 (three buffers). Measured flat with both
  levels' parasitics joined into one SPEF, run top-29 gives the lanes'
  flops 4.790 ns at most with 0.360 ns of skew at the slow corner (run
  top-26, whose ECO let the lanes' clock pins overshoot, 5.180 ns);
  sign-off's mean clock arrival over the top's registers, from which the
  port budgets count, is 4.367 ns at the slow corner and 1.887 ns
  at the fast corner (run top-29).

Power
-----

Peak draw is the higher of full-rate inspection and all-macro BIST. From the
typical Liberty, twenty macros at one access a cycle draw about 106 mW and the
clock about 45 mW, so the grid is planned for 130 mA per rail. The static-drop
limit of 2% at 1.25 times peak draw is 1.6% at peak draw, shared as 0.6% for
the lane and 1.0% for the top, since the drops add.

- Lane: Metal1 rails, Metal5 straps east-west over the logic and, denser,
  over the macros to reach their Metal4 supply pins, and TopMetal1 straps
  north-south, which are the lane's supply pins.
- Top: TopMetal2 straps east-west over the whole die join every lane
  TopMetal1 strap they cross. Wide TopMetal1 straps north-south in the
  ingress strip and the spine carry current from the edges. Five TopMetal2
  taps per rail on each of the north and south edges land over the ingress
  strip (two) and the spine (three).
- With the taps as the only sources and 130 mA per rail spread over the
  lanes, the top's grid drops 4.8 mV (0.41%) on VDD and 4.1 mV (0.34%) on
  VSS at the floorplan (run top-9). This is an estimate from an assumed
  current, not from a power run.

Strap connections
~~~~~~~~~~~~~~~~~

A wide TopMetal1 strap must not drop a via stack as wide as itself onto
every Metal1 rail below it. Such stacks close Metal2 to Metal5 under the
strap, so no signal can cross it and the cells placed under it cannot be
reached. A wide strap reaches the rails through narrower intermediate
straps or through via arrays of limited width, so that signal tracks cross
under it.

In run top-18 the spine's 30 um TopMetal1 straps were joined to the rails
directly, and 3,513 of the 3,547 routing violations left after detailed
routing were Metal2 and Metal3 shorts to VDD or VSS under those straps. The
lane's 4 um TopMetal1 straps take a direct stack and routed clean in run
lane-13.

Integration notes
-----------------

The pin map, the published clock figures, the port budgets, the power grid
and the hand-off files are given in the Taiko-SDD integration notes.

- Port budgets count from the mean clock arrival at the core's registers,
  and the registers on port paths are kept within 300 ps of that mean. The
  chip must clock the fabric's registers with the same insertion delay,
  which the lane and top views publish.
- ``test_mode`` must stay low in functional use. It bypasses the reset
  synchroniser.
- The lanes' straps ``cfg_edge_west`` and ``cfg_edge_east`` are tied in the
  top and must not be changed.

Timing exceptions
-----------------

Each exception stands in the SDC with its reason. Those inside one clock:

- ``scan_out`` of the lane is false in func, capture and bist. Its only
  loads are the scan inputs of the next segment (the scan check traces every
  chain), which a scan flop selects only with ``scan_en`` high, and these
  modes hold ``scan_en`` low. The shift mode times the path at 40 ns.

Test
----

- 32 scan chains. Chain i runs from ``scan_in[i]`` through lane 3, lane 2,
  lane 1 and lane 0, then the top's own flops, to ``scan_out[i]``. In the RTL the
  lanes are already joined in that order and each lane drives ``scan_out`` low.
- Scan flops are ``sg13g2_sdfrbp_1``, clock gates ``sg13g2_slgcp_1`` with the test
  enable on ``scan_en``. A lockup latch (``sg13g2_dllrq_1``) ends every lane segment.
- BIST as above. A start from AHB-Lite or the TAP stops inspection.

Sizing
------

The plan took about 17,000 instances for each lane and 14,000 for the top's
own logic. The first full pass measured more, and its figures replace the
plan's. Nothing was padded or cut to reach either size.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned
     - Synthesized
     - Placed and routed, fill aside
     - Run
   * - Lane
     - about 17,000
     - 41,422
     - 52,096
     - lane-13
   * - Top, own cells
     - about 14,000
     - 18,343 (``REGION_ENTRIES`` 12)
     - 30,704
     - top-18

``REGION_ENTRIES`` moves the top's size most. The first synthesis of the top
(lanes as black boxes, slow-corner mapping, ABC buffers removed) gave these
counts of the top's own cells, so the table has 12 entries, the least
accepted value and the count nearest the planned 14,000.

.. list-table::
   :header-rows: 1

   * - REGION_ENTRIES
     - Cells
     - Cells without buffers
   * - 12
     - 19,295
     - 17,981
   * - 16
     - 21,322
     - 19,842
   * - 20
     - 22,456
     - 20,917

The labeler holds most of the top: exact run labeling needs the previous and
current rows' runs (up to 80) with their labels, and each entry costs about
270 cells.

From release 1.6 the top is synthesized without synth's own ABC pass
(``synth_noabc`` in flow/sdd_top/setup.tcl), and the lane as before. That
pass had mapped the Kogge-Stone carry of the singular-event counter, which
adds the four lanes' ``sts_singular`` bits to 32 bits behind the lanes'
clock-to-output, back to a ripple of 34 cells, and the path missed setup by
0.681 ns on the routed top before its ECO and by 0.081 ns at sign-off (run
top-42). Without it the carry keeps its prefix tree (15 cells on the path)
and the placed path gains 1.05 ns. The top then has 20,155 cells and
423,343 um2 after synthesis, against 18,087 cells and 408,758 um2 with the
pass (runs top-42 and top-43, same RTL).

Spare cells
-----------

Both levels carry groups of unused cells, so that a late logic fix can be
made in the metal layers alone. A group is placed in the place stage,
after the scan chains are stitched and before repair, so that no spare flop
is ever on a chain.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Area, um2
   * - inverter
     - ``sg13g2_inv_2``
     - 2
     - 14.52
   * - NAND
     - ``sg13g2_nand2_1``
     - 2
     - 14.52
   * - NOR
     - ``sg13g2_nor2_1``
     - 2
     - 14.52
   * - AND-OR-invert
     - ``sg13g2_a21oi_1``
     - 1
     - 9.07
   * - OR-AND-invert
     - ``sg13g2_o21ai_1``
     - 1
     - 9.07
   * - multiplexer
     - ``sg13g2_mux2_1``
     - 1
     - 18.14
   * - buffer
     - ``sg13g2_buf_4``
     - 1
     - 14.52
   * - scan flop with reset
     - ``sg13g2_sdfrbp_1``
     - 1
     - 68.95
   * - tie low
     - ``sg13g2_tielo``
     - 1
     - 7.26

A group has 12 cells and 170.55 um2. The mix covers the usual repairs of
control logic: an inverted or gated enable, a missing term, a select, a
stronger driver and one extra state bit. Every input of the group (25 pins)
is on the net of the group's own tie cell and every output is left open.
Where the router joins a tie net through a pin shape so that extraction
reads it in pieces, the ECO of either level splits it: the flop's pins keep
the tie cell and the other inputs take a second one,
``spare_N_tie_0_split`` (design review P51 and P60).
The flop has D, SCD, SCE, CLK and RESET_B low, so it is held in reset and
reads 0 on Q in a gate-level simulation. Every spare cell except the flop,
and every spare tie net, is dont-touch, so repair and the ECO stages leave
them alone. The flop is left free because the clock tree builder stops on a
dont-touch sink (ODB-0370). Its clock is constant, so it is no sink of the
tree either.

Pattern
~~~~~~~

We count as logic every standard cell except buffers, inverters, delay
cells, tie cells and physical cells, since repair and the clock tree add the
former anywhere. The logic of each level is cut into parts, each part
getting one group:

- A part is split first across any empty stretch wider than the pitch p,
  which keeps the macros, the lanes inside the top and empty core out of
  every part.
- Otherwise its longer side is cut into equal strips of at most p, until
  the part fits in a square of side p.
- A part that holds 8 or more cells of control logic is split on to the
  control pitch, which makes the groups denser there.
- The group is centred on the logic cell nearest the middle of its part,
  and the place stage's detailed placement legalizes its cells.

.. list-table::
   :header-rows: 1

   * - Level
     - p
     - Control pitch
     - Control logic (instance names)
   * - Lane
     - 240 um
     - 120 um
     - tile sequencer (``u_engine.u_sequencer``), input receiver
       (``u_input_receiver``), the lane's band, row, tile, idle, abort, status and
       BIST registers
   * - Top
     - 300 um
     - 240 um
     - labeler (``u_labeler``), record scheduler (``u_scheduler``),
       AHB-Lite front and registers (``u_ahb_front``, ``u_ahb_regs``), TAP
       (``u_tap``, ``u_tck_crossing``), BIST controller (``u_bist``)

The lane's pitch is held at 240 um because the lane is over its utilization
target. The top's spine is nearly all control logic, so most of its groups
stand at the control pitch, and the ingress strip gets the coarse one.

Distance bound
~~~~~~~~~~~~~~

Every cell of a part lies within p/2 + p/2 = p of the part's middle,
measured Manhattan, since a fix is wired in horizontal and vertical
segments. The group's centre may stand off that middle, by up to 26.8 um in
the lane and 44.0 um in the top at the trial below, and detailed placement
moves each cell by a few microns (29.2 um at most over the lane). We allow
p/4 for both and for the later moves of repair and the clock stage, so the
bound is D = 1.25 p, measured from every logic cell to the mean position of
the nearest group's cells.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups, at least
     - D, Manhattan
     - Trial groups
     - Trial cells
     - Trial distance
   * - Lane
     - 40
     - 300 um
     - 45
     - 540
     - 214.2 um
   * - Top
     - 35
     - 375 um
     - 39
     - 468
     - 227.0 um

The count of parts follows the placement, so the least count stands about
10% below the trial's. The construction does not guarantee D: a part whose
cells sit in two clusters at opposite corners keeps one group, which snaps
to one of them. D is therefore a limit that the layout targets check holds
on every layout. The check fails when a group lacks a cell of the mix, has an input off
its own tie net, when a level has fewer groups than the least count, or
when a logic cell is farther than D from every group.

The release 1.6 run placed 45 groups (540 cells) in the lane, largest
distance 215.1 um, and 44 groups (528 cells) in the top, largest distance
325.6 um (runs lane-28 and top-44). The trial runs lane-23 and top-38 placed
both levels from the release 1.5 floorplans (runs/lane23_top38_trials.rst). The spares take 1.06% of the
lane's placed cells and about 1.4% of the top's, in area 7,675 um2 in the
lane (placed utilization 49.5% to 50.0%, routed 53.0%). The table's top
figures come from a place stage without the planned ``trst_n`` tree, and
top-38 with it placed 38 groups.

Corners and parasitics
----------------------

Sign-off extracts the routed layout once at nominal RC and scales the
capacitance of each corner in its SPEF's ``C_UNIT`` line: 1.12 times nominal
at the slow corner (1.08 V, 125 C) and 0.88 at the fast corner (1.32 V,
-40 C), with the resistance unchanged. The flow's slow and fast corners use
the same scaling, in every estimate and in their own extraction, so that
repair works on the wires that sign-off reads. Run lane-13 was still
repaired at nominal RC, which is why it met setup on the flow's extraction
(+0.164 ns) and missed it at sign-off (-0.242 ns).
