# Layer integrator

The layer integrator is the part of an optical tomography processor for metal powder-bed fusion
printers that turns the camera's view of the build plate into two build-plane images for every
layer: the maximum and the integral of each build pixel over the layer's frames. Frames of
1024 x 1024 twelve-bit pixels arrive from the sensor-link receiver on the west edge. A front-end
partition subtracts each frame's black level and a column offset and evaluates the layer's
homography at anchors every 16 build columns. Four lane partitions interpolate between the
anchors, resample the corrected frame bilinearly from an eight-row line buffer and accumulate
into ping-pong tiles. The top moves the tiles to and from frame memory over 256-bit AXI4 on the
east edge and holds the APB register file, layer control and the interrupt. The block is built
in ASAP7 at 1.06 GHz (943 ps) and makes four build pixels per cycle, one in each lane.

![Top run 24, routed](runs/integrator/r24_final.png)

The picture is top run 24, the mended RTL below, after detailed routing and fill
(runs/integrator/closure.rst, Top run 24): the front end at the west edge, the four lanes with the
southern two mirrored and their pins on the spine between them, and the top's own logic in the
east column. The base's ECO round after it changed threshold variants only, so the picture is
also that of the database that sign-off read; its whole sign-off run ends in `SIGNOFF OPEN` on
the IR tool row alone.

## Targets and results

The figures in this section are of commit `ace31d7`'s RTL where they say so, and otherwise of the
layouts of the earlier RTL. The RTL was mended after those layouts:

- The front end and the lanes drop every pixel-bus beat in flight in the cycle in which a layer
  starts, so a layer started after an early DONE no longer accumulates rows of the abandoned frame
  (commit `adc960a`).
- The top's APB crossing is cleared by `apb_rst_n` alone. A core access that races `rst_n` reports
  what the core did, STATUS and the enables cross as one sample taken in one `clk` cycle, and
  accesses after `apb_rst_n` wait for the first sample, so reads return the kept values (commits
  `afaed66` and `ace31d7`; specification, Resets, and Ports and registers, Access timing and
  errors).

On that RTL the partitions were built again with the flow of commit `7586def` (the lane with the
grid of commit `db0d077`), the top was routed to GDS (run 24), and make's base ECO round of
commit `8b0dfc6` swapped 46 cells to their SLVT variants with no wire changed (the lanes' clock
delay buffers, the input and hold buffers on 20 ingress ports, three gates on the worst path).
The whole sign-off run on that database (build/signoff/int-r24-eco2-whole) ends in `SIGNOFF OPEN`
with every check passing but the IR tool row. The revised outline is routed on this RTL
(revised run 12, no router violation); make's footprint-keeping round left setup at -28.3 ps at
SS, and it has not been signed off. Revised run 13, whose tree step trims the AXI inputs' hold
chains, has reached its clock tree alone. The last finished revised layout is revised run 11,
on the RTL before the mends (release 1.0).
The top's figures below are of that run, at commit `8b0dfc6`:

| target | specification | measured on the mended RTL | run |
|---|---|---|---|
| function | benches pass | top 16 of 16 runs, front end 4 of 4, lane 6 of 6, on RTL and both netlists of each partition | top function checks (build/s13/int-function2), whole sign-off runs lane-s14 and frontend-s13 |
| mutants | 26 of 30, 14 of 20 in control | top 27 and 19, front end 27 and 19 (26 and 19 in frontend-s13, before the framing check of `90c70f8`), lane 28 and 15 | as above, front end's function checks on `90c70f8` (build/signoff/frontend-s13-function) |
| coverage | 90% of lines and branches | top 99.87 / 99.85%, front end 97.9 / 97.1%, lane 99.7 / 99.6% | as above |
| core clock, setup at SS | slack at least 0 | lane +22.2 ps, front end +22.0 ps; top +11.7 ps at SS, +114.6 ps at TT, +159.9 ps at FF (before the ECO round -10.2 ps) | lane run 11, front-end run 13, top run 24 after its ECO round (whole sign-off runs lane-s14, frontend-s13, int-r24-eco2-whole) |
| hold at FF | slack at least 0 | lane +2.5 ps, front end +0.73 ps; top +8.84 ps at FF, +20.2 ps at TT, +34.5 ps at SS | as above |
| static IR drop | at most 1% in a partition, 2% at the top | front end 0.18%; lane VDD 0.19%, VSS 0.17%; top 2.1471% VDD and 2.027% VSS at the lanes' supply nodes (tool row: the check draws a partition's current at its pins' midpoints); own estimate 1.70% top share, 1.89% with a partition's own drop | as above, and `make check-ir` on int-r24-eco2-whole |
| DRC, LVS, routing | clean | lane, front end and top: 0 router violations, routing check, DRC (top: 240 of 1,200 windows, as the command samples them) and LVS pass | as above |
| flat timing of the top | slack at least 0 | setup +6.70 ps at SS, hold +0.85 ps at FF (inside the front end) and +2.50 ps inside the lanes, every corner and mode | `make check-flat-timing` on int-r24-eco2-whole (build/checks-s15) |
| SRAM lead, SLVT share, scan | as the plan | lane 46.4 to 93.5 ps at SS, 1.02% SLVT; front end 57.8 ps, 2.04%; top 1.34% SLVT of 158,235 cells, every SRAM's lead in range at SS, TT and FF, 9,536 of 9,536 scan flops on 12 chains, shift 79,781 bits with 0 errors | `make check-targets-*`, `make check-scan-shift-*` on lane-s14, frontend-s13 and int-r24-eco2-whole |
| top, clocks and slews | port skew at most 47.15 ps, clock slew at most 60 ps, data slew at most 320 ps | port skew 46.2 / 35.7 / 29.4 ps at SS / TT / FF (0 of 848 port registers over), clock slew 36.4 ps at TT, data slew 315.7 ps at SS | int-r24-eco2-whole |
| power at TT | reported | top 250.36 mW | int-r24-eco2-whole |
| verdict | `SIGNOFF PASS` | front end and lane `SIGNOFF PASS`; base top `SIGNOFF OPEN`, 28 checks passing, IR the one open check (tool row); revised top routed (revised run 12), not signed off | frontend-s13, lane-s14, int-r24-eco2-whole |

