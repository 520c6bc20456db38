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

![Routed top, run 14](runs/integrator/6_final.png)

The picture is the routed top of run 14 (runs/integrator/route.rst), which misses sign-off: the
front end at the west edge, the four lanes with the southern two mirrored, and the top's own
logic in the south band and the east column, densest before the AXI ports.

## Targets and results

The RTL is frozen at commit `3ec4d32`. The figures come from the runs named beside them, on that
RTL; the records are in `runs/`, the table of runs in `runs/runs.rst` and the recorded sign-off
figures in `runs/signoff.csv`. Timing is at the slow corner (setup) and the fast corner (hold)
with the specification's derates and uncertainty, scan flops and clock gates in, on extracted
parasitics. Every path through an SRAM rests on its typical-only view.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 943 ps, slack at least 0 | lane +36.4 ps, front end +18.2 ps; top -42.0 ps after routing, 13 endpoints (open; +5.2 ps at global route) | lane run 9, front-end run 12, top run 14 (whole sign-off runs) |
| hold at FF | slack at least 0 | lane +2.7 ps, front end +0.54 ps; top -13.3 ps after routing, 133 endpoints, and -4.0 ps at TT, -0.5 ps at SS (open; +7.4 ps at global route) | as above |
| port-register clock arrival | within 47.15 ps of the mean | lane and front end pass; top 84.8 ps late at SS on u_r_slice (open) | as above |
| sustained rate | second frame at most 264,765 cycles | 262,226 cycles | bench run workload (memory latency 400), CI at `f322f95` |
| ingress to line-buffer write | at most 10 cycles | 5 edges | front-end bench, lane RTL |
| lane cells | about 20,000 placed | 19,558 synthesized, 23,197 routed with 2,630 hold buffers | lane run 9 |
| front-end cells | about 22,000 | 26,475 synthesized, 28,305 routed with 956 hold buffers | front-end run 12 |
| top's own cells | about 10,000 | 22,659 synthesized, 23,181 placed, 31,806 at global route, with 1,088 leaf delay buffers in the clock tree and 5,328 hold buffers | top run 13 |
| SRAMs | 33 | 33 (eight a lane, one in the front end) | synthesis |
| SLVT share | at most 32% | lane 0.96%, front end 1.6% | lane run 9 (target check), front-end run 12 |
| utilization | lanes 53%, front end 52% | lane 54.4%, front end 53.6% after routing (53.0% and 51.6% placed) | floorplan check on lane run 9, front-end run 12 |
| channels between partitions | at most 12 um | 7.920 um (front end to lanes) and 11.988 um (between the lanes) | top floorplan of run 13 (FLW-0010) |
| layers | partitions M1 to M5, top M1 to M7, M8 and M9 power | partitions route M2 to M5 (sign-off routing check); top M2 to M7 with straps on M8 and M9 | lane run 9, front-end run 12; top flow |
| outline | about twice as wide as tall, fixed at RTL freeze | 491.616 x 230.04 um, south band 23.004 um, east column 46.188 um (fixed) | top floorplan, run 8 onward |
| static IR drop | at most 3% per rail (2% top, 1% in a partition) | lane 0.19% VDD, 0.99% VSS; front end 0.21% VDD, 0.34% VSS; top 4.51% VDD, 4.89% VSS at the front end's supply node, 1.95% at the worst standard cell (open) | lane run 9, front-end run 12, top run 14 (whole sign-off runs) |
| mutants | 26 of 30, 14 of 20 in control | lane 27 and 15, front end 26 and 19, top 27 and 17 | CI on `f322f95` |
| coverage | 90% of lines and branches | lane 99.7 / 99.6%, front end 97.9 / 97.1%, top 99.9 / 99.8% | CI on `f322f95` |
| DRC, LVS, antennas, power | clean | lane and front end: DRC, LVS, grid, IR drop pass (the kit has no antenna rules); top: DRC, LVS and grid pass, one M4 corner spacing in the routing check (open) | lane run 9, front-end run 12, top run 14 (whole sign-off runs) |

## Status

The lane and the front end are signed off: a whole `signoff run` on each, recorded in
`runs/signoff.csv`, ends in `SIGNOFF PASS` (lane run 9 and front-end run 12, both on the frozen
RTL). The top has a GDS (run 14) and a whole sign-off run on it, recorded in
`runs/signoff.csv`, which ends in `SIGNOFF OPEN` with every miss on the pending list, so the
top and the block as a whole are not signed off. The top's figures below come from that run,
made with the configuration and pending list of commit `893d308`.

Closed at this commit:

- RTL freeze at `3ec4d32`, with the outline fixed at 491.616 x 230.04 um (base) and
  491.616 x 207.036 um (revised).
- The lane and the front end from synthesis to GDS and their abstracts (LEF, and Liberty at
  SS, TT and FF, each corner written in a session of its own).
- The function checks in CI: bench, mutants and coverage at every level, the four-state
  simulation and its bad input, `signoff run --early` on every level, and the lane's flow
  through global placement with the floorplan check and its bad input.
