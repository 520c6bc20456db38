Runs
====

Every flow run that decided something, at every level. Timing is at the slow corner (SS,
0.63 V, 100 C) with 5% derates (10% on the SRAMs), 28 ps setup uncertainty, scan flops and
clock gates in; hold is at the fast corner. Before the clock tree the clocks are ideal and the
parasitics are estimated from placement, and hold is not yet repaired. Area is the cell area
without taps and SRAMs. Overflow and DRC count are given once a run reaches global and
detailed routing. The record of each level (placement.rst, route.rst) has the diagnosis and
the fix of each run.

========================  ==================  =========  ==========  =========  ========  ======  =========  ======
run                       stage reached       WNS (ps)   TNS (ps)    hold (ps)  overflow  DRC     area um2   cells
========================  ==================  =========  ==========  =========  ========  ======  =========  ======
lane 1                    placement           -51.0      -508        -2.2       n/a       n/a     2,896      18,872
lane 2                    placement           -60.1      -1,145      -2.3       n/a       n/a     n/a        19,453
lane 3                    placement           -57.2      -1,278      -2.5       n/a       n/a     n/a        19,371
lane 4                    placement           +13.3      0           -2.6       n/a       n/a     n/a        19,418
lane 5                    placement           +16.1      0           -2.2       n/a       n/a     3,159      20,419
lane 6                    placement           +1.0       0           -1.9       n/a       n/a     3,159      20,413
lane 7, clock tree        clock tree          +7.1       0           +4.8       n/a       n/a     3,438      23,210
lane 7, global route      global route        -16.1      -16         +5.0       0         n/a     n/a        23,732
lane 7, final             detailed route      -0.87      -0.96       +0.28      0         0       n/a        23,732
lane 7, sign-off          extracted, GDS      -13.2      -212        +1.0       0         0       3,482      23,732
lane 8, clock tree        clock tree          +18.8      0           +5.0       n/a       n/a     3,420      23,127
lane 8, global route      global route        +13.9      0           +5.0       0         n/a     3,451      23,446
lane 8, sign-off timing   extracted           +12.1      0           +0.6       0         0       3,451      23,446
lane 9, sign-off          extracted, GDS      +36.4      0           +2.7       0         0       3,396      23,197
lane 10, global route     global route        +5.4       0           +4.7       0         n/a     n/a        n/a
lane 10, sign-off         extracted, GDS      +32.0      0           +1.05      0         0       3,385      22,998
lane 11, global route     global route        +5.5       0           +4.45      0         n/a     n/a        n/a
lane 11, sign-off         extracted, GDS      +22.2      0           +2.5       0         0       3,426      23,507
front end 1               placement           -95.7      -24,742     -13.9      n/a       n/a     n/a        24,032
front end 2               placement           -10.2      n/a         n/a        n/a       n/a     n/a        32,055
front end 3               placement           -16.7      -735        -7.4       n/a       n/a     n/a        31,547
front end 4               placement           -9.8       -126        -14.0      n/a       n/a     n/a        31,111
front end 5               floorplan repair    (-85.5)    n/a         n/a        n/a       n/a     n/a        n/a
front end 6               placement           -55.4      -1,626      -14.1      n/a       n/a     n/a        24,059
front end 7               placement           -84.9      -2,353      -14.0      n/a       n/a     n/a        24,388
front end 8               placement repair    (-89.0)    n/a         n/a        n/a       n/a     n/a        n/a
front end 9               placement           -6.5       -32.9       -14.4      n/a       n/a     3,317      27,108
front end 10              placement           -0.8       -1.6        -14.1      n/a       n/a     3,292      26,805
front end 11, clock tree  clock tree          +5.4       0           +5.0       n/a       n/a     3,433      28,111
front end 11, routing     global route        +5.0       0           +5.0       0         n/a     n/a        28,227
front end 11, final       detailed route      +15.8      0           +2.6       0         0       n/a        28,227
front end 11, sign-off    extracted, GDS      +16.9      0           +2.6       0         0       3,447      28,227
front end 12, clock tree  clock tree          +4.9       0           +4.6       n/a       n/a     3,439      28,198
front end 12, routing     global route        +4.9       0           +5.0       0         n/a     n/a        28,305
front end 12, final       detailed route      +18.2      0           +0.5       0         0       n/a        28,305
front end 12, sign-off    extracted, GDS      +18.2      0           +0.5       0         0       3,452      28,305
front end 13, routing     global route        +4.9       0           +5.0       0         n/a     n/a        28,478
front end 13, sign-off    extracted, GDS      +22.0      0           +0.7       0         0       3,472      28,477
top 1                     global placement    -929.9     -1,269,215  n/a        n/a       n/a     4,070      28,075
top 2                     placement           -288.4     -2,882.5    +0.7       n/a       n/a     4,494      21,819
top 3                     placement           -176.7     -5,867.4    +0.6       n/a       n/a     4,487      22,387
top 4                     placement           -1.5       -1.5        +0.4       n/a       n/a     4,694      23,236
top 5                     placement           +37.0      0           +1.0       n/a       n/a     4,667      23,138
top 6                     placement           +36.0      0           +0.6       n/a       n/a     4,680      23,229
top 7                     placement           +13.0      0           +0.6       n/a       n/a     4,781      25,957
top 7, clock tree         clock tree          n/a        n/a         +8.0       n/a       n/a     n/a        n/a
top 7, global route       global route        -159.8     -1,952      -1.5       0         n/a     5,933      38,509
top 8                     placement           +13.1      0           +0.6       n/a       n/a     4,794      26,106
top 8, clock tree         clock tree          n/a        n/a         +8.0       n/a       n/a     n/a        n/a
top 8, global route       global route        -22.8      -75.7       +8.1       0         n/a     5,360      30,699
top 9, placed             placement           n/a        n/a         n/a        n/a       n/a     4,695      23,217
top 9, clock tree         clock tree          -66.2      -1,112      -26.7      n/a       n/a     5,247      27,783
top 9, global route       global route        -156.3     -1,190      (-33.2)    0         n/a     n/a        n/a
top 10, clock tree        clock tree          -35.6      -55.3       +8.0       n/a       n/a     n/a        n/a
top 10, global route      global route        -198.1     -1,306      +8.0       0         n/a     n/a        n/a
top 12, clock tree        clock tree          +5.0       0           +8.0       n/a       n/a     n/a        n/a
top 12, global route      global route        -92.0      -931.7      +8.0       0         n/a     n/a        n/a
top 13, placed            placement           +5.7       0           +0.57      n/a       n/a     4,695      23,181
top 13, clock tree        clock tree          +5.6       0           +8.0       n/a       n/a     5,527      31,109
top 13, global route      global route        -7.9       -13.3       +8.0       0         n/a     5,589      31,806
top 13, detailed route    stopped             n/a        n/a         n/a        0         20,463  n/a        n/a
top 14, global route      global route        +5.2       0           +7.4       0         n/a     n/a        n/a
top 14, detailed route    detailed route      n/a        n/a         n/a        0         0       n/a        n/a
top 14, final (flow)      GDS                 -74.4      -900.8      -57.9      0         0       n/a        n/a
top 14, sign-off          GDS                 -42.0      -161.0      -13.3      n/a       1       n/a        n/a
top 15, clock tree         clock tree          -10.0      -10.0       +5.4       n/a      n/a     5,412      28,659
top 16, global route      global route        -49.3      -221.6      +2.9       0         n/a     n/a        28,844
top 20, placed            placement           -21.9      -44.7       +0.90      n/a       n/a     5,522      34,787
top 20, global route      stopped             n/a        n/a         n/a        over      n/a     n/a        n/a
top 20p, placed           placement           +20.9      0           +0.80      n/a       n/a     5,533      34,845
top 20p, clock tree       clock tree          -5.0       -5.0        +15.0      n/a       n/a     5,900      36,990
top 20p, global route     global route        -7.5       -7.5        +15.0      0         n/a     6,473      43,760
top 21, global route      global route        +5.4       0           +14.7      0         n/a     6,614      42,136
top 21, first pass        detailed route (1)  -33.6      -485.7      -15.0      0         14,032  6,614      42,136
top 21n, sign-off timing  extracted, 1 pass   +7.5       0           +7.5       0         14,032  6,614      42,136
top 22, placed            placement           -12.4      -17.1       +1.07      n/a       n/a     5,626      34,249
top 22, global route      stopped in repair   n/a        n/a         n/a        0         n/a     n/a        n/a
top 23, final             detailed route      +3.6       0           n/a        0         0       6,387      42,141
top 23, sign-off groups   extracted, GDS      +3.6       0           +4.0       0         0       6,387      42,141
top 23 ecoR1, sign-off    extracted, GDS      +2.5       0           +3.4       0         0       6,387      42,141
top 23 ecoA3, timing      extracted, GDS      +8.8       0           +3.48      0         0       6,387      42,141
top 23 ecoA4, sign-off    extracted, GDS      +8.85      0           +3.48      0         0       6,387      42,141
top 24, placed            placement           +7.15      0           +0.91      n/a       n/a     5,331      34,982
top 24, clock tree        clock tree          +5.2       n/a         +15.0      n/a       n/a     n/a        37,131
top 24, global route      global route        +5.21      0           +14.1      0         n/a     n/a        43,503
top 24, final             detailed route      -10.23     -87.4       +8.7       0         0       n/a        n/a
top 24, sign-off groups   extracted, GDS      -10.2      -87.4       +8.84      0         0       n/a        n/a
top 24 eco, swap round    extracted, GDS      +11.7      0           +8.84      0         0       6,504      n/a
revised 11, global route  global route        -16.7      n/a         +15.0      0         n/a     n/a        n/a
revised 11, timing group  extracted, GDS      -21.7      -86.0       +7.2       0         0       n/a        44,504
revised 11 eco, sign-off  extracted, GDS      +1.1       0           +8.16      0         6       6,697      44,504
revised 11 eco4 sign-off  extracted, GDS      +0.7       0           +8.38      0         0       6,697      44,504
revised 11 eco5 sign-off  extracted, GDS      +1.85      0           +7.15      0         0       6,697      44,504
revised 12, placed        placement           -26.7      -26.7       n/a        n/a       n/a     n/a        n/a
revised 12, global route  global route        -11.37     -51.0       +13.8      0         n/a     n/a        n/a
revised 12, routed        detailed route      n/a        n/a         n/a        0         0       n/a        n/a
revised 12, final         detailed route      -34.67     -314.3      n/a        0         0       n/a        n/a
revised 12, swap round    detailed route      -28.3      -314.9      +6.6       0         0       n/a        n/a
revised 13, clock tree    clock tree          n/a        n/a         n/a        n/a       n/a     n/a        n/a
========================  ==================  =========  ==========  =========  ========  ======  =========  ======

