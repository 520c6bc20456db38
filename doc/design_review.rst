Design review
=============

The plan was reviewed before design work, from the requirements and the plan
alone, by working concrete cases through it in three classes: ordinary
operation, limits and errors with mode changes, and budgets. Each finding below
has a failing case, and the plan was fixed before the specification was written.
Every high and medium finding is covered by a testbench run or a flow run.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With a die of 410 x 205 um the lane stack (88 + 12 + 88 = 188 um) is
       taller than the northern nine tenths (184.5 um), so the revised outline
       cannot hold the unchanged partitions.
     - high
     - The die height is derived from the stack as
       H = (2 x lane height + 12 um + margins) / 0.9, about 230 um, with the
       width about twice that. The front end is as tall as the stack, and the
       east column is sized for the top's cells after the change.
     - floorplan check on top runs 7 and 8 on the base outline fixed at RTL
       freeze (491.616 x 230.04 um, a 46.188 um east column), passed. The
       revised outline is not placed yet.
   * - 2
     - A two-beat read buffer a lane, with an AR only when it has room, allows
       one burst in flight. At 400 cycles of latency a 4 KB fill takes about
       25,600 cycles against a 1,024-cycle tile. Whole-tile ping-pong also
       needs drain and fill inside one tile, about 1,424 cycles at half
       bandwidth.
     - high
     - Fill reads land in the lane's tile SRAM. Burst b is read once burst b
       of the SRAM's last tenant has its AW, reads run one row pair ahead, up
       to 32 bursts a lane are in flight, and a fill word wins the SRAM's port
       over a drain read. Each tile SRAM is handed over by itself after its
       two rows, so it is free for 1,536 cycles. The write side holds three
       beats a lane.
     - workload, 262,226 cycles a frame, and axi, 264,901 cycles with
       latency about 400 and back-pressure (sign-off bench check on commit afaed66). At half
       bandwidth and 400 cycles of latency the frame takes 264,131 to 266,270
       cycles over 20 draws of ready and valid (commit ace31d7), up to 1,505 over the limit,
       which is open.
   * - 3
     - With ROWS 1024 and FRAMES 2, tile 0 of the second frame is filled while
       the first frame still runs, so a zero fill "in the first frame" decided
       by time zeroes it. With
       small ROWS a fill reads addresses whose drain of the previous frame has
       not been issued, so a guard on old responses waits for nothing.
     - high
     - Fills and drains are tagged by frame and row pair, and the zero fill is
       decided by tag. A fill waits for the write responses of the same row
       pair's drain in the previous frame.
     - workload, short
   * - 4
     - Build row 1023 with v in [1023, 1024), or u at column 1023, needs row or
       column 1024. The gather waits for a write that never comes, the tile
       never ends and DONE never sets.
     - high
     - Footprints are clamped to the frame. A sample whose window leaves the
       frame waits for no row, and the frame's last beat moves the write front
       past the whole frame.
     - edges
   * - 5
     - With v = 10 + 0.98 y on lane 0, build rows 0 and 1 both read rows 10 and
       11. Replacing row r - 8 once the current build row has finished at that
       column lets row 18 replace row 10 before build row 1 reads it, which
       gives silent wrong sums about every 50 rows.
     - high
     - Row r replaces row r - 8 at column c only if r - 8 is below the next
       build row's lowest row and the current row's gather has passed c. Case 17
       completes this rule.
     - dvdy (cases dvdy_slow and half_step) and the lane bench's lane_slow
       run
   * - 6
     - With rows numbered within a frame, rows 0 to 7 of frame f + 1 have no
       row r - 8, so they overwrite rows 1016 to 1023 of frame f while its last
       build rows still read them.
     - medium
     - Source rows are numbered continuously over a layer's frames
       (frame x ROWS + row).
     - mask1, short
   * - 7
     - While ingress waits at a lane's write limit, the registered ``ing_ready``
       keeps accepting into the skid buffer. Those beats wait about 6 cycles
       plus the pipeline, about 16 cycles to the line-buffer write.
     - medium
     - ``ing_ready`` is high only if the beat after those already held lies
       within every lane's limit.
     - gaps
   * - 8
     - With a word holding one column parity of two beats, beat 2 m is
       accepted, ``ing_valid`` stays low for 12 cycles and beat 2 m + 1 comes
       later, so beat 2 m reaches the line buffer after more than 10 cycles.
     - medium
     - A word is one beat. The banks are chosen by row parity and by the
       parity of the beat.
     - gaps
   * - 9
     - ``rst_n`` alone in mid-transfer withdraws AWVALID before AWREADY and
       truncates a W burst, and old R and B beats then answer new requests.
       ``apb_rst_n`` alone after the core has acknowledged leaves a toggle
       handshake one phase off, so the next access never completes or an old
       access is replayed.
     - medium
     - ``rst_n`` is the AXI interface reset and is asserted with the
       network-on-chip port's reset. Each reset is synchronized into the other
       domain and clears both halves of every crossing. The minimum reset
       length of 100 ns covers that and one APB access.
     - resets, apb
   * - 10
     - A lane of 165 x 88 um at 53% with the macros counted leaves 0.104 um^2 a
       cell against about 0.13 with 15% flops. The SRAM inputs' 50 ps of hold
       need about 3,000 hold buffers a lane, which the cell plan lacks.
     - medium
     - Partitions are sized from the synthesized area plus growth. SRAM clock
       pins are taken 40 to 50 ps ahead of their registers. SUBPIXEL_BITS is set
       against the placed count.
     - lane placement runs 4 to 6 and the choice of SUBPIXEL_BITS 7, with
       20,413 placed cells at 53.0% in a lane of 188.892 x 88.83 um. The
       lane's clock tree (lane run 7) hangs each SRAM 15 to 60 ps ahead of the
       registers and needs 2,017 hold buffers after the tree, none of them on
       SRAM inputs (5,171 with the SRAMs late). The signed-off lane (run 9)
       has 23,197 cells with 2,630 hold buffers at 54.4%, and its SRAMs lead by
       52.7 to 91.9 ps after routing, inside the -44 to 148 ps that its own
       paths allow at SS (target check at SS, TT and FF).
   * - 11
     - SRAMs rotated to put their pin edge toward the logic need 168 um for four
       in half a lane, and unrotated pairs in 165 um leave 7.8 um channels for
       278 nets and their hold buffers.
     - medium
     - The SRAMs stand unrotated in R0 and MY pairs around shared channels of at
       least 12 um, and the lanes are about 189 x 89 um.
     - lane placement runs 2 to 6, with 13.78 um pin channels and no logic
       in them, and the floorplan check
   * - 12
     - A 512-column window from a base on a multiple of 8 holds 255 du/dx + 2
       columns only for du/dx up to 1.97, not 2.
     - low
     - The bound is stated as (512 - 8) / 255.
     - window check of the case generator
   * - 13
     - Top scan chains stitched by location mix ``clk`` and ``apb_clk`` flops,
       and shift paths between the asynchronous clocks go untimed.
     - low
     - The top has one chain for each clock domain.
     - scan stitching by the odb script at placement, the floorplan check of
       the chains on top runs 7 and 8, and the scan shift simulation
       (scripts/scan_shift.sh) through the 12 chains of the placed top.

