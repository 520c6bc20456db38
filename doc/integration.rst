Integration notes
=================

The layer integrator is a hard block of about 480 x 230 um in ASAP7. It takes
camera frames from the sensor-link receiver that abuts its west edge, keeps the
maximum and the integral of every build pixel of a layer in frame memory, which
it reaches over AXI4 through the network-on-chip on its east edge, and is
controlled over APB from the south. These notes collect what chip integration
and software need. The port and register tables are in *Ports and registers*,
and the port budgets in *Layer integrator specification*, section Budgets.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
     - Notes
   * - ``clk``
     - 943 ps (1.06 GHz)
     - 10 ns (100 MHz)
     - core, ingress, AXI4, ``irq`` and eleven scan chains
   * - ``apb_clk``
     - 10 ns (100 MHz)
     - 10 ns (100 MHz)
     - APB register file and its scan chain, asynchronous to ``clk``

- The two clocks may have any phase relation. Every crossing between them is
  inside the block.
- ``scan_en`` selects shift mode and must be low in functional mode.

Clock arrival
~~~~~~~~~~~~~

Latency is counted from the clock port. The table gives the arrival of ``clk``
at each partition's clock pin, the partition's own tree as its Liberty gives
it, and the mean arrival of each clock over the top's own registers, from which
every port budget counts. ``apb_clk`` reaches only the top's registers. A pin's
figure lies midway between its early and late arrival under the 5% derates.

.. list-table::
   :header-rows: 1

   * - Point (ps)
     - base SS
     - base TT
     - base FF
     - revised SS
     - revised TT
     - revised FF
   * - ``clk`` at ``u_frontend/clk``
     - 340.6
     - 255.1
     - 205.1
     - 414.6
     - 316.5
     - 260.0
   * - ``clk`` at ``u_lane_0/clk`` and ``u_lane_1/clk``
     - 412.8
     - 319.9
     - 267.3
     - 502.8 to 503.0
     - 391.6 to 391.9
     - 326.6 to 326.9
   * - ``clk`` at ``u_lane_2/clk`` and ``u_lane_3/clk``
     - 389.9 to 390.0
     - 298.7
     - 247.0
     - 513.1 to 513.3
     - 400.9 to 401.1
     - 335.4 to 335.6
   * - front end's own tree
     - 212.3
     - 161.5
     - 132.6
     - 212.3
     - 161.5
     - 132.6
   * - lane's own tree
     - 171.5
     - 131.7
     - 109.3
     - 171.5
     - 131.7
     - 109.3
   * - ``clk``, mean over the top's registers
     - 551.4
     - 414.5
     - 336.7
     - 684.3
     - 518.9
     - 424.5
   * - ``apb_clk``, mean over the top's registers
     - 283.2
     - 207.3
     - 163.8
     - 310.1
     - 227.3
     - 179.7

By these figures (pin plus the partition's own tree, against the top's mean at
SS) the base's western lanes (0 and 1) see ``clk`` 33 ps after the top's mean,
its eastern lanes (2 and 3) 10 ps after it and the front end 1.5 ps after it; in the revised
block the western lanes see it 10 ps before the mean, the eastern lanes 0.4 ps after it and the
front end 57 ps before it. The revised tree is about 133 ps longer at SS than the base's. The
pin figures and the means are the ``CLOCK`` lines of the functional-mode constraint sessions of
the hand-off: ``make integrator-handoff`` on base top run 23 after make's ECO round (ecoA4,
whose figures equal those of round ecoR1 that the table held before), and ``make
integrator-revised-handoff`` on revised run 11 after make's revised ECO round (revised11-eco5),
with their extracted parasitics. On revised11-eco4, whose round also sized a clock buffer
(clockslew_29389), the revised lane and mean figures were 6 to 14 ps lower (mean 672.1 ps at SS). The
partitions' trees are the midpoints of the shortest and longest clock tree
paths in the views of lane run 9 and front-end run 12. Run 14's figures, which
this table held before, were 330.0, 395.3 and 400.0 ps at the pins and 561.5 ps
for the mean at SS.

Resets
------

- ``rst_n`` resets the core and is also the reset of the AXI interface.
  Transactions in flight are dropped by it, so it must be asserted together
  with the reset of the network-on-chip port that the block is attached to.
