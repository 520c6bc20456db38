Layer integrator specification
==============================

The layer integrator turns the camera's view of the build plate into two
build-plane images for each layer of a powder-bed fusion print. For every one
of the 1024 x 1024 build pixels it keeps the maximum and the integral of its
samples over the layer's frames.

Frames of 1024 x 1024 pixels of 12 bits arrive from the sensor-link receiver on
the west edge, four pixels a beat. The front end subtracts the frame's black
level and a per-column offset, and evaluates the layer's homography exactly at
anchors every 16 build columns. Four lanes interpolate the coordinates between
the anchors, resample the corrected frame bilinearly onto their own 256 build
columns and accumulate into accumulator tiles. The top moves the tiles to and
from frame memory over AXI4 on the east edge and holds the APB register file
and layer control.

The block runs at 1.06 GHz (943 ps) in ASAP7 and produces four build pixels per
cycle, one in each lane. A frame therefore takes 262,144 cycles, which is about
4,000 frames per second.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Own cells, estimate
     - Own cells, measured
     - SRAMs
   * - top
     - ``integrator``
     - one
     - 10,000
     - 22,630 synthesized, 23,236 placed (top-level placement run4)
     - none
   * - front end
     - ``frontend``
     - ``u_frontend``
     - 22,000
     - 26,805 placed (front-end placement run 10)
     - 1
   * - lane
     - ``lane``
     - ``u_lane_0`` to ``u_lane_3``
     - 20,000 each
     - 20,413 placed (lane placement run 6)
     - 8 each

- The top's own logic is more than twice the estimate. Most of the difference is
  the buffering that this plan sizes: three drain beats and two fill beats a
  lane, five AXI skid slices and the registered burst addresses.
- The front end's figure is from the delay-mapping synthesis script, and it
  is being placed again (see Sizes).
- The block has about 112,000 placed cells and 33 SRAMs. Every SRAM is the
  kit's ``fakeram_256x64`` (256 words of 64 bits, one read/write port, no write
  mask, 218 ps clock to output). It has a typical view only, so every timing
  figure that rests on it is an estimate.
- The SRAM, the clock gate and the synchronizers are used only through the
  wrappers ``oti_sram_256x64``, ``oti_clock_gate``, ``oti_sync`` and
  ``oti_reset_sync``. Shared widths and register addresses are in the package
  ``oti_pkg``.
- Each partition is hardened once. The four lanes are copies of one abstract
  and are instantiated with no parameter override. A lane learns its number
  from ``lane_id[1:0]``, which is tied at the top, and lane l owns build
  columns 256 l to 256 l + 255.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Domain
   * - ``clk``
     - 943 ps
     - 10 ns
     - both partitions and the top's datapath
   * - ``apb_clk``
     - 10 ns
     - 10 ns
     - the APB register file, asynchronous to ``clk``

- Setup uncertainty is 28 ps and hold uncertainty 8 ps on every clock in both
  modes. The OCV derate is 5% on cells and nets, and 10% on the SRAMs because
  their view is typical only.
- Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF.
- The two modes are ``func`` (``scan_en`` low) and ``shift`` (``scan_en``
  high). There is no separate capture mode.
- Only the top has ``apb_clk``. Every partition port is on ``clk``.

Resets
~~~~~~

``rst_n`` resets the core, which includes the AXI interface, and ``apb_rst_n``
resets the APB register file. Both are asynchronous active-low inputs. Each
passes an ``oti_reset_sync`` of two flops in its own domain and is then used as
a synchronous reset, because the kit's scan flip-flops have no asynchronous
reset. Assertion therefore also takes effect only after two edges of the
receiving clock. The top registers the synchronized core reset once more for
each partition (five flops) and drives the partition's ``rst_n`` port from it.

The front end and the lanes register their port reset once more and run their
logic on that copy, because the port reset has the same 650 ps budget as any
other partition input and must reach every flop. A partition's logic therefore
enters and leaves reset one cycle after its port. The flops that take a valid
from another partition (the configuration, pixel and anchor buses) and the
``ing_ready`` flop stay on the port reset. A transfer in the first cycle after
reset is then still taken, and ``ing_ready`` falls in the first cycle of a
reset.

Each reset is also synchronized into the other domain. ``apb_rst_n`` clears both
halves of every crossing between ``apb_clk`` and ``clk``, so that no handshake
is left half done. ``rst_n`` leaves the crossings running. The core half answers
a command that meets the core in reset, or that a core reset cuts off before
the core's reply, with an error, and a reply that the core sent before its
reset acted still reaches the APB half. An access therefore reports what the
core did. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Part
     - ``rst_n`` alone
     - ``apb_rst_n`` alone
   * - front end, lanes, layer control, tile mover
     - reset, and a running layer is abandoned
     - keep running, and a running layer completes and sets DONE
   * - ingress
     - ``ing_ready`` low, then beats are discarded until a layer starts
     - unaffected
   * - AXI
     - every valid and ready low, and transactions in flight are dropped
     - unaffected
   * - STATUS, IRQ_ENABLE, ``irq``
     - cleared, ``irq`` low
     - kept
   * - configuration registers, OFFSET_INDEX, OFFSET_LO
     - kept
     - reset values
   * - APB accesses
     - local accesses are served, and accesses that need the core end at once
       with ``apb_pslverr``
     - ``apb_pready`` low. An access that the APB master still holds after
       the release is served as a new access. A core access that
       ``apb_rst_n`` cuts off may already have been performed. A held START is
       then refused as BUSY, and a held OFFSET_HI is served against the reset
       values of OFFSET_INDEX and OFFSET_LO.
   * - APB/core crossings
     - keep running, and the core half answers commands with an error
     - both halves cleared
   * - offset table
     - kept
     - kept

The offset table has no reset. Its contents after power-up are undefined, so
software must load all 256 words before the first layer.

Because transactions in flight are dropped, ``rst_n`` must be asserted together
with the reset of the network-on-chip port (see *Integration notes*).

Each reset must be held low for at least 100 ns, which is ten ``apb_clk``
periods. The two resets may overlap in any way. The length is set by the slower
domain, ``apb_clk``, which both resets must reach.

.. list-table::
   :header-rows: 1

   * - Step
     - ``apb_clk`` periods
     - ns
   * - The reset reaches the APB domain. Up to one period passes before the
       first synchronizer stage samples it, one more for the second stage, and
       the synchronized reset acts at the next edge. For ``apb_rst_n``, both
       halves of every crossing are held in reset from then on, since the core
       half clears within four ``clk`` cycles (3.8 ns).
     - 3
     - 30
   * - For ``apb_rst_n``, both halves stay in reset for one APB access that
       needs the core. The longest is a START, which takes seven periods from
       its setup phase to the edge that samples ``apb_pready``. About 21 ns of
       it (22 ``clk`` cycles) are spent in the core on the request
       synchronizer, the sixteen configuration writes and the reply. The rest
       goes to the setup phase, two acknowledge synchronizer stages and the
       registered ``apb_pready``. Any access in flight at assertion has then
       ended, and a reply that the core still sends to it falls while the core
       half is held, so it is dropped instead of being delivered after the
       release. The core keeps running under ``apb_rst_n`` alone, so such an
       access may have been performed. ``rst_n`` does not clear the
       crossings, and the core half answers every command that meets the core
       in reset at once, so the crossings set no length on ``rst_n``.
     - 7
     - 70
   * - Minimum reset length
     - 10
     - 100

The partitions' logic leaves reset within five ``clk`` cycles (4.7 ns) of
``rst_n`` rising, and the APB domain sees the release only two to three
``apb_clk`` periods later. The APB side therefore never treats the core as
ready before it is.

Data flow
---------

Frames and ingress
~~~~~~~~~~~~~~~~~~

A frame is MASK_ROWS masked rows (1, 2, 4 or 8) followed by ROWS active rows (a
multiple of 8 from 8 to 1024, for sensor windowing). Every row is 256 beats.

- Beat n of a row holds columns 4 n + i (i = 0 to 3). Raw pixel i is
  ``ing_data[16i+11:16i]``, a 12-bit unsigned integer, and bits
  ``[16i+15:16i+12]`` are ignored.
- ``ing_sof`` marks the first beat of a frame (beat 0 of the first masked row).
  ``ing_eol`` marks beat 255 of every row, masked rows included.
- Ingress is a two-entry skid buffer at the west pins, so ``ing_ready`` is a
  flop output. It is high only if the beat after those already held lies within
  every lane's write limit. Masked beats and discarded beats always lie within.
  Once accepted, an active beat never waits, because the path from the skid
  buffer to the pixel bus never stalls. The only beat that is held is an early
  ``ing_sof`` beat (see Framing errors), which is masked.
- A pixel reaches its line-buffer write at most 10 cycles after the cycle in
  which it was accepted at ingress (see Pipelines). Eight buffered rows leave no
  slack for a later gather front.
- While no layer runs, beats are accepted and discarded. That covers the time
  before START, the time from START to the next ``ing_sof`` and the time after
  the layer's last frame.

