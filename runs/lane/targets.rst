Lane targets on run 9
=====================

The target check holds the routed lane to the floorplan targets, the SLVT share and the SRAM
clock lead. Until now it held the lead at the slow corner to 40 to 50 ps, the plan's first
budget, and lane run 9 failed it with 52.7 to 91.9 ps while sign-off timing passed. That budget
was never derived. The specification (SRAM timing) now derives the lead that the SRAM's 50 ps
of input hold, its input setup and the hold of the read registers allow, from the Liberty and
from every SRAM path of lane run 9 and front-end run 12 at each corner:

======  ==============  ==============  ==============================================
corner  lane            front end       set by (front end)
======  ==============  ==============  ==============================================
SS      -44 to 148 ps   -5 to 91 ps     ``wd_in[17]`` hold, ``ce_in`` setup
TT      -14 to 161 ps   14 to 161 ps    ``wd_in[17]`` hold, lane ``u_tile_3`` read hold
FF      5 to 165 ps     26 to 165 ps    ``wd_in[17]`` hold, lane ``u_tile_3`` read hold
======  ==============  ==============  ==============================================

The check now reads the lead in the functional mode at all three corners and holds each corner
to its own range. A first version held both partitions to the front end's range, which is the
narrower one, and failed the lane on ``u_bank_11`` (91.9 ps against 91 ps at SS) although the
lane's own paths allow 148 ps. Each partition is now held to the range of its own paths. A
limits file can still give one value for every SRAM and corner.

Run
---

On the sign-off folder of lane run 9 (final netlist and the extracted SPEF of each corner),
with the output in build/docs-targets/lane::

    scripts/check_targets.sh --out build/docs-targets/lane lane build/signoff/lane

The floorplan part passes as before. With the first version's common range (build/docs-targets/lane)::

    TARGET FAIL func slow sram lead lane: 8 SRAMs 52.7 to 91.9 ps ahead of the registers' mean of 237.2 ps, within -5 to 91 ps; outside: {u_line_buffer.u_bank_11.u_sram.u_macro/clk 91.9}

``u_bank_11``'s input setup slack at SS is +62.3 ps and its read hold +69.7 ps (sessions of the
same run in build/docs-targets/lead-lane), so its timing holds. With each partition's own range
(build/docs-targets/lane2 and frontend2)::

    TARGET PASS func fast sram lead lane: 8 SRAMs 26.8 to 54.3 ps ahead of the registers' mean of 135.6 ps, within 5 to 165 ps
    TARGET PASS func slow sram lead lane: 8 SRAMs 52.7 to 91.9 ps ahead of the registers' mean of 237.2 ps, within -44 to 148 ps
    TARGET PASS func typical sram lead lane: 8 SRAMs 35.5 to 67.8 ps ahead of the registers' mean of 172.2 ps, within -14 to 161 ps
    TARGETS PASS: lane
    TARGET PASS func fast sram lead frontend: 1 SRAMs 36.4 to 36.4 ps ahead of the registers' mean of 154.4 ps, within 26 to 165 ps
    TARGET PASS func slow sram lead frontend: 1 SRAMs 52.3 to 52.3 ps ahead of the registers' mean of 254.1 ps, within -5 to 91 ps
    TARGET PASS func typical sram lead frontend: 1 SRAMs 42.1 to 42.1 ps ahead of the registers' mean of 190.2 ps, within 14 to 161 ps
    TARGETS PASS: frontend

==================  =============================  ======================================
                    before (40 to 50 ps, SS only)  after (own derived range, every corner)
==================  =============================  ======================================
lane run 9          fail, 8 of 8 SRAMs outside     pass
front-end run 12    fail, 52.3 ps                  pass
==================  =============================  ======================================

Bad input
---------

tests/cases/targets_lead_fast.sh keeps the SS and TT lower bounds, opens the upper bounds and
raises the FF lower bound to 30 ps for every SRAM. The check must then fail at FF alone and
name the east tiles, and it does (build/docs-targets/lead-fast, and again with the own ranges in
build/docs-targets/lead-fast2)::

    TARGET FAIL func fast sram lead lane: 8 SRAMs 26.8 to 54.3 ps ahead of the registers' mean of 135.6 ps, within 30 to 200 ps; outside: {u_tiles.u_tile_2.u_sram.u_macro/clk 26.8} {u_tiles.u_tile_3.u_sram.u_macro/clk 26.8}
    TARGET PASS func slow sram lead lane: 8 SRAMs 52.7 to 91.9 ps ahead of the registers' mean of 237.2 ps, within -5 to 200 ps
    TARGET PASS func typical sram lead lane: 8 SRAMs 35.5 to 67.8 ps ahead of the registers' mean of 172.2 ps, within 14 to 200 ps
    TARGETS FAIL: lane

tests/cases/targets_tight.sh, with one value for every corner, still fails the SLVT share and
the lead at all three corners (build/docs-targets/tight).

Not checked
-----------

- The target check of the top was not run with the new ranges. It now runs three functional
  sessions instead of one.
- make check-targets-bad runs targets_lead_fast.sh with the other bad cases.
- The bounds take a change in lead as an equal change in slack, and they belong to the
  netlists of lane run 9 and front-end run 12. A netlist change moves them.
- Every SRAM figure rests on its typical view.
