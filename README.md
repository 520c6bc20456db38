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

The picture is the routed top of run 14 (runs/integrator/route.rst), on the RTL before the
read-path change, which misses sign-off: the front end at the west edge, the four lanes with the
southern two mirrored, and the top's own logic in the south band and the east column. From run 20
on, the south band holds only the buffers of its pins, as the revised outline requires.

## Targets and results

The RTL was frozen at commit `3ec4d32`, and the read path of the top changed under the freeze at
`5d53ee6` (an R input FIFO at the pins, every read on AXI ID 0, and the fill buffers' ready from
their own flops), each change with its reason in the plan's RTL freeze section and its review in
`doc/design_review.rst`. The partitions are unchanged. The figures come from the runs named
beside them; the records are in `runs/`, the table of runs in `runs/runs.rst` and the recorded
sign-off figures in `runs/signoff.csv`. Timing is at the slow corner (setup) and the fast corner
(hold) with the specification's derates and uncertainty, scan flops and clock gates in, on
extracted parasitics. Every path through an SRAM rests on its typical-only view. The top's
sign-off figures are still those of run 14, on the RTL before the change; the top on the current
RTL (run 20p) has reached detailed routing, and its figures are the flow's own.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 943 ps, slack at least 0 | lane +36.4 ps, front end +18.2 ps; top -42.0 ps after routing (run 14, open); -7.5 ps at global route on the current RTL | lane run 9, front-end run 12 (whole sign-off runs), top runs 14 (sign-off) and 20p (flow) |
| hold at FF | slack at least 0 | lane +2.7 ps, front end +0.54 ps (+0.68 ps in flat timing); top -13.3 ps after routing (run 14, open); +15.0 ps at global route with a 15 ps margin | as above |
| port-register clock arrival | within 47.15 ps of the mean | lane and front end pass; top 84.8 ps late on u_r_slice (run 14, open); R pin registers -3.3 to +3.7 ps at global route, u_b_slice's two control flops +107 and +96 ps behind a repeater chain (run 20p, open) | as above |
| sustained rate | second frame at most 264,765 cycles | 262,226 cycles at memory latency 400, in order on one read ID; 269,923 with write responses returned out of order across lanes (listed) | bench runs workload and reorder on the current RTL |
| ingress to line-buffer write | at most 10 cycles | 5 edges | front-end bench, lane RTL |
| lane cells | about 20,000 placed | 19,558 synthesized, 23,197 routed with 2,630 hold buffers | lane run 9 |
| front-end cells | about 22,000 | 26,475 synthesized, 28,305 routed with 956 hold buffers | front-end run 12 |
| top's own cells | about 10,000 | 25,878 synthesized by unit (24,270 in Yosys), 43,760 at global route with 4,784 hold buffers | top run 20p |
| SRAMs | 33 | 33 (eight a lane, one in the front end) | synthesis |
| SRAM clock lead | within the range each partition's paths allow | lane 52.7 to 91.9 ps at SS (-44 to 148 allowed), front end 52.3 ps (-5 to 91); pass at SS, TT and FF | target check on lane run 9 and front-end run 12 |
| SLVT share | at most 32% | lane 0.96%, front end 1.6% | lane run 9 (target check), front-end run 12 |
| utilization | lanes 53%, front end 52% | lane 54.4%, front end 53.6% after routing | floorplan check on lane run 9, front-end run 12 |
| channels between partitions | at most 12 um | 7.920 um (front end to lanes) and 11.988 um (between the lanes) | top floorplan (FLW-0010) |
| layers | partitions M1 to M5, top M1 to M7, M8 and M9 power | partitions route M2 to M5 (sign-off routing check); top M2 to M7 with straps on M8 and M9 | lane run 9, front-end run 12; top flow |
| outline | base fixed at RTL freeze, revised cedes the southern tenth | base 491.616 x 230.04 um, revised 491.616 x 207.036 um; every west and east pin at its base position in the chip's frame and the south pins in order (pin comparison PASS, 865 pins) | revised run 5 on top run 20's placement |
| static IR drop | at most 3% per rail (2% top, 1% in a partition) | lane 0.19% VDD, 0.99% VSS; front end 0.21%, 0.34%; top 4.51% and 4.89% at the front end's supply node on run 14's grid (open); 2.14% and 2.02% at the lanes' nodes with the new grid on run 14's database, own estimate 2.68% with a partition's own drop (tool row) | partition runs 9 and 12, top run 14, IR probe |
| mutants | 26 of 30, 14 of 20 in control | lane 27 and 15, front end 26 and 19, top 27 and 17 | sign-off function checks on the current RTL (top), CI on `f322f95` (partitions) |
| coverage | 90% of lines and branches | lane 99.7 / 99.6%, front end 97.9 / 97.1%, top 99.87 / 99.84% | as above |
| DRC, LVS, antennas, power | clean | lane and front end: DRC, LVS, grid, IR drop pass (the kit has no antenna rules); top run 14: DRC, LVS and grid pass, one M4 corner spacing in the routing check (open) | lane run 9, front-end run 12, top run 14 |

## Status

