Top-level power grid
====================

IR drop
-------

The specification allows 3% of static drop on each rail, with every 256x64 macro taken as
3 mW. The drops of the levels add, so each partition keeps 1% for its own grid and the top's
grid gets the remaining 2%, which is the limit of the top's sign-off. The partitions' own
sign-off runs (build/signoff/lane and build/signoff/frontend) read 0.99% (lane) and 0.34% (front
end) from their M5 pins, which those runs hold at the ideal supply over their whole length.

The whole sign-off run on routed top run 14 (build/signoff/integrator) read 4.51% on VDD and
4.89% on VSS, both at the front end's supply node::

   fail drop/VDD: 4.5147 % (at most 2), 31.6 mV at u_frontend (28.53, 122.343)
   fail drop/VSS: 4.8876 % (at most 2), 34.2 mV at u_frontend (28.557, 122.302)

The power is 248.0 mW, of which the partitions draw 237.9 mW (55.46 mW a lane and 16.00 mW
for the front end, each from its own run). That is 354 mA a rail, or 8.4 mA for each of the
42 bumps of a rail.

Where the partitions' current enters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We read the run's ir/VDD.current.csv and ir/VSS.current.csv together with the partitions' LEF
pins and their places in the run's DEF. A partition's whole current enters the top grid at the
midpoints of its M5 supply straps, one point a strap:

=========  ==========================  ========  ============  ===============
partition  straps a net (M5, 0.12 um)  current   mean a strap  largest a strap
=========  ==========================  ========  ============  ===============
front end  14                          22.86 mA  1.63 mA       1.87 mA
lane       63                          79.23 mA  1.26 mA       2.06 mA
=========  ==========================  ========  ============  ===============

The strap midpoints of one partition share a single supply node (the node that the voltage
file names after the instance), so every midpoint sits at that node's voltage. The partitions'
M2 pins at their edges (1,242 a net on the front end, 340 on a lane) have no node in the
current file and carry nothing.

From a midpoint the current runs along the 0.12 um M5 pin to the nearest M6 crossing on either
side, then through the two-cut M5 to M6 via, along the M6 row to the M7 straps, and up through
M7, M8 and M9 to the bumps. The M5 stub is the largest single drop. On the front end's strap at
x = 6.876 um the midpoint (y = 126.114 um) is 5.29 um from the crossing at 120.828 um, which is
20.4 ohm at 0.463 ohm a square, and it carries 0.97 mA, so 19.8 mV of the node's 31.6 mV is this
one stub. A lane's midpoint lies 8.9 um and 1.9 um from its two crossings. The crossings next to
the front end's midpoints read 11.8 to 16.6 mV (1.7 to 2.4%), against 31.6 mV at the node.

The command's model of a partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Inside a partition the cells draw from its M1 rails, and its own grid brings that current up to
every M5 strap along the strap's whole length, so a strap takes current at every one of its M6
crossings. The command instead draws each partition's current at one point a strap, the
midpoint, and the two M6 rows around the partition's midline then carry what the chip spreads
over all rows. The figure at the supply node therefore measures the model, not the grid, and
the top's ir item stays open:

   tool: the ir check draws each hardened partition's whole current at the midpoints of its M5
   pins, joined in one node, where the partition draws it along the full pins. On run 14 one
   0.12 um M5 stub (20.4 ohm, 0.97 mA) gives 19.8 mV of the front end's 31.6 mV.

scripts/ir_partition.py stands in for the partitions. It reads the same files as above (the
run's ir folder and DEF, and the partitions' LEFs and own reports) and, for each strap, adds
the I R of the M5 stubs to the node's voltage to find the two crossings next to the midpoint.
It then spreads the strap's current evenly along the strap, which adds a parabola between
crossings (I R / 8 of a span, or I R / 2 of an end beyond the last crossing). The top's share is
the worst strap, and the total adds the partition's own drop. The estimate keeps the model's
concentration above M5 (all of a partition's current still passes the crossings next to its
midline), so it overstates the drop. It exits with IR FAIL on a miss and IR ERROR when its
inputs do not fit together, as with tests/cases/ir_partition_shifted.def, which moves every
partition 1.08 um east::

   $ python3 scripts/ir_partition.py build/signoff/integrator --def tests/cases/ir_partition_shifted.def \
       --lef lane=build/lane/views/lane.lef --lef frontend=build/frontend/views/frontend.lef
   IR ERROR u_frontend VDD: no grid node at the centre (46.644, 126.114) of its M5 pin