Cells are placed cells without taps (top 1: synthesized). Revised 13's tree was read on its AXI inputs alone (+103.3 ps setup, +12.5 ps hold,
runs/integrator/revised.rst, Revised run 13). Lane 7 is the routed lane of
runs/lane/route.rst: the final row is the flow's own report with one SPEF for both corners,
the sign-off row the whole sign-off run on the extracted layout and its GDS. Lane 8 is the
second routing of runs/lane/route.rst, with drain_ready registered in the RTL; its last row
comes from the sign-off command's layout and timing groups alone, without GDS. Lane 9 is
the lane of the frozen RTL, signed off whole (SIGNOFF PASS). Lanes 10 and 11 are the lane of
the mended RTL (runs/lane/route.rst): run 10 with the SRAM grid's 1 um halo (SIGNOFF FAIL on IR
drop alone), run 11 with 0.4 um (SIGNOFF PASS); their global-route rows are the flow's report. Front end 11 and 12
are the routed front end of runs/frontend/route.rst (run 12 with the SRAM grid's smaller
halo): their final rows are read in one session for each corner from the SPEF, and their
sign-off rows come from the whole sign-off run. Figures in
parentheses are the last that repair printed before the run was stopped. The top's runs use estimated
partition views (runs 1 and 2), the partitions' placed views (runs 3 to 6) or the
stand-ins of runs/integrator/route.rst (runs 7 and 8), and run 9 the signed-off partitions'
views; its cells are
its own, the partitions aside. Runs 10 and 12 start from run 9's placement with the new clock
scripts, and run 13 places again with the port column (runs/integrator/route.rst). From top
run 10 on, TNS is the endpoint TNS of the flow's repair report (earlier top rows give its
start-point figure). The DRC count of top 13 is the detailed router's count after its first pass, and that of top 14 its count at the end of detailed routing (runs/integrator/route.rst). The sign-off row of top 14 is the whole sign-off run on its GDS after its nets were renamed: setup at SS, hold at FF, and in the DRC column the routing check's one M4 corner spacing (the deck's DRC passes). Top 15 is run 14's placement with the delay cells HB1xp67 to HB4xp67 free for repair, taken to the clock tree only, and top 16 the same setting taken through global routing with the renamed clock nets (runs/integrator/route.rst); the area and cells of top 14's clock tree are those of top 13. Top 20 and 20p are the first tops on the changed read path (runs/integrator/closure.rst), with
the south band closed to logic and the new grid; 20p pads every cell by one site. Their clock
tree and global route rows are the repair reports' last lines (endpoint TNS), and run 20 was
stopped in its 23rd extra global-routing iteration with overflow left. Top 21 is run 20p's
placement with the scan chains stitched again by clock leaf, the clock slew step's final version
and the 150 um wire limit; it was routed for one detailed pass only (runs/integrator/closure.rst,
Sign-off timing on run 21's first pass). Its first-pass row is the flow's final report, and the
21n row the sign-off command's timing group on the same database after 136 clock slew nets that
shared their buffers' names were renamed; without the rename 135 of them had no parasitics, and
both readings missed. Top 22 is run 21 with the channel between the lane columns narrowed to
2.016 um; it was stopped in global-route repair after 20 extra iterations ended with no overflow
at 843,974 um (run 21: 677,669 um), and the change was taken back. Top 23 is the committed flow
of commit 0ce60f0 on run 20p's placement (the stages up to placement have not changed since
commit d677dd8), with the clock tree and global route of run 21 and the clock slew nets named
apart, routed to the end in 4 h 16 min on 13 threads (runs/integrator/closure.rst, Top run 23).
Its final row is the flow's final report, and its sign-off row the sign-off command's timing,
layout and deck groups on its GDS (setup at SS, hold at FF, the routing check's count), and the
ecoR1 row the whole sign-off run after the ECO round that resized one inverter and rerouted its
two nets (SIGNOFF OPEN on the IR tool row alone). The ecoA3 row is sign-off's timing group after
the round of make integrator-eco with its setup step, which resized two inverters
(runs/integrator/eco.rst, The round in make); make's base round at the current commit (ecoA4)
gives ecoA3's DEF, netlist and SPEF line for line (runs/integrator/eco.rst, Near nets and the
router's check), and the ecoA4 row is the whole sign-off run on it (SIGNOFF OPEN on the IR tool
row alone; runs/integrator/eco.rst, Whole sign-off on make's base round). Revised 11 is the revised outline on run 23's
netlist and scan order (runs/integrator/revised.rst): its global-route row is the flow's repair
report, its timing-group row sign-off's timing group on its GDS, and the eco row the whole
sign-off run after its ECO round (SIGNOFF FAIL; the DRC column gives the routing check's six
corner spacings), and the eco4 row the whole sign-off run on the same round routed again with
the near-net step (SIGNOFF OPEN on the IR tool row alone; runs/integrator/revised.rst), and the
eco5 row the whole sign-off run on make's revised round at commit 495adab (thirteen cells,
eighteen nets, two router passes with near nets; SIGNOFF OPEN on the IR tool row alone). Top 24
is the top on the mended RTL against the views of lane run 10 and front-end run 13
(runs/integrator/closure.rst, Top run 24): its final row is the flow's final report, and its
sign-off row sign-off's timing and routing groups on its GDS with lane run 11's views (setup at
SS, hold at FF, the routing check's count), and its eco row the whole sign-off run after the
base's footprint-keeping round, 46 cells swapped to SLVT and no wire changed
(build/signoff/int-r24-eco2-whole, SIGNOFF OPEN on the IR tool row alone). Revised 12 is the revised outline on run 24's
netlist and scan order: the flow's incremental route after the repair did not end, and its
global-route row is the second half of the revised stage's route, every net routed again after
the repair with more of M4 and M6 (hold is the report's worst hold path); its routed row is
detailed routing's count, its final row the flow's final report, and its swap-round row make's
footprint-keeping revised round in the round's own view (runs/integrator/revised.rst, Revised
run 12). n/a
marks a figure that the run's report did not give.
