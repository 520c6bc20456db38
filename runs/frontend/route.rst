Front-end clock tree and routing
================================

The front end goes from the placed column of placement run 10 (41.472 x 189.54 um, 51.6%,
the delay-mapping ABC script) through the clock tree, global and detailed routing on M2 to
M5, fill and GDS. Setup is read at the slow corner and hold at the fast corner, both with the
derates and uncertainty of the functional constraints. The offset SRAM has a typical view
only, so every figure that passes through it is an estimate.

Rebuilt placement
-----------------

The column was rebuilt from synthesis. It has the same 26,476 synthesized cells and the same
placed area (3,292 um2, 51.6%) as run 10, with two cells more for the scan output buffers
below. The worst setup path moved from -0.8 ps to -1.9 ps (-3.4 ps in all) with those buffers
in place, which the repair after the clock tree absorbs.

Three settings were added before the tree. The first two answer the slew and port buffer
misses of the routed lane:

- Both scan_out ports had no buffer of their own. The RTL ties them low, buffer_ports leaves a
  constant output alone, and stitching then hangs each port on the QN net of the last flop of
  its chain (u_reciprocal.first_high[11] and u_anchor_out.lane_high[54] in the placed
  database). Runs 11 and 12 put a BUFx4 between each chain end and its port after the
  shared stitching, in a front-end hook. The shared stitching now does the same for every
  level (scan_out_buffer_0 and _1, same cell, same place), so the front end uses it again.
  The buffers are marked do not touch after the supplies are connected, because
  global_connect skips such cells.
- Repair at global route runs with a slew and capacitance margin of 20%
  (flow/frontend/pre_global_route.tcl), so that nets judged on routing estimates stay under
  the Liberty limits once extracted.
- The flow constraints repair port hold against a minimum delay of -10 ps instead of 0, since
  the top reads hold across this boundary 4 to 6 ps worse than the block alone. Sign-off
  still reads 0.

Clock tree
----------

The tree uses the shared clock scripts as the lane does: clock wires estimated on M5, BUFx12
only, the SRAM clock pin taken off the net before the tree and hung on the register tree
afterwards through a buffer of its own. The front end has one SRAM and 17 gated clock nets
(the coefficient registers of u_config, the steppers of u_homography and the footprint
registers of u_anchor_out), each of 32 to 160 sinks. Repair after the tree met setup with the 5 ps margin and inserted the hold buffers::

    [INFO FLW-0941] u_offset.u_sram.u_macro clocked 57.8 ps ahead of the registers' mean of 285.3 ps
    [INFO RSZ-0032] Inserted 857 hold buffers.

The worst hold endpoints are scan inputs (SI) beside their chain neighbours. In run 12 the
SRAM came out 38.5 ps ahead and the repair inserted 915 hold buffers. The SRAM inputs keep
their 50 ps of hold at the fast corner with 24.6 ps to spare in run 11 and 10.7 ps in run 12,
with no buffer of their own, because the SRAM clock leads the registers by 34 and 29 ps
there.

Routing
-------

Global routing needed two extra iterations and ended with no overflow. The derated tracks
are 26% used (M2 34%, M3 45%, M4 6%, M5 13%)::

    Total           767913        200487           26.11%             0 /  0 /  0

Repair at global route found 10 slew violations against the 20% margin and added 13 buffers,
then 78 buffers for setup and 25 hold buffers. Detailed routing took seven iterations (4,444,
424, 216, 7, 6, 2 and 0 violations) and 49 minutes on four threads::

    [INFO DRT-0199]   Number of violations = 0.

Fill, the final report and the GDS followed with no error. Run 12 routed the same way (26.13%
of the tracks, no overflow, then 11 slew buffers, 55 setup buffers and 41 hold buffers at
global route, and 4,397, 355, 142, 2, 1, 1 and 0 violations in 52 minutes of detailed routing).
The flow's own final report, which reads one SPEF for both corners, shows -0.26 ps of hold
on u_homography.numerator_base[4] (SI), where one session for each corner reads +0.78 ps.

IR drop
-------

The first whole sign-off (run 11) failed the partition's share of the static drop on VSS
only::

    fail drop/VSS: 1.0113 % (at most 1), 7.08 mV at place4093 (1.08, 146.61)