On run 14 itself it fails on every partition (top share 2.45 to 3.38%).

The grid
~~~~~~~~

Most of the drop below the strap crossings came from the model, but the rest still exceeded the
top's share, and the top's own cells beside the east lanes read 1.95% (VDD) and 2.23% (VSS).
We changed the grid where it costs no signal tracks first:

==============================  =================================  ============================
item                            run 14                             new
==============================  =================================  ============================
M8 and M9, each net             1.6 um every 10.8 um               1.6 um every 5.4 um
M6 over the partitions          0.288 um every 10.8 um             0.288 um every 5.4 um
M7 over the front end           0.544 um every 10.8 um             0.544 um every 5.4 um
M7 over the lanes               0.544 um every 10.8 um             unchanged
M5 to M6 crossings, lane strap  8                                  16
top M5 (cell area)              0.12 um every 10.8 um, offset 0.3  unchanged, offset 1.62
source points (VDD / VSS)       270 / 285, five a strap            1,140 / 1,110, whole overlap
bumps                           14 x 6, 16 um, 36 um board         unchanged
==============================  =================================  ============================

- M8 and M9 are not signal layers of the top, so they take the largest change. In the
  technology LEF two parallel straps wider than 1.0 um need 1.0 um between them once they run
  side by side for 1.8 um, so a VDD and VSS pair every 5.4 um allows at most 1.7 um. We keep
  run 14's 1.6 um with 1.1 um between. The effective sheet of each net on each of the two
  layers falls from 2.7 to 1.35 ohm a square, and a 16 um pad now covers two or three straps of
  its own net.
- Each bump feeds its straps over the whole area under the pad, as a lattice of 1.6 um source
  squares (the size that the command gives a point), instead of five points a strap.
- Over the partitions we doubled the M6 rows and kept their width, so the crossings keep the
  two-cut via of run 14. We tried the widest M6 (0.544 um) at 10.8 um first, but pdngen then
  joined M5 to it with the single-cut VIA56, which is worse.
- The front end is 41.5 um wide, so doubling M7 over it costs few tracks, and it doubles the M6
  to M7 cuts under that narrow column.
- The top's worst cells sat at the west ends of the east column's rows, where the M5 pair at
  the 0.3 um offset fell on the lanes' edge and was cut. The rails' ends then hung 9.5 um from
  M5. The offset of 1.62 um puts a full-height pair at 445.44 and 445.63 um.
- The bump rows stay centred in the northern nine tenths. The lowest pad edge lies at 28.5 um in
  the base frame, 5.5 um above the ceded band, and bump_map.tcl now stops when a row comes
  within 2 um of it. M9 runs north and south and the bumps keep their x in both outlines, so the
  revised floorplan finds the same straps under each pad.

The cost in M5 to M7 tracks, counting a strap pair with the 0.072 um spacing of a wide wire on
each side (13 tracks of 0.064 um for an M6 pair, 21 for an M7 pair):

=====================  =========  ===============  ==================
layer and area         tracks     run 14           new
=====================  =========  ===============  ==================
M6 over a lane         1,388      8 pairs, 7.5%    16 pairs, 15.0%
M6 over the front end  2,961      18 pairs, 7.9%   35 pairs, 15.4%
M7 over the front end  648        4 pairs, 13%     8 pairs, 26%
M7 over a lane         2,951      18 pairs, 12.8%  unchanged
M5 in the cell area    unchanged  every 10.8 um    same, 1.32 um east
=====================  =========  ===============  ==================

The M6 rows over the partitions are the main cost: 104 more M6 tracks over each lane and 221
over the front end, out of the M6 and M7 that the top has over its partitions.