Source rows are numbered continuously over the frames of a layer. Active row r
of frame f is source row f x ROWS + r (20 bits). The pixel bus, the footprints
and every write limit use this number, so that the first rows of a frame
replace the last rows of the one before under the same rules. Masked rows never
go on the pixel bus.

Correction
~~~~~~~~~~

- The black level is the mean of all masked pixels of the frame, rounded to
  u12.4. It is subtracted from every active pixel of the same frame. The first
  active beat can follow the last masked beat in the next cycle, so the mean
  must be ready at that beat's subtract stage.
- One SRAM holds the 1024 column offsets (s11.4), four to a word and addressed
  by beat index. It is loaded through the register file while no layer runs.
- The corrected pixel goes to all four lanes on the pixel bus, which has no
  back-pressure. The front end sends a beat only if its position
  (``pix_row`` x 256 + ``pix_beat``) is below every lane's ``lb_limit``.

Anchors and build rows
~~~~~~~~~~~~~~~~~~~~~~

Every frame has exactly 1024 build rows (y = 0 to 1023), whatever ROWS is. The
build grid is the plate and does not shrink with a windowed sensor. With
ROWS = 512 and dv/dy = 0.5, for example, 512 source rows cover all 1024 build
rows. The anchors, the lanes, the tile mover and DONE all count 1024 build
rows a frame, and a layer has FRAMES frames (1 to 1023).

- For build row y the front end evaluates the homography at the 65 anchors
  x = 16 j (j = 0 to 64). The numerators and the denominator are stepped exactly
  by addition, and 1/w comes from a pipelined reciprocal (see Arithmetic).
- The anchors of a row go out one per cycle (``anc_index`` 0 to 64, gaps
  allowed), followed by ``anc_end``, which carries each lane's footprint, the
  lowest and highest source row that the row touches in that lane. Coordinates
  are linear between anchors, so these extremes lie on anchors.
- Anchors go out one every other cycle, because the reciprocal and the
  coordinate multipliers are each shared between two steps. A row of 65
  anchors takes about 146 cycles against the 256 cycles of a build row, so the
  front end works one build row ahead of the lanes. It starts a row only
  when all four ``lb_anc_ready`` are high, checked at least two cycles after
  the previous ``anc_end``. Rows go in order, y = 0 to 1023 of frame 0, then
  of frame 1, and so on.
- A lane takes the anchor bus into registers first, so its ``lb_anc_ready``
  falls two cycles after anchor 0 of a row is on the bus.

Line buffer
~~~~~~~~~~~

Each lane holds eight source rows of its window, 512 columns from LANE_BASE (a
multiple of 8, at most 512, set per layer). That is 128 beats of the row.

- A word is one beat, four u12.4 pixels of 16 bits each.
- There are four banks, one for each row parity and beat parity, each an SRAM.
  The address is ``((row >> 1) & 3) * 64 + (wbeat >> 1)`` with
  ``wbeat = pix_beat - LANE_BASE / 4`` (0 to 127). Beats outside the window are
  not written.
- Every beat completes a word, so the 10-cycle limit holds whatever the gaps in
  ``ing_valid``. Beats alternate in parity, so a bank of the arriving row's
  parity is written at most every other cycle.

A 2 x 2 window lies in one word or two neighbouring words of each of two rows,
so it needs at most one word from each bank. The gather keeps each bank's
current word and reads a new one only when u crosses into another word of that
bank or v changes row. At du/dx below 2 that is at most one read every four
cycles per bank, plus row changes, so reads fit between writes. A write from
the pixel bus always wins its bank, and a read waits for the next free cycle.
Read addresses run a few pixels ahead of use through short queues, one for each
bank.

Two rules couple the writes and the gather. Let lo_cur and lo_next be the lowest
footprint rows of the current and of the next build row. While the next row's
anchors are not in, lo_next equals lo_cur.

- Gather rule. A pixel is gathered only after both rows that it reads have been
  written past its columns, or after the frame's last beat has passed.
- Write rule. Source row r may be written at column c when r - 8 < lo_cur, or
  when r - 8 < lo_next and the current row's gather has passed column c (every
  later pixel of the row has ui > c).

A row below the current build row's lowest row is never read again, so it
never blocks a write. The column test is kept for the second case, where row
r - 8 is still in the current row's footprint but not in the next row's.
Without it, an eight-row footprint would lose pixels that the current row still
needs.

An earlier form of the rule allowed a write only when r - 8 < lo_next and the
gather had passed c. It deadlocks for v = y + 0.5. Build row 7 reads source
rows 7 and 8, and row 8 replaces row 0. The next build row's lowest row is 8,
so the first test holds, but build row 7's gather is itself waiting for row 8
at column c. Ingress then stops for good, although row 0 is not used by build
row 7 at all.

Each lane turns the write rule into a registered ``lb_limit``, the linear
position (row x 256 + beat) below which it accepts every pixel-bus beat. It
never decreases during a layer. A lane starts a build row when the write front
passes its LANE_BASE, so the lanes run staggered by up to about 200 cycles.

- lo_next is registered before it enters the limit, to keep the selection and
  the add off the compare. A row's lowest row never falls during a layer, so a
  value one cycle old can only hold the limit back.
- The layer's last build row (frame FRAMES - 1, row 1023) has no next row.
  Behind its gather every row may be written, and once its gather has passed
  the window ``lb_limit`` is all ones. It stays all ones after the last gather
  of the layer. Without this the front end could not finish the last frame.
  With v = 10 + 0.98 y, for example, source rows 1021 to 1023 are never read
  and could never be written.

The homography must have du/dx > 0 and dv/dy > 0 and keep each build row within
eight source rows. Over the layer every lane's columns ui to ui + 1 must lie
within its window. The window starts on a multiple of 8, so du/dx is at most
(512 - 8) / 255 = 1.97.

Interpolation and accumulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Coordinates between anchors are interpolated exactly with SUBPIXEL_BITS + 4
  fraction bits. The bilinear weights use SUBPIXEL_BITS bits, and the sample is
  rounded to 12 bits (see Arithmetic).
- A sample whose 2 x 2 window leaves the source frame is not accumulated and
  waits for no row. A sample that leaves the lane's window or the footprint's
  eight rows is not accumulated either, and sets the lane's footprint error.
- Build pixels 2 k and 2 k + 1 share accumulator word k, each with a 12-bit
  maximum and a 20-bit saturating integral.
- A tile SRAM alternates read and write slots on a free-running parity. Word k
  is read at edge t, registered at t + 1, merged with both samples and
  registered at t + 2, and written at t + 3, while word k + 1 is read at t + 2.
  A word is read only when both its samples are available, so every write
  carries the merge of both.

Accumulator tiles
~~~~~~~~~~~~~~~~~

Each lane has two tiles of four build rows (ping and pong). Each tile is two
SRAMs of one row pair each. SRAM s holds row pair p when p mod 4 = s, at
address ``(y & 1) * 128 + k``. The SRAMs are used in the order ping low (s0),
ping high (s1), pong low (s2) and pong high (s3).

- A row pair takes 512 cycles, so each SRAM is in use for 512 cycles and free
  for the 1,536 cycles in which the other three are used.
- As soon as the last write of an SRAM's two rows is done, its words 0 to 255
  go out on ``drain_*`` in address order, tagged with the frame and row pair.
  At the lane's share of half the AXI write bandwidth the drain takes about
  512 cycles.
- The SRAM is then filled with the next row pair that uses it, pair
  (p + 4) mod 512 (frame + 1 on the wrap), if that pair is still in the layer.
  Fill word i is accepted only after word i has been drained. The fill ends
  about one memory latency after the drain, well inside the 1,536 free
  cycles.
- A waiting fill word wins the SRAM's port, and drain reads take the other
  cycles, so drain and fill can each run at one word a cycle. The fill goes
  first because a fill word held behind a drain read stops the shared R
  channel for every lane, while a held drain read delays only its own lane.
  The drain cannot be starved, since a fill word exists only after its word
  was drained.
- The drain port ends in a two-entry output slice. The lane registers
  ``drain_ready`` before use, so a word is taken in a cycle in which
  ``drain_valid`` is high and ``drain_ready`` was high in the cycle before.
  The registered copy only selects between the port flops and a skid entry,
  and the tags travel with each word, so no counter depends on it. The top's
  drain buffer keeps ``drain_ready`` high only while it has room for two more
  words.
- At the start of a layer, pairs 0 to 3 of frame 0 are opened for fill in
  order, since every SRAM is free.
- The lane starts a row pair only when its SRAM has been refilled.
- ``band_done`` rises after the last pair of the last frame has been drained
  and is cleared by ``cfg_start``.

Tile mover
~~~~~~~~~~

The tile mover is one AXI4 master with 256-bit data and 32-bit addresses.
Writes carry the lane number as ID, and every read uses ID 0, so that read
beats return in request order and a queue of lane numbers routes them to the
lanes. With one ID for each lane, an interconnect that returned the lanes'
beats out of order left the fill buffers of the other lanes empty (the reorder
run). Build pixel (x, y) is the 32-bit word at
ACC_BASE + 4 (1024 y + x) modulo 2^32, with the integral in bits [19:0] and the
maximum in [31:20]. A lane's row of a tile is 1 KB of contiguous memory.