- The project's own scripts (flat timing, scan shift simulation, target checks), each seen to
  fail on its bad input, run from `make signoff`.
- The top from synthesis to GDS (run 14), with a whole sign-off run in both modes at all three
  corners in which DRC, LVS, structure, crossings, equivalence, the gate-level simulations and
  the grid pass. The scan shift simulation passes on the routed top (12 chains, 70,918 bits
  compared).

Open, each with its figure in `signoff/pending` or the run records:

- The top is routed with a GDS (run 14) and has had a whole sign-off run, which is not a pass.
  Run 14 places the top on the final partition views, builds its clock with the project's leaf
  balancing, partition branches and clock-gate skew, and meets setup (+5.2 ps) and hold
  (+7.4 ps) at global route with less of M2 to M4 given to the router. Detailed routing (14
  threads) took 7 hours to reach no router violation, most of it waiting on a few windows in the
  east column, where the clock tree step packs about nine hold buffers before each AXI read
  input. The whole sign-off run on it (`runs/integrator/route.rst`) passes DRC, LVS, the
  gate-level simulations, equivalence, crossings, power and the grid, and misses setup by
  42.0 ps on the AXI read inputs, hold by 13.3 ps at FF (133 endpoints), the port-register skew
  (84.8 ps against 47.15 ps, all of u_r_slice, whose clock gates wait for an enable from lane 0),
  clock slew at TT on six nets of lane 1's mover branch, the 320 ps slew limit on 110 pins, the
  2% IR drop (4.5% and 4.9%, read at the partitions' supply nodes; 1.95% at the worst standard
  cell) and one M4 corner spacing. The flat timing check reads the same hold misses and setup
  -65.8 ps, and the target check fails only on the partitions' SRAM clock lead. Each miss has
  its row in `signoff/pending`.
- The ECO stage (`scripts/eco.sh`) repairs timing in its own view but cannot yet route: the
  detailed router reaches about 86,000 violations at a fifth of its first pass after a round,
  against 15 on the unchanged database and 35 with the same nets unrouted, so the new cells
  are the suspects, and the cause is not found. The flow also measures the
  input budgets from a register 27 ps later than sign-off's, so it reads the AXI inputs 27 ps
  worse for setup and better for hold.
- Run 16 repeats the clock tree and global routing from run 14's placement with the kit's delay
  cells free for hold repair (run 15 halved the hold cells that way). It ends global routing
  with no overflow but setup -49.3 ps against run 14's +5.2 ps, on an unbuffered wire into the
  front end, and was not routed further.
- The SRAM clock lead is 52.7 to 91.9 ps in the routed lane and 52.3 ps in the front end
  (target check on lane run 9 and front-end run 12), above the plan's 40 to 50 ps. Sign-off timing passes with it, but the tap placement in post_cts.tcl is
  aimed on placement parasitics and drifts after routing.
- The revised outline has not been placed.
- The plan's throughput condition is not enough for a tilted camera: the tilt run takes
  268,219 cycles against 264,765 (CI on `f322f95`). At exactly half of each AXI channel's bandwidth the
  workload took 265,368, and with R beats returned in random lane order at 400 cycles
  301,079 (earlier bench runs, not among the listed runs).
- Sizes are above the estimates: the front end routes at 28,305 cells against 22,000 and the
  top's own logic places at 23,217 against 10,000, mostly buffers and the delay-mapped multipliers.
- The specification's limits give planned sizes (`cells`) of 40,000 a lane, 44,000 for the
  front end and 20,000 for the top, twice the estimates in the requirements; the size check
  is judged against those as locked.
- The front end's mutant score sits exactly on the bar (26 of 30), and its internal hold
  margin at FF is +0.54 ps, less than the 4 to 6 ps by which flat timing can read worse.

## Using the repository

The tools that the project needs are on the build machine: the sign-off command `signoff`
(the project's sign-off; only `SIGNOFF PASS` counts as signed off), OpenROAD-flow-scripts in
`$FLOW_HOME` with OpenROAD, OpenSTA and Yosys (with `read_slang`), Verilator 5, Icarus Verilog 13,
KLayout, and Python 3 with NumPy. `.ci/run` installs the few Debian packages it uses.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command of CI: model self-checks, `signoff run --only lock,design,bench,mutants,coverage` at every level, the four-state simulation (also on a bad input), `signoff run --early` on every level, the lane's flow through global placement and the floorplan check (also on a bad input) |
| `make test` | the same checks one after another |
| `make lane-place`, `make frontend-place`, `make integrator-place` | the flow of one level up to a stage (`synth`, `floorplan`, `place`, `cts`, `route`, `final`) |
| `make views` | abstract views of each level (LEF, and Liberty one corner a session) |
| `make signoff` | every level rebuilt to GDS, then the whole sign-off of each, recorded in `runs/signoff.csv`, and the project's own checks |
| `make checks` | the project's own checks on the sign-off outputs under `build/signoff/` (flat timing, scan shift, targets) and each on its bad input |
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
| `runs/` | run records, report excerpts and layout pictures |
| `doc/` | the specification (`plan.rst`), the interface, the review table and the integration notes |