Results
~~~~~~~

The probes start from run 14's routed database (a copy in build/ir-probe), remove the top's
supply wires and pins, build the grid again with the flow's pdn.tcl, and write the bumps with
bump_map.tcl. Sign-off's ir check then runs on it from a scratch configuration that differs from
the top's only in the database and the bumps (``signoff run CONFIG --only ir``, on at most three
cores). The signal
wires stay where run 14 routed them, so the new straps short and crowd signal nets in the
probes. A static drop reads only the supply nets, so those faults do not change it, and the next
full run routes the signals around the new grid.

The control probe rebuilt run 14's own grid and read exactly its figures, which shows that the
rebuild loses nothing.

==============================  ===============  ===============  ============  ============
figure                          run 14           run-control      run-gridC     run-gridD
==============================  ===============  ===============  ============  ============
ir check, VDD                   4.51% front end  4.51% front end  2.14% lane 1  2.14% lane 1
ir check, VSS                   4.89% front end  4.89% front end  2.02% lane 2  2.02% lane 2
worst top cell, VDD             1.95%            1.95%            1.73%         1.04%
worst top cell, VSS             2.23%            2.23%            2.01%         0.94%
estimate, top share, front end  2.91%            2.91%            1.43%         1.43%
estimate, top share, lanes      3.38%            3.38%            1.69%         1.69%
estimate, total with own drop   4.37%            4.37%            2.68%         2.68%
==============================  ===============  ===============  ============  ============

Run 14 is build/signoff/integrator. The probes are build/ir-probe/run-control (run 14's grid
rebuilt), run-gridC (the new grid with the top's M5 at its old offset) and run-gridD (the grid
that pdn.tcl now builds). The estimates are scripts/ir_partition.py on each folder. The
command's figure still falls at a lane's supply node, 0.5 to 0.6% above the crossings next to
it, because a lane's midpoint lies 2.5 um and 2.9 um from its nearest rows.

To see how far the estimate overstates, we also solved the drop with each partition's current drawn
evenly along its M5 pins (a sink every 1.08 um, the partition's own rail spacing) in place of
the single node, with OpenROAD's analyze_power_grid on the probe databases. This solve is a
probe only and stands behind no figure above. Its folders are distributed-control,
distributed-gridD and distributed-gridD-vss under build/ir-probe:

=======================  =============  ========
worst point of the pins  run 14's grid  new grid
=======================  =============  ========
front end, VDD           0.72%          0.24%
front end, VSS           not run        0.21%
lanes, VDD               1.60%          0.58%
lanes, VSS               not run        0.56%
=======================  =============  ========

With the partitions drawn as they are, run 14's grid already kept them inside the top's share,
and its real misses were the top's own cells (2.23% on VSS). The new grid leaves a lane at about
1.6% in all with its own 0.99%.

We did not align an M6 row with the partitions' midlines, although that would lower the
command's figure, because it shapes the grid to the command's model and changes nothing that the
partitions draw.

What was not checked
~~~~~~~~~~~~~~~~~~~~

- No DRC ran on the new grid. The vias between M5 and M6 and between M6 and M7 are the same
  arrays as in run 14, and M8 and M9 keep run 14's width and cut pitch, with 1.1 um between nets
  where the technology LEF asks 1.0 um.
- Routability was not tried. The doubled M6 rows take 104 tracks more over each lane and 221
  over the front end, and the top's detailed routing is already its slowest step.
- The revised outline was not probed, because it has no routed database yet. Its bumps are the
  base's moved with the outline, and bumps.toml for it is written by the revised flow.
- The power is run 14's. The partitions' current is their own runs' figure, and their drop is
  their own runs' drop, taken as adding to the top's.
- Current density is not judged: ASAP7 gives no limits.
- flow/integrator/bumps.toml was written by bump_map.tcl from run 14's floorplan database
  (2_3_floorplan_tapcell.odb) with the new pdn.tcl applied, in build/ir-probe/floorplan, not by
  a new floorplan run.
