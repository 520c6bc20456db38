Ports and registers
===================

The layer integrator has five interfaces at its pins: the ingress stream from
the sensor-link receiver, one AXI4 master to frame memory, an APB4 slave for the
register file, an interrupt and the scan ports. Ingress, AXI, the interrupt and
the core scan chains are on ``clk``. APB and one scan chain are on ``apb_clk``.
The formats and rules behind the ports are in *Layer integrator
specification*.

Top ports
---------

The reset value is the value that an output holds while the logic behind it is
in reset. "Not defined" means that the value carries no meaning until the
output's valid is high.

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 10 10 48

   * - Name
     - Dir
     - Width
     - Clock
     - Reset value
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock, 943 ps (10 ns in shift)
   * - ``apb_clk``
     - in
     - 1
     -
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - none
     -
     - core and AXI reset, active low, asynchronous
   * - ``apb_rst_n``
     - in
     - 1
     - none
     -
     - APB reset, active low, asynchronous

Ingress
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 10 10 48

   * - Name
     - Dir
     - Width
     - Clock
     - Reset value
     - Meaning
   * - ``ing_valid``
     - in
     - 1
     - ``clk``
     -
     - beat valid
   * - ``ing_data``
     - in
     - 64
     - ``clk``
     -
     - four raw pixels, pixel i (column 4 n + i) in ``[16i+11:16i]``, bits
       ``[16i+15:16i+12]`` ignored
   * - ``ing_sof``
     - in
     - 1
     - ``clk``
     -
     - first beat of a frame
   * - ``ing_eol``
     - in
     - 1
     - ``clk``
     -
     - beat 255 of every row
   * - ``ing_ready``
     - out
     - 1
     - ``clk``
     - 0
     - beat accepted when high with ``ing_valid``, flop output

AXI4 write
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 10 10 48

   * - Name
     - Dir
     - Width
     - Clock
     - Reset value
     - Meaning
   * - ``axi_awid``
     - out
     - 2
     - ``clk``
     - not defined
     - lane number
   * - ``axi_awaddr``
     - out
     - 32
     - ``clk``
     - not defined
     - byte address, 64 B aligned
   * - ``axi_awlen``
     - out
     - 8
     - ``clk``
     - not defined
     - 1 (two beats) in every burst
   * - ``axi_awsize``
     - out
     - 3
     - ``clk``
     - not defined
     - 5 (32 bytes)
   * - ``axi_awburst``
     - out
     - 2
     - ``clk``
     - not defined
     - 01 (INCR)
   * - ``axi_awlock``
     - out
     - 1
     - ``clk``
     - not defined
     - 0
   * - ``axi_awcache``
     - out
     - 4
     - ``clk``
     - not defined
     - 0011
   * - ``axi_awprot``
     - out
     - 3
     - ``clk``
     - not defined
     - 000
   * - ``axi_awqos``
     - out
     - 4
     - ``clk``
     - not defined
     - 0
   * - ``axi_awvalid``
     - out
     - 1
     - ``clk``
     - 0
     - address valid
   * - ``axi_awready``
     - in
     - 1
     - ``clk``
     -
     - address accepted
   * - ``axi_wdata``
     - out
     - 256
     - ``clk``
     - not defined
     - four accumulator words, word 4 m + i in ``[64i+63:64i]``
   * - ``axi_wstrb``
     - out
     - 32
     - ``clk``
     - not defined
     - all ones
   * - ``axi_wlast``
     - out
     - 1
     - ``clk``
     - not defined
     - second beat of a burst
   * - ``axi_wvalid``
     - out
     - 1
     - ``clk``
     - 0
     - data valid
   * - ``axi_wready``
     - in
     - 1
     - ``clk``
     -
     - data accepted
   * - ``axi_bid``
     - in
     - 2
     - ``clk``
     -
     - lane number
   * - ``axi_bresp``
     - in
     - 2
     - ``clk``
     -
     - anything but OKAY sets AXI_ERR
   * - ``axi_bvalid``
     - in
     - 1
     - ``clk``
     -
     - response valid
   * - ``axi_bready``
     - out
     - 1
     - ``clk``
     - 0
     - response accepted

