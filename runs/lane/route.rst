Lane clock tree and routing
===========================

The lane goes from the placed database (SUBPIXEL_BITS 7, 188.892 x 88.83 um, +1.0 ps at
placement) through the clock tree, global and detailed routing on M2 to M5, fill and GDS.
Setup is read at the slow corner and hold at the fast corner, both with the derates and
uncertainty of the functional constraints. The SRAM has a typical view only, so every figure
that passes through it is an estimate.

Clock tree
----------

The tree is built without the SRAMs. cts_pre.tcl estimates clock wires on M5 and
takes the eight SRAM clock pins off the clock net, and the builder uses BUFx12 only. After
the tree, post_cts.tcl reads the constraints again so that the port budgets count from the
mean arrival, hangs each SRAM on the register tree through a BUFx4 of its own, and repairs
setup and hold with a hold margin of 5 ps. The SRAM is meant to be clocked 40 to 50 ps
ahead of the registers, which the read path can afford, so that its inputs need no hold
buffers.

In the first run the SRAM buffer stood beside the driver of the chosen tree net, and the
delay was taken as 20 ps plus 0.1 ps/um. The buffer then drives about 45 um of wire into the
25 fF SRAM pin, and every SRAM came out late instead of early::

    [INFO FLW-0941] u_line_buffer.u_bank_00.u_sram.u_macro clocked -75.5 ps ahead of the registers' mean of 250.4 ps
    [INFO FLW-0941] u_tiles.u_tile_3.u_sram.u_macro clocked -171.8 ps ahead of the registers' mean of 250.4 ps
    [INFO RSZ-0032] Inserted 2015 hold buffers.

A second try kept the buffer there and took only tree nets within 80 um of the pin, measuring
the arrival after each choice. The tiles still came out 37 to 102 ps late, because the taps
near them are leaves, and that run was stopped before repair.

The buffer now stands beside the SRAM pin, so that the long wire is on the tree net and
loaded by one buffer input. The delay is modelled as 20 ps plus a term in the square of the
distance, and the tap is chosen again from the measured arrival for up to four rounds. All
eight SRAMs are then early, the tiles at the east end by less than planned because no tree
net near them arrives early enough::

    [INFO FLW-0941] u_line_buffer.u_bank_00.u_sram.u_macro clocked 40.0 ps ahead of the registers' mean of 250.4 ps
    [INFO FLW-0941] u_line_buffer.u_bank_11.u_sram.u_macro clocked 60.4 ps ahead of the registers' mean of 250.4 ps
    [INFO FLW-0941] u_tiles.u_tile_3.u_sram.u_macro clocked 14.9 ps ahead of the registers' mean of 250.4 ps
    [INFO RSZ-0032] Inserted 867 hold buffers.

RSZ-0032 counts insertions, and some insert a string of buffers. Counted in the database
(instances named hold*), the first run has 5,171 hold buffers and the second 2,017. None of
the 2,017 drives an SRAM pin. They sit on register-to-register paths, and the worst endpoints
in the repair log are scan inputs (SI) of the anchor lists, whose registers are clocked behind
their own clock gates.

Routing
-------

Global routing on M2 to M5 has no overflow, with 20% of the derated tracks in use (M2 27%,
M3 28%, M4 15%, M5 6%) and 177,610 um of wire::

    Total          1203358        240701           20.00%             0 /  0 /  0

The repair at global route inserts 33 buffers for slew and 88 hold insertions (488 buffers),
and leaves one output path short::

    tns max -16.13
    wns max -16.13

That path is u_handover.band_fill_credit[5] to its pin. Once extracted it meets by 49 ps at
sign-off, so it needed no change. Antenna repair finds nothing, because the kit has no rules.
Detailed routing takes seven iterations and 49 minutes on a loaded machine and ends clean::

    [INFO DRT-0199]   Number of violations = 7783.
    ...
    [INFO DRT-0199]   Number of violations = 0.