The front-end bench gained a check of every framing error's pulse after frontend-s13 (commit
`90c70f8`). The front end's function checks on it (lock, design, bench, gatesim, mutants and
coverage) pass and catch the new draw's survivor 0 (runs/frontend/route.rst, Run 13).

### Layouts of the RTL before the mends

The RTL was frozen at commit `3ec4d32`, and the read path of the top changed under the freeze at
`5d53ee6` (an R input FIFO at the pins, every read on AXI ID 0, and the fill buffers' ready from
their own flops), each change with its reason in the plan's RTL freeze section and its review in
`doc/design_review.rst`. The partitions are unchanged. The figures come from the runs named
beside them; the records are in `runs/`, the table of runs in `runs/runs.rst` and the recorded
sign-off figures in `runs/signoff.csv`. Timing is at the slow corner (setup) and the fast corner
(hold) with the specification's derates and uncertainty, scan flops and clock gates in, on
extracted parasitics. Every path through an SRAM rests on its typical-only view. The top's
figures on the current RTL come from top run 23, the flow of commit `0ce60f0` (the flow's stages
are the same at this commit) routed to the end, and from the whole sign-off run on it after
make's ECO round (ecoA4, made with the ECO scripts of commit `dfcd7e4`, which make runs
unchanged for the base at this commit; sign-off on the tree of commit `495adab`), which resized
two inverters and rerouted four nets:
`SIGNOFF OPEN`, every check passing but the IR tool row. The same run on the benches of commit
`42c4b5a` (build/signoff/ecoA4-s10) gave the same verdict and figures, and the partitions' whole
runs on them (lane-s10, frontend-s10) `SIGNOFF PASS` with their recorded figures unchanged;
the revised outline's whole run on them (revised11-eco5-s10) likewise repeats its verdict and figures. With every reset of the lane and
front-end benches held for the specification's 100 ns (commit `d81ef5d`; they had held the
power-up reset for 8 cycles and the lane's later resets for 4), the partitions' whole runs
(lane-s12, frontend-s12) end in `SIGNOFF PASS` again, with the same mutant counts and survivors
and the same timing figures; only the bench cycles (lane 43,438, front end 20,383) and the
power (lane 55.456 mW, front end 15.977 mW) in `runs/signoff.csv` moved.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 943 ps, slack at least 0 | lane +36.4 ps, front end +18.2 ps; top +8.85 ps at SS, +117.4 ps at TT, +160.3 ps at FF (run 23 before the ECO round: +3.6 ps; run 14: -42.0 ps) | lane run 9, front-end run 12, top run 23 with ECO round ecoA4 (whole sign-off runs) |
| hold at FF | slack at least 0 | lane +2.7 ps, front end +0.54 ps (+0.68 ps in flat timing); top +3.48 ps at FF, +18.4 ps at TT, +30.5 ps at SS (run 14: -13.3 ps) | as above |
| port-register clock arrival | within 47.15 ps of the mean | lane and front end pass; top 35.0 / 25.2 / 19.1 ps at SS / TT / FF, 0 of 848 port registers over (run 14: 84.8 ps) | as above |
| clock slew at TT | at most 60 ps | top 33.3 ps, 0 of 9,531 clock pins over (run 14: 165.4 ps) | top run 23 with ECO round ecoA4 |
| data slew | at most 320 ps | top run 23: one pin at SS (_31278_/Y, 372.5 ps), none at TT and FF (run 14: 110, 29 and 45 pins); after make's ECO round ecoA4 (two inverters resized, four nets rerouted) none, worst 314.6 ps at SS (wire12367/A), the electrical check passing 13 of 13 | top run 23 (timing group), ECO round ecoA4 (whole sign-off run) |
| sustained rate | second frame at most 264,765 cycles | 262,226 cycles at memory latency 400, in order on one read ID; 269,923 with write responses returned out of order across lanes (listed) | bench runs workload and reorder on the current RTL |
| ingress to line-buffer write | at most 10 cycles | 5 edges | front-end bench, lane RTL |
| lane cells | about 20,000 placed | 19,558 synthesized, 23,197 routed with 2,630 hold buffers | lane run 9 |
| front-end cells | about 22,000 | 26,475 synthesized, 28,305 routed with 956 hold buffers | front-end run 12 |
| top's own cells | about 10,000 | 25,878 synthesized by unit (24,270 in Yosys), 42,141 routed with taps, 2,299 hold buffers from the tree step | top run 23 |
| SRAMs | 33 | 33 (eight a lane, one in the front end) | synthesis |
| SRAM clock lead | within the range each partition's paths allow | lane 52.7 to 91.9 ps at SS (-44 to 148 allowed), front end 52.3 ps (-5 to 91); pass at SS, TT and FF | target check on lane run 9 and front-end run 12 |
| SLVT share | at most 32% | lane 0.96%, front end 1.6% | lane run 9 (target check), front-end run 12 |
| utilization | lanes 53%, front end 52% | lane 54.4%, front end 53.6% after routing | floorplan check on lane run 9, front-end run 12 |
| channels between partitions | at most 12 um | 7.920 um (front end to lanes) and 11.988 um (between the lanes) | top floorplan (FLW-0010) |
| layers | partitions M1 to M5, top M1 to M7, M8 and M9 power | partitions route M2 to M5 (sign-off routing check); top M2 to M7 with straps on M8 and M9 | lane run 9, front-end run 12; top flow |
| outline | base fixed at RTL freeze, revised cedes the southern tenth | base 491.616 x 230.04 um, revised 491.616 x 207.036 um; every west and east pin at its base position in the chip's frame and the south pins in order (pin comparison PASS, 865 pins) | revised run 11 routed, against top run 23 |
| static IR drop | at most 3% per rail (2% top, 1% in a partition) | lane 0.19% VDD, 0.99% VSS; front end 0.21%, 0.34%; top 2.14% VDD and 2.02% VSS at the lanes' supply nodes (tool row: the check draws a partition's current at its pins' midpoints); own estimate 1.69% top share, 2.68% with a partition's own drop (run 14, old grid: 4.51% and 4.89%) | partition runs 9 and 12, top run 23 with ECO round ecoA4 (whole sign-off run and `make check-ir`) |
| routing time | the top from placement to GDS in about 2.5 hours on 8 threads | clock tree to GDS 5 h 40 min: tree 17 min and global routing 58 min on 12 threads, detailed routing 4 h 16 min on 13 (39 h 36 min of CPU), final stage 9 min (run 14: 7 h 7 min of detailed routing on 14 threads) | top run 23 |
| mutants | 26 of 30, 14 of 20 in control | lane 28 and 15, front end 27 and 19, top 27 and 19; of the 15 survivors, 8 proved equal and 5 caught by directed module tests (own checks), 2 open with their reasons in the level's `runs/*/mutants.rst` | sign-off function checks (`--only lock,design,bench,mutants,coverage`) on the benches of `da0b588`; partitions again in lane-s12 and frontend-s12; `make test-mutant-proofs`, `make test-mutant-units-kill` |
| coverage | 90% of lines and branches | lane 99.7 / 99.6%, front end 97.9 / 97.1%, top 99.87 / 99.84% | as above |
| DRC, LVS, antennas, power | clean | lane and front end: DRC, LVS, grid, IR drop pass (the kit has no antenna rules); top: DRC (240 of 1,200 windows, as the command samples them), LVS, routing (run 14's M4 corner spacing is gone), placement, grid, macros and power pass, 249.7 mW | lane run 9, front-end run 12, top run 23 with ECO round ecoA4 |

### Revised outline

The revised top (491.616 x 207.036 um, the southern tenth ceded) is revised run 11: the base's
netlist and scan order from top run 23, the flow variant of commit `08dfcae`'s patches, routed to
the end, then make's revised ECO round at commit `495adab` (thirteen cells sized, eighteen nets
rerouted with the near-net route step, revised11-eco5). Its figures come from the whole sign-off
run on revised11-eco5 (`signoff/integrator_revised.toml`, at commit `495adab`) and the
project's checks on revised run 11 and its ECO databases, which have the same cells and
placement (`runs/integrator/revised.rst`, Revised run 11 and Make's revised round; both outlines
side by side in `runs/integrator/outlines.txt`).