- Bursts are two beats of 256 bits (64 B, eight accumulator words). A row pair
  of a lane is 2 KB in 32 bursts. A beat holds four accumulator words, word
  4 m + i in bits [64i+63:64i].
- Drained word a (0 to 255) of pair p of lane l is build row 2 p + (a >> 7) and
  build columns x and x + 1 with x = 256 l + 2 (a & 127).
- The write side holds three beats for each lane, so that the drain port runs
  at one word per cycle. An AW is issued only with its whole burst buffered,
  together with the burst's first W beat, so W beats follow AW order.
- Each lane registers its burst address. The write grant goes round-robin
  over the lanes and is chosen one cycle ahead from registered requests, and
  the W data select is a one-hot register.
- Every fill and drain carries its tag (frame, row pair). A fill whose tag is
  frame 0 is zero-filled, with no read issued. The zero fill is decided by tag,
  not by time, because pairs of frame 1 are opened while frame 0 still runs.
- Reads run one row pair ahead of the fill port within a frame, never across
  a frame boundary. Reading one pair at a time would cost a memory latency
  and a pair's fill time, more than the 512 cycles of a row pair.
- Burst b of the fill of pair p is read once every write response of pair p
  in the previous frame is in and the AW of burst b of pair p - 4, the last
  tenant of the same SRAM, has entered the AW output slice. The fill then never
  reads memory that is still being written. At the pins a fill's AR can
  precede the last two such AWs while they wait for ``axi_awready``. Write
  responses are counted for each lane, since responses of one ID return in
  order.
- At most 32 read bursts a lane are in flight, and ARs go round-robin over
  the lanes. The top does not use ``band_fill_credit``, but the lane still
  gates ``fill_ready`` with it.
- The read side holds two beats for each lane to match a 256-bit beat to the
  64-bit fill port. ``axi_rready`` falls briefly while the lane of the next
  beat has no free slot. A slot that is freed takes a beat in the next cycle,
  so that the lanes' ``fill_ready`` stays off the R channel's ready.
- A BRESP or RRESP other than OKAY sets AXI_ERR. The data is used as is.

Layer control
~~~~~~~~~~~~~

The register file holds the next layer's configuration. START moves it to the
core through a held-data crossing, and layer control then writes it to the
partitions over the narrow configuration bus (``cfg_*``), one register a cycle,
followed by a ``cfg_start`` pulse. Each partition holds its own per-layer
registers, so no wide static bus crosses the die. ACC_BASE stays in the top.

- The front end waits for the next ``ing_sof`` after ``cfg_start`` and runs
  FRAMES frames.
- Layer control waits for every lane's ``band_done`` and for the last write
  response, then sets DONE and clears BUSY.
- Offset-table writes are forwarded on ``cfg_*`` while no layer runs.
- ``irq`` is a core-clock flop, high while any enabled status bit is set.

The register map is in *Ports and registers*, section Registers.

Framing errors
~~~~~~~~~~~~~~

The front end counts beats. A framing error pulses ``evt_framing`` and sets
FRAMING_ERR, and is one of the following.

- ``ing_eol`` is missing on beat 255 or present on another beat.
- ``ing_sof`` arrives on a beat that is not the frame's first by count.
- Between two frames of a layer, a beat without ``ing_sof`` arrives after the
  frame's last beat. This is reported once until the next ``ing_sof``.

A frame always runs to its full beat count, (MASK_ROWS + ROWS) x 256 beats.

- When ``ing_sof`` arrives early, the front end stops taking beats
  (``ing_ready`` low), completes the frame with raw beats of zero of its own,
  and then starts the new frame with that ``ing_sof`` beat.
- After the last beat of a frame, beats without ``ing_sof`` are discarded until
  the next ``ing_sof``. Beats discarded while no layer runs raise no error.

The layer therefore always completes FRAMES frames and sets DONE. A lost beat
damages the rest of its own frame, which is shifted by four columns, but the
next frame is aligned again. Restarting at ``ing_sof`` without completing the
frame would leave its last rows unwritten, so lanes waiting for them would hold
ingress closed and DONE would never come.

Arithmetic
----------

Every format and rounding below is bit-exact. The reference model, the RTL and
the testbench compute the same bits. S stands for SUBPIXEL_BITS, and
COORD_W = 14 + S.

Black level, offsets and correction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Black level. S_mask is the sum of all N = MASK_ROWS x 1024 masked raw pixels
  of the frame. N is 2^k with k = 10 to 13. The black level is u12.4 (16 bits),
  rounded half up.
- Offset. ``offset[c]`` is s11.4, a 16-bit two's complement value with an LSB of
  1/16. Word n of the table is ``{offset[4n+3], offset[4n+2], offset[4n+1],
  offset[4n]}``, with ``offset[4n+i]`` in bits [16i+15:16i].
- Corrected pixel. The result is u12.4 in 16 bits, computed exactly with an
  18-bit signed intermediate and clamped.

::

    black     = (S_mask * 16 + N / 2) >> k
    corrected = clamp((raw << 4) - black - offset[c], 0, 65535)

Homography
~~~~~~~~~~

The coefficients are 32-bit two's complement registers.

.. list-table::
   :header-rows: 1

   * - Register
     - LSB
     - Reset value
   * - H00, H01, H10, H11
     - 2^-28
     - H00 = H11 = 2^28 (1.0), others 0
   * - H02, H12
     - 2^-20
     - 0
   * - H20, H21
     - 2^-38
     - 0
   * - H22
     - 2^-30
     - 2^30 (1.0)

For build row y (0 to 1023) and anchor j (0 to 64), with x = 16 j, the front
end forms three integers. NU and NV have an LSB of 2^-28 and fit 44 signed
bits. W has an LSB of 2^-38 and is carried in 46 signed bits.

::

    NU = H00 * x + H01 * y + (H02 << 8)
    NV = H10 * x + H11 * y + (H12 << 8)
    W  = H20 * x + H21 * y + (H22 << 8)

They are stepped exactly. A row's start values add H01, H11 and H21 for each
row, and each anchor adds 16 H00, 16 H10 and 16 H20. Any exact method that gives
the same integers is allowed.

Reciprocal
~~~~~~~~~~

W is clamped to w in [0.5, 2) and normalized to a mantissa M (u1.23, 24 bits,
value m in [1, 2)) and an exponent E, so that 1/w = (1/m) 2^E.

::

    WC = min(max(W, 2^37), 2^39 - 1)
    if WC >= 2^38:  E = 0,  M = WC >> 15
    else:           E = 1,  M = WC >> 14

The seed comes from a table of 64 entries indexed by the top six fraction bits
of M. Entry i is 1 / (1 + (2 i + 1) / 128) in u1.10, rounded half up with
integer division. Its values lie in [514, 1016] and fit 11 bits.

::

    i     = M[22:17]
    T[i]  = ((2^18 / (129 + 2 i)) + 1) >> 1
    R0    = T[i] << 13                      u1.23

Two Newton-Raphson iterations follow (n = 0, 1). Both products truncate. D is
u2.23 in 26 bits, and P never exceeds 2 << 23 after the clamp. R_{n+1} stays
below 2^24 and is kept in 24 bits.

::

    P       = (M * R_n) >> 23
    D       = (2 << 23) - P
    R_{n+1} = (R_n * D) >> 23

The result R = R_2 (u1.23) differs from 1/m by at most about one LSB over the
whole range of M.

Anchors and footprints
~~~~~~~~~~~~~~~~~~~~~~

- NUT = NU >>> 12 (arithmetic shift, floor), with an LSB of 2^-16 in 32 signed
  bits, saturated to [-2^31, 2^31 - 1] if outside. NVT likewise.
- PU = NUT x R, a signed 32 by unsigned 24 product, exact, with an LSB of
  2^-39. The value of u is PU x 2^E x 2^-39.
- The anchor coordinate U has COORD_W signed bits and an LSB of 2^-S. It is
  rounded half up and then saturated to [-2^(COORD_W-1), 2^(COORD_W-1) - 1].
  V is formed likewise from NVT.

::

    sh = 39 - S - E
    U  = (PU + (1 << (sh - 1))) >>> sh

The multiplies may be split over pipeline stages in any way, as long as the
result equals these formulas.

For lane l the footprint uses anchors j = 16 l to 16 l + 16 (17 anchors), with
vi_j = V_j >>> S (floor). Both bounds are clamped to the frame and then offset
by frame x ROWS into the continuous numbering (20 bits).

::

    lo = clamp(min_j vi_j,     0, ROWS - 1) + frame * ROWS
    hi = clamp(max_j vi_j + 1, 0, ROWS - 1) + frame * ROWS

Interpolation and sample
~~~~~~~~~~~~~~~~~~~~~~~~

Lane l handles local column i = 0 to 255 (build x = 256 l + i), with
j = 16 l + (i >> 4) and k = i & 15. The interpolated coordinates are exact with
an LSB of 2^-(S+4). The integer parts are floors, and the fractions are
truncated to S bits.