The violations per iteration were 7,783, 964, 695, 73, 8, 4, 4 and 0. The routed lane has
140,322 um of wire and 228,410 vias. Fill, the final report and the GDS (6_final.gds) follow
with no error. The final report, with one SPEF for both corners, reads -0.87 ps of setup
and +0.28 ps of hold.

Results
-------

=============  ========  ========  ========  ========  =====  ======  =====  ======  =====  ======
stage          WNS (ps)  TNS (ps)  hold      overflow  DRC    cells   area   hold    skew   insert
                                   (ps)                               (um2)  bufs    (ps)   (ps)
=============  ========  ========  ========  ========  =====  ======  =====  ======  =====  ======
placed         +1.0      0         -1.9                       20,413  3,159  0
clock tree     +7.1      0         +4.8                       23,210  3,438  2,017   27.3   268
global route   -16.1     -16       +5.0      0                23,732         2,505
detail route                                           0
sign-off       -13.2     -212      +1.0      0         0      23,732  3,482  2,505   38.1   239
=============  ========  ========  ========  ========  =====  ======  =====  ======  =====  ======

Setup is at the slow corner and hold at the fast corner. The clock tree row is read with
placement parasitics and clock wires on M5, the global route row is the flow's own report,
and the sign-off row comes from the sign-off run on the extracted layout. Cells leave out
taps and fill. Skew is the spread of register clock arrivals and insertion their mean
arrival, both at the slow corner. At sign-off the port registers lie within 23.9 ps of the
mean (the limit is 47.2 ps), the worst clock pin slew is 20.8 ps, and the static drop is
0.72% on VSS and 0.24% on VDD.

Sign-off
--------

The whole sign-off ran on 6_final.odb, 6_final.gds and the synthesized netlist, and ends in
SIGNOFF FAIL with 22 checks passed. Routing, DRC, LVS, placement, grid, IR drop, clocks,
constraints, equivalence with the synthesized netlist, the bench and mutants pass. Each
failing item stands in signoff/pending.

==============  ======================================================================
check           result
==============  ======================================================================
slack           setup -13.2 ps at SS, 30 of 9,664 endpoints, -212 ps in all
electrical      slew over 0.32 ns on 78 pins at SS (87 at FF), worst 0.418 ns
electrical      port_buffers: scan_out[1] has no buffer
structure       42 unread inputs with no reason given
gatesim         lane_layer stops on the final netlist (512 of 1024 row pairs drained)
rtl             43 registers differ, 1,489 points unmatched
record          no row for the lane in runs/signoff.csv
==============  ======================================================================

Every setup miss starts at drain_ready::

    fail setup/func/SS: -0.013231 ns (at least 0), drain_ready to u_handover.drain_data[63]$_DFFE_PP_/D;
    30 of 9664 endpoints miss, by 0.2121 ns in all

drain_ready passes an input buffer, an OR2 and a BUFx10 that fans out to the 64 enables of
u_handover.drain_data, 229 ps from the pin to the register. With 650 ps outside and 28 ps of
uncertainty, that would meet if the capturing register were clocked with the port reference
(258 ps at SS). It is clocked 29 ps earlier, within the skew window. The flow's own final
report reads -0.87 ps on the same path. The RTL should register drain_ready before that
fanout, or those registers need a later clock.

The slew misses are all loads of three nets of 65 to 108 pins behind buffers from placement
(place2263, place1820, place2261). Repair judged them on estimated wires and the extracted
ones are longer. A slew margin in repair_design at placement and global route, or a split of
those nets, should clear them, but it needs the lane routed again.

scan_out[1] hangs on the QN net of u_handover.band_fill_credit[5], which is both a port
register and the last flop of chain 1, so the port has no buffer of its own.

The gate-level lane_layer case stops on the final netlist from all four starts and passes on
the synthesized netlist, although equiv finds the two equal with scan_en low. The rtl check
finds 43 registers of u_anchors.list_u differing and most other points unmatched. Neither
cause has been found, and both must be read together with the netlist's register names.

Unread inputs
-------------

