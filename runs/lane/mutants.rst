Lane mutants
============

The lane's function checks draw 30 mutants over all modules and 20 more in control logic. The
whole sign-off of the lane (build/signoff/lane) caught 27 of 30 and 15 of 20, with mutant 25
proved equivalent. One new stimulus now catches mutant 10. The other seven survivors cannot be
told apart from the design by any stimulus that the specification allows and the bench's time
can hold, and they stay listed for the reasons below. The draw depends only on the RTL, so the
after-run drew the same numbers.

===  =======  ==========================  =========================================  ========================
no.  draw     place                       change                                     outcome
===  =======  ==========================  =========================================  ========================
9    all      rtl/lane_accumulator.sv:70  ``ready_valid`` loses its reset            no legal reset shows it
10   all      rtl/lane_bilinear.sv:104    ``top_high[0]`` stuck at 0 in ``top_sum``  caught by lane_half_step
23   all      rtl/lane_bank.sv:49         bank 01 SRAM enable stuck at 1             idle reads only
91   control  rtl/lane_bank.sv:49         bank 11 SRAM enable stuck at 1             idle reads only
92   control  rtl/lane_interp.sv:155      ``s0_first`` set when no row can start     only on invalid pixels
101  control  rtl/lane_limit.sv:50        ``passed`` loads in every cycle            within the write rule
103  control  rtl/lane_tiles.sv:38        tile 2 SRAM enable stuck at 1              idle reads only
104  control  rtl/lane_interp.sv:97       ``frame[5]`` stuck at 0                    needs a 33-frame layer
===  =======  ==========================  =========================================  ========================

Rounding tie (10)
-----------------

The bilinear stage splits each horizontal multiply into a low and a high half product. With
``top_high[0]`` stuck at 0, the top value loses 8 units of 2^-7 whenever p01 - p00 and the high
half of the weight (fu >> 3) are both odd. The sample then drops by one only if its exact value
lies less than 8 (128 - fv) units of 2^-14 above a rounding step, which is at most one sample in
256. Of the 14,611 accumulated samples in the five cases, 1,418 had both factors odd and none
lay that close to a step. In lane_half_step and lane_slow the weight fu was 32 and 64, whose
high halves are even.

We changed lane_half_step to u = x + 0.3125 (fu = 40, high half 5) and let the case generator
plant eight exact ties. It moves p11 of eight windows that share no pixel and have an odd
p01 - p00, so that each exact sample lies halfway between two results. No pixel moves by more
than 256 (16 raw levels), and the windows are chosen where the integral cannot saturate, so
each tie decides its drained word. The expected words come from the reference model, which
rounds half up as in the specification's Arithmetic section. The column and row of every
sample stay as they were, and the run takes the same 7,616 cycles. Mutant 10 now fails on the
first tie::

    BENCH FAIL pair 0 word 58 drained as babafd1aed6af3d3, expected babafd1aed6af3d4 at cycle 1107

Accumulator reset (9)
---------------------

Without its reset, ``ready_valid`` keeps a pair that was ready when the reset came. At the
first edge in reset ``write_slot`` and the bilinear valids are cleared, so at the second edge
``read_now`` clears ``ready_valid`` as in normal operation. ``sent_valid`` and ``merge_valid``
are held in reset meanwhile, so the stray read never becomes a write. Any lane reset of two
cycles or more therefore ends in the same state, and the specification's minimum is 100 ns.

A scratch copy of the bench with the reset length as a plusarg ran lane_layer, whose 48-step
reset sweep lands while pair 1 is still in the pipeline (build/mut-lane-dev9). At two cycles
the mutant passes. At one cycle the bench fails with and without the mutant, on
``band_fill_open`` outside a layer, so even an illegal reset cannot separate them.

SRAM enables (23, 91, 103)
--------------------------

An enable held high adds a read in every idle cycle, at ``read_addr`` in a line-buffer bank and
at ``fill_addr`` in tile 2, where the address select falls through to the fill port. The write
pin is unchanged, so nothing more is written. The SRAM model returns unknown data in a disabled
cycle, and the mutant returns a stored word instead.

- A bank's read data are taken only in the cycle after a read (``arrived``). A pop without a
  held entry needs ``arrived``, which the bank's ``pop_has_word`` assertion holds in every run.
- A tile's read register is used two cycles after a read, by the merge or by the drain buffer.

Both reads are enabled in the design too, so no output can change. These are the idle-pin
mutants that sign-off sets aside when its own analysis finishes, which it did not on the lane.

Row start flag (92)
-------------------