AXI4 read
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 10 10 48

   * - Name
     - Dir
     - Width
     - Clock
     - Reset value
     - Meaning
   * - ``axi_arid``
     - out
     - 2
     - ``clk``
     - 0
     - 0 for every read, so that the beats return in request order
   * - ``axi_araddr``
     - out
     - 32
     - ``clk``
     - not defined
     - byte address, 64 B aligned
   * - ``axi_arlen``
     - out
     - 8
     - ``clk``
     - not defined
     - 1 (two beats) in every burst
   * - ``axi_arsize``
     - out
     - 3
     - ``clk``
     - not defined
     - 5 (32 bytes)
   * - ``axi_arburst``
     - out
     - 2
     - ``clk``
     - not defined
     - 01 (INCR)
   * - ``axi_arlock``
     - out
     - 1
     - ``clk``
     - not defined
     - 0
   * - ``axi_arcache``
     - out
     - 4
     - ``clk``
     - not defined
     - 0011
   * - ``axi_arprot``
     - out
     - 3
     - ``clk``
     - not defined
     - 000
   * - ``axi_arqos``
     - out
     - 4
     - ``clk``
     - not defined
     - 0
   * - ``axi_arvalid``
     - out
     - 1
     - ``clk``
     - 0
     - address valid
   * - ``axi_arready``
     - in
     - 1
     - ``clk``
     -
     - address accepted
   * - ``axi_rid``
     - in
     - 2
     - ``clk``
     -
     - not used, since every read has ID 0
   * - ``axi_rdata``
     - in
     - 256
     - ``clk``
     -
     - four accumulator words, word 4 m + i in ``[64i+63:64i]``
   * - ``axi_rresp``
     - in
     - 2
     - ``clk``
     -
     - anything but OKAY sets AXI_ERR, and the data is used as is
   * - ``axi_rlast``
     - in
     - 1
     - ``clk``
     -
     - last beat of a burst
   * - ``axi_rvalid``
     - in
     - 1
     - ``clk``
     -
     - data valid
   * - ``axi_rready``
     - out
     - 1
     - ``clk``
     - 0
     - data accepted, may fall briefly while a lane's read buffer is full

APB, interrupt and scan
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 10 10 48

   * - Name
     - Dir
     - Width
     - Clock
     - Reset value
     - Meaning
   * - ``apb_psel``
     - in
     - 1
     - ``apb_clk``
     -
     - select
   * - ``apb_penable``
     - in
     - 1
     - ``apb_clk``
     -
     - access phase
   * - ``apb_pwrite``
     - in
     - 1
     - ``apb_clk``
     -
     - write
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     -
     - byte address. An access with bits [1:0] not zero is unmapped.
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     -
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - ``apb_clk``
     -
     - byte strobes of a write
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - not defined
     - read data, valid with ``apb_pready`` in the access phase
   * - ``apb_pready``
     - out
     - 1
     - ``apb_clk``
     - 0
     - access complete
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_clk``
     - 0
     - access failed, valid with ``apb_pready``
   * - ``irq``
     - out
     - 1
     - ``clk``
     - 0
     - high while (STATUS & IRQ_ENABLE) is not zero, flop output
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     -
     - shift mode when high, low in functional mode
   * - ``scan_in``
     - in
     - 12
     - ``clk``, bit 11 ``apb_clk``
     -
     - chain inputs
   * - ``scan_out``
     - out
     - 12
     - ``clk``, bit 11 ``apb_clk``
     - not defined
     - chain outputs

The scan bits map to the chains as follows.

- Bits 1 and 0 are the front end's two chains.
- Bits 2 l + 3 and 2 l + 2 are lane l's two chains.
- Bit 10 is the top's ``clk`` chain and bit 11 its ``apb_clk`` chain.

Registers
---------