The 42 unread inputs are now listed under [[allow]] in signoff/lane.toml with their reasons
(anc_hi and pix_last are not needed because rows are numbered over the layer, and the lane's
settings use 11 of the 32 bits of cfg_data). A structure run on the same layout then passes::

    PASS  structure    7 of 7 items passed, 34 s
            note: unread inputs that are listed: 42

Not checked
-----------

- No fix was routed after sign-off. Routing took 49 minutes on a loaded machine, and the
  misses above need RTL or repair changes first.
- Clock slew at the SRAM pins and the SRAM hold figures rest on the SRAM's typical view.
- The tap choice for the SRAM clocks models only the slow corner. The lead at the fast corner
  was not read.
- The east tiles (u_tile_2, u_tile_3) are clocked 15 to 21 ps ahead at the tree stage, not
  the planned 40 to 50 ps. They need no hold buffers at that lead, so no earlier tap was built.

Run 8: registered drain_ready, slew margin and scan port buffers
-----------------------------------------------------------------

Run 8 takes the lane from synthesis to detailed routing again, at SUBPIXEL_BITS 7 on the same
188.892 x 88.83 um outline, with three changes that answer the misses of run 7. The RTL is
that of commit 9f28240, which still holds the lane's two-word fill FIFO.

Causes and fixes
~~~~~~~~~~~~~~~~

drain_ready was the lane's only input used before a register. It selected the next state of
the drain slice, so the port drove about 90 mux selects through an OR2 and a BUFx10. The lane
now registers it (ready_seen in u_handover), and a word is taken in a cycle in which
drain_valid is high and drain_ready was high in the cycle before. The top's drain buffer
counts words the same way and keeps drain_ready high only with room for two more words, the
one that may be on its way and the next. The workload's second frame takes 262,226 cycles
(262,221 before), and the lane and top benches and the lane's mutants pass.

The slew misses were on the SRAM read-select nets of the drain path (u_handover.read_2_tile,
behind place2263 and place2261) and on the old drain_ready fanout (place1820). Repair at global
route judged them under 0.32 ns on its own estimate, and the extracted wires gave about 30%
more. The lane's config.mk now sets SLEW_MARGIN to 30, so every repair_design aims at
0.224 ns. At global route it found 36 nets to mend::

    repair_design -verbose -slew_margin 30
    [INFO RSZ-0034] Found 36 slew violations.
    [INFO RSZ-0038] Inserted 75 buffers in 36 nets.

The RTL ties scan_out low, so buffer_ports leaves both scan ports alone, and after stitching
the port hung on the QN net of the chain's last flop. scan_out[0] had a buffer only because
repair had put one there. The stitch (flow/common/scan.tcl) now gives every scan_out port
without a buffer a BUFx4 of its own, placed at the nearest point of the core and marked do
not touch after global_connect::

    [INFO FLW-0915] scan: 2 scan_out ports buffered

Stages
~~~~~~

Global routing has no overflow, 19.93% of the tracks in use and 176,517 um of wire. Setup
repair there mended eight endpoints at the enable of u_anchors.u_list_gate, and the stage
ends at +13.9 ps of setup and +5.0 ps of hold. Detailed routing took 67 minutes on a loaded
machine, with 7,060, 783, 534, 17, 2, 2 and 0 violations per iteration.

=============  ========  ========  ========  ========  =====  ======  =====  ======
stage          WNS (ps)  TNS (ps)  hold      overflow  DRC    cells   area   hold
                                   (ps)                               (um2)  bufs
=============  ========  ========  ========  ========  =====  ======  =====  ======
placed         >= +5     0                                    20,332  3,142  0
clock tree     +18.8     0         +5.0                       23,127  3,420  2,016
global route   +13.9     0         +5.0      0                23,446  3,451  2,260
detail route                                           0
extracted      +12.1     0         +0.6      0         0      23,446  3,451  2,260
=============  ========  ========  ========  ========  =====  ======  =====  ======