::

    UI = (U_j << 4) + k * (U_{j+1} - U_j)          VI likewise
    ui = UI >>> (S + 4)                            vi likewise
    fu = (UI >> 4) & (2^S - 1)                     fv likewise

The window is columns ui and ui + 1 of frame rows vi and vi + 1.

- Out of frame. If ui < 0, ui + 1 > 1023, vi < 0 or vi + 1 > ROWS - 1, the
  sample is not accumulated, waits for nothing and raises no error.
- Window error. Otherwise, if ui < LANE_BASE or ui + 1 > LANE_BASE + 511, or
  the continuous rows frame x ROWS + vi and the row after it do not both lie in
  [lo, lo + 7] of the row's footprint, the sample is not accumulated, waits for
  nothing and pulses ``evt_footprint``.

Pixels p00 = (vi, ui), p01 = (vi, ui + 1), p10 = (vi + 1, ui) and
p11 = (vi + 1, ui + 1) are u12.4 values from 0 to 65535. The weights are
a = fu, b = fv, A = 2^S - a and B = 2^S - b. The sum s is exact in 16 + 2 S
bits. The sample is rounded half up to a 12-bit integer and saturated, since a
pixel of 65535 would otherwise give 4096.

::

    s      = (p00 * A + p01 * a) * B + (p10 * A + p11 * a) * b
    sample = min((s + 2^(2S+3)) >> (2S + 4), 4095)

Accumulation
~~~~~~~~~~~~

::

    max'      = max(max, sample)                   12 bits
    integral' = min(integral + sample, 2^20 - 1)   20 bits, saturating

Each build pixel is ``{max[11:0], integral[19:0]}``, with the maximum in
[31:20]. Accumulator word k of a build row holds build pixel 2 k in bits [31:0]
and 2 k + 1 in [63:32], the same 32-bit layout as frame memory. In the first
frame of a layer (f = 0) the previous values are zero, filled with no read.
Frame f > 0 reads what frame f - 1 wrote.

Pipelines
---------

Each partition output is driven straight from a flop, and each partition input
is registered before use, except ``rst_n`` and ``scan_en``. The stage tables below follow the RTL, with
the module of each stage.

Ingress to line buffer
~~~~~~~~~~~~~~~~~~~~~~

Edge 0 is the edge at which the beat is accepted (``ing_valid`` and
``ing_ready`` high). The line-buffer write must come at most 10 edges later,
and the RTL takes 5. The front-end bench measures the beat on the pixel bus
four cycles after the cycle of acceptance, which is the flop loaded at edge 3.

.. list-table::
   :header-rows: 1

   * - Edge
     - Module
     - Step
   * - 0
     - ``fe_ingress``
     - beat loaded into a skid-buffer entry straight from the pins
   * - 1
     - ``fe_framing``
     - beat counted and registered with its row and beat number, offset read
       issued to the SRAM, masked beats added to the black-level sum
   * - 2
     - ``fe_correct``, ``fe_offset``
     - raw beat and offset word registered side by side
   * - 3
     - ``fe_pixel_bus``
     - corrected and clamped beat in the ``pix_*`` flops
   * - 4
     - ``lane_line_buffer``
     - pixel bus registered at the lane edge
   * - 5
     - ``lane_bank``
     - bank SRAM written, the pixel-bus write taking the cycle

The black level is a plain shift of the masked sum. The sum is complete two
edges after the last masked beat is accepted, one edge before an active beat
accepted right behind it is corrected.

Anchors
~~~~~~~

Anchors are issued every other cycle (see Anchors and build rows). The stages
below are in order. Their cycle counts are being changed while the front end's
multipliers are pipelined further.

.. list-table::
   :header-rows: 1

   * - Module
     - Step
   * - ``fe_homography``
     - W stepped by 16 H20, or loaded with the row's start value
   * - ``fe_reciprocal``
     - clamp, normalize and seed
   * - ``fe_reciprocal``
     - first iteration, M x T and then T x (2 - P0)
   * - ``fe_reciprocal``
     - second iteration, M x R1 and then R1 x (2 - P1)
   * - ``fe_homography``
     - NU and NV stepped, late by the reciprocal's latency so that they meet R
       without a delay line
   * - ``fe_anchor_out``
     - NUT x R and then NVT x R in slices, sum with the rounding half, scaling
   * - ``fe_anchor_out``
     - saturation of u and then v, ``anc_u`` registered, then ``anc_v`` with
       ``anc_valid``
   * - ``fe_anchor_out``
     - after anchor 64, footprints clamped and offset by the frame,
       ``anc_end`` one cycle later

Gather to accumulator write
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The step, check and bank stages hold while the request stage waits for the
write front or for a bank that a write holds back. From the request stage on,
the distance is fixed. The last four rows follow the tile slot schedule, with t
the read edge of word k.

.. list-table::
   :header-rows: 1

   * - Stage
     - Module
     - Step
   * - step
     - ``lane_interp``
     - UI and VI stepped, with a new anchor difference every 16 pixels
   * - check
     - ``lane_interp``
     - integer parts and fractions, out-of-frame and window checks
   * - bank
     - ``lane_interp``
     - words and bank addresses of the 2 x 2 window
   * - request
     - ``lane_gather``
     - words that differ from each bank's last word requested, pixel held
       until the write front has passed it
   * - wait 1 and 2
     - ``lane_bank``
     - bank SRAM read, held back at most one cycle by a pixel-bus write
   * - pop
     - ``lane_bank``
     - word taken into the bank's current word
   * - select
     - ``lane_gather``
     - the four pixels chosen from the current words and registered
   * - bilinear 1 to 4
     - ``lane_bilinear``
     - horizontal differences, horizontal weighting, vertical difference,
       vertical weighting and rounding
   * - pair
     - ``lane_accumulator``
     - sample saturated to 4095, even sample held until the odd one arrives
   * - t
     - ``lane_tiles``
     - word k read in the next read slot
   * - t + 1
     - ``lane_tile``
     - read word registered next to the macro
   * - t + 2
     - ``lane_accumulator``
     - maximum and saturating add for both pixels, merged word registered
   * - t + 3
     - ``lane_tiles``
     - word k written in the following write slot

Top
~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Stages
   * - AXI ports
     - a two-entry skid slice (``top_axi_slice``) on each of the five channels,
       so every AXI output is a flop and every input is registered once. The
       R channel has a two-entry input FIFO (``top_axi_input_stage``) ahead of
       its slice, whose pin registers load on an enable made from
       ``axi_rvalid`` and the FIFO's own flops. The slice's load enable comes
       from the lanes' fill ports across the die, so the registers that it
       gates can't be clocked with the port registers' window.
   * - drain word to W beat
     - word written into the lane's beat buffer (``top_drain_buffer``), burst
       request and address registered there, grant chosen a cycle ahead, AW
       and first W beat issued together, second beat in the next accepted
       cycle, then the AW and W slices
   * - fill read
     - burst address registered in the lane's fill buffer
       (``top_fill_buffer``), round-robin choice, then the AR slice
   * - R beat to fill word
     - R input FIFO, R slice, lane chosen by the queue of lane numbers in AR
       order, the lane's two-beat buffer, then one word a cycle to the fill
       port
   * - APB access to the core
     - request toggle, two-stage synchronizer and edge detect in the core,
       command and reply, acknowledge toggle with the error bit and a copy of
       the status, two stages back and the registered ``apb_pready``
   * - STATUS to the APB domain
     - ask toggle, two stages and edge detect in the core, copy of every
       STATUS and enable bit in one ``clk`` cycle, return toggle, two stages
       back, copy into the register file, then the next ask
   * - configuration
     - sixteen ``cfg_*`` writes, one a cycle, then ``cfg_start``
       (``top_layer_control``)
   * - status to interrupt
     - event pulse registered at the top, sticky STATUS bit, ``irq`` flop

Throughput
----------

Four build pixels per cycle are sustained when ingress is always valid, frame
memory answers within about 400 cycles at half of each AXI channel's bandwidth,
and the homography keeps the needed source row within reach of the arriving
one. The last condition is a bound on drift, which we derive here.

Ingress brings one source row per 256 cycles, and a lane finishes one build row
per 256 cycles when its rows are in. While neither waits, the arriving source
row therefore keeps a fixed offset from the build row. For build row y we use
these quantities, taken over all four lanes.

- hi(y) and lo(y) are the highest and lowest source rows that the row reads.
- D(y) = hi(y) - y is how far the needed row is ahead of the build row.
- h(y) = hi(y) - lo(y) + 1 is the footprint height, at most 8.
- R(y) is the offset of the arriving row from the build row while row y runs.

The lanes wait when the needed row is ahead of the arriving one, D(y) > R. By
the write rule ingress waits when the arriving row would replace a row of the
current footprint, that is, when R > D(y) + 8 - h(y). The arriving row can thus
run ahead of the needed row by at most the 8 - h spare rows. A lane starts as
soon as its first rows are in, so at the frame's first build row the arriving
row is not ahead of the needed one.

