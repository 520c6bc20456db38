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

![Top level placed with the partitions' views](runs/integrator/placed.png)

The picture is the top placed against the partitions' views (run 6 of runs/integrator/placement.rst):
the front end against the west edge, four lanes two by two with the southern pair mirrored, the
top's own logic in the east column and the south band.

## Targets and results

Figures come from the runs named beside them, on the RTL of commit `8374238` (the lane's RTL is
unchanged since `a31296a`); the records are in `runs/` and the table of runs in `runs/runs.rst`.
Timing is at the slow corner with the specification's derates and uncertainty, scan flops and
clock gates in. Placement figures rest on placement parasitics and ideal clocks, and every path
through an SRAM rests on its typical-only view, so they are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 943 ps, slack at least 0 | placed: lane +1.0 ps, front end -0.8 ps, top +36.0 ps; routed lane at sign-off -13.2 ps (open) | lane placement run 6, front-end run 10, top run 6; lane run 7 |
| hold at FF | slack at least 0 | routed lane +1.0 ps; front end and top not yet past placement | lane run 7 (sign-off) |
| sustained rate | second frame at most 264,765 cycles | 262,221 cycles | bench run workload (memory latency 400) |
| ingress to line-buffer write | at most 10 cycles | 5 edges | front-end bench, lane RTL |
| lane cells | about 20,000 placed | 20,583 synthesized, 20,413 placed (SUBPIXEL_BITS 7) | lane placement run 6 |
| front-end cells | about 22,000 | 26,476 synthesized, 26,805 placed | front-end placement run 10 |
| top's own cells | about 10,000 | 22,630 synthesized, 23,229 placed | top runs 4 and 6 |
| SRAMs | 33 | 33 (eight a lane, one in the front end) | synthesis |
| SLVT share | at most 32% | lane 0.0%, front end 0.0%, top 0.0% | placement runs above |
| utilization | lanes 53%, front end 52% | lane 53.0%, front end 51.6% | placement runs above |
| channels between partitions | at most 12 um | 12.0 um | floorplan check on top run 6 |
| layers | partitions M1 to M5, top M1 to M7, M8 and M9 power | flow settings M2 to M5 and M2 to M7, held by the floorplan check | CI |
| outline | about twice as wide as tall, fixed at RTL freeze | 480.24 x 230.04 um (not yet fixed) | top run 6 |
| static IR drop | at most 3% per rail (1% in a partition) | lane 0.72%; top not run | lane run 7 (sign-off) |
| mutants | 26 of 30, 14 of 20 in control | lane 27 and 15, front end 26 and 19, top 27 and 17 | CI run on commit 375b742 |
| coverage | 90% of lines and branches | lane 98.2 / 96.8%, front end 97.8 / 96.9%, top 98.6 / 98.0% | at SUBPIXEL_BITS 6, before RTL freeze |
| DRC, LVS, antennas, power | clean | lane: routing, DRC, LVS, grid, IR drop (0.72%) pass; front end and top not routed | lane run 7 (sign-off) |

## Status

Nothing is signed off yet: no level has a `SIGNOFF PASS`.

Closed at this commit:

- The specification, the reference model, the RTL of every level at full size, and the
  testbenches. All eleven top-level runs, six lane runs and four front-end runs pass; the
  workload's second frame takes 262,221 cycles against the goal of 264,765.
- Mutants meet the bars at every level, and CI runs them with the other function checks,
  `signoff run --early` on every level and the lane's flow through global placement.
- Placement at 943 ps at every level is within the 5% that the trial allows (lane +1.0 ps,
  front end -0.8 ps, top +36.0 ps), with SUBPIXEL_BITS set to 7 from the placed lane counts.
- The lane has been taken through its clock tree, routing and GDS, and 22 checks of its
  whole sign-off pass.

Open, each with its figure in `signoff/pending` or the run records:

- The lane's sign-off misses: setup -13.2 ps on the drain_ready fanout, slew on 78 pins,
  no port buffer on scan_out[1], gatesim on the final netlist, the rtl check, and no
  recorded figures yet.
- The front end and the top have not been taken past placement, so their clock trees,
  routing, GDS and sign-off, the top's bump map and IR drop, the abstracts with a typical
  Liberty, and the revised outline are still to come.
- RTL freeze is not declared and the outline is not fixed. The top's east column must be
  set again from the final partition sizes (about 491 um wide).
- The plan's throughput condition is not enough for a tilted camera: the tilt run takes
  268,214 cycles. At exactly half of each AXI channel's bandwidth the workload takes 265,368,
  and with R beats returned in random lane order at 400 cycles it takes 301,079 (bench runs
  tilt, workload with +ready=50 and with +interleave; the last two are not among the listed runs).
- Sizes are above the estimates: the front end places at 26,805 cells against 22,000 and the
  top's own logic at 23,229 against 10,000, mostly the buffers that the plan sizes and the
  delay-mapped multipliers.
- The project's own checks (scan shift simulation, four-state simulation, flat timing) are
  not written yet, and coverage joins CI at RTL freeze.
- The specification's limits give planned sizes (`cells`) of 40,000 a lane, 44,000 for the
  front end and 20,000 for the top, twice the estimates in the requirements; the size check
  is judged against those as locked.

## Using the repository

The tools that the project needs are on the build machine: the sign-off command `signoff`
(the project's sign-off; only `SIGNOFF PASS` counts as signed off), OpenROAD-flow-scripts in
`$FLOW_HOME` with OpenROAD and Yosys (with `read_slang`), Verilator 5, KLayout, and Python 3 with
NumPy. `.ci/run` installs the few Debian packages it uses.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command of CI: model self-checks, `signoff run --only lock,design,bench,mutants` at every level, `signoff run --early` on every level, the lane's flow through global placement and the floorplan check (also on a bad input) |
| `make test` | the same checks one after another |
| `make lane-place`, `make frontend-place`, `make integrator-place` | the flow of one level up to a stage (`synth`, `floorplan`, `place`, `cts`, `route`, `final`) |
| `make views` | abstract views of each level (LEF, and Liberty one corner a session) |
| `make signoff` | every level rebuilt to GDS, then the whole sign-off and the project's own checks |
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
| `scripts/` | report, picture and floorplan-check scripts |
| `runs/` | run records, report excerpts and layout pictures |
| `doc/` | the specification (`plan.rst`), the interface, the review table and the integration notes |