The placed row is the repair's own finding (no endpoint below its 5 ps margin). The clock
tree row is read with placement parasitics and clock wires on M5, the global route row with
the router's estimate, and the extracted row by the sign-off command's timing groups on the
routed and filled database. The SRAM clock taps come out as in run 7: six SRAMs 34.7 to 42.4 ps ahead of
the registers' mean of 251.3 ps, and the east tiles (u_tile_2, u_tile_3) 21.1 and 15.3 ps.

Before and after
~~~~~~~~~~~~~~~~

The sign-off figures of run 7 against those of run 8, both at the slow corner for setup and
slew and at the fast corner for hold::

    fail setup/func/SS: -0.013231 ns (at least 0), drain_ready to u_handover.drain_data[63]$_DFFE_PP_/D
    pass setup/func/SS: 0.012101 ns (at least 0), u_accumulator.merge_pair[9]$_DFF_P_/QN to u_accumulator.write_data[34]$_DFF_P_/D
    pass slew/func/SS: 0 pins over; worst _31121_/B 0.241 ns (at most 0.32)
    pass port_buffers: 0 ports meet logic with no buffer or pad between

====================  ==============================  ====================
figure                run 7                           run 8
====================  ==============================  ====================
setup at SS           -13.2 ps, 30 endpoints, -212    +12.1 ps, 0
hold at FF            +1.0 ps                         +0.6 ps
slew over 0.32 ns     78 pins, worst 0.418 ns         0, worst 0.241 ns
worst capacitance     22.83 fF of 23.04               13.06 fF
scan_out buffers      scan_out[1] has none            both buffered
cells                 23,732                          23,446
cell area             3,482 um2                       3,451 um2
hold buffers          2,505                           2,260
wire, vias            140,322 um, 228,410             138,429 um, 223,296
clock skew, latency   38.1 ps, 239 ps                 30.6 ps, 242 ps
port register skew    23.9 ps                         19.5 ps
====================  ==============================  ====================

Not checked
~~~~~~~~~~~

- Run 8 was judged by the sign-off command's placement, routing, corners, parasitics, slack,
  clocks and electrical groups only. Function, equivalence, DRC, LVS, power and IR drop were
  not run on it.
- Its RTL predates the removal of the fill FIFO and its synthesis the mapping of register
  arrays, so the lane is routed again from synthesis, and the whole sign-off and the recorded
  run belong to that database.
- Hold at the fast corner is +0.6 ps, on the port path from pix_beat[2] to its input register,
  with the port's minimum delay at 0. Flat timing at the top can read it a few picoseconds
  worse.
- The picture runs/lane/6_final.png is run 8 before fill.

Run 9: the frozen RTL, signed off
---------------------------------

Run 9 rebuilds the lane from synthesis on the RTL of commit 3ec4d32, with the flow of run 8.
Two changes reach the netlist. The fill FIFO of u_handover is gone, because a fill word always
wins the tile and the FIFO's count never left zero (the coverage report's two unreachable
lines). Synthesis now maps register arrays to flops before the rest
(flow/common/synth_canonicalize.tcl). Yosys had widened list_u of u_anchors into two memory
words of eight entries, so the netlist's list_u[1] held entries 8 to 15 and the rtl check
paired it with entry 1::

    Widening base width of memory list_u ... by factor 8

The gate-level miss of run 7 was in the lane bench, not in the layout. Its initial process
drove cfg_* and rst_n right after the rising edge, Verilator ran those assignments as
blocking ones, and on the routed netlist u_config.write_valid took the old cfg_valid while
the address and data took the new ones. The FRAMES write was lost, the lane closed the layer
after one frame and the bench's watchdog fired at cycle 600,038. The bench now drives at the
falling edge.

The whole sign-off run on this database passes every check (build/signoff/lane, recorded in
runs/signoff.csv)::

    PASS  slack        36 of 36 items passed
    PASS  gatesim      12 of 12 items passed
    PASS  rtl          6 of 6 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