| target | specification | revised outline | run |
|---|---|---|---|
| setup | slack at least 0 | +1.85 ps at SS, +93.7 ps at TT, +139.7 ps at FF (before the ECO round: -21.7 ps at SS on 8 AXI read-data paths) | revised11-eco5, whole sign-off run |
| hold | slack at least 0 | +7.15 ps at FF, +19.1 ps at TT, +25.2 ps at SS | as above |
| port-register clock arrival | within 47.15 ps of the mean | 23.1 / 17.1 / 13.4 ps at SS / TT / FF | as above |
| clock slew at TT | at most 60 ps | 29.2 ps, clocks check 16 of 16 | as above |
| data slew | at most 320 ps | worst 308.2 ps at SS, electrical check 13 of 13 | as above |
| pins | north, west, east in place in the chip's frame, south in order | PINS PASS, 865 pins (682 east and 68 west at their base chip positions, 115 south in order, moved north by 23.004 um) | `make check-pins-revised` on revised run 11 against top run 23 |
| floorplan, scan chains, layers, SLVT share, SRAM lead | as the base | floorplan check PASS (channels at most 12 um, every west and east pin in the base's northern nine tenths); target check PASS: SLVT 1.25%, SRAM lead at SS, TT and FF, 12 chains, 9,501 of 9,501 scan flops | revised run 11 (before its ECO round; the round changes cell sizes only) |
| routing, DRC, LVS | clean | detailed routing 0 violations (3 h 30 min on 13 threads, 603,648 um); after make's ECO round routed with the near-net step: routing check 0 violations (603,645 um), DRC deck passes (210 of 1,050 windows, as the command samples them), LVS passes. The first ECO database (revised11-eco, held-net route) failed both on six corner spacings | revised run 11, revised11-eco5 |
| static IR drop | 2% top | VDD 1.94% (passes); VSS 2.016% at u_lane_3's supply node, the tool row's model point (pending row `integrator_revised:ir`); own estimate 1.69% top share, 2.68% in all | revised11-eco5 (whole run and `make check-ir-revised`) |
| frozen logic, ports, pin order | as the base's start | frozen check 3 of 3 | revised11-eco5 |
| power at TT | reported | 250.4 mW | revised11-eco5 |
| verdict | `SIGNOFF PASS` | `SIGNOFF OPEN`: 29 checks pass; the one open check is IR drop, a tool row | revised11-eco5, whole sign-off run |

## Status

The block is not signed off. On the current RTL (commit `ace31d7`, mended as above) the front end
and the lanes are signed off: the whole `signoff run` of the front end (front-end run 13,
build/signoff/frontend-s13) and of the lane (lane run 11, build/signoff/lane-s14, with the SRAM
grid's halo of commit `db0d077`) end in `SIGNOFF PASS`, recorded in `runs/signoff.csv`. The base
top on the current RTL (run 24) was placed, its clock tree built and globally routed against the
views of front-end run 13 and lane run 10 (whose abstract is lane run 11's byte for byte; the
timing views differ) and routed to GDS with no router violation (3 h 50 min on 12 threads). With
lane run 11's views it missed setup at SS by 10.2 ps on 13 drain registers behind the lanes'
`band_drain_pair` outputs, about the 10 ps by which lane run 11's clock-to-output there is later
than run 10's. Make's base ECO round (commit `8b0dfc6`) now keeps every footprint: it swaps the
lanes' three clock delay buffers and the top's input and hold buffers on 20 ingress ports to
SLVT, cells that two flat probes chose, then three gates on the worst path, with no wire changed.
The whole sign-off run on that database (build/signoff/int-r24-eco2-whole, recorded in
`runs/signoff.csv`) ends in `SIGNOFF OPEN`: every check passes (setup +11.7 ps at SS, hold
+8.84 ps at FF, DRC, LVS, routing, function, mutants) but the IR tool row, and the project's
checks on it pass (`runs/integrator/closure.rst`, ECO round by swaps). The revised outline on the
mended RTL (revised run 12) is routed with no router violation (602,368 um, 3 h 48 min of
detailed routing on 14 threads) after a global route in two halves (below); it misses setup at
SS by 28.3 ps after make's swap round, and has not been signed off. The base top of run 23 with make's ECO round
(ecoA4), the revised top of revised run 11 with its round (revised11-eco5) and release 1.0 are
layouts of the RTL before the mends. Their whole sign-off runs ended in `SIGNOFF OPEN` on the IR
tool row, and they no longer match the RTL; the figures of the earlier layouts in this README are
theirs. No single `make signoff` on a clean checkout has run, since the top's routing does not
fit in its 6 hours (open items).

Closed on the current RTL:

- Beats of an abandoned frame never reach a lane after a layer start, core accesses that race
  `rst_n` report what the core did, every STATUS read returns a value that the registers held
  together, and reads after `apb_rst_n` return the kept STATUS and IRQ_ENABLE. Each has a test
  that fails on the RTL before the mend: the front end's restart run, the lane's layer-start
  beat, the top's restart, access_race and status_kept tests, and `make
  test-status-coherence`, which builds the top's bench with a synchronizer model that takes each
  change zero or one edge late at random (its bad input, the per-bit crossing, fails on every
  seed).
- The documents state what the RTL does for unaligned APB addresses, the writes that need the
  core, fill reads against AWs in the output slice, early DONE, addresses modulo 2^32, accesses
  cut off by either reset, the `ing_sof` that begins a layer and how soon each STATUS bit sets.
- The front end from synthesis to GDS (run 13), with its target check, scan shift and whole
  sign-off.
- The base top to GDS (run 24) and make's footprint-keeping ECO round on it, with every check of
  its whole sign-off run passing but the IR tool row, and its flat timing, scan shift, target,
  floorplan and IR estimate checks passing (build/signoff/int-r24-eco2-whole, build/checks-s15).

Closed on the layouts of the earlier RTL:

- The partitions from synthesis to GDS, their views, and their own target check (SRAM lead,
  floorplan, SLVT share) at SS, TT and FF.
- A clean route of the top on the current RTL (run 23), and after make's ECO round (ecoA4) a
  whole sign-off run in which every check passes but the IR tool row: function, coverage,
  mutants, gate-level simulation, equivalence, RTL match, structure, crossings, setup, hold,
  port-register skew, clock and data slew, placement, grid, macros, routing, power, DRC and LVS.
- The read path at its cause (an R input FIFO, one read ID, beat_space from flops), the port
  budgets read on each stage's parasitics, the clock slew step, slew margins and a 150 um wire
  limit, one site of placement padding, the redesigned grid, and the scan chains stitched again
  by clock leaf after the tree, which took the hold buffers on scan inputs from 2,425 to 228.
- The ECO stage writes a routed database in footprint-keeping rounds (`ECO_MODE=swap`: faster
  threshold variants with the same LEF on the routing and cut layers, no reroute), and resizes
  cells with a reroute of their nets alone (`ECO_RESIZE`, with `ECO_ROUTE=held`). `make signoff`
  runs it on each outline's routed top. Before commit `9d1ab16` the base's round was the sizing
  round below; since then it keeps footprints (`ECO_MODE=swap` with the cells named in
  `flow/integrator/eco_swap_cells.txt`, then faster variants on the worst path while setup in
  the flow's view is under 8 ps). The revised outline's round (`make integrator-revised-eco`)
  keeps footprints as well since commit `cf3e9dd` (`ECO_MODE=swap` without named
  cells, up to 40 setup swaps); on revised run 12 it made three swaps and stopped at -28.3 ps at SS. On the earlier layouts the
  sizing round (`ECO_RESIZE=auto`: each driver over the slew limit gets the smallest larger
  drive strength that brings it under, and cells on the worst path, clock cells left alone, are
  sized while setup in the flow's view is under 8 ps) took setup at SS on run 23 from +3.6 ps to
  +8.85 ps (ecoA4, `runs/integrator/eco.rst`, The round in make) and on revised run 11 from
  -21.7 ps to +1.85 ps (revised11-eco5); the top's sign-off and hand-off read the round's
  database.
- The ECO route keeps corner spacing: the held-net route did not check it against held wiring,
  so nets within 1 um of the changed nets' guides stay ordinary wiring in the revised round (the
  base's sizing rounds held them, see the open items), and the splice stops on any marker of the
  router's own check around the changed nets that was not there before routing (seen to fail on
  revised11-eco2's seven corner spacings). With near nets the router runs two passes, since each
  near-net route that stopped on a pin without an access point (DRT-1231) stopped in the third.
  revised11-eco5, make's revised round routed that way, passes sign-off's routing check and DRC
  deck, where revised11-eco failed on six corner spacings (`runs/integrator/eco.rst`, Near nets
  and the router's check, Two router passes with near nets).
- The revised top routed to the end with no router violation (3 h 30 min of detailed routing on
  13 threads) and, after make's ECO round, every check of its whole sign-off run passing but the
  IR tool row (revised11-eco5); its pin comparison, floorplan check, target check, scan shift and
  IR estimate pass, and both outlines' hand-off views are built from make's rounds
  (`build/handoff/`, not committed; their SHA-256 in `runs/release/1.0.txt`).
  `runs/integrator/outlines.txt` compares the two outlines (timing by corner and mode, each
  interface's worst port, port-register skew, IR by rail, routing use of the channels and the
  east column).
- The base top's flat timing (`make check-flat-timing` on ecoA4's whole sign-off folder, both
  netlists and all three SPEFs in one session a corner and mode): setup +5.69 ps at SS, hold
  +0.68 ps at FF inside the front end and +2.72 ps inside the lanes, every corner and mode
  passing, with the budgets counted from the top's own registers.
- Both outlines' scripts: the revised flow variant (`make integrator-revised-*`, patches in
  `eco/`), its [frozen] check and pin comparison, the own checks on the revised sign-off folder,
  `make signoff` over both outlines, and the hand-off targets of both outlines.
- The lane and front-end benches hold every reset for the specification's 100 ns, and both
  partitions pass whole sign-off with them (lane-s12, frontend-s12).
- Hand-off views that rebuild byte for byte from the same database: the Liberty's timing groups
  in a fixed order and the SPEF dated by the hand-off scripts' last commit (two clean builds at
  commit `a08b636`, build/handoff-s12a and -s12b, all 32 views equal).
- Thirteen of the fifteen mutant survivors proved equal or caught by directed module tests in
  the project's own checks (`make test`, CI).

Open, each with its figure in `signoff/pending` or the run records:

- The revised outline on the current RTL. Revised run 12 (run 24's netlist and scan order) is
  routed at commit `fb4fc62`: the flow's incremental global route after the repair did not end,
  and a full route after it stalled with about 100 horizontal gcell edges over capacity in the
  east column's south-east corner, so the revised
  stage now routes every net again after the repair with more of M4 and M6 given to global
  routing (`flow/integrator/revised_grt_repair.tcl` and `revised_grt_route.tcl`; 0 overflow
  after 7 extra iterations, 688,554 um, setup -11.4 ps at SS in the flow's view on AXI
  read-data paths), and detailed routing ended with 0 violations (602,368 um). The flow's final
  report reads setup -34.67 ps at SS on the same AXI read-data inputs through their hold
  buffers; make's footprint-keeping revised round made three swaps and stopped at -28.3 ps (no
  further swap gains 0.1 ps within its hold rule). The revised top is not closed: its whole
  sign-off run, pin comparison and own checks have not been run (`runs/integrator/revised.rst`,
  Revised run 12; picture `runs/integrator/revised12_final.png`). The hand-off on the current
  RTL has been built for the base alone (`make integrator-handoff` on the round's database,
  SHA-256 in `runs/integrator/r24_handoff.sha256`). The sizing ECO scripts (`ECO_RESIZE`, `ECO_ROUTE=held`) stay in the
  tree, run by no make target; on the earlier layouts they ran at commit `dfcd7e4` (base)
  and `495adab` (revised).
- Revised run 13. On revised run 12's tree the failing AXI read-data inputs held 88 to 110 ps
  more hold slack at FF than they needed, through hold buffers that legalization had scattered
  across the south-east corner (`flow/integrator/probe_r_input.tcl`). The revised tree step now
  ends with `hold_trim.tcl` (`eco/revised/hold_trim.tcl.patch`), which took 317 of those buffers
  off and left the worst read-data input at +103.3 ps of setup at SS and the AXI inputs' hold at
  +12.5 ps at FF in the flow's view of the tree (run 12's tree: -24.3 ps). Its global route,
  detailed routing, ECO round and sign-off have not run (`runs/integrator/revised.rst`, Revised
  run 13).
- Rebuilding the base. Top run 24 was placed against lane run 10's views (the SRAM grid before
  commit `db0d077`), so the base rebuilds exactly only with those views, made at commit
  `d08f446` and passed as `LANE_VIEWS`; `make` alone places it against lane run 11's. Rebuilt so,
  run 24 matched its record through global route.
- The base's swap list names cells of run 24: a top placed again needs the list drawn again with
  `flow/integrator/probe_lane_clock.tcl` and `flow/integrator/probe_ingress_swap.tcl`.
- Routing time. Run 23's detailed routing took 4 h 16 min on 13 threads (revised run 11: 3 h 30
  min; run 24: 3 h 50 min on 12 threads), and the top went from the clock tree to GDS in 5 h 40 min, against the 2.5 hours on 8
  threads from placement that `make signoff` needs in order to fit in 6 hours. About two thirds
  of the first pass goes to the east column, which holds 58% of the global-route guides; a wider
  east column (run 22) only spread the same wire, and derating its low layers did not route.
  So `make signoff` has not been run on a clean checkout, and neither was it at the release.
- The IR row stays a tool row: the ir check, tried again on run 24 after its ECO round
  (int-r24-eco2-whole: 2.1471% VDD at u_lane_1's node, 2.027% VSS at u_lane_2's; own estimate
  1.70% top share, 1.89% in all), on run 23, ecoR1, ecoA4 and revised11-eco5, and once more on ecoA4 and revised11-eco5 in runs of the ir check alone
  (`build/signoff/ecoA4-ir`, `build/signoff/revised11-eco5-ir`, and again `ecoA4-ir11` and `revised11-eco5-ir11`, same figures), still draws each partition's current at the midpoints of its supply pins
  (base: 2.14% VDD and 2.02% VSS at the lanes' nodes; revised: VSS 2.016%); the project's
  estimate passes (`make check-ir`: top share 1.69%, 2.68% in all, on ecoA4; revised 1.69% and
  2.68% on revised11-eco5).
- Flat timing now counts the port budgets from the mean clock arrival over the top's own
  registers, as the integration notes and sign-off do; it had averaged the partitions' registers
  too, 33 ps later at SS (`runs/integrator/closure.rst`, Flat timing's budget reference). The
  base passes (ecoA4: setup +5.69 ps at SS, hold +0.68 ps at FF; against the old mean -20.01 ps
  on 19 paths). The revised top still misses setup at SS in the function mode on two paths into
  the front end's ingress, -11.76 ps from `ing_data[52]` and -4.17 ps from `ing_valid` (revised11-eco5; -26.89 ps on
  114 paths against the old mean), where sign-off passes (pending row
  `check-flat-timing-revised`). Hold passes at every corner, inside each partition too. On
  the worst path the top holds only the port wire and one hold buffer (17.5 ps at SS); the rest
  is the front end's own input buffers and clock tree. Hold on both ports' paths reads +26.35 and
  +18.59 ps at FF in the same session (`flow/integrator/probe_ingress.tcl`). A round that took
  both buffers out (revised11-eco6) left `ing_data[52]` at -2.12 ps and `ing_valid` at
  +7.77 ps, and failed sign-off's rule that a buffer stands between every port and the logic, so
  it was taken back; the top cannot close that path alone (`runs/integrator/revised.rst`, Ports
  into the front end). A flat what-if that swaps three of the front end's clock-branch delay
  buffers to RVT (same LEF, no reroute) reads +8.83 ps of setup at SS and +8.84 ps of hold into
  the front end at FF; it was not made, since the revised whole sign-off did not fit after it.
- Mutant survivors of sign-off's draw, each with its reason in the level's mutant record
  (`runs/lane/mutants.rst`, `runs/frontend/mutants.rst`, `runs/integrator/mutants.rst`): lane 9,
  23, 91, 92, 101, 103 and 104, front end 9, 23, 28 and 101, top 19, 22, 28 and 100. Sign-off runs
  only the benches, so its counts stand. The project's own checks (`make test`, in CI) now cover
  them: SBY miters of the module against a patched copy prove lane 9, 23, 91, 92 and 103, front
  end 9 and top 22 and 100 equal at every output the parent reads (`make test-mutant-proofs`,
  each harness failing on a caught mutant), and directed module tests catch lane 104, front end
  23, 28 and 101 and top 19 (`make test-mutant-units-kill`). Two stay open: lane 101 moves
  `lb_limit` early within the write rule, a legal behaviour that no test of the specification can
  fail, and top 28 differs when an offset write meets a beat read, which the layer control allows
  only after a layer is done; that no lane uses such a beat is not proved. The proofs assume the
  RTL's own assertions on the line buffer and tiles, which only the benches check, and the unit
  tests drive their modules with neighbours modelled from the specification.
- The ECO route with near nets: why the router's third pass loses a near net's access point
  (DRT-1231) was not found, and the step avoids that pass instead. The router's passes rip up
  some near nets in the scratch session (79 on revised11-eco5) and the splice keeps their
  original wiring; only the router's check after the splice and sign-off judge the changed nets
  against it. The base's sizing rounds held every unchanged net as special wiring
  (`ECO_NEAR_REACH=0`, as run 23's rounds did), so their corner spacing to them rested on
  sign-off's routing check (on run 24 such a round stopped on a new M3 corner spacing, and the
  base's round now changes no wire); with near nets and two passes it stopped on five markers at one place
  between a changed net and a near one, which its release round did not clear (round ecoA5). Near nets cost time (23.5 min for two passes on 12 threads with
  7,763 near nets, against 2 min held). The revised tree's hold repair inserts 5,304 buffers
  against the base's 2,299, and its setup margin after the round is +1.85 ps.
- The frame rate needs a memory that accepts about 104 reads on one ID at latency 400, keeps its
  worst read latency under about 512 cycles, and returns write responses of different lanes
  without holding a due one back (`doc/integration.rst`); the tilt run takes 268,219 cycles.
- The specification's limits give planned sizes (`cells`) of 40,000 a lane, 44,000 for the front
  end and 20,000 for the top; the plan gives the counts by unit.

## Release 1.0

Release 1.0 is commit `bb58ba2` (tag `v1.0`). It delivers both outlines from the best
routed databases, which are those of make's ECO rounds at that commit: the base top from top run
23 with round ecoA4, the revised top from revised run 11 with round revised11-eco5, and the lane
(run 9) and front end (run 12) as signed off. Each outline's hand-off (`make integrator-handoff`,
`make integrator-revised-handoff`: GDS, LEF abstract, Liberty at SS, TT and FF, final netlist,
SPEF for each corner, SDC of each mode and corner, pin placement) was built from those databases,
and `runs/release/1.0.txt` (`make release-manifest`) lists the SHA-256 of every view and of the
partitions' GDS. The hand-off was built at commit `495adab` with uncommitted changes to the run
records and the release target, none to the flow, ECO or hand-off scripts. Built again from the
same databases in a clean worktree of commit `fc5a78d`, every view matched the manifest but the
SPEF's date line and the order of two timing groups of one pin in the SS and FF Liberty
(`runs/integrator/closure.rst`, Hand-off of the base). The hand-off now orders those groups and dates the SPEF
by the last commit of its own scripts: built twice in clean worktrees of commit `a08b636`, all 32
views of both outlines came out the same byte for byte. Against release 1.0's manifest only the
SPEF and the Liberty hashes differ; the manifest stays as the release built it.

Release 1.0 is not signed off. Both tops end their whole sign-off runs in `SIGNOFF OPEN` on the
IR tool row (pending rows `integrator:ir` and `integrator_revised:ir`), the project's flat timing
of the revised top misses setup on two port paths at SS (pending row `check-flat-timing-revised`;
at the release both outlines' flat timing missed, counted from the mean over all registers), and `make signoff` was not run on a clean checkout at the release
commit, because the top's routing does not fit in its 6 hours. `signoff run --release` was not
run, since items are pending. The test command of CI (`bash .ci/run`) passes on a clean clone of the
release commit (887 s, beside one six-thread flow run).

## Using the repository

The tools that the project needs are on the build machine: the sign-off command `signoff`
(the project's sign-off; only `SIGNOFF PASS` counts as signed off), OpenROAD-flow-scripts in
`$FLOW_HOME` with OpenROAD, OpenSTA and Yosys (with `read_slang`), Verilator 5, Icarus Verilog 13,
KLayout, and Python 3 with NumPy. `.ci/run` installs the few Debian packages it uses.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command of CI: model self-checks, `signoff run --only lock,design,bench,mutants,coverage` at every level, the four-state simulation (also on a bad input), `signoff run --early` on every level, the lane's flow through global placement and the floorplan check (also on a bad input), the pin comparison of the two outlines (also on bad inputs), the channel-use report on a one-net case (also on a bad input), the mutant proofs and directed module tests (each also on a bad input), and the status coherence test with its synchronizer model (also on the per-bit crossing) |
| `make test` | the same checks one after another |
| `make lane-place`, `make frontend-place`, `make integrator-place` | the flow of one level up to a stage (`synth`, `floorplan`, `place`, `cts`, `route`, `final`) |
| `make views` | abstract views of each level (LEF, and Liberty one corner a session) |
| `make signoff` | every level and both outlines of the top rebuilt to GDS, each top through its ECO round, then the whole sign-off of each, recorded in `runs/signoff.csv`, and the project's own checks |
| `make integrator-eco` | the ECO round on the base's routed top: the cells of `flow/integrator/eco_swap_cells.txt`, then cells on the worst setup path, swapped to faster threshold variants with the same LEF, no wire changed |
| `make integrator-revised-final`, `make integrator-revised-eco` | the revised outline's flow variant (patches in `eco/revised/`) from the base's netlist and scan order, and its ECO round |
| `make integrator-handoff`, `make integrator-revised-handoff` | the hand-off views of each outline under `build/handoff/` |
| `make release-manifest` | the SHA-256 of both outlines' hand-off views and of the partitions' GDS in `runs/release/$(RELEASE).txt` |
| `make channel-use`, `make channel-use-revised` | signal wire by layer in the channels and the east column of each outline's final top |
| `make checks` | the project's own checks on the sign-off outputs under `build/signoff/` (flat timing, scan shift, targets, the partitions' IR estimate) and each on its bad input |
| `python3 model/oti_model.py --case tests/cases/workload.cfg` | the reference model's row checksums of a case |
| `python3 tests/cases/make_cases.py` | regenerates the top-level cases |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the three levels, one module a file, with the SRAM, clock-gate and synchronizer wrappers |
| `tb/` | the top-level testbench and the lane and front-end benches, and the SRAM's simulation model |
| `model/` | the bit-exact reference model and its self-checks |
| `tests/cases/` | test inputs that the project writes, with their generators |
| `designs/`, `signoff/` | the design descriptions and sign-off configurations of every level, the specification's limits, and the list of open items |
| `flow/` | ORFS configurations, SDC by mode, and the project's own synthesis, floorplan, grid, scan and clock scripts |
| `scripts/` | report and picture scripts, and the project's own checks |
| `runs/` | run records, report excerpts, layout pictures and the release manifest (`runs/release/`) |
| `doc/` | the specification (`plan.rst`), the interface, the review table and the integration notes |
| `eco/` | the revised outline's patches to the top's flow scripts |