Registers are 32 bits wide at byte addresses. Bits that no field covers read 0
and ignore writes. The configuration registers (0x010 to 0x060) hold the next
layer's values. They can be written at any time, and START copies them to the
core.

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 16 40

   * - Address
     - Name
     - Access
     - Reset value
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4F544931
     - [31:0] block identifier
   * - 0x004
     - CTRL
     - WO, reads 0
     - 0
     - [0] START (a write needs the core)
   * - 0x008
     - STATUS
     - RO, W1C
     - 0
     - [0] DONE, [1] BUSY (RO), [2] FRAMING_ERR, [3] AXI_ERR,
       [4] FOOTPRINT_ERR (a write needs the core)
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - 0
     - [0], [2], [3], [4] enable the STATUS bit of the same number (write
       needs the core)
   * - 0x010
     - ROWS
     - RW
     - 1024
     - [10:0] active rows a frame, a multiple of 8 from 8 to 1024
   * - 0x014
     - MASK_ROWS
     - RW
     - 1
     - [3:0] masked rows a frame, 1, 2, 4 or 8 only
   * - 0x018
     - FRAMES
     - RW
     - 1
     - [9:0] frames a layer, 1 to 1023
   * - 0x01C
     - ACC_BASE
     - RW
     - 0
     - [31:6] byte address of build pixel (0, 0) in frame memory. Pixel (x, y)
       is at ACC_BASE + 4 (1024 y + x) modulo 2^32.
   * - 0x020 to 0x02C
     - LANE_BASE0 to LANE_BASE3
     - RW
     - 0, 128, 384, 512
     - [9:3] first source column of lane l's window, at most 512
   * - 0x040 to 0x060
     - H00, H01, H02, H10, H11, H12, H20, H21, H22
     - RW
     - H00 = H11 = 0x10000000, H22 = 0x40000000, others 0
     - [31:0] homography coefficient, two's complement
   * - 0x080
     - OFFSET_INDEX
     - RW
     - 0
     - [7:0] offset-table word to be written next
   * - 0x084
     - OFFSET_LO
     - RW
     - 0
     - [15:0] offset 4 n, [31:16] offset 4 n + 1
   * - 0x088
     - OFFSET_HI
     - WO, reads 0
     - 0
     - [15:0] offset 4 n + 2, [31:16] offset 4 n + 3, a write commits the word
       (needs the core)

The coefficient formats are in *Layer integrator specification*, section
Homography. H00 is at 0x040 and the others follow at steps of four bytes in the
order listed.

- Writing OFFSET_HI commits {OFFSET_HI, OFFSET_LO} to word OFFSET_INDEX of the
  offset table and increments OFFSET_INDEX, which wraps from 255 to 0.
- STATUS bits DONE, FRAMING_ERR, AXI_ERR and FOOTPRINT_ERR are sticky until
  cleared by writing 1. BUSY is high from the acceptance of START until DONE
  sets. START changes no other STATUS bit, so software clears DONE before it
  starts the next layer.
- DONE is set when the layer's FRAMES frames have been accumulated, every lane
  has drained its last row pair and the last write response has returned.
  DONE can come before the last frame's ingress ends, and before any frame has
  arrived if no build pixel falls in the frame, since rows that no build row
  reads are not waited for. The rest of those frames is accepted and discarded.
- ``irq`` is a ``clk`` flop and follows (STATUS & IRQ_ENABLE) one cycle later.
- Values outside the ranges given for ROWS, MASK_ROWS, FRAMES and LANE_BASE are
  stored but not checked, and the results of such a layer are undefined. The
  front end takes the highest set bit of MASK_ROWS as the masked row count, so
  any other MASK_ROWS value leaves the black level and the framing undefined.

The core sets a STATUS bit in its own register within the ``clk`` cycles below,
counted from the clock edge that takes its event. An APB read returns the bit at
most twelve ``apb_clk`` periods later (Access timing and errors).

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Bit
     - Event
     - ``clk`` cycles
   * - DONE
     - handshake of the layer's last write response (``axi_bvalid`` and
       ``axi_bready``)
     - 3
   * - AXI_ERR
     - handshake of a write response other than OKAY
     - 2
   * - AXI_ERR
     - handshake of a read beat other than OKAY
     - 3, plus the cycles in which the beat waits in the read buffers for its
       lane's fill buffer
   * - FRAMING_ERR
     - acceptance of the offending ingress beat
     - 3
   * - FOOTPRINT_ERR
     - the lane's check of the offending sample
     - before DONE

- A beat accepted right behind an early ``ing_sof`` waits in the ingress buffer
  until the frame that the ``ing_sof`` cut short has been completed. A framing
  error of that beat sets FRAMING_ERR 2 cycles after the beat leaves the buffer.
- FOOTPRINT_ERR is always set before DONE, because the row pair of the
  offending sample is drained and written back after the sample.