- ``apb_rst_n`` resets the APB register file and can be asserted alone.
- Both are asynchronous and active low, and each must stay low for at least
  100 ns. They may overlap in any way.
- No port accepts a transfer while the logic behind it is in reset.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Neighbor
   * - west
     - ``ing_*``
     - sensor-link receiver, abutting
   * - east
     - ``axi_*``
     - network-on-chip port
   * - south
     - ``apb_*``, ``irq``, ``scan_*``, ``clk``, ``apb_clk``, ``rst_n``,
       ``apb_rst_n``
     - frame-memory controller below
   * - north
     - none
     -

Every west and east pin lies in the northern nine tenths of the outline, so
that it keeps its position in the revised outline. Ingress leaves 613 ps of
each cycle to the receiver, because its deskew and crossing take most of the
cycle.

Ports by edge
-------------

The hand-off's pin table (``integrator_pins.csv``) lists every signal pin with
its direction, layer, edge and the center of its shape in the block's frame,
and also its y in the chip frame, which is the base's. Every pin is a stub
0.3 um deep, on M4 on the west and east edges and on M5 on the south edge.
Each edge holds one unbroken row of pins at a single pitch, listed below from
south to north or from west to east. The positions are shape centers in the
base block, from the pin table of routed top run 14 (``make integrator-handoff``
on its database). We will take them again from the final base.

West edge, at x = 0.150 um, on M4 at a pitch of 0.144 um:

.. list-table::
   :header-rows: 1

   * - Pins
     - Direction
     - y from (um)
     - y to (um)
   * - ``ing_valid``, ``ing_sof``, ``ing_eol``
     - input
     - 121.212
     - 121.500
   * - ``ing_data[0]`` to ``ing_data[63]``
     - input
     - 121.644
     - 130.716
   * - ``ing_ready``
     - output
     - 130.860
     - 130.860

East edge, at x = 491.466 um, on M4 at a pitch of 0.288 um. Within each
channel the names run in reverse alphabetical order from south to north (for
example ``axi_arvalid``, ``axi_arsize``, ``axi_arready`` and so on down to
``axi_araddr``), and every bus starts from its highest bit.

.. list-table::
   :header-rows: 1

   * - Pins
     - Direction
     - y from (um)
     - y to (um)
   * - ``axi_rvalid`` to ``axi_rid[0]``
     - input and output
     - 30.828
     - 32.556
   * - ``axi_rdata[255]`` to ``axi_rdata[0]``
     - input
     - 32.844
     - 106.284
   * - ``axi_arvalid`` to ``axi_arburst[0]``
     - input and output
     - 106.572
     - 114.636
   * - ``axi_araddr[31]`` to ``axi_araddr[0]``
     - output
     - 114.924
     - 123.852
   * - ``axi_bvalid`` to ``axi_bid[0]``
     - input and output
     - 124.140
     - 125.580
   * - ``axi_wvalid``, ``axi_wstrb[31]`` to ``axi_wstrb[0]``
     - output
     - 125.868
     - 135.084
   * - ``axi_wready``, ``axi_wlast``
     - input and output
     - 135.372
     - 135.660
   * - ``axi_wdata[255]`` to ``axi_wdata[0]``
     - output
     - 135.948
     - 209.388
   * - ``axi_awvalid`` to ``axi_awburst[0]``
     - input and output
     - 209.676
     - 217.740
   * - ``axi_awaddr[31]`` to ``axi_awaddr[0]``
     - output
     - 218.028
     - 226.956

South edge, at y = 0.150 um, on M5 at a pitch of 1.92 um:

.. list-table::
   :header-rows: 1

   * - Pins
     - Direction
     - x from (um)
     - x to (um)
   * - ``scan_en``
     - input
     - 136.380
     - 136.380
   * - ``scan_in[0]`` to ``scan_in[11]``
     - input
     - 138.300
     - 159.420
   * - ``scan_out[0]`` to ``scan_out[11]``
     - output
     - 161.340
     - 182.460
   * - ``clk``, ``rst_n``
     - input
     - 184.380
     - 186.300
   * - ``irq``
     - output
     - 188.220
     - 188.220
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - input
     - 190.140
     - 193.980
   * - ``apb_paddr[0]`` to ``apb_paddr[11]``
     - input
     - 195.900
     - 217.020
   * - ``apb_pstrb[0]`` to ``apb_pstrb[3]``
     - input
     - 218.940
     - 224.700
   * - ``apb_pwdata[0]`` to ``apb_pwdata[31]``
     - input
     - 226.620
     - 286.140
   * - ``apb_prdata[0]`` to ``apb_prdata[31]``
     - output
     - 288.060
     - 347.580
   * - ``apb_pready``, ``apb_pslverr``
     - output
     - 349.500
     - 351.420
   * - ``apb_clk``, ``apb_rst_n``
     - input
     - 353.340
     - 355.260