====================  ==============================  ==============================
figure                run 8                           run 9 (sign-off)
====================  ==============================  ==============================
synthesized cells     20,577                          19,558
setup at SS           +12.1 ps                        +36.4 ps (fill_data[40] input)
hold at FF            +0.6 ps                         +2.7 ps (scan path in u_anchors)
slew, capacitance     worst 0.241 ns, 13.06 fF        worst 0.248 ns, 18.13 fF
cells, cell area      23,446, 3,451 um2               23,197, 3,396 um2
hold buffers          2,260                           2,077 after the tree, 553 at global route
detailed route        67 min, 7 iterations            63 min, 0 violations after 7 iterations
IR drop               not run                         VDD 0.19%, VSS 0.99% (limit 1%)
power at TT           not run                         55.5 mW (lane_basic run)
====================  ==============================  ==============================

Not checked
~~~~~~~~~~~

- The SRAM clock lead of the routed lane is 51.7 to 93.1 ps by the project's target check on
  run 8, above the plan's 40 to 50 ps; run 9's figure comes from the same check in make signoff.
- VSS drop is 0.99% against a partition share of 1%, so little margin is left.

Run 10: the mended RTL
----------------------

Run 10 rebuilds the lane from synthesis on the RTL of commit ``ace31d7``, whose line buffer drops
the pixel-bus beat on the bus and the one in its own register in the layer-start cycle (commit
``adc960a``). The flow is run 9's except the scan_out port buffer, which now sits beside the
chain's last flop (commit ``7586def``). The first attempt stopped in global route's repair::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'scan_out_buffer_1/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net _01307_

Chain 1's last flop sat 60 um from the pin and drove a functional inverter and the port buffer,
and repair can't split a net ahead of a do-not-touch load. With the buffer beside the flop, the
lane placed again from global placement routes through. The flow ran on four threads (``make
lane-views JOBS=4``). Detailed routing took 64 min and ended with no violation (7,790, 849, 446,
30, 4, 1 and 0 after each pass).