The lane and the front end are signed off: a whole `signoff run` on each, recorded in
`runs/signoff.csv`, ends in `SIGNOFF PASS` (lane run 9 and front-end run 12). Their databases are
final. The top is not signed off, on either outline, and so the block is not. The top's last
whole sign-off run (run 14, on the RTL before the read-path change, configuration of commit
`893d308`) ends in `SIGNOFF OPEN` with every miss on the pending list.

Closed at this commit:

- The partitions from synthesis to GDS, their views, and their own target check (SRAM lead,
  floorplan, SLVT share) at SS, TT and FF.
- The read path at its cause: no clock gate is delayed for its enable, and the R pin registers
  sample with the mean (run 20p at global route). Every bench run, mutants, coverage and the
  four-state simulation pass on the changed RTL.
- The flow: port budgets read on each stage's parasitics, a clock slew step, a 15 ps hold
  margin, slew margin and a 150 um wire limit, one site of placement padding (run 20p routed
  globally with no overflow where run 20 did not), and a grid redesigned for the IR drop.
- The ECO stage's routing: its rounds had extracted in the editing session, which strips the
  router's patches from every wire, hence about 86,000 violations after each round. It now
  extracts in a session of its own, and its view matches sign-off on run 14
  (`runs/integrator/eco.rst`). A round's route still reworks the whole top, so the stage can now
  route the changed nets alone with every other net held (`ECO_ROUTE=held`, off by default): on
  run 14's round ecoS1 (6,507 nets) it reached 184 violations in 42 minutes and stopped
  improving there, next to held wires. No round has yet written a routed database.
- Both outlines: the base keeps the south band for pin buffers only, so that both outlines hold
  the top's logic in the east column and share one scan order; the revised flow variant
  (`make integrator-revised-*`, patches in `eco/`) passes its [frozen] logic, ports and pin order
  check and the pin comparison; `make signoff` signs off both; `make integrator-handoff` and
  `integrator-revised-handoff` build the hand-off views.

Open, each with its figure in `signoff/pending` or the run records:

- The top on the current RTL is not routed. Run 20p's first detailed pass took 91 minutes on 10
  threads and left 15,342 violations (run 14: 54 minutes on 14 threads, 14,465), and a stopped
  route cannot be resumed cheaply (a new call reworks every window), so `make signoff` does not
  yet fit in 6 hours (`runs/integrator/closure.rst`).
- The top's sign-off misses of run 14 (setup, hold, port skew, clock and data slew, IR drop, one
  M4 spacing) are fixed in the RTL and the flow but not yet measured on a routed top. Run 20p
  still shows two u_b_slice control flops 96 to 107 ps late behind a clock slew repeater chain
  (the step is corrected) and a configuration net into the front end with 566 ps of wire after
  global-route repair (repair now cuts nets every 150 um).
- The IR row is kept as a tool row: the ir check draws each partition's current at the midpoints
  of its supply pins, and the project's estimate stands in (`make check-ir`).
- The revised outline reached global routing with no overflow (revised run 6, on run 20p's
  netlist and scan order, `runs/integrator/revised.rst`); no revised top is routed or signed off,
  and release 1.0 has not been made.
- The frame rate needs a memory that accepts about 104 reads on one ID at latency 400, keeps its
  worst read latency under about 512 cycles, and returns write responses of different lanes
  without holding a due one back (`doc/integration.rst`); the tilt run takes 268,219 cycles.
- The specification's limits give planned sizes (`cells`) of 40,000 a lane, 44,000 for the front
  end and 20,000 for the top; the plan gives the counts by unit.

## Using the repository

The tools that the project needs are on the build machine: the sign-off command `signoff`
(the project's sign-off; only `SIGNOFF PASS` counts as signed off), OpenROAD-flow-scripts in
`$FLOW_HOME` with OpenROAD, OpenSTA and Yosys (with `read_slang`), Verilator 5, Icarus Verilog 13,
KLayout, and Python 3 with NumPy. `.ci/run` installs the few Debian packages it uses.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command of CI: model self-checks, `signoff run --only lock,design,bench,mutants,coverage` at every level, the four-state simulation (also on a bad input), `signoff run --early` on every level, the lane's flow through global placement and the floorplan check (also on a bad input), and the pin comparison of the two outlines (also on bad inputs) |
| `make test` | the same checks one after another |
| `make lane-place`, `make frontend-place`, `make integrator-place` | the flow of one level up to a stage (`synth`, `floorplan`, `place`, `cts`, `route`, `final`) |
| `make views` | abstract views of each level (LEF, and Liberty one corner a session) |
| `make signoff` | every level and both outlines of the top rebuilt to GDS, then the whole sign-off of each, recorded in `runs/signoff.csv`, and the project's own checks |
| `make integrator-revised-final` | the revised outline's flow variant (patches in `eco/revised/`) from the base's netlist and scan order |
| `make integrator-handoff`, `make integrator-revised-handoff` | the hand-off views of each outline under `build/handoff/` |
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
| `runs/` | run records, report excerpts and layout pictures |
| `doc/` | the specification (`plan.rst`), the interface, the review table and the integration notes |
| `eco/` | the revised outline's patches to the top's flow scripts |