::

    R(0) = D(0)
    R(y) = min(max(R(y-1), D(y)), D(y) + 8 - h(y))
    S    = sum over y = 1..1023 of max(0, D(y) - R(y-1))
    T    = 256 * (1024 + S) + 1024 * o

S is the shortfall in rows, each of which costs the lanes 256 cycles, and o is
the lanes' overhead per build row. T counts from the first to the last
accumulator write of a frame.

- Four build pixels per cycle are sustained when S = 0. The needed row may drift
  ahead of one row per build row only by as many rows as ingress has brought in
  early, and that is at most 8 - h rows. Ingress gets ahead only where D falls,
  that is, where the homography uses less than one source row per build row.
- It is sufficient that hi(y) - hi(y - 1) <= 1 for every build row.
- The frame limit of 264,765 cycles (1% over 262,144) leaves 2,621 cycles. With
  S = 0 the lanes' overhead o must stay below 2.5 cycles a row, about 10 cycles
  for each tile of four rows. A single row of shortfall takes a tenth of the
  margin.

The condition is not "one source row per build row on average". A tilted camera
such as v = 1.1 y / (1 + 0.1 y / 1024) uses 1024 source rows for 1024 build
rows, yet dv/dy falls from 1.1 at the top to 0.91 at the bottom. D rises from 1
at build row 0 to 25 by build row 435 and stays there until row 565.
Ingress is not ahead at the start, so the spare rows hold nothing to absorb this,
and S = 24. T is then 256 x 1048 = 268,288 cycles before the lanes' own
overhead, above the 264,765-cycle limit. The same figure follows from build
row 512 alone. It needs source row 537, which arrives 536 rows after the first
accumulator write, and the 512 build rows from there on take at least
512 x 256 cycles. The tilt run measures 268,219 cycles, which is 3,454 over
the limit. This case is open and must be settled with the customer.

Measured
~~~~~~~~

The top-level bench reports the time from the first to the last accumulator
write of a frame after the first. The runs are the sign-off bench check on the
RTL of commit ``afaed66``, and the half-bandwidth figures are runs of the same
bench on the RTL of commit ``ace31d7``, the one in the table with ``+seed=1``.

.. list-table::
   :header-rows: 1

   * - Run
     - Frame memory
     - Cycles
     - Against 264,765
   * - workload, ``+latency=400``
     - latency 400, always ready
     - 262,226
     - met
   * - workload, ``+ready=50 +latency=400``
     - latency 400, ready or valid drawn at random in each cycle with a
       chance of one half on every channel
     - 265,008
     - 243 over
   * - axi
     - latency about 400 with jitter, ready or valid half of the time,
       IDs interleaved, one error response each way
     - 264,901
     - not checked
   * - tilt
     - latency 100, always ready
     - 268,219
     - 3,454 over

- The workload's 82 cycles over 262,144 put the lanes' overhead o below 0.1
  cycle a row.
- At half bandwidth and 400 cycles of latency the frame moves with the draw of
  ready and valid cycles. Over seeds 1 to 20 it takes 264,131 to 266,270
  cycles, 634 under to 1,505 over the limit, and 16 of the 20 runs are over.
  The memory condition stated at the top of this section is therefore not quite
  sufficient. This is an open weakness of the plan. With ready always high the
  frame takes 262,226 cycles at 20, 100 and 400 cycles of latency.

Sub-pixel fraction width
------------------------

SUBPIXEL_BITS (S) sets the fraction bits of the anchors, the interpolation
(S + 4) and the weights, and so the widths of the lane's interpolators and
bilinear multipliers. It moves the lane's size more than anything else, and
throughput does not depend on it. It was planned at 6, with 5 to 8 allowed.
Every width in the RTL follows it through ``oti_pkg``.

SUBPIXEL_BITS is 7, so COORD_W is 21. We chose the value whose placed lane
comes nearest 20,000 cells. The first count below is the lane RTL's own
synthesis before scan, and the others come from the flow's synthesis and
placement.

.. list-table::
   :header-rows: 1

   * - SUBPIXEL_BITS
     - Synthesized before scan
     - Synthesized in the flow
     - Placed (lane placement run)
   * - 5
     - 16,674
     - not run
     - not run
   * - 6
     - 17,339
     - 19,633
     - 19,418 (run 4)
   * - 7
     - not run
     - 20,583
     - 20,419 (run 5), 20,413 (run 6)
   * - 8
     - 18,440
     - 21,277
     - not run

- At 7 the lane keeps its 327 rows and is widened to hold 53% utilization
  (see Sizes). Run 6 meets setup at the slow corner with 1.0 ps to spare.
- At 8 the flow's synthesis is 694 cells above 7, so the placed lane would be
  near 21,000 cells.

Floorplan
---------

The front end stands against the west edge, the four lanes are placed two by
two, the tile mover fills an east column and the register file a south band of
one tenth of the height.

::

                         north
     +-------+-------------+-------------+--------+
     |       |   lane 0    |   lane 2    |  AXI   |
     | front |             |             | slices |
     |  end  +====== spine (12 um) ======+  tile  |  AXI4
     |       |   lane 1    |   lane 3    | mover  |
     |       |    (MX)     |    (MX)     |        |
     +-------+-------------+-------------+--------+
     |  south band, one tenth of the height:      |
     |  register file, layer control, pin fan-in  |
     +--------------------------------------------+
      ingress on the west, clocks, resets, APB, irq
      and scan on the south

Sizes
~~~~~

Each partition is sized as (placed cell area + taps + SRAM area) /
utilization, with 53% for the lanes and 52% for the front end. The SRAM is
16.72 x 42 um (702.24 um^2). Every partition has one empty row at its top and
bottom edges, which keeps the edge rails and their vias inside the die.

- Lane width. Four SRAM pairs of 2 x 16.72 um, each around a pin channel of
  13.78 um, take 4 x 47.22 = 188.88 um, so the lane is 188.892 um wide
  (3,498 sites).
- Lane height. The core is 327 rows (88.29 um), and the lane is 88.83 um tall.
  In lane placement run 6 the core of 16,677 um^2 holds 3,159 um^2 of cells,
  64 um^2 of taps and 5,618 um^2 of SRAM, which is 53.0%. That is 0.155 um^2
  a cell at 20,413 cells.
- Front end. It is a column as tall as the lane stack in whole rows,
  189.54 um. With its multipliers cut into registered slices and the
  delay-mapping script, front-end placement run 10 holds 3,292 um^2 of cells,
  49 um^2 of taps and the 702 um^2 SRAM in a 41.472 um wide column, which is
  51.6% of its core, at 26,805 cells.

The die was sized when the lane was planned at 95.04 um tall. The stack and its
margins must fit in the northern nine tenths, with the 1.08 um core margin at
the north edge and about 1.9 um on either side of the stack.

::

    stack = 2 x 95.04 + 12               = 202.08 um
    H     = (stack + 4.96) / 0.9         = 230.04 um
    band  = H / 10                       =  23.00 um

The placed lanes are 88.83 um tall, so the stack is 2 x 88.83 + 12 = 189.66 um.
Between the band (23.00 um) and the core top (228.96 um) it leaves 16.3 um,
which the floorplan script splits evenly above and below the stack.

Across the die, the front end, two lanes and two channels of at most 12 um
leave an east column for the AXI register slices and the tile mover, and for
the south band's cells after the change. The channels are snapped down to the
0.144 um pin grid, so they stay below 12 um. The top-level placement runs use
a die of 480.24 x 230.04 um, about twice as wide as tall, whose east column was
46.0 um against the planned partitions.

::

    lanes end = 1.152 + 41.472 + 11.88 + 188.892 + 11.988 + 188.892 = 444.276 um
    east      = 479.16 (core edge) - 444.276                        =  34.88 um

The top's own logic placed at 4,694 um^2 in top-level placement run4. After the
late change the east column alone holds it, which is 65% of the 34.88 um column
left with the front end at 41.472 um. The die width is therefore set from the
partitions' final sizes with a 46.0 um east column (50% full).

::

    W = 1.152 + 41.472 + 2 x 188.892 + 24 + 46.0 + 1.08 (core margin) = 491.488 um

The width is rounded up to 491.616 um, a multiple of 0.432 um, so that the die
edge lies on the 0.054 um site grid and on the 0.144 um grid of the partitions'
pins. With the channels snapped down to 11.952 and 11.988 um, the east column
is 46.188 um.

The front end then stood against the core's edge, so that the ingress ports'
buffers stood east of it and every ingress net crossed it twice (top run 10:
197 ps from ing_data[1] to its pin at the slow corner). From top run 13 the
front end moves 4.032 um east, leaving a column of rows for those buffers, and
its channel to the lanes narrows to 7.920 um. The lanes, the east column and
the outline are unchanged.

The outline is fixed at RTL freeze:

.. list-table::
   :header-rows: 1

   * - Outline
     - Die
     - South band
     - East column
   * - base
     - 491.616 x 230.04 um
     - 23.004 um
     - 46.188 um
   * - revised
     - 491.616 x 207.036 um
     - none
     - 46.188 um

