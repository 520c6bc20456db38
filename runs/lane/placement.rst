Lane placement
==============

The lane is placed at the real 943 ps clock from its first run, at the slow corner with all
derates and uncertainty, with scan flops, clock gates and both scan chains in. Parasitics are
estimated from placement, clocks are ideal and hold is not repaired before the clock tree.
The SRAM has a typical view only, so every figure that passes through it is an estimate.

Results
-------

=====  ==================================  =========  ==========  =========  ======  ======  =====
run    change                              WNS (ps)   TNS (ps)    hold (ps)  util.   cells   SLVT
=====  ==================================  =========  ==========  =========  ======  ======  =====
1      first RTL, 181.764 x 88.56 um        -51.0       -508        -2.2      53.5%   18,872  2.7%
2      new RTL, core inset one row          -60.1      -1,145       -2.3      54.3%   19,453  2.6%
3      scan_en setup untimed in the flow    -57.2      -1,278       -2.5      54.2%   19,371  2.4%
4      drain_ready registered in the RTL    +13.3         0         -2.6      54.2%   19,418  0.0%
5      SUBPIXEL_BITS 7, same outline        +16.1         0         -2.2      55.1%   20,419  0.0%
6      SUBPIXEL_BITS 7, 188.892 um wide      +1.0         0         -1.9      53.0%   20,413  0.0%
=====  ==================================  =========  ==========  =========  ======  ======  =====

WNS and TNS are those of the functional mode (scan_en low). Cells are placed cells without
taps. Synthesis gave 18,650, 19,376, 19,428, 19,633, 20,583 and 20,583 cells.

Long path
---------

In runs 1 to 3 every failing path starts at the drain_ready port and ends in the drain tags
of u_handover. drain_ready was used before it was registered, and it gated the pair and frame
counters through nine levels of logic::

    650.00  650.00 ^ input external delay
     36.79  713.02 v _25081_/Y (OR4x1_ASAP7_75t_SL)
    ...
     18.19  938.07 ^ _30800_/Y (AND2x2_ASAP7_75t_SL)
            938.11   data arrival time
            -51.02   slack (VIOLATED)

The register-to-register paths have 79 ps to spare in run 2, and the SRAM read paths about
600 ps before the clock tree. In run 3 the four worst path groups all start at drain_ready
(-57.2, -55.0, -21.4 and -12.8 ps). The RTL of run 4 registers drain_ready behind a two-entry
slice, and every path meets, the worst with 13.3 ps to spare.

SRAM channels
-------------

In run 1, scripts/check_placed.sh failed on 48 logic cells in the SRAM pin channels,
because the global placer and the repair ignore soft blockages::

    CHECK FAIL 48 logic cells in the SRAM pin channels

The channels are now hard while the global placer runs, and logic is moved out before and
after detailed placement, with the channels hard for the last legalization. Run 2 has no
logic in the channels, and the check passes.

Not checked
-----------

- Routing and extracted timing.
- Hold, which is repaired after the clock tree. A first clock tree run with a hold margin of
  15 ps stopped at the resizer's buffer limit (RSZ-0060) after 4,446 hold buffers, most of
  them on SRAM inputs, input ports and shift paths. At 5 ps, the tree on run 4 met setup and
  hold with 2,967 hold buffers, for 25,254 cells and 57.6% utilization. The SRAM clock pins
  still hang on the macro tree, and the port registers' distance from the mean latency is
  not checked.

Sub-pixel width
---------------

Runs 4 and 5 choose SUBPIXEL_BITS. The flow synthesized the same RTL at 6, 7 and 8 fraction
bits to 19,633, 20,583 and 21,277 cells. Placement at 6 gave 19,418 cells and at 7 gave
20,419, so 7 is nearest the plan's 20,000 placed cells, and 8 would place near 21,000. Run 5
met setup with 16.1 ps to spare but filled 55.1% of the core. Run 6 keeps the 327 rows, so
the lane stack of the floorplan stays as it was, and widens the core to 3,498 sites, which
gives 53.0%. The SRAM pin channels grow from 12.0 to 13.78 um. Its worst setup path has
1.0 ps to spare, and no path fails.