The review also noted that where dv/dy varies over the frame by more than about
4%, the lanes wait for ingress in the steeper part and a frame takes more than
the 264,765-cycle limit. Ingress is fixed at one beat per cycle by the
requirements, so this is a condition on the homography rather than a fault. It
is taken up again as case 14.

Second review
-------------

A second review of the fixed plan worked four more cases. They are numbered on
from the findings.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - 14
     - The perspective v = 1.1 y / (1 + 0.1 y / 1024) uses one source row per
       build row on average, so it met the plan's condition. Yet build row 512
       needs source row 537, and the frame takes about 268,288 cycles against
       the limit of 264,765. Eight rows cannot absorb a drift of 24 rows, and a
       workload with dv/dy = 1 hides this.
     - high
     - Still open and listed. The specification now states the condition as a
       bound on the drift of the needed row against the arriving row, with the
       frame-time formula. The tilt run measures 268,219 cycles a frame. The
       shortfall must be settled with the customer.
     - tilt
   * - 15
     - A beat lost in row 100 of frame 5 either shifts every later frame by four
       columns, if the front end only counts beats, or leaves frame 5's last
       rows unwritten, if it restarts at ``ing_sof``. The lanes then hold
       ingress closed and DONE never comes.
     - medium
     - Fixed in the specification. A frame always runs to its full beat count.
       An early ``ing_sof`` is held until the frame is completed with zero
       beats, extra beats are discarded until the next ``ing_sof``, and the
       layer completes FRAMES frames.
     - framing
   * - 16
     - With ROWS = 512 and dv/dy = 0.5 the plan did not say whether a frame has
       1024 or ROWS build rows. With ROWS build rows, build rows 512 to 1023
       keep the previous layer's data and DONE is still set.
     - medium
     - Fixed. Every frame has exactly 1024 build rows whatever ROWS is, and the
       anchors, the lanes, the tile mover and DONE all use that count.
     - short (case rows512)
   * - 17
     - With v = y + 0.5 build row 7 reads source rows 7 and 8. Row 8 replaces
       row 0 only after build row 7's gather has passed the column, and that
       gather waits for row 8, so ingress stops for good.
     - high
     - Fixed. A row below the current build row's lowest row never blocks a
       write, and the column test applies only to a row that the current build
       row still reads.
     - dvdy (case half_step)