Cells by unit
^^^^^^^^^^^^^

The partitions and the top's own logic are larger than their estimates. We
counted each level's cells by unit (the RTL instance below the level's top
module) in the flow's synthesized netlist and in the routed database, with
``scripts/size_by_unit.py`` on the level's ``1_synth.odb`` and ``6_final.odb``:

- A flop counts in the unit of its RTL name. A logic cell counts in the unit of
  the registers and SRAMs that it feeds, and one that feeds several units in
  the unit of the registers that drive it. Cells left between units are listed
  as such.
- Multipliers are the cells that feed only product registers (the bilinear
  products, the anchor slice products and the reciprocal's sums), so they
  include the adders of the same sum.
- Hold cells are the repair's ``hold*`` instances. Clock cells are the clock
  gates and every buffer and inverter between a clock port and the registers.
  Buffers are the other BUF cells.
- Taps, fill and the SRAMs are left out.

The categories below are those of the routed database. At synthesis the flops,
multipliers and other logic are the same within 110 cells, and the buffers and
clock gates are 1,205 and 10 in the lane, 978 and 17 in the front end and 2,203
and 143 in the top.

Lane, synthesized and routed in lane run 9:

.. list-table::
   :header-rows: 1

   * - Unit
     - Synthesized
     - Flops
     - Buffers
     - Multipliers
     - Hold cells
     - Clock cells
     - Other logic
     - Routed
   * - ``u_accumulator``
     - 1,135
     - 205
     - 15
     - 0
     - 6
     - 0
     - 855
     - 1,081
   * - ``u_anchors``
     - 3,715
     - 1,479
     - 112
     - 0
     - 1,215
     - 2
     - 2,094
     - 4,902
   * - ``u_bilinear``
     - 4,274
     - 477
     - 89
     - 2,347
     - 8
     - 0
     - 1,207
     - 4,128
   * - ``u_config``
     - 261
     - 60
     - 41
     - 0
     - 138
     - 0
     - 160
     - 399
   * - ``u_gather``
     - 1,469
     - 231
     - 22
     - 0
     - 35
     - 0
     - 1,124
     - 1,412
   * - ``u_handover``
     - 2,507
     - 488
     - 233
     - 0
     - 407
     - 0
     - 1,826
     - 2,954
   * - ``u_interp``
     - 2,593
     - 417
     - 31
     - 0
     - 180
     - 0
     - 2,040
     - 2,668
   * - ``u_limit``
     - 608
     - 106
     - 33
     - 0
     - 37
     - 0
     - 431
     - 607
   * - ``u_line_buffer``
     - 1,636
     - 678
     - 344
     - 0
     - 598
     - 8
     - 876
     - 2,504
   * - ``u_tiles``
     - 1,166
     - 256
     - 425
     - 0
     - 0
     - 0
     - 842
     - 1,523
   * - ``lane`` top module
     - 11
     - 1
     - 4
     - 0
     - 4
     - 0
     - 1
     - 10
   * - between units
     - 183
     - 0
     - 100
     - 0
     - 2
     - 0
     - 170
     - 272
   * - clock tree
     - 0
     - 0
     - 0
     - 0
     - 0
     - 737
     - 0
     - 737
   * - total
     - 19,558
     - 4,398
     - 1,449
     - 2,347
     - 2,630
     - 747
     - 11,626
     - 23,197

Front end, synthesized and routed in front-end run 12:

.. list-table::
   :header-rows: 1

   * - Unit
     - Synthesized
     - Flops
     - Buffers
     - Multipliers
     - Hold cells
     - Clock cells
     - Other logic
     - Routed
   * - ``u_anchor_out``
     - 10,374
     - 550
     - 525
     - 4,369
     - 50
     - 1
     - 5,172
     - 10,667
   * - ``u_black_level``
     - 629
     - 25
     - 2
     - 0
     - 0
     - 0
     - 598
     - 625
   * - ``u_config``
     - 682
     - 393
     - 104
     - 0
     - 267
     - 10
     - 246
     - 1,020
   * - ``u_correct``
     - 319
     - 78
     - 4
     - 0
     - 2
     - 0
     - 224
     - 308
   * - ``u_framing``
     - 648
     - 139
     - 8
     - 0
     - 3
     - 0
     - 481
     - 631
   * - ``u_homography``
     - 2,809
     - 445
     - 58
     - 0
     - 197
     - 6
     - 2,193
     - 2,899
   * - ``u_ingress``
     - 1,308
     - 245
     - 179
     - 0
     - 415
     - 0
     - 1,002
     - 1,841
   * - ``u_offset``
     - 280
     - 65
     - 16
     - 0
     - 0
     - 0
     - 199
     - 280
   * - ``u_pixel_bus``
     - 1,733
     - 94
     - 105
     - 0
     - 3
     - 0
     - 1,603
     - 1,805
   * - ``u_reciprocal``
     - 7,298
     - 338
     - 337
     - 6,206
     - 17
     - 0
     - 457
     - 7,355
   * - ``frontend`` top module
     - 36
     - 3
     - 15
     - 0
     - 1
     - 0
     - 6
     - 25
   * - between units
     - 359
     - 0
     - 54
     - 0
     - 1
     - 0
     - 361
     - 416
   * - clock tree
     - 0
     - 0
     - 0
     - 0
     - 0
     - 433
     - 0
     - 433
   * - total
     - 26,475
     - 2,375
     - 1,407
     - 10,575
     - 956
     - 450
     - 12,542
     - 28,305

Top, from the synthesized netlist of top runs 13 and 14 and routed in top run
14:

.. list-table::
   :header-rows: 1

   * - Unit
     - Synthesized
     - Flops
     - Buffers
     - Multipliers
     - Hold cells
     - Clock cells
     - Other logic
     - Routed
   * - ``u_ar_slice``
     - 363
     - 59
     - 41
     - 0
     - 9
     - 2
     - 252
     - 363
   * - ``u_aw_slice``
     - 362
     - 59
     - 53
     - 0
     - 3
     - 2
     - 251
     - 368
   * - ``u_b_slice``
     - 14
     - 6
     - 15
     - 0
     - 32
     - 1
     - 7
     - 61
   * - ``u_control``
     - 1,196
     - 522
     - 97
     - 0
     - 71
     - 2
     - 612
     - 1,304
   * - ``u_crossing``
     - 64
     - 26
     - 0
     - 0
     - 1
     - 0
     - 34
     - 61
   * - ``u_mover``
     - 12,884
     - 6,546
     - 1,362
     - 0
     - 1,412
     - 76
     - 5,711
     - 15,107
   * - ``u_r_slice``
     - 1,401
     - 523
     - 284
     - 0
     - 3,204
     - 2
     - 533
     - 4,546
   * - ``u_regfile``
     - 1,686
     - 479
     - 94
     - 0
     - 14
     - 59
     - 1,045
     - 1,691
   * - ``u_reset``
     - 42
     - 8
     - 25
     - 0
     - 0
     - 0
     - 6
     - 39
   * - ``u_w_slice``
     - 4,514
     - 517
     - 426
     - 0
     - 363
     - 2
     - 3,092
     - 4,400
   * - between units
     - 128
     - 0
     - 275
     - 0
     - 0
     - 0
     - 129
     - 404
   * - clock tree
     - 0
     - 0
     - 0
     - 0
     - 0
     - 3,232
     - 0
     - 3,232
   * - total
     - 22,654
     - 8,745
     - 2,672
     - 0
     - 5,109
     - 3,378
     - 11,672
     - 31,576

- In the lane the 2,630 hold cells and the 737 clock tree cells together
  exceed the 3,197 cells above the estimate. Of the hold cells 1,215 sit on
  the anchor lists (``u_anchors``), and the bilinear multipliers take 2,347
  cells.
- In the front end the multipliers take 10,575 cells, 37% of the routed count
  (6,206 in ``u_reciprocal`` and 4,369 in ``u_anchor_out``).
- In the top the tile mover holds 15,107 cells, of which 5,120 are the flops of
  the lanes' drain and fill beat buffers. The top also has 5,109 hold cells,
  3,204 of them in ``u_r_slice``, and 3,232 clock tree cells.
- The read path changed under the freeze after run 14 (R input FIFO, one read
  ID with its lane queue). The same script on the synthesized netlist of top
  run 20p counts 25,878 cells against 22,654 before: ``u_r_input`` 554 (521
  flops), ``u_mover`` 14,709 against 12,884 (6,819 flops, with the 256-flop
  lane queue), and ``u_r_slice`` 2,216 against 1,401, its input mux included.
  The top's planned size below is still run 14's routed count, until a top on
  the new netlist is routed.

The planned sizes are corrected to the routed counts:

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Planned now
     - From
   * - lane
     - 20,000
     - 23,200 each
     - lane run 9
   * - front end
     - 22,000
     - 28,300
     - front-end run 12
   * - top's own logic
     - 10,000
     - 31,600
     - top run 14
   * - block
     - 112,000
     - 152,700
     - the rows above, four lanes

Placement
~~~~~~~~~

- The front end stands against the west edge, as tall as the lane stack. Its
  ingress registers sit within a few microns of the pins, and its pixel, anchor
  and write-limit pins are on its east edge at the spine.
- The lanes are placed two by two, with the 12 um spine between the rows and
  12 um channels to the front end and between the columns. Lanes 0 and 1 are
  in the west column and lanes 2 and 3 in the east column. The southern lanes
  (``u_lane_1``, ``u_lane_3``) are mirrored (MX), so that every lane's pins face
  the spine.
- The lane abstract has its pins on its south edge. Pixel, anchor, write-limit,
  configuration, ``lane_id`` and event pins are at the west end, fill, drain and
  band pins at the east end, and clock, reset and scan pins in the middle.
- The SRAM's 139 signal pins are all on its west edge on M4, and it blocks M1
  to M4. Inside a lane the SRAMs stand unrotated in pairs, R0 and MY, pin edge
  to pin edge around a shared pin channel (13.78 um in the placed lane), along
  the edge away from the spine. The line-buffer pairs are at the west end and
  the tile pairs at the east end. Only buffers are placed in the pin channels.
- The top's own cells are in the east column (AXI register slices at the pins,
  then the tile mover) and in the south band. The spine and the channels hold
  only repeaters.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ingress, facing the front end's ingress pins
   * - east
     - AXI4
   * - south
     - APB, ``irq``, scan, clocks and resets
   * - north
     - none