The stuck value sets ``s0_first`` when the step stage runs out of pixels and no row can start.
In that same cycle ``s0_valid`` falls, and the flag travels on with ``s1_valid`` and
``pixel_valid`` low. Every use of it in the gather (the hit test, ``last_valid``, the requests)
and in the write limit (``issue_first``) is qualified by ``pixel_valid`` or ``issue``. The next
row start sets the flag in both designs, so no output can change.

Write limit (101)
-----------------

With the condition stuck, ``passed`` follows ``pixel_passed`` in every cycle instead of at each
issue. It differs while the gather holds a pixel in the request stage, and the limit then
counts the beats below that pixel's column as passed a few cycles before the gather takes it.
The write rule (specification, Line buffer) allows a write at column c once every later pixel
of the row has ui > c. The waiting pixel and every pixel after it lie at or above its own beat,
so the earlier limit is within the rule. The pixels already issued read their words several
cycles before a write that the new limit allows can reach the bank.

Scratch traces of ``lb_limit`` (build/mut-lane-dev9) show the same sequence of values with the
mutant, some reached earlier:

================================  ===============  ===================  ====================
run                               limit changes    reached earlier      largest lead
================================  ===============  ===================  ====================
lane_basic, seed 1                608              1                    169 cycles
lane_basic, stall, seed 2         555              1                    248 cycles
lane_edge, stall                  476              6                    304 cycles
lane_half_step, stall             597              0
lane_slow                         690              0
lane_layer                        12,269           0
================================  ===============  ===================  ====================

A check that failed on this would hold the RTL to its own timing rather than to the
specification, so the mutant stays a survivor.

Frame counter (104)
-------------------

``frame`` counts the frames of a layer and is read only where the last build row is found.
Its bit 5 first rises in frame 32, so only a layer of at least 33 frames shows the mutant,
which is 33 x 1024 build rows of at least 256 cycles each. The mutant then never marks the
layer's last row, and ``lb_limit`` stays at that row's lo + 8 instead of rising to all ones.

The bench did not look at ``lb_limit`` after a layer, and a 33-frame copy of lane_layer passed
with the mutant (build/mut-lane-dev0). The bench now checks that ``lb_limit`` is all ones after
a whole layer, as the lane's port table in *Ports and registers* states. With that check the
33-frame layer fails with the mutant and passes without it (build/mut-lane-dev)::

    BENCH FAIL lb_limit is 69376 (row 271 beat 0) after the layer's last gather

That run takes 8,740,292 cycles and 38 s on the mutant netlist, about the whole bench budget,
so it stays out of the bench and mutant 104 stays a long-counter survivor. In the bench the new
check holds in lane_layer, which runs two frames.

Results
-------

Both runs are ``--only lock,design,bench,mutants,coverage`` with four threads.

========  ===================  =================  ===============  ======================  ========
run       folder               all                control          coverage (lines, br.)   RTL runs
========  ===================  =================  ===============  ======================  ========
before    build/signoff/lane   27 of 30 (90.0%)   15 of 20 (75%)   99.69%, 99.59%          2.16 s
after     build/mut-lane       28 of 30 (93.3%)   15 of 20 (75%)   99.69%, 99.59%          2.53 s
========  ===================  =================  ===============  ======================  ========

Mutant 25 is proved equivalent in both. Every mutant caught before is caught after, and every
bench run passes with no mutant on. RTL runs is the simulation time of the six runs together.
The bench simulates the same cycles as before (bench_cycles 43,236, and 7,616 in
lane_half_step), and the new check is one compare at the end of a whole layer. The wall time
moves with the load of the shared machine. An earlier after-run of the same bench took
2.04 s, and lane_half_step alone took 0.052 s before and 0.054 s after.

Not checked
-----------

- Mutants 9, 23, 91, 92, 101 and 103 rest on the RTL reasoning above and on scratch runs. No
  proof of their equivalence was run.
- The scratch runs used copies of the bench and of lane_layer against the mutant netlist of the
  before-run. They are not part of the bench.
- The bench resets the lane for four cycles, not the specification's 100 ns. For mutant 9 every
  length from two cycles on gives the same result.

Whole sign-off with the new bench
---------------------------------

The lane's whole sign-off run on run 9's database with this bench
(``signoff run signoff/lane.toml -j 3 --record --out build/signoff/lane-s10``, tree of commit
42c4b5a) ends in ``SIGNOFF PASS`` with 28 checks passed. Its gate-level runs (12 of 12, the
changed half-step case among them, on the synthesized and the final netlist) pass, and its
recorded figures equal run 9's.