The whole sign-off run (build/signoff/lane-s13, recorded in runs/signoff.csv) fails on IR drop
alone::

    PASS  slack        36 of 36 items passed, 756 s
    FAIL  ir           1 of 2 items passed, 1150 s
            fail drop/VSS: 1.1979 % (at most 1), 8.38 mV at clkbuf_4_14_0_clk_regs (131.976, 45.63)
    SIGNOFF FAIL lane (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst drop lies on one VSS rail, y = 45.63 um, from x = 127.5 to 141.3 um, right under tile
SRAM 1 (its lower edge at 46.56 um). That rail is the top rail of the last cell row below the SRAM,
0.93 um from it, inside the SRAM grid's 1 um halo of ``flow/common/pdn_partition.tcl``, so the core
grid drops no M2 to M5 via on it. The rails below it have a via stack under every VSS strap (six
in x = 124 to 142 um), that one has none and is fed from its ends, 17 um apart. Run 9 had the same
gap and read 0.99%; in run 10 a clock buffer (clkbuf_4_14_0_clk_regs) and tile 1's read flops sit
on that rail. The fix is a halo no deeper than the rows' own 0.54 um keep-out
(``MACRO_ROWS_HALO_Y``) below and above each SRAM, so that every rail of a row gets its vias. It
changes the grid of both partitions and needs both to be built again from the floorplan, which
did not fit in this round; it is not made.

====================  ==============================  ==============================
figure                run 9 (sign-off)                run 10 (sign-off)
====================  ==============================  ==============================
synthesized cells     19,558                          19,539
setup at SS           +36.4 ps                        +32.0 ps
hold at FF            +2.7 ps                         +1.05 ps
cells, cell area      23,197, 3,396 um2               22,998, 3,385 um2
utilization           54.4%                           54.4%
detailed route        63 min, 0 violations            64 min on 4 threads, 0 violations
IR drop               VDD 0.19%, VSS 0.99%            VDD 0.19%, VSS 1.20% (fails, limit 1%)
power at TT           55.5 mW                         55.4 mW
mutants               28 of 30, 15 of 20              28 of 30, 15 of 20
coverage              99.7% lines, 99.6% branches     99.7% lines, 99.6% branches
====================  ==============================  ==============================

The project's floorplan, target and scan-shift checks on the sign-off folder pass (``make
check-targets-lane check-scan-shift-lane LANE_SIGNOFF=build/signoff/lane-s13
CHECKS_DIR=build/checks-s13``): SRAM lead 46.5 to 85.6 ps at SS (-44 to 148 allowed) and 21.1 to
48.6 ps at FF, SLVT share 1.10%, 4,398 of 4,398 scan flops on the two chains, 130 bits shifted
with no error. The seven mutant survivors are those of the lane's mutant record under the numbers
9, 23, 91, 92, 100 (the record's 101), 102 (its 103) and 104.

Run 11: the SRAM grid's halo
----------------------------

Run 11 is run 10 with the SRAM grid's halo in ``flow/common/pdn_partition.tcl`` cut to 1.0 um
left and right and 0.4 um below and above (``-halo {1.0 0.4}``, as the front end's grid has had
since its run 12), commit ``db0d077``. Synthesis and the first three floorplan steps were
kept; the grid and every later stage ran again on three threads (``make lane-views JOBS=3``,
1 h 45 min from the grid to the views, detailed routing 70 min).

The rail that failed in run 10, VSS at y = 45.63 um, now has a via stack to the M5 straps on
every strap: 20 VIA23, VIA34 and VIA45 stacks between x = 100 and 160 um in the new grid, against
4 in run 10's database (the same count as the rails below it). The rails of the other rows are
unchanged. The abstract (lane.lef) is the same as run 10's byte for byte, so the top's database
needs no change for it; the timing views differ.

Detailed routing ended with no violation (7,355, 814, 627, 24, 2, 1, 1, 8 and 0 after each
pass). Global routing had no overflow and read setup +5.5 ps and hold +4.45 ps in the flow's
view.

The whole sign-off run (build/signoff/lane-s14, recorded in runs/signoff.csv)::

    PASS  slack        36 of 36 items passed, 480 s
    PASS  ir           2 of 2 items passed, 907 s
    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

====================  ==============================  ==============================
figure                run 10 (sign-off)               run 11 (sign-off)
====================  ==============================  ==============================
SRAM grid halo        1.0 um on every side            1.0 um left and right, 0.4 um
                                                      below and above
setup at SS           +32.0 ps                        +22.2 ps
hold at FF            +1.05 ps                        +2.5 ps
cells, cell area      22,998, 3,385 um2               23,507, 3,426 um2
utilization           54.4%                           54.6%
detailed route        64 min on 4 threads             70 min on 3 threads
IR drop               VDD 0.19%, VSS 1.20% (fails)    VDD 0.19%, VSS 0.17%
worst VSS point       clkbuf_4_14_0_clk_regs          clkbuf_4_5_0_clk_regs
                      (131.976, 45.63)                (77.274, 33.21)
power at TT           55.4 mW                         55.6 mW
mutants               28 of 30, 15 of 20              28 of 30, 15 of 20
coverage              99.7% lines, 99.6% branches     99.7% lines, 99.6% branches
verdict               SIGNOFF FAIL (IR)               SIGNOFF PASS
====================  ==============================  ==============================

The placement is not run 10's: the grid changed before global placement, and the placer and the
repairs took a different course (509 more cells, setup 9.8 ps less). The project's floorplan,
target and scan-shift checks on the sign-off folder pass (``make check-targets-lane
check-scan-shift-lane LANE_SIGNOFF=build/signoff/lane-s14 CHECKS_DIR=build/checks-s14``):
utilization 54.6%, SRAM lead 46.4 to 93.5 ps at SS (-44 to 148 allowed), 29.5 to 69.1 ps at TT
and 21.3 to 55.5 ps at FF, SLVT share 1.02%, 4,398 of 4,398 scan flops on the two chains, 130
bits shifted with no error. The seven mutant survivors are run 10's (9, 23, 91, 92, 100, 102
and 104).