The north edge has no pins. In the revised block the west and east pins lie
23.004 um lower at the same chip positions, and the south pins keep their x on
the new edge (*Pins of the late change*).

Power pins and bumps
--------------------

The block's supply pins are its M9 straps of ``VDD`` and ``VSS``, which run
north and south over the whole core height. Each strap is 1.6 um wide and each
net repeats every 5.4 um, with a ``VSS`` strap 2.7 um east of every ``VDD``
strap, so that 1.1 um lies between them. M8 below carries straps of the same
width and pitch from west to east. The partitions' supplies are joined to this
grid inside the block, so the chip connects to M9 alone.

The supply comes from 84 bumps of 16 um on a 36 um checkerboard, 14 columns by
6 rows, 42 on each net. Column i and row j are counted from the south-west
bump.

.. list-table::
   :header-rows: 1

   * - Item
     - Base block
     - Revised block
   * - bump centers, x
     - 11.808 + 36 i um, i = 0 to 13 (11.808 to 479.808 um)
     - the same
   * - bump centers, y
     - 36.522 + 36 j um, j = 0 to 5 (36.522 to 216.522 um)
     - 13.518 to 193.518 um
   * - net
     - ``VDD`` where i + j is even, ``VSS`` where it is odd
     - the same
   * - M9 strap centers
     - ``VDD`` at x = 5.13 + 5.4 k um (k = 0, 1, 2 ...),
       ``VSS`` 2.7 um east of each
     - the same

The array is centerd in the northern nine tenths of the base outline, so every
bump lies there. The lowest pad edge is at y = 28.522 um, 5.518 um above the
ceded band, and the highest at 224.522 um, 5.518 um below the north edge. Each
bump therefore keeps its chip position in the revised outline. A pad covers two
or three M9 straps of its own net, and the sign-off IR analysis feeds those
straps over the whole area under the pad (``flow/integrator/bumps.toml``,
written by ``bump_map.tcl`` from the floorplan).

Note that routed top run 14 predates this grid. Its M8 and M9 straps repeat
every 10.8 um for each net (record *Top-level power grid*), so its hand-off LEF
shows those M9 pins. The final base carries the grid above.

Outlines
--------

After base sign-off the south edge moves north by one tenth of the outline
height, because the frame-memory controller below grows to drive a second rank.
Both outlines are delivered until the chip floorplan settles.

.. list-table::
   :header-rows: 1

   * - Outline
     - Size
     - Pins
   * - base
     - 491.616 x 230.04 um
     - as above
   * - revised
     - 491.616 x 207.036 um
     - north, west and east pins at their exact base positions, south pins in
       the same order on the new edge

The partitions are the same in both. Only the top is placed and routed again,
from the same netlist. Both outlines were fixed at RTL freeze (commit
``3ec4d32``), from the partitions' final sizes.

Revised outline
---------------

The revised block is the base block without its south band. We build it as a
flow variant of the top (``make integrator-revised-floorplan`` up to
``make integrator-revised-final``), from the base's synthesized netlist, the
base's scan order and the same partition views and GDS, so nothing is
synthesized again. Its scripts are the base's, copied to ``build/revised-flow``
and patched from ``eco/revised``. The base therefore still builds unchanged,
and the variant stops with an error if a patch no longer applies.
``REVISED_BASE`` names the base's results folder and ``REVISED_VARIANT`` the
variant's own.

Origin and frame
~~~~~~~~~~~~~~~~

The revised block's origin lies 23.004 um north of the base's, so a point at
(x, y) in the base block is at (x, y - 23.004) in the revised block. Everything
that the late change keeps has the same chip position in both:

.. list-table::
   :header-rows: 1

   * - Item
     - Base block
     - Revised block
   * - die
     - 491.616 x 230.04 um
     - 491.616 x 207.036 um
   * - core rows
     - 1.08 to 228.96 um (844 rows)
     - 1.08 to 205.74 um (758 rows)
   * - ``u_frontend``
     - (5.184, 31.344)
     - (5.184, 8.340)
   * - ``u_lane_1``, ``u_lane_3`` (MX)
     - y = 31.320
     - y = 8.316
   * - ``u_lane_0``, ``u_lane_2`` (R0)
     - y = 132.150
     - y = 109.146
   * - bumps, 14 x 6 at 36 um
     - lowest row at y = 36.522
     - lowest row at y = 13.518
   * - track offsets in y, M4 / M6 / M8
     - 0.012 / 0.016 / 0.116 um (the kit's)
     - 0.048 / 0.052 / 0.072 um

The band is 85.2 rows and 479.25 M4 pitches high. The tracks of M4 to M9 are
therefore offset by the remainder, so that the front end's M4 pins and the
ingress and AXI pins stay on track. The rows cannot follow, because the rows
always start on the 0.27 um grid of the die, and they lie 0.054 um off the
base's in the chip frame. This affects only the top's own cells. The last row
ends 0.216 um below the core's top edge, so the floorplan script takes the
core's top from the core area as set, not from the rows.

Pins of the late change
~~~~~~~~~~~~~~~~~~~~~~~

``scripts/compare_pins.py`` reads both outlines (DEF, or ODB under
``openroad -python``) with the origin offset and fails on a north, west or east
pin that moved in the chip frame, on a pin that changed edge and on any change
in the order of the south pins. ``make check-pins-revised`` runs it on the
databases of one stage (``PINS_STAGE``, 6_final unless given).
``make test-pins-bad`` shows each of the three failures on small DEFs.

On revised run 3 against top run 14, at the floorplan and again after
detailed placement, and on revised run 5 against top run 20 after detailed
placement, the script reads:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Chip position
     - Position in the block
   * - west
     - 68 (``ing_*``)
     - unchanged
     - y lower by 23.004 um
   * - east
     - 682 (``axi_*``)
     - unchanged
     - y lower by 23.004 um
   * - south
     - 115, from ``scan_en`` to ``apb_rst_n`` in the base's order
     - 23.004 um further north, x unchanged
     - unchanged, on y = 0
   * - north
     - none
     -
     -

Only the south pins move on the chip. Their x positions are the same, so the
frame-memory controller below sees the same pin order and pitch (1.92 um) on
the new edge.

Revised floorplan
~~~~~~~~~~~~~~~~~

- The partitions, the spine, the channels (11.952 and 11.988 um) and the strip
  north of the stack keep their chip positions and their soft blockages.
- The top's logic is placed in the east column on both outlines, because the
  base soft-blocks its south band too. The column has 46.188 x 204.66 um of
  rows (9,453 um^2) on the revised outline, against 46.188 x 227.88 um
  (10,525 um^2) on the base.
- The strip left between the stack and the new south edge is 7.236 um high.
  It is soft-blocked, so that it takes only repeaters and the buffers of the
  APB, interrupt, scan, clock and reset pins.
- Each south port buffer is moved onto its pin after global placement, on both
  outlines. The placer leaves it next to the far end of its net, which in
  revised run 2 put 87 of the 113 south port buffers more than 30 um from their
  pins and gave ``scan_out[6]`` 1,199 ps of slew.

``make check-floorplan-revised`` runs the floorplan check on the revised
database of the stage ``PINS_STAGE`` with ``--offset=23.004``. Its rule that
west and east pins lie in the northern nine tenths is then read in the chip's
frame, against the base outline. Without the offset the rule reads the revised
block's own nine tenths, and it fails on 45 AXI pins that lie lower in the
block at their unchanged chip positions.

Scan order
~~~~~~~~~~

The late change keeps the logic, and the logic includes the order of the scan
chains. The base stitches chains 10 and 11 by clock gate after global
placement and again by clock leaf once its tree is built
(``flow/integrator/scan_leaves.tcl``), so that a shift path seldom runs
between two leaves and needs no hold buffer. Each time it writes the order to
``scan_order.txt`` with its results, one line a flop (chain, position,
instance name), and the file of the tree step is the one the revised outline
reads.
``flow/integrator/scan_order.tcl`` writes it by walking each chain from its
scan input through SI and QN. It follows buffers and inverters, so it can also
be run on its own on any stitched database (``SCAN_ODB`` in, ``SCAN_ORDER``
out).

The revised flow stitches in the order of the file that ``REVISED_SCAN_ORDER``
names, the base's own unless given. It stops with an error when the file is
missing, when a position is out of sequence, when a flop of the base's chains
is missing, or when a flop is on no chain of the base. Once stitched, its
chains are walked again, and the make target fails unless they read exactly as
the base's file.

The revised flow stitches at the start of global placement, so that the placer
sees the chains, and moves the south port buffers in a step of its own after
it. The base's order does not suit a placement made without it. Stitched after
global placement, as in the base, it cost chain 10 101.3 mm on revised run 4
against 54.8 mm for an order by location. Stitched before it (run 5), chain 10
is 23.6 mm long.

The revised sign-off configuration keeps the logic, the ports and the pin
order frozen against the base's final database. Revised runs 4 and 5 passed
this check against the placed database of top run 20, with no change.

Placed figures
~~~~~~~~~~~~~~

The figures below are all with ideal clocks and placement parasitics, so they
are estimates. The run record *Revised outline placement* has the earlier runs
and the diagnosis.

.. list-table::
   :header-rows: 1

   * - Figure, after detailed placement unless noted
     - Top run 20 (base)
     - Revised run 5
   * - top cells and taps in the east column
     - 5,173 um^2, 49.2%
     - 5,147 um^2, 54.5%
   * - tiles over capacity, last routability pass of global placement
     - 1.76%
     - 2.11%
   * - setup WNS, slow corner
     - -21.9 ps (``scan_out[6]``)
     - +21.4 ps
   * - hold WNS, fast corner
     - +0.90 ps
     - +0.86 ps
   * - pins over the slew limit
     - 4
     - 1
   * - chain 10 and chain 11, flop to flop
     - 56.2 and 3.4 mm
     - 23.6 and 1.3 mm

Run 5 stitches its chains before the routability passes, so its congestion
figure includes them, and that of the base does not. The revised outline has
not been taken through the clock tree, routing or sign-off yet, so its timing,
IR drop (with the bumps of ``eco/revised/bumps.toml``) and hand-off views are
still to come.

Hand-off views
--------------

``make views`` builds the views of each level from its final database, and
``make signoff`` rebuilds and signs off every level first. The partitions'
views exist for the signed-off lane (lane run 9) and front end (front-end run
12). ``make integrator-handoff`` and ``make integrator-revised-handoff`` collect
the top's views of each outline into ``build/handoff/base`` and
``build/handoff/revised`` from the outline's final database, and stop if an
input is missing. On routed top run 14 the base target takes about four
minutes.

.. list-table::
   :header-rows: 1

   * - View
     - Use
     - Lane and front end
     - Top, each outline
   * - GDS
     - layout
     - ``6_final.gds`` of the flow
     - ``integrator.gds``
   * - LEF
     - abstract with pins and blockages
     - ``build/LEVEL/views/LEVEL.lef``
     - ``integrator.lef``
   * - Liberty
     - timing model at SS, TT and FF, each written in a session of its own
       from constraints without a driving cell
     - ``build/LEVEL/views/LEVEL_{slow,typical,fast}.lib``
     - ``integrator_{SS,TT,FF}.lib``
   * - netlist
     - Verilog of the final database
     - ``6_final.v`` of the flow
     - ``integrator.v``, written from the final database
   * - SPEF
     - extracted parasitics
     - ``6_final.spef`` of the flow, and sign-off's own at each corner
     - ``integrator_{SS,TT,FF}.spef``, one extraction with the kit's single
       RC set
   * - SDC
     - constraints of both modes
     - ``flow/LEVEL/LEVEL_func.sdc`` and ``LEVEL_shift.sdc``
     - ``integrator_{func,shift}_{SS,TT,FF}.sdc``, written in a session of
       each on the final database with the budgets' reference registers
       resolved
   * - pins
     - pin placement
     - the LEF
     - ``integrator_pins.csv`` (name, direction, layer, edge, x and y in the
       block's frame, and y in the chip's frame)

The top's Liberty files are timed in the function mode, so ``scan_en`` has no
arcs in them.

Frame timing for software
-------------------------

Every frame is resampled onto exactly 1024 build rows, whatever ROWS is, and a
lane makes one build pixel per cycle. A frame therefore takes at least 262,144
cycles (247.2 us) of accumulation. The workload run measures 262,226 cycles
with frame memory at 400 cycles of latency. Ingress of one frame takes
(MASK_ROWS + ROWS) x 256 cycles when ``ing_valid`` stays high. The frame period
is the longer of the two, and where the block is the slower one it holds the
receiver off with ``ing_ready``.

A homography that lets the needed source row run ahead of the arriving one
slows the frame further, so a tilted camera can miss the frame rate even when
it uses one source row per build row on average. Frame memory that is ready
only half of the time at 400 cycles of latency can also make the frame
slightly longer than the specification's limit. The conditions and the
measured frame times are in *Layer integrator specification*, section
Throughput.

A layer runs as follows.

1. Load the offset table while no layer runs. Write OFFSET_INDEX = 0, then
   OFFSET_LO and OFFSET_HI for each of the 256 words.
2. Write the configuration registers, clear STATUS by writing 1 to its bits and
   set IRQ_ENABLE.
3. Write START. BUSY is set. The layer begins at an ``ing_sof`` accepted while
   the START access is under way, or else at the first one accepted after it
   completes. The rest of a frame already under way is discarded.
4. After FRAMES frames, the last row pairs drain to frame memory. The core sets
   DONE 3 ``clk`` cycles after the handshake of the last write response, which
   comes about 290 cycles plus the memory's write latency after the last pixel
   of the last build row while memory is always ready. BUSY clears in the same
   cycle, ``irq`` rises one cycle later if DONE is enabled, and an APB read of
   STATUS returns DONE at most twelve ``apb_clk`` periods later.
5. Read the images from frame memory. Build pixel (x, y) is the 32-bit word at
   ACC_BASE + 4 (1024 y + x) modulo 2^32, with the maximum in bits [31:20] and
   the integral in bits [19:0]. The image of a layer is 4 MB.

The time from START to DONE is up to one frame for the next ``ing_sof``, then
FRAMES frame periods, then the final drain. FRAMING_ERR, AXI_ERR and
FOOTPRINT_ERR report a damaged frame, an error response from memory and a
homography outside the lane windows. A layer always completes FRAMES frames
and sets DONE, even after a framing error.

Memory conditions for the frame rate
------------------------------------

Each lane refills its tiles with one 64-byte burst every 16 cycles on average,
so the four lanes together need an R beat every other cycle. Every read has ID
0, so frame memory returns the bursts in the order of their ARs, and the tile
mover passes each beat to the lane that asked for it. A lane's fill buffer in
the top holds one burst and passes one 64-bit word a cycle to its tile, so it
takes a beat only every four cycles. ``axi_rready`` falls while the beat at the
head of the channel belongs to a lane whose buffer is full, which holds up the
other three lanes too. A lane keeps up to 32 reads in flight (128 on ID 0 in
all) and up to 63 writes without a response.

A frame stays within the specification's limit of 264,765 cycles when frame
memory meets all of the following.

- No read takes more than 512 cycles from its AR to its first R beat. The 32
  reads that a lane keeps in flight cover 32 x 16 = 512 cycles. Because reads
  return in order, a late burst also delays the bursts behind it, but only up
  to its own latency, so a spread of latency costs nothing while the longest
  stays within 512 cycles.
- Memory never holds a due write response back while it waits for another
  ID's. Held responses bring every lane to its 63 open writes, and its drain
  then stops.
- Every channel is ready or valid at least 75% of the time. At 50% and 400
  cycles of latency the frame takes 265,008 cycles with ``+seed=1``, and
  264,131 to 266,270 cycles over seeds 1 to 20. At 200 cycles of latency it
  takes 267,967 to 269,871 cycles over seeds 1 to 10.

The frame-memory model of the top-level bench sets the return order with
``+order``, the latency with ``+latency``, a random extra latency of 0 to N - 1
cycles for each burst with ``+jitter=N`` and the share of cycles in which each
channel is ready or valid with ``+ready``. Each channel's ready or valid is
drawn at random in each cycle from ``+seed`` (1 by default, which the figures
below use unless they name a seed). The order applies to R beats and B
responses alike.

.. list-table::
   :header-rows: 1

   * - ``+order``
     - Return order
   * - ``oldest`` (default)
     - the ID whose next burst fell due first, and both beats of a read burst
       together
   * - ``ready``
     - for each beat or response, a random ID among those with one due
   * - ``random``
     - for each beat or response, a random ID among those with one
       outstanding, and nothing is sent until that ID's is due

Bursts of one ID always keep their order. Every read uses ID 0, so the reads
return in AR order under every ``+order``, and only the write responses of the
four lanes change their order. The figures below are cycles from the first to
the last accumulator write of the second frame, measured by the top-level bench
on the RTL of this change. The oldest order uses ``+test=workload`` and the
others ``+test=reorder``, each with the plusargs of its row and column. The
oldest order at ``+ready=50`` was measured again on the RTL of commit
``ace31d7``.

.. list-table::
   :header-rows: 1

   * - ``+order``
     - ``+ready``
     - ``+latency=200``
     - ``+latency=400``
     - ``+latency=600``
   * - oldest
     - 100
     - 262,226
     - 262,226
     - 309,224
   * - oldest
     - 75
     - 262,281
     - 262,282
     - 310,353
   * - oldest
     - 50
     - 268,041
     - 265,008
     - 314,299
   * - ready
     - 100
     - 262,226
     - 262,226
     - 309,224
   * - ready
     - 75
     - 262,288
     - 262,288
     - 310,324
   * - ready
     - 50
     - 269,101
     - 265,022
     - 314,162
   * - random
     - 100
     - 262,280
     - 269,923
     - 328,021
   * - random
     - 75
     - 266,815
     - 271,661
     - 331,512
   * - random
     - 50
     - 284,693
     - 301,909
     - 367,418

With the oldest order and every channel always ready, 505 cycles of latency
give 262,226 cycles, 510 give 263,502, 512 give 264,518 and 513 give 265,026.
With a spread of latency at ``+latency=400`` and every channel always ready, the
frame takes the cycles below.

.. list-table::
   :header-rows: 1

   * - ``+jitter``
     - oldest
     - ready
     - random
   * - 20
     - 262,226
     - 262,226
     - 272,743
   * - 50
     - 262,226
     - 262,226
     - 271,870
   * - 100
     - 262,226
     - 262,226
     - 278,970

The bound applies to the longest latency. With the oldest order,
``+latency=450 +jitter=60`` (at most 509 cycles) gives 262,226 and
``+jitter=100`` (at most 549) gives 278,464. ``+latency=300 +jitter=200`` (at
most 499) gives 262,226 and ``+jitter=250`` (at most 549) gives 275,404.

Sign-off runs ``+test=reorder +latency=400 +order=random``, which reports
``FIGURE reorder_frame_cycles`` and is not held to the limit, and judges the
limit on the workload's ``frame_cycles``. With reads on one ID the reorder run
exercises write responses that overtake older writes of other lanes. Its
figure moves with the seed (269,923, 266,589 and 270,558 cycles for ``+seed``
1, 2 and 3). The run compares with the workload run as follows.

.. list-table::
   :header-rows: 1

   * - Run
     - Reads in flight on ID 0
     - Writes without a response, each lane
     - B responses ahead of an older write
     - Beats with ``axi_rready`` low
   * - workload
     - 128
     - 41
     - 0
     - 11
   * - reorder
     - 128
     - 63
     - 97,931
     - 11,997

On the RTL of commit ``569b63b``, where each lane had a read ID of its own, the
same run returned the lanes' reads in a random order and took 312,062 cycles.

Camera tilt
-----------

The frame rate also needs a homography whose needed source row never runs
ahead of the arriving one by more than the rows that ingress has brought in
early (*Layer integrator specification*, section Throughput). It is sufficient
that the highest source row read by build row y is at most one above that of
build row y - 1, for every build row. Each row of shortfall adds 256 cycles to
the frame.

The tilt case (v = 1.1 y / (1 + 0.1 y / 1024)) uses 1024 source rows for 1024
build rows, yet its needed row drifts 24 rows ahead between build rows 0 and
435. On the RTL of this change the tilt run measures 268,219 cycles a frame,
3,454 over the limit, at 100 cycles of latency and also with
``+latency=400``. This case is open and is to be settled with the customer.