Every west and east pin lies in the northern nine tenths of the die.

Late change
~~~~~~~~~~~

After base sign-off the south edge moves north by one tenth of the die height
(23.004 um), because the frame-memory controller below grows. The south band is
exactly that tenth. In the revised outline (207.036 um tall, same width) the
band is removed, the south pins keep their order on the new edge, and the
north, west and east pins keep their exact positions. The partitions stay as
they are, and the top is placed and routed again from the same netlist and
partition views, with the band's cells moving into the east column. The east
column is sized for that. Both outlines are delivered.

Power and layers
----------------

- Partitions route signals on M2 to M5 and have their grid on M1 to M5, with M5
  straps over the SRAMs. The M5 straps are exposed as supply pins.
- The top routes signals on M2 to M7, over the partitions on M6 and M7 only. It
  carries power on M8 and M9, joined to the partitions' M5 pins through M6 and
  M7.
- Static IR drop is at most 3% per rail in total. The top and the partitions add
  in series, so we give 2% to the top (bumps to partition pins) and 1% to each
  partition. Each SRAM is taken as 3 mW.
- LVT is the default flavor. SLVT is used only where slack needs it, at most
  32% of cells.

Budgets
-------

Ports of the top
~~~~~~~~~~~~~~~~

The external delays are fixed by the requirements. The time left inside the block is
the period less the external delay and the 28 ps setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay
     - Output delay
     - Left inside
   * - ingress (``ing_*``)
     - ``clk``
     - 613 ps
     - 613 ps
     - about 300 ps, 280 ps after setup or clock to output
   * - AXI4 (``axi_*``)
     - ``clk``
     - 470 ps
     - 470 ps
     - about 445 ps
   * - ``irq``
     - ``clk``
     - none
     - 380 ps
     - about 535 ps
   * - APB (``apb_p*``)
     - ``apb_clk``
     - 4.5 ns
     - 4.5 ns
     - about 5.5 ns

- Only a flop or a 2:1 mux stands between the ingress pins and the skid
  buffer's first register, and ``ing_ready`` leaves its flop straight for the
  pin.
- Every AXI output is a flop output and every AXI input, the readies included,
  is registered in the register slices at the east pins.

Partitions
~~~~~~~~~~

The front end's ``ing_*`` ports are the top's pins and carry the top's 613 ps
budget. Every other partition port is flop to flop through the top's wiring.
Such a path has 943 - 28 = 915 ps, of which about 300 ps go to the top's wiring
and repeaters. We give each partition port an input and output delay of 650 ps
(0 ps minimum), which leaves 265 ps inside each partition and 385 ps for the top
between them.

SRAM timing
~~~~~~~~~~~

- The SRAM's read path (218 ps plus the 10% derate) ends in a register next to
  the macro.
- The accumulator merge is one full cycle from the registered read word to the
  registered write word.
- The SRAM needs 50 ps of setup and 50 ps of hold on every input at every
  corner, because its Liberty is one typical view. The derate of the SDC
  applies to its access time and not to these checks.
- Each SRAM clock pin is taken from the clock tree ahead of the registers, so
  that the input hold is met without hold buffers. The lead costs the input
  paths setup time and gives it to the read path. The hold buffers that remain
  count in the area and the cell count.

The lead L is the registers' mean clock arrival less the arrival at the SRAM
clock pin, both taken midway between early and late, in the functional mode
with the sign-off derates and uncertainty. Three checks bound it:

- Input hold gives the lower bound. A register launches through its clock to
  QN (t_cq) and the shortest logic and wire to the pin (d_min).
- Input setup gives one upper bound, through the longest logic to the pin
  (d_max) in a period T of 943 ps.
- Hold at the registers that take the read word gives the other upper bound.
  The word leaves at the early access time of 0.90 x 218 = 196.2 ps.

::

    L >= t_hold + U_hold - t_cq - d_min + c
    L <= T - U_setup - t_setup - t_cq - d_max - c
    L <= 196.2 + d_read - t_hold,reg - U_hold - c

Here c collects the clock terms of the path: how far the other register's
clock lies from the mean, the derate on the clock branches that are not
shared, and the pessimism removed on the shared part. With 50 ps of SRAM setup
and hold, 28 ps of setup uncertainty and 8 ps of hold uncertainty, the fixed
terms are 58 ps for input hold and 865 ps for input setup. The read path's
setup would allow any lead above about -580 ps, so it does not bind.

Every register of the partitions is SDFHx1_ASAP7_75t_L. Its Liberty gives 52
to 63 ps from clock to QN at SS, 36 to 45 ps at TT and 27 to 34 ps at FF, for
clock slews of 5 to 20 ps and loads of 0.72 to 1.44 fF. The flop has no Q
output, so every SRAM input passes at least one gate. The shortest input path in either partition is
one INVx1 and 0.6 ps of wire, from ``u_config.offset_low[17]`` to
``wd_in[17]`` of the front end's SRAM. We read every path into and out of the
nine SRAMs of lane run 9 and front-end run 12 (sign-off netlist and extracted
parasitics) at each corner and took a change in lead as an equal change in
slack. That is slightly conservative, because the capture clock also carries
the 0.95 or 1.05 derate.

.. list-table::
   :header-rows: 1

   * - Corner
     - Lower bound
     - Upper bound
     - Range held
   * - SS
     - -5.7 ps: 58 - 55.5 (t_cq) - 29.7 (INVx1 and wire) + 21.5 (c), on
       the front end's ``wd_in[17]``
     - 91.5 ps: 865 - 97.9 (t_cq) - 660.9 (19 cells and wire) - 14.7 (c), on
       the front end's ``ce_in``, decoded from ``u_framing.continuous_row``
     - -5 to 91 ps
   * - TT
     - 13.8 ps: 58 - 39.5 - 20.6 + 15.9, on the same pin
     - 161.6 ps, read hold at ``u_tiles.u_tile_3.read_word``
     - 14 to 161 ps
   * - FF
     - 25.7 ps: 58 - 29.9 - 15.3 + 12.9, on the same pin
     - 165.4 ps: 196.6 (access and wire) - 4.8 (register hold) - 8 - 18.4
       (c), at ``u_tiles.u_tile_3.read_word``
     - 26 to 165 ps

- The bounds are rounded inward to whole picoseconds. The table's bounds are
  set by the front end's SRAM, and a lead from 26 to 91 ps meets all three
  corners there.
- The lane's own paths allow -44 to 148 ps at SS, -14 to 161 ps at TT and 5 to
  165 ps at FF. Each partition is held to the range of its own paths, since
  an SRAM's lead changes only the paths of its own partition.
- A tap's lead shrinks with its branch of the tree from SS to FF. The lane's
  east tiles lead by 52.7 ps at SS and 26.8 ps at FF. At that ratio a tap
  aimed at the slow corner must land at about 51 ps or more there to keep
  26 ps at FF.
- The bounds belong to these netlists. A change to the logic at an SRAM pin
  moves them, and they must then be read again.
- The SRAM figures rest on its typical view, so the bounds are estimates.

``scripts/check_targets.sh`` holds every SRAM of a routed level to the range
of each corner. On lane run 9 and front-end run 12 it reads these leads:

.. list-table::
   :header-rows: 1

   * - Partition
     - SS
     - TT
     - FF
     - Result
   * - lane (run 9)
     - 52.7 to 91.9 ps
     - 35.5 to 67.8 ps
     - 26.8 to 54.3 ps
     - ``u_line_buffer.u_bank_11`` is 0.9 ps over at SS
   * - front end (run 12)
     - 52.3 ps
     - 42.1 ps
     - 36.4 ps
     - within the range

Scan and clock gating
---------------------

