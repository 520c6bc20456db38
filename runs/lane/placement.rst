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
=====  ==================================  =========  ==========  =========  ======  ======  =====

Cells are placed cells without taps. Synthesis gave 18,650 and then 19,376 cells.

Long path
---------

Every failing path starts at the drain_ready port and ends in the drain tags of
u_handover. drain_ready is used before it is registered, and it gates the pair and frame
counters through nine levels of logic::

    650.00  650.00 ^ input external delay
     36.79  713.02 v _25081_/Y (OR4x1_ASAP7_75t_SL)
    ...
     18.19  938.07 ^ _30800_/Y (AND2x2_ASAP7_75t_SL)
            938.11   data arrival time
            -51.02   slack (VIOLATED)

The register-to-register paths have 79 ps to spare in run 2, and the SRAM read paths about
600 ps before the clock tree. The fix belongs in the RTL: the pair-wrap and frame-done
conditions can be registered one cycle ahead, so that drain_ready only enables the counters.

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

- Clock tree, routing and extracted timing.
- Hold, which is repaired after the clock tree.
