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

Hand-off views
--------------

``make views`` builds the views of each level from its final database, and
``make signoff`` rebuilds and signs off every level first. The partitions'
views exist for the signed-off lane (lane run 9) and front end (front-end run
12). The top's own views wait for a routed top, and so do both outlines'
hand-off.

.. list-table::
   :header-rows: 1

   * - View
     - Use
     - Lane and front end
     - Top
   * - GDS
     - layout
     - ``6_final.gds`` of the flow
     - to come
   * - LEF
     - abstract with pins and blockages
     - ``build/LEVEL/views/LEVEL.lef``
     - to come
   * - Liberty
     - timing model at SS, TT and FF, each written in a session of its own
       from constraints without a driving cell
     - ``build/LEVEL/views/LEVEL_{slow,typical,fast}.lib``
     - to come
   * - netlist
     - Verilog of the final database
     - ``6_final.v`` of the flow
     - to come
   * - SPEF
     - extracted parasitics
     - ``6_final.spef`` of the flow, and sign-off's own at each corner
     - to come
   * - SDC
     - constraints of both modes
     - ``flow/LEVEL/LEVEL_func.sdc`` and ``LEVEL_shift.sdc``
     - to come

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
only half of the time at 400 cycles of latency also makes the frame slightly
longer than the specification's limit. The conditions and the measured frame
times are in *Layer integrator specification*, section Throughput.

A layer runs as follows.

1. Load the offset table while no layer runs. Write OFFSET_INDEX = 0, then
   OFFSET_LO and OFFSET_HI for each of the 256 words.
2. Write the configuration registers, clear STATUS by writing 1 to its bits and
   set IRQ_ENABLE.
3. Write START. BUSY is set, and the layer begins at the next ``ing_sof``, so
   the rest of a frame already under way is discarded.
4. After FRAMES frames, the last row pairs drain to frame memory. DONE is set
   once the last write response has returned, which is about 512 cycles plus
   the memory's write latency after the last build row (not yet measured). BUSY
   then clears and ``irq`` rises if DONE is enabled.
5. Read the images from frame memory. Build pixel (x, y) is the 32-bit word at
   ACC_BASE + 4 (1024 y + x), with the maximum in bits [31:20] and the
   integral in bits [19:0]. The image of a layer is 4 MB.

The time from START to DONE is up to one frame for the next ``ing_sof``, then
FRAMES frame periods, then the final drain. FRAMING_ERR, AXI_ERR and
FOOTPRINT_ERR report a damaged frame, an error response from memory and a
homography outside the lane windows. A layer always completes FRAMES frames
and sets DONE, even after a framing error.