- Every flip-flop except the synchronizer stages is a scan flip-flop (SDFH, with
  an inverted output). An odb script swaps the flops after the floorplan and
  stitches the chains by location after global placement, because
  ``scan_replace`` fails on this kit. In the RTL ``scan_out`` is tied to 0.
- Each chain holds one clock domain. No chain ends on a synchronizer's first
  stage.
- Shift runs at 100 MHz on ``clk`` (10 ns), and on ``apb_clk`` for the APB
  chain.
- Clock gates are ICG cells behind ``oti_clock_gate``, with the test enable on
  ``scan_en``. They gate wide registers that load rarely, such as configuration
  and anchor buffers.

Each partition has two chains and the top two, one for each clock, so the top
has twelve chains. Their scan ports are listed in *Ports and registers*. The
floorplan check on top-level placement run4 found all twelve chains joined from
``scan_in`` to ``scan_out``, with all 8,711 scan flops on them and chain 11 on
``apb_clk`` alone. Chain lengths are not reported yet.

Verification
------------

The specification and the reference model come first. The model
(``model/oti_model.py``, Python with numpy) computes every step of the
Arithmetic section bit for bit, and the case generator
(``tests/cases/make_cases.py``) writes the register writes and the expected row
checksums and status of each top-level case. The generator also checks each
case's homography against the conditions of the Line buffer section.

- The top-level testbench (``tb/integrator_tb.sv``) is written from this
  specification and the model, not from the RTL. It drives ingress
  from the raw pixel pattern, answers AXI from a frame-memory model with
  configurable latency, back-pressure and error responses, and compares each
  build row's checksum after the layer.
- The lane and the front end have short benches of their own
  (``tb/lane_tb.sv``, ``tb/frontend_tb.sv``), so that mutants at those levels
  run in seconds. The lane bench runs lane_basic, lane_edge, lane_half_step,
  lane_slow and lane_layer, and the front-end bench runs frontend_pixels,
  frontend_clamp and frontend_framing. In lane_half_step (u = x + 0.3125) one
  pixel in each of eight windows is set so that a sample falls exactly halfway
  between two results, which the model rounds up. The clamp run holds a reset
  of 100 ns in its first frame and configures the layer again from the first
  cycle after it.
- Assertions cover valid/ready stability on ingress, the five AXI channels and
  APB, one-hot line-buffer bank selects, one access per SRAM per cycle, and the
  merge of both samples into one accumulator word. They use the concurrent
  assertions and built-in functions of "SystemVerilog Assertion (SVA) 全面详解",
  sections 3 and 6, and of "SVA(system verilog assertions)基础", section 6.

The top-level runs are these, each selected by ``+test``. The workload run also
gives the activity for power.

.. list-table::
   :header-rows: 1

   * - Run
     - Case and stimulus
     - Checks
   * - workload
     - two full 1024-row frames, the second filled from memory, latency about
       100 cycles
     - checksums, ``FIGURE frame_cycles`` at most 264,765
   * - edges
     - v reaching [1023, 1024) and u reaching column 1023, every coefficient
       scaled by 0.8 so that w = 0.8 and the reciprocal takes E = 1
     - out-of-frame samples dropped, DONE sets
   * - dvdy
     - cases dvdy_slow (v = 10 + 0.98 y) and half_step (v = y + 0.5,
       u = x + 0.25)
     - rows read by two build rows are not overwritten early, no deadlock of
       the write rule
   * - mask1
     - MASK_ROWS 1, ROWS 64, three frames
     - continuous row numbering across frames
   * - gaps
     - random gaps in ``ing_valid``
     - checksums, no accepted beat held up
   * - short
     - ROWS 16 over three frames, and ROWS 512 with dv/dy = 0.5
     - 1024 build rows a frame, zero fill by tag, fill after drain responses
   * - axi
     - latency about 400 cycles, back-pressure on every channel, error
       responses
     - checksums, AXI_ERR and ``irq``
   * - resets
     - each reset alone in mid-traffic, both at 100 ns alone and together, from
       a random state and in each cycle of an APB-to-core transfer; OFFSET_HI
       and START with ``rst_n`` falling at 24 offsets after the setup phase;
       four ``apb_rst_n`` pulses with a layer waiting
     - port values during reset, access in the first cycle after each reset,
       block works again; ``apb_pslverr`` exactly when the access changed
       nothing (OFFSET_INDEX, and the table word through an identity layer), a
       refused access always failed; reads after ``apb_rst_n`` return the kept
       STATUS and IRQ_ENABLE
   * - apb
     - accesses in the first rows of a layer, which a core reset then abandons
     - reset values, START and OFFSET_HI while busy, unmapped addresses,
       ``apb_pstrb``, W1C, interrupt enables
   * - framing
     - a missing beat and an extra beat; then case shifted (v = y - 32), whose
       DONE comes before its frame ends, and START of case restart right after
       it
     - FRAMING_ERR, FRAMES frames completed, DONE; the new layer's first eight
       build rows against the model, and no beat of the abandoned frame reaches
       a lane
   * - tilt
     - v = 1.1 y / (1 + 0.1 y / 1024), then case steep (v about 8 y, every
       build row reading slots that new rows have just filled) up to its
       twelfth build row, after which a core reset abandons the layer
     - checksums, ``FIGURE tilt_frame_cycles``, not held to the limit; for
       steep, STATUS BUSY alone and the first 12 row checksums

Every top-level run and every lane and front-end run passes on the RTL at
SUBPIXEL_BITS 7. The project's own test ``make test-status-coherence`` builds the
top's bench with a synchronizer model that takes each change zero or one edge
late at random, reads STATUS back to back over 20 layer ends and fails on any
value that the register never held. The frame times are in the Throughput section. The apb run
takes 27,570 cycles, since it no longer waits for a whole layer.

Sign-off runs the benches on RTL and on netlists, with mutants and coverage
in CI. The sign-off bar is 85% of 30 mutants (26) and 70% of 20 control
mutants (14). The figures below come from the function checks
(``signoff run --only lock,design,bench,mutants,coverage``, as CI runs them) on
the benches of commit ``da0b588``, on the RTL of the freeze and its read-path
change. The survivors and the tests added for earlier ones are in the mutant
records under ``runs/``.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants caught
     - Control mutants caught
     - Lines covered
     - Branches covered
   * - lane
     - 28 of 30
     - 15 of 20
     - 99.7%
     - 99.6%
   * - front end
     - 27 of 30
     - 19 of 20
     - 97.9%
     - 97.1%
   * - integrator
     - 27 of 30
     - 19 of 20
     - 99.9%
     - 99.8%

Besides the sign-off command, our own scripts cover what it does not measure:

.. list-table::
   :header-rows: 1

   * - Script
     - Checks
   * - ``scripts/check_floorplan.py``
     - utilization, keep-outs, pin sides, SRAM orientation, channels, chains,
       supplies and routing layers of a database
   * - ``scripts/check_placed.sh``
     - no logic in the SRAM pin channels
   * - ``scripts/check_targets.sh``
     - the floorplan check on the final database, SLVT share (at most 32%),
       SRAM clock lead (each partition's derived range at SS, TT and FF),
       clock-path slew where an SDC limits it
   * - ``scripts/scan_shift.sh``
     - a pattern shifted through every chain of a final netlist, with the
       inversions that the chain's QN links give
   * - ``scripts/fourstate.sh``
     - the top RTL in Icarus from unknown flops: no control output unknown
       after either reset
   * - ``scripts/flat_timing.sh``
     - setup and hold across the hierarchy, every level's final netlist and
       SPEF, every mode and corner, with the port budgets counted from the
       mean clock arrival over the top's own registers

Each is run once on a bad input that must fail, from ``make test`` (four-state
simulation, floorplan check) or ``make signoff`` (the others).

RTL freeze
----------

The RTL is frozen at commit ``3ec4d32``. Later commits change benches, flow and
documents only. From here an RTL change needs a reason from a report, a review
finding or a failing test, and it is recorded with that reason. The outline of
the Floorplan section was fixed with it.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - R input FIFO (``top_axi_input_stage``) ahead of the R slice, in the top
       only
     - Sign-off on routed top run 14: port-register skew 84.8 ps against
       47.15 ps at the slow corner, all 523 registers of ``u_r_slice`` (clocks
       check), and setup -42.0 ps on the AXI read inputs (slack check). The
       slice's gates take their enable from the lanes' fill ports, and the flow
       delayed their clock by about 98 ps. Review findings 18 to 21.
   * - Every read on AXI ID 0, with a 128-entry queue of lane numbers in the
       tile mover that routes the beats
     - The reorder bench run: with one ID for each lane, an interconnect that
       returned the lanes' beats in a random order took 309,844 to 312,062
       cycles a frame against the limit of 264,765. Review findings 22 to 26.
   * - The fill buffer's ``beat_space`` from its flops alone, without the
       same-cycle slot bypass
     - Review finding 23: the lanes' ``fill_ready`` reached ``axi_rready``
       and, through the queue, its head register; the flow's report of top
       run 14 already read -36.9 ps from ``u_lane_0/fill_ready`` through
       ``r_ready``.
