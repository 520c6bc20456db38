Top-level placement against estimated partitions
================================================

The top was synthesized with ``u_frontend`` and ``u_lane_0`` to ``u_lane_3`` as black boxes and
placed at 943 ps at the slow corner, with derates, uncertainty, scan flops and clock gates in. The
partitions were estimated abstracts (lane 185.04 x 95.04 um, front end 38.02 x 202.08 um, pins
where the plan puts them, Liberty with 200 ps setup and 260 ps clock-to-output at SS). Every figure
here rests on those abstracts and on ideal clocks, so all of them are estimates.

Outline
-------

The die height follows from the lane stack, which must fit in the northern nine tenths:

- stack: 2 x 95.04 + 12 (spine) = 202.08 um
- margins: 2.3 um to the north edge and 2.6 um above the south band
- H = (202.08 + 4.96) / 0.9 = 230.04 um, which is 852 rows of 0.27 um

The width is the west column, the two lane columns and the east column:

- 1.15 (edge) + 38.02 (front end) + 11.95 + 185.04 + 11.95 + 185.04 (lanes and channels) = 433.15 um
- east column 46.0 um, then a 1.08 um core margin, so W = 480.24 um (2.09 H)

We first placed at 460.08 um (2 H), which leaves a 25.9 um east column. Synthesis gave the top's
own logic 4,070 um2 (28,080 cells with the partitions), 2.8 times the planned 10,000 cells, and it
placed at 4,494 um2. After the late change the east column alone must hold it. At 25.9 um that is
5,300 um2 of rows, over 85% full before the clock tree and hold buffers, so we widened the die to
480.24 um. The column is then 46.0 x 205.9 um (9,470 um2) and holds the placed logic at 47%.

Runs
----

=====  ========================================  ==================  =========  =============  =========  =======  ========
run    change                                    stage               WNS (ps)   TNS (ps)       hold (ps)  cells    area um2
=====  ========================================  ==================  =========  =============  =========  =======  ========
run1   first top netlist, scan_en at 471 ps      global placement    -929.9     -1,269,215     not run    28,075   4,070
run2   scan_en timed from the clock edge         detailed placement  -288.4     -2,882.5       0.7        21,819   4,494
=====  ========================================  ==================  =========  =============  =========  =======  ========

Cells and area are the top's own (synthesized for run1, placed for run2). Utilization of the whole
core is 76%, of which the partitions are 78,027 um2. SLVT is 0.7% of the cells.

scan_en
-------

In run1, scan_en had the same 471 ps input delay as the scan inputs. It fans out to 8,142 SE pins
and every clock gate, so the buffer tree alone took the arrival to 965 ps, and setup repair worked
on all 8,000 endpoints at once::

   RSZ-0094 Found 8000 endpoints with setup violations.
   0* | ... | -472.141 | -8763.2 | -1236268.1 | 8000 | u_mover.g_lane\[0\].u_fill.previous_written$_SDFF_PN0_/D

scan_en is static in both modes, and sign-off holds it by case analysis, so its timing serves
nothing. We stopped the run and timed it from the clock edge (0 ps input delay). At global
placement the total negative slack fell from -1,269,215 ps to -23,805 ps, and repair then finished
in two minutes.

Long paths
----------

The remaining misses are in the top's RTL and need pipeline cuts there:

- ``u_mover.g_lane[*].u_fill.previous_written`` (-288 ps, 18 levels). The lane's write position
  (``last_issued`` minus ``outstanding``, a 25-bit subtract in ``top_tile_mover``) and the previous
  frame's end tag (``frame - 1``) meet in a 24-bit compare in ``top_fill_buffer`` in one cycle.
  Register ``written_through`` in the tile mover and ``previous_end`` in the fill buffer, so that
  the compare stands alone.
- ``u_aw_slice.out_data`` from ``u_mover.g_lane[*].u_drain.burst_tag`` (-100 ps, 15 levels plus
  300 ps of wire). The burst address, the round-robin choice and the slice load share one cycle.
  Register each lane's AW fields in ``top_drain_buffer`` and arbitrate between registered requests.
- ``u_ar_slice.out_data`` and ``skid_data`` from ``u_mover.g_lane[*].u_fill.credit_seen`` (-65 ps,
  20 levels). The credit compare, the round-robin choice and the address share one cycle. Register
  ``read_ready`` and the AR fields per lane in ``top_fill_buffer``.

The first synthesis also stopped on ``u_fill.beats``, an unpacked array written by continuous
assignments, which Yosys left as an unmapped memory. A packed array maps to flops.

Checks on the placed database
-----------------------------

The early sign-off run on run2's placed database passed every check that it makes, in both modes::

   PASS  placement    2 of 2 items passed, 6 s
   PASS  constrained  19 of 19 items passed, 82 s
   PASS  exceptions   3 of 3 items passed, 82 s
   PASS  sdc          21 of 21 items passed, 84 s
   SIGNOFF PARTIAL integrator (not signed off): 5 passed

The crossing check, run on the same database, found every APB and core crossing under its entry
(5 of 5 items). The floorplan check passed: partitions R0 and MX as planned, channels at most
12.000 um, ingress pins level with the front end's, 12 chains from ``scan_in`` to ``scan_out`` with
all 8,162 scan flops on them, chain 11 on ``apb_clk`` alone.

What was not checked
--------------------

- The clock tree and routing were not run, so hold is against ideal clocks.
- Global placement reported 1.76% of its tiles over capacity, mostly in the east column. It was not
  followed up before routing.
- The estimated abstracts have no inner paths. The real partition views will change every
  figure above.