Access timing and errors
~~~~~~~~~~~~~~~~~~~~~~~~

- An access that stays in the APB domain completes with zero wait states.
- An access that needs the core crosses to ``clk`` through a held-data
  handshake, and ``apb_pready`` stays low until the acknowledge returns. These
  are every write to CTRL, STATUS, IRQ_ENABLE and OFFSET_HI, whatever the data.
- STATUS and IRQ_ENABLE are held in the core. The register file reads a copy
  of all their bits taken in one ``clk`` cycle, so every read returns a value
  that the registers held together. A new copy is asked for as soon as the last
  one has arrived, every three or four ``apb_clk`` periods, so a read returns a
  change in the core at most eight periods later. The sample in flight when a
  core access completes is dropped, which can stretch this to twelve periods.
  A core access brings back the status as it stands after the access, so a
  read that follows the completion of a write to STATUS or IRQ_ENABLE returns
  the written result.
- ``apb_pslverr`` is set on an access to an unmapped address, on START or
  OFFSET_HI while a layer runs, and on any access that needs the core while the
  APB domain sees the core in reset. A failed write changes nothing, and a
  failed read returns 0.
- Bytes whose ``apb_pstrb`` bit is clear are not written. For CTRL, STATUS and
  OFFSET_HI they count as zero data.
- Writes to ID are ignored without error. Reads of CTRL and OFFSET_HI return 0
  without error.

The mapped addresses are the word-aligned addresses 0x000 to 0x02C, 0x040 to
0x060 and 0x080 to 0x088.

Requests that meet
------------------

Where two requests can meet on one address or resource, the outcome is fixed as
below, or the order is stated to be free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - APB write to a configuration register while a layer runs
     - Completes with zero wait states and no error. The running layer keeps
       the values copied at its START, and the new value takes effect at the
       next START.
   * - START while BUSY (from START until DONE, including the wait for
       ``ing_sof``)
     - Not performed, ``apb_pslverr`` set. The running layer and the core's
       configuration are unchanged.
   * - OFFSET_HI while BUSY
     - Not performed, ``apb_pslverr`` set. The offset table and OFFSET_INDEX are
       unchanged. Writes to OFFSET_INDEX and OFFSET_LO complete normally.
   * - W1C of a STATUS bit in the same ``clk`` cycle as a new event that sets it
     - The event wins and the bit stays set, and ``irq`` stays high if enabled.
   * - STATUS read in the ``apb_clk`` period in which the core sets a bit
     - The order is free. The read returns the old or the new value, and a
       later read returns the new one.
   * - APB access that needs the core while the core is in reset
     - Completes at once with ``apb_pslverr`` and is not performed. Accesses
       that stay in the APB domain are served normally, and STATUS reads 0 once
       a copy taken after the core entered reset has arrived.
   * - APB access that needs the core while ``rst_n`` is asserted, before the
       APB domain sees the core in reset
     - The outcome is the core's. If the core replied before its reset acted,
       the access completes without ``apb_pslverr`` and was performed (a
       committed offset-table word and the step of OFFSET_INDEX are kept, and
       a started layer is abandoned by the reset). Otherwise it completes with
       ``apb_pslverr`` and changed nothing. A refused access always completes
       with ``apb_pslverr``.
   * - APB access that needs the core in the first two ``apb_clk`` periods
       after ``rst_n`` rises
     - Completes with ``apb_pslverr`` and is not performed while the APB domain
       still sees the core in reset. From then on it is performed. It is never
       half performed.
   * - APB access in the first cycle after ``apb_rst_n`` rises
     - ``apb_pready`` stays low until the APB domain leaves reset and the
       first copy of STATUS has arrived, up to eight ``apb_clk`` periods later.
       The access then completes normally, including one whose setup phase
       fell in that time, and a read of STATUS or IRQ_ENABLE returns the kept
       value.
   * - Ingress beat in the first cycle after ``rst_n`` rises
     - ``ing_ready`` is low until the front end leaves reset. The first beats
       it accepts are discarded, since no layer runs.
   * - AXI in the first cycle after ``rst_n`` rises
     - Every valid stays low until a layer starts. ``axi_bready`` and
       ``axi_rready`` may rise as soon as the core leaves reset, and no
       response is expected then.
   * - Ingress beats while no layer runs, before the first ``ing_sof`` after
       START, or after the layer's last frame
     - Accepted and discarded.
   * - START in the middle of an incoming frame
     - The layer begins at an ``ing_sof`` accepted while the START access is
       under way, or else at the first one accepted after it completes. The
       rest of the current frame is discarded.
   * - Fill of row pair p in frame f against the drain of pair p in frame f - 1
       (same addresses)
     - The fill's reads are issued only after every write response of that
       drain has returned, so the fill always reads the drained data. A fill
       in frame 0 reads nothing and fills zeros.
   * - Fill and drain of one tile SRAM
     - A waiting fill word wins the SRAM's port and drain reads take the other
       cycles. Word i is filled only after word i has been drained. The tile
       mover reads burst b of a fill only after the AW of burst b of the row
       pair that last used the SRAM has entered the AW output slice, so at the
       pins a fill's AR can precede the last two such AWs while they wait for
       ``axi_awready``.
   * - Line-buffer write and gather read on one bank in one cycle
     - The write wins, and the read waits for the next free cycle of the bank.
   * - Line-buffer write of source row r over row r - 8 against a gather that
       still needs row r - 8
     - The write waits, by ``lb_limit``, until row r - 8 is below the current
       build row's lowest row, or below the next build row's lowest row with
       the current gather past that column. The gather never reads an
       overwritten row.
   * - Gather of a pixel against the write of a row it reads
     - The gather waits until both rows have been written past its columns, or
       the frame's last beat has passed.
   * - Accumulator read and write of one tile SRAM
     - Reads and writes use alternate cycles on a free-running parity, and a
       word is read only when both of its samples are available.
   * - R beats of reads to different lanes
     - Every read has ID 0, so beats arrive in the order of the ARs, as AXI4
       requires for one ID. The mover passes each beat to the lane of its AR.
       Up to 128 reads (32 for each lane) are in flight on that ID.
   * - Write responses of different lanes
     - Each lane writes on its own ID (its lane number), so responses of
       different lanes may return in any order and are counted per lane. A
       lane holds at most 63 open writes. The frame rate holds only while
       memory returns each response once it is due, without waiting for
       another ID's (integration notes, "Memory conditions for the frame rate").