The drop sits in the first row above the SRAM, at its west end. The shared grid gives the
SRAM a macro grid with a 1.0 um halo, and pdngen leaves no M2 to M5 via inside it. The row
halo is only 0.54 um, so the row just north of the SRAM (146.34 um) and the row just south
(102.87 um) kept their rails but lost every via across the 17 um width of the SRAM. They were
fed along the M1 and M2 rails from the first strap east of the SRAM. The rest of the column
drops less than 1.8 mV.

We set the SRAM grid's halo to 0.4 um above and below in a front-end copy of the grid script
(flow/frontend/pdn.tcl), inside the row halo, so those rails get their vias, and ran the flow
again from the grid (run 12). The four rails then have their 18 vias each west of x = 17 um,
and the worst drop fell to 0.34% on VSS and 0.21% on VDD::

    drop/VSS 0.33857 % (at most 1), 2.37 mV at clkbuf_4_2_0_clk_regs (0.54, 53.73)

Results
-------

Run 11 is the first routed column, with the shared grid, and run 12 the same flow from the
grid on with the 0.4 um SRAM halo. Placement moved a little with the new vias, so run 12 has
its own tree and routes.

=============  ========  ========  ========  ========  =====  ======  =====  ======  =====  ======  ===========
stage          WNS (ps)  TNS (ps)  hold      overflow  DRC    cells   area   hold    skew   insert  SRAM lead
                                   (ps)                               (um2)  bufs    (ps)   (ps)    (ps, SS/FF)
=============  ========  ========  ========  ========  =====  ======  =====  ======  =====  ======  ===========
11 placed      -1.9      -3.4      -14.6                      26,807  3,292  0
11 clock tree  +5.4      0         +5.0                       28,111  3,433  857     26.6   285.4   57.8 / 35.5
11 routing     +5.0      0         +5.0      0                28,227         882
11 final       +15.8     0         +2.6      0         0      28,227  3,447  882     29.3   249.2   53.7 / 34.4
12 placed      -2.7      -5.8      -14.7                      26,810  3,292  0
12 clock tree  +4.9      0         +4.6                       28,198  3,439  915     28.2   290.2   40.9 / 29.0
12 routing     +4.9      0         +5.0      0                28,305         956
12 final       +18.2     0         +0.5      0         0      28,305  3,452  956     30.0   254.1   40.2 / 29.4
=============  ========  ========  ========  ========  =====  ======  =====  ======  =====  ======  ===========

Setup is at the slow corner and hold at the fast corner. The placed rows come from the
placement report (estimated parasitics, ideal clocks, hold not yet repaired). The clock tree
and final rows are read in one session for each corner with the sign-off constraints, from
placement parasitics and from the SPEF. The routing rows are the flow's own report. Cells leave
out taps and fill, area is their cell area without taps and the SRAM, and hold buffers are
the cells named hold*. Skew is the spread of register clock arrivals and insertion their
mean arrival, both at the slow corner. The SRAM lead is how far the SRAM clock pin is ahead
of that mean, at the slow and the fast corner.

Sign-off
--------

The whole sign-off of run 12 (6_final.odb, 6_final.gds and the synthesized netlist) passes
every check that applies. Only record failed in the run with its own output folder, because
runs/signoff.csv had no front-end row yet. The second run, with --record, wrote that row and
ended in SIGNOFF PASS with 27 checks passed (mutants 26 of 30 there too, DRC and LVS clean)::

    SIGNOFF PASS frontend: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==============  =====================  ======================  ==========================
check           run 11                 run 12                  limit
==============  =====================  ======================  ==========================
setup, SS       +16.9 ps               +18.2 ps                0
hold, FF        +2.6 ps                +0.5 ps                 0
slew, SS        0.259 ns worst         0.252 ns worst          0.32 ns
port buffers    all buffered           all buffered
port skew, SS   10.4 ps                11.2 ps                 47.2 ps
clock slew, TT  18.5 ps                18.5 ps                 60 ps
IR drop, VSS    1.011% (fail)          0.339%                  1%
IR drop, VDD    0.363%                 0.205%                  1%
power, TT       16.0 mW                16.0 mW
DRC, LVS        pass                   pass
mutants         25 of 30 (fail)        26 of 30                85%
==============  =====================  ======================  ==========================