Review of the R input stage
---------------------------

The R input FIFO (``top_axi_input_stage``) was added under the RTL freeze,
because sign-off on routed top run 14 clocked all 523 registers of the R slice
610 to 646 ps against a mean of 561.5 ps at the slow corner (port-register
skew 84.8 ps against 47.15 ps). The slice's clock gates take their enable from
the lanes' fill ports across the die, and the flow delayed the gates' clock by
about 98 ps to meet it. The AXI read inputs then carried eight or nine hold
buffers each and missed setup by 42.0 ps. One review of the changed plan and
RTL, from the requirements, worked cases in the same three classes. It found no
fault in ordinary operation or in limits and mode changes: one beat a cycle is
kept through both stages, one cycle of latency is added, ``axi_rready`` is a
flop, and reset with both stages full clears them.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - 18
     - In the first version the slots' clock gates took ``axi_rvalid`` into
       their enable. A gate is clocked about 100 ps ahead of its 260
       registers, so a short enable would again let the flow's clock-gate skew
       step delay the pin registers out of the window.
     - medium
     - Fixed. The free slot loads in every cycle that ``in_ready`` is high, so
       each gate's enable comes from the stage's own flops.
     - top run 17 tree step (no delay on ``u_r_input``), sign-off clocks
   * - 19
     - Two ``always_ff`` blocks on different gated clocks wrote one packed
       array (Verilator MULTIDRIVEN).
     - low
     - Fixed. Each slot has a register of its own, and a mux selects the head.
     - lint
   * - 20
     - The stage had no assertion against a write when full or a head that
       changes while stalled.
     - low
     - Fixed. ``free_slot_written`` and ``head_held`` assertions.
     - bench runs
   * - 21
     - The freeze record, the README figures and the scan chain counts refer to
       the old RTL.
     - low
     - The freeze section records the change and its reason. The top's figures
       are taken again from the top runs on the new netlist.
     - top runs on the new netlist

Review of one read ID
---------------------

Every read now uses AXI ID 0, and a queue of lane numbers in AR order routes
the beats, because with one ID for each lane an interconnect that returned the
lanes' beats in a random order left the other lanes' fill buffers empty, and a
frame took 309,844 to 312,062 cycles (the reorder bench run). One review of the
changed plan and RTL, from the requirements, found no fault in ordinary
operation: an entry is read two cycles after its AR and the earliest beat
arrives four cycles after it, beats keep AR order, and a single R stream cannot
deadlock. The queue holds exactly the lanes' reads in flight, at most 128, and
its 7-bit pointers wrap there.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - 22
     - The testbench's memory model still required the lane number as ARID and
       at most 32 reads on one ID, so every run with reads failed at the first
       AR, and the reorder run no longer exercised anything.
     - high
     - The model checks ARID 0 and up to 128 reads on it. The reorder run was
       rewritten for one ID.
     - bench, mutants, coverage
   * - 23
     - The queue's head and pointer were fed through the pop, a 7-bit
       incrementer and a 128-to-1 mux behind ``r_ready``, which already carried
       the lanes' ``fill_ready`` from across the die (-36.9 ps in the flow's
       report of top run 14). The mover alone read 576 ps to ``r_lane``.
     - high
     - Fixed. Both next values of the head are read from the registered
       pointer, so the pop only selects, and the fill buffer's
       ``beat_space`` now comes from its flops alone.
     - top runs on the new netlist, sign-off setup at SS
   * - 24
     - At latency 400 the rate now needs the interconnect to accept at least
       about 104 reads on one ID (64 gave 411,387 cycles, 96 gave 274,392), and
       latency spread becomes latency (500 plus 50 of spread: 279,988).
     - medium
     - An integration condition: the integration notes give the reads that
       must be accepted on one ID and the worst latency, spread included.
     - bench runs with a limit on reads for each ID
   * - 25
     - No test reset the core while reads were outstanding.
     - low
     - A core reset with reads in flight is added to the bench.
     - resets
   * - 26
     - The freeze record, the pipeline table, a fill buffer comment and the
       queue comment were out of date.
     - low
     - Corrected.
     - text