Partition ports
---------------

Every partition port is on ``clk``. Every partition output is driven from a
flop, and every input is registered before use, except ``rst_n`` and
``scan_en``. ``rst_n`` is synchronous and active low. The
front end and the lanes register it once more before their logic, so their
logic enters and leaves reset one cycle after the port, while the input flops
of the configuration, pixel and anchor buses and the ``ing_ready`` flop use
the port reset. A bus transfer in the first cycle after reset is taken.

Front end
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - clock, reset, scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - two scan chains
   * - ``ing_valid``, ``ing_sof``, ``ing_eol``
     - in
     - 1
     - the top's ingress pins
   * - ``ing_data``
     - in
     - 64
     - the top's ingress pins
   * - ``ing_ready``
     - out
     - 1
     - the top's ingress pin, flop output
   * - ``cfg_valid``
     - in
     - 1
     - configuration write
   * - ``cfg_addr``
     - in
     - 6
     - configuration word address
   * - ``cfg_data``
     - in
     - 32
     - configuration data
   * - ``cfg_start``
     - in
     - 1
     - one-cycle pulse, a layer starts at the next ``ing_sof``
   * - ``pix_valid``
     - out
     - 1
     - pixel-bus beat
   * - ``pix_data``
     - out
     - 64
     - four corrected u12.4 pixels, column 4 ``pix_beat`` + i in ``[16i+15:16i]``
   * - ``pix_row``
     - out
     - 20
     - continuous source row
   * - ``pix_beat``
     - out
     - 8
     - beat in the row
   * - ``pix_last``
     - out
     - 1
     - last beat of a frame
   * - ``anc_valid``
     - out
     - 1
     - anchor valid
   * - ``anc_index``
     - out
     - 7
     - anchor j, 0 to 64
   * - ``anc_u``, ``anc_v``
     - out
     - COORD_W
     - anchor coordinates, signed, SUBPIXEL_BITS fraction bits (21 bits with
       7 fraction bits)
   * - ``anc_end``
     - out
     - 1
     - pulse one cycle after anchor 64 of a build row, carries ``anc_lo`` and
       ``anc_hi``
   * - ``anc_lo``, ``anc_hi``
     - out
     - 80
     - lane l's footprint in ``[20l+19:20l]``, valid with ``anc_end``
   * - ``lb_limit``
     - in
     - 112
     - lane l's write limit in ``[28l+27:28l]``
   * - ``lb_anc_ready``
     - in
     - 4
     - lane l can take the next row's anchors
   * - ``evt_framing``
     - out
     - 1
     - one-cycle pulse for each framing error