Both runs pass the bench, gatesim on the final netlist, rtl, equiv, structure (the 16 unused
bits of ing_data are listed), crossings, routing and the timing checks of both modes. The
worst setup path is u_anchor_out.slice_product[1][24] to u_anchor_out.unsaturated[21], and
the worst hold is a scan input (u_homography.numerator_base[27], SI) at +0.54 ps. Output
hold at the fast corner is +41.2 ps (anc_hi[1])::

    slack hold/func/FF 0.000543 ns (at least 0), u_homography.nu_value[27]$_DFF_P_/QN to u_homography.numerator_base[27]$_DFF_P_/SI

The front-end bench changed between the two sign-off runs (stimulus at the falling edge and
a repeated framing error in one gap), which took the mutant figure from 25 to 26 of 30. The
survivors of run 12 include the registered reset frontend_rst_n stuck at 1, so the bench
stays near the 85% bar.

Run 13: the mended RTL
----------------------

Run 13 rebuilds the front end from synthesis on the RTL of commit ``ace31d7``, whose framing,
correction and pixel-bus stages drop every beat in flight in the layer-start cycle (commit
``adc960a``). The flow is run 12's except the scan_out port buffer, which now sits beside the
chain's last flop (commit ``7586def``); the lane's global route had stopped on RSZ-3006 with the
buffer at the pin, and both partitions were placed again from global placement with it. The
flow ran on four threads (``make frontend-views JOBS=4``). Detailed routing took 51.5 min and
ended with no violation (4,789, 419, 203, 11, 2, 2 and 0 after each pass).

The whole sign-off run (build/signoff/frontend-s13, recorded in runs/signoff.csv) ends in
``SIGNOFF PASS``::

    PASS  slack        36 of 36 items passed, 676 s
    PASS  gatesim      8 of 8 items passed, 1071 s
    PASS  mutants      2 of 2 items passed, 1490 s
    SIGNOFF PASS frontend: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

====================  ==============================  ==============================
figure                run 12 (sign-off)               run 13 (sign-off)
====================  ==============================  ==============================
synthesized cells     26,475                          26,546
setup at SS           +18.2 ps                        +22.0 ps
hold at FF            +0.54 ps                        +0.73 ps
placed cells          28,305                          28,477
utilization           53.6%                           53.9%
detailed route        49 min on 4 threads             51.5 min on 4 threads, 0 violations
IR drop               0.21% VDD                       0.18%
power at TT           15.98 mW                        15.81 mW
mutants               27 of 30, 19 of 20              26 of 30, 19 of 20
coverage              97.9% lines, 97.1% branches     97.9% lines, 97.1% branches
====================  ==============================  ==============================

The project's target check and scan shift on the sign-off folder pass (``make check-targets-frontend
check-scan-shift-frontend FRONTEND_SIGNOFF=build/signoff/frontend-s13 CHECKS_DIR=build/checks-s13``):
the SRAM leads the registers' mean by 57.8 ps at SS (-5 to 91 allowed), 43.9 ps at TT and 36.5 ps
at FF, the SLVT share is 2.04% (581 of 28,477 cells), and both chains shift 131 bits with no error
(2,375 of 2,375 scan flops).

The survivors are 9, 23 and 28 of run 12's record, 102 (run 12's 101, the same mutant under a new
number), and 0, new in this draw: ``gap_reported`` never set in ``fe_framing``, so a gap between
two frames pulses ``evt_framing`` on every beat instead of once. A copy of that mutant made by hand
failed the bench of frontend-s13 by its total of framing errors (23 against 22), and why the
mutant check's run passed was not found. The bench now matches every ``evt_framing`` pulse to its
error (commit ``90c70f8``). The function checks on it (``signoff run signoff/frontend.toml -j 3
--only lock,design,bench,gatesim,mutants,coverage --out build/signoff/frontend-s13-function``) pass
every check and catch 27 of 30 and 19 of 20, with survivors 9, 23, 28 and 102.

Not checked
-----------

- Figures through the SRAM rest on its typical view.
- The SRAM clock lead is chosen at the slow corner only. The lead at the fast corner was
  read but not steered.
- Internal hold at the fast corner is +0.5 ps. The top reads hold 4 to 6 ps worse across a
  boundary, and the ports keep 11 ps (inputs) and 41 ps (outputs), but flat timing of the
  internal scan paths at the top was not run.
- Power and IR drop use the front-end bench's frontend_pixels run at the typical corner, with
  3 mW for the SRAM.