Lane
~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - clock, reset, scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - two scan chains
   * - ``lane_id``
     - in
     - 2
     - lane number, tied at the top
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``, ``cfg_start``
     - in
     - 1, 6, 32, 1
     - configuration bus, as at the front end
   * - ``pix_valid``, ``pix_data``, ``pix_row``, ``pix_beat``, ``pix_last``
     - in
     - 1, 64, 20, 8, 1
     - pixel bus, no back-pressure. ``pix_last`` is not used, because rows are
       numbered over the layer and the write front covers the frame's end.
   * - ``anc_valid``, ``anc_index``, ``anc_u``, ``anc_v``, ``anc_end``
     - in
     - 1, 7, COORD_W, COORD_W, 1
     - anchor bus
   * - ``anc_lo``, ``anc_hi``
     - in
     - 20
     - this lane's footprint. ``anc_hi`` is not used, because the window check
       needs only ``anc_lo``.
   * - ``lb_limit``
     - out
     - 28
     - every pixel-bus beat whose position ``pix_row`` x 256 + ``pix_beat`` is
       below this value is accepted, never decreases during a layer, all ones
       after the layer's last gather
   * - ``lb_anc_ready``
     - out
     - 1
     - next-row anchor buffer free, low from the second cycle after the cycle
       in which ``anc_valid`` with ``anc_index`` = 0 is on the bus
   * - ``drain_valid``, ``drain_data``
     - out
     - 1, 64
     - accumulator words out, valid/ready
   * - ``drain_ready``
     - in
     - 1
     - drain word accepted one cycle later: a word is taken in a cycle in
       which ``drain_valid`` is high and ``drain_ready`` was high in the cycle
       before, and the word and its tags hold until then
   * - ``fill_valid``, ``fill_data``
     - in
     - 1, 64
     - accumulator words in, valid/ready
   * - ``fill_ready``
     - out
     - 1
     - fill word accepted
   * - ``band_drain_frame``, ``band_drain_pair``
     - out
     - 10, 9
     - tag of the row pair at the drain port, valid with ``drain_valid``
   * - ``band_fill_open``
     - out
     - 1
     - a row pair's fill is expected
   * - ``band_fill_frame``, ``band_fill_pair``
     - out
     - 10, 9
     - tag of the row pair that the fill port fills next, valid with
       ``band_fill_open``
   * - ``band_fill_credit``
     - out
     - 9
     - words (0 to 256) of the open fill pair that may be filled now, the drained
       count of that SRAM, 256 for an SRAM that holds nothing. The lane gates
       ``fill_ready`` with it, and the top does not use it.
   * - ``band_done``
     - out
     - 1
     - every row pair of the layer has been drained, cleared by ``cfg_start``
   * - ``evt_footprint``
     - out
     - 1
     - one-cycle pulse for each window or footprint error

Configuration bus
~~~~~~~~~~~~~~~~~

Layer control writes one register a cycle on ``cfg_*`` at the word address
(byte address >> 2), then pulses ``cfg_start``. Offset-table writes use the
same bus while no layer runs, and the write to OFFSET_HI commits the word.

.. list-table::
   :header-rows: 1

   * - ``cfg_addr``
     - Register
   * - 0x04
     - ROWS
   * - 0x05
     - MASK_ROWS
   * - 0x06
     - FRAMES
   * - 0x07
     - ACC_BASE, kept in the top and not sent
   * - 0x08 to 0x0B
     - LANE_BASE0 to LANE_BASE3
   * - 0x10 to 0x18
     - H00 to H22
   * - 0x20
     - OFFSET_INDEX
   * - 0x21
     - OFFSET_LO
   * - 0x22
     - OFFSET_HI (commit)
