Integrator mutants
==================

The top's function checks draw 30 mutants over all modules and 20 more in control logic, with the
four lanes and the front end inside as RTL. The whole sign-off of the base outline's ECO round
(build/signoff/ecoA4-whole) caught 27 of 30 and 17 of 20, with mutant 29 set aside by the
command's rule for RAM pins. One new case, steep, now catches the control mutants 91 and 109. Of the
other four survivors, 22 and 100 are proved equal on their modules, a unit test of
``lane_limit`` catches 19, and 28 equals the RTL on its modules unless an offset write meets a beat read, which the layer
control allows only after a layer is done; that no lane then uses the beat is not proved. The draw depends only on the RTL, so the
after-run drew the same numbers.

===  =======  ======================  ================================================  ======================
no.  draw     place                   change                                            outcome
===  =======  ======================  ================================================  ======================
19   all      rtl/lane_limit.sv:33    lane 2 ``passed[2]`` inverted at the flop         caught by the unit test
22   all      rtl/fe_config.sv:70     front-end copy of H02 keeps its value in reset    proved equal
28   all      rtl/fe_offset.sv:38     ``offset`` loads in every cycle                   differs on a collision
91   control  rtl/lane_interp.sv:145  lane 2 ``lo_local`` loads during a stall          caught by steep
100  control  rtl/lane_interp.sv:145  lane 0 ``s0_first`` cleared with no row start     proved equal
109  control  rtl/lane_gather.sv:73   lane 0 ``last_valid`` moves when no pixel issues  caught by steep
===  =======  ======================  ================================================  ======================

On the mended RTL
-----------------

The function checks on the RTL of commit ``ace31d7`` (``signoff run signoff/integrator.toml -j 3
--only lock,design,bench,mutants,coverage --out build/s13/int-function2``), after the mends of the
pixel-bus beats at a layer start and of the APB crossing, caught 27 of 30 and 19 of 20, with lines
99.87% and branches 99.85% covered. The changed modules renumbered the draw, and the
four survivors are the mutants of the table above under new numbers: 20 is 19 (``passed[2]`` of
lane 2), 22 and 100 keep theirs, and 27 is 28 (``offset`` loads in every cycle). The project's own
proofs and unit tests keep the old numbers as their names. An earlier run on commit ``afaed66``
(build/s13/int-function) caught 26 of 30, the fourth survivor being 15 in the new crossing
(``command_valid || command_pending`` inverted in the load of ``reply_status``). Reasoning about it
found that the error reply of a core access cut off by the reset carried the status from before
the reset; the reply now waits one edge (commit ``ace31d7``) and a read right after such a reply is
checked in the resets run.

Steep case (91, 109)
--------------------

Both mutants need a build row that reads line-buffer slots whose rows have just been replaced,
or a gather stall at one exact pixel. Neither occurs in the existing cases, where dv/dy is near
1 or below and every lane's row enters the frame at its first pixel. We added the case steep
to tests/cases/make_cases.py, with u = 0.05 (x - 127.5) and v = 5 x / 1024 + 7.99999 y - 3.7378
over ROWS = 64. Each build row reads two source rows eight below those of the row before, so
it finds the same slots holding new rows. Lane 0 enters the frame at its column 128 on every row.
On build row 0 lane 2 is above the frame up to its column 252. All samples fall in build rows 0
to 8, and the model raises no status bit for the case.

- Mutant 91. On build row 0 lane 2's first 253 pixels wait for nothing, so pixel 253, the first
  sample inside the frame, stalls on source row 1 while pixel 255 sits in the step stage and the
  next row's anchors are already in. With the mutant, ``lo_local`` takes the next row's lowest
  row (6) during the stall. Pixel 255 of row 0 is then checked against row 6, dropped, and
  reported as a footprint error.
- Mutant 109. Lane 0's first pixel of a row is outside the frame and issues without a stall.
  The design clears ``last_valid`` there, because a slot may hold the row eight on. The mutant
  updates ``last_valid`` only in cycles that issue nothing, so the banks stay marked from the
  row before, and the first samples inside the frame reuse words of the old rows.

The tilt run now ends with the steep case, checked on its leading rows. It programs the case,
starts the layer, waits until build rows 0 to 11 are in memory, and requires STATUS to read
BUSY alone. It then compares the 12 row checksums with the model and abandons the rest of the
layer with a core reset, so the frame's remaining 1,012 empty build rows cost no time. Without a
mutant the run passes. In the after-run the two mutants fail there::

    91:  BENCH FAIL steep: STATUS 0x00000012 after 12 build rows, BUSY alone expected
    109: BENCH FAIL steep: 7 of 12 build rows differ from the model

Survivors
---------

Mutant 100 changes the hold path of ``s0_first``, taken when the gather advances with no pixel
left in the row and no row to start. ``s0_first`` is set only with a row start and cleared by
the next pixel of that row, and a row has 256 pixels. The path is therefore taken only while the
step stage is empty, and ``pixel_first`` is used only together with ``issue``. A probe on the RTL
(not committed) counted the path 19,821 to 104,382 times in each of the 12 runs after the reset,
never with ``s0_valid`` high.

Mutant 22 keeps the front end's copy of H02 through a reset. The front end uses its coefficients
only after ``layer_start``, and its row sequencer waits in ROW_IDLE until then. Every
``cfg_start`` comes from the configuration sequence of the layer control, whose steps 7 to 15
write all nine coefficients first, and a core reset clears that sequence together with the
front end. The reset value is thus always overwritten before it is read. Over the 12 runs the
probe saw 62 front-end layer starts after the reset, each preceded by an H02 write since the
last front-end reset. (Two more pulses in the first three cycles of the resets run come from its
random start state, before the reset reached the front end.)

Mutant 28 loads the offset register from the SRAM output in every cycle instead of the cycle
after a read. The corrected pixel is taken onto the pixel bus only when ``corrected_valid`` is
high, which is exactly that cycle, and both versions then hold the same word. A difference could
only come from a beat read in the cycle of an OFFSET_HI write, which the layer control refuses
while BUSY. Such a beat can still occur after DONE, while the front end drains the rows of the
last frame that no build row reads, but every lane has then finished, and the next layer's
gather ignores rows written before its own start. The probe counted no read that met a write in
any run.

Mutant 19 inverts bit 2 of lane 2's registered gather beat in the write limit. When that bit is
0, lane 2 allows the front end four beats of row lo + 8 beyond the beats that its gather has
passed, and when it is 1, four fewer. Only the first is a fault, and it shows only when lane 2's
limit is the lowest of the four, the lane is in the part of a row where the next row's lowest
row is known, and the front end is waiting at that limit. We tried nine geometries with a
scratch bench (build/mut-top-dev, not committed) in which the same change was applied to lane 2 alone, with a
probe on lane 2's line-buffer writes.

- With lanes 0 and 1 outside the frame and lane 2 entering it late in its row, lane 3 ran about
  150 pixels ahead, and the next row's anchors reached lane 2 only as its row ended.
- With lane 2 on the highest columns and the lanes staggered by LANE_BASE, lanes 0 and 1 held
  the lower limit through lane 2's rows, and lane 2 was lowest for two cycles a row.
- In cases whose last build row leaves source rows unread (dv/dy from 0.45 to 0.98), the front
  end waited on lane 2's limit with bit 2 clear in at most 912 cycles of a run, and it never got
  past lane 2's gather beat.

No run wrote a line-buffer word past lane 2's gather beat, and all passed with the change. The
front end's own assertion ``pixel_below_limit`` fails on the hand-made RTL change, because the
limit then falls, but the mutant check reads the RTL without assertions.

Figures
-------

=========================  =========================  ============================
figure                     before (ecoA4-whole)       after (build/mut-top)
=========================  =========================  ============================
mutants caught, all        27 of 30 (90%)             27 of 30 (90%)
mutants caught, control    17 of 20 (85%)             19 of 20 (95%)
survivors                  19, 22, 28, 91, 100, 109   19, 22, 28, 100
lines covered              1,518 of 1,520             1,518 of 1,520
branches covered           640 of 641                 640 of 641
tilt run                   289,996 cycles, 7.2 s      328,555 cycles, 8.2 s
all 12 runs                6,134,712 cycles           6,173,271 cycles
=========================  =========================  ============================

The after-run is ``signoff run signoff/integrator.toml -j 6 --only
lock,design,bench,mutants,coverage --out build/mut-top``. Every check passed, and every bench
run passed with no mutant on. The added stimulus costs 38,559 cycles, 0.6% of the bench's
simulated cycles and one second of the tilt run. The runs' wall times move with the machine's
load (144 s in all for the baseline, 125 s for the after-run), so we compare cycles. The whole
after-run took 12 min 47 s, of which the mutants took 766 s.

Directed tests for the long-run survivors
-----------------------------------------

Mutant 19 was not reached from the top, because the front end waits on the lowest of the four
limits. We test ``lane_limit`` alone (tb/unit/lane_limit_unit_tb.sv), where ``lb_limit`` is the
module's own output. The testbench models the interpolator's step, check and request stages and
the gather's issue cycle by cycle, as in ``lane_interp`` and ``lane_gather``. A row starts when
the step stage has no pixel left and the next row's anchors are in, and those anchors arrive 30
to 359 cycles after the previous row start. The stages move only without a stall, and a stall
lasts one cycle or, in one of four, up to 12.

========  =========  =======  ======  ========  ==========
layer     LANE_BASE  du/dx    dv/dy   rows      stalls
========  =========  =======  ======  ========  ==========
unit      256        1.0      1.0     24        10%
wide      256        1.97     1.5     20        30%
narrow    0          0.6      0.5     24        10%
slow      512        1.86     0.98    16        5%
========  =========  =======  ======  ========  ==========

In every cycle the testbench checks ``lb_limit`` against the specification (*Line buffer* and
the lane's port table in *Ports and registers*):

- It never falls during a layer.
- It never passes the first position that the write rule forbids. Rows below lo_cur + 8 are
  free, rows below lo_next + 8 are free in the beats that every later pixel of the row has
  passed (ui beyond the beat), and beats outside the window are never written. Behind the
  gather of the layer's last row every row is free.
- It is all ones from the fourth cycle after the layer's last gather.

Of the 29,082 cycles checked, 11,701 have the limit behind the gather within row lo + 8, which is
where the mutant acts. The patch tests/cases/mutants/integrator_19.patch inverts bit 2 of
``passed`` at the flop's output. As in the mutated netlist, the hold path reads the inverted
output, so the stored bit toggles in every cycle without an issue. The patch changes the module,
while the draw changed lane 2 alone, and the test has a single instance. The test passes on the
RTL and fails on the mutant in the first row::

    UNIT PASS lane_limit: 4 layers, 29082 cycles checked, 11701 of them behind the gather in row lo + 8
    UNIT FAIL lane_limit: lb_limit 2925 (row 11 beat 109) beyond the write rule's 2921 (row 11 beat 105), gather row 0 pixel 167 at cycle 345

The limit is four beats ahead of the write rule in row lo + 8 (lo = 3), so the front end could
write source row 11 over row 3 in beats that the gather has not passed. The item on mutant 19
under *Not checked* below was written before this test.

The run was ``make -f scripts/mutant_tests.mk test-mutant-units-kill`` (build/mutant-tests) with
Verilator on two cores, 1 min 52 s for the directed tests of all levels and their five patches.
The lane_limit test builds in 10 s and simulates in 0.02 s.

Sign-off's own mutation check runs only the bench, so its count does not change. Mutant 19 stays
a survivor there, and build/signoff/ecoA4-s10 still counts 27 of 30 and 19 of 20.

Proofs of the unobservable survivors
------------------------------------

Each proof is a miter in tests/cases/mutants/, built as in the lane's mutant record. The RTL module and a copy with the mutant's patch get the same inputs,
and the outputs of the scope are asserted equal in every cycle outside reset. Every reset lasts
two cycles or more, the first from the start. The SRAM model returns a shared free word for an
enabled read and a free word of each copy after a write or a cycle without enable, and both
copies must write and read every macro alike. Each proof covers every instance of its module,
so the proof of 100 holds for lane 0.

===========================  ==========================================  ============  ==============  ======  ====
proof                        scope                                       engine        depth           result  time
===========================  ==========================================  ============  ==============  ======  ====
22                           ``fe_config`` and the front end's reset     smtbmc yices  16 half cycles  pass    3 s
config_h02                   ``top_layer_control``                       abc pdr                       pass    2 s
28                           ``fe_offset``, ``fe_correct``,              smtbmc yices  10              fail    1 s
                             ``fe_pixel_bus``
28 without collisions        the same                                    smtbmc yices  10              pass    6 s
100                          ``lane_interp``                             smtbmc yices  4               pass    4 s
===========================  ==========================================  ============  ==============  ======  ====

The passes of smtbmc are k-induction proofs. The configuration proofs run on a clock that toggles
in every solver step, so that the clock gates of the coefficients keep their latch, and their
depth counts half cycles. The rules that the proofs assume, and where the top guarantees them:

- Functional mode, ``scan_en`` low (22, config_h02).
- After a reset of the front end's port, no ``cfg_start`` comes before a write of H02 (22). The
  proof config_h02 shows it on ``top_layer_control``, with each write counted as the front end
  sees it. The front end's port reset is the core reset a cycle later, from the partition reset
  register of ``top_reset``, and ``cfg_*`` and ``cfg_start`` go from the layer control straight
  to the front end. That wiring is taken from integrator.sv and is not part of a proof.
- For 28 without collisions only, no offset write meets a beat read. The layer control refuses
  OFFSET_HI while BUSY, so this holds from START to DONE but not after DONE.

H02 is compared from ``layer_start`` until the next reset, because the homography's row
sequencer waits in ROW_IDLE until then and takes the coefficients only at ``layer_start`` and at
the row restarts of a running layer. The offset proof models the framing register that raises
``beat_active`` in the cycle after a beat's read, and compares the pixel-bus beat fields with
``pix_valid``. The proof of 100 is the one of the lane's mutant 92, with ``pixel_first``
compared with ``pixel_valid`` and both copies powered up alike. Without the H02 rule, or with H02
compared in every cycle, the proof of 22 fails (variants run by hand and not kept).

Mutant 28 is observable at the front end's pixel bus. The counterexample, cycle by cycle:

- Cycles 0 and 1 are in reset.
- In cycle 2 a beat read meets an offset write at the SRAM port. The write takes the port, so
  ``read_pending`` stays low.
- In cycle 3 the design keeps ``offset``, which still holds the word of the last read, and the
  mutant loads the macro's output after a write, which the model leaves unknown.
- In cycle 4 ``corrected_valid`` is high and the two corrected beats differ.
- In cycle 5 ``pix_valid`` is high with different ``pix_data``.

Both results are wrong for that beat, the design's by the previous offset word. At the top such
a beat comes only after DONE, from the rows of the last frame that no build row reads, as argued
above, and that argument was not proved. An OFFSET_HI write in the cycle of an active beat read
on the front end alone would show the mutant, but the interface gives offset writes the bus only
while no layer runs and states no outcome for such a beat. No stimulus at the top's ports was
found.

The bad cases must end in a counterexample and do: the front end's mutant 26 (bit 21 of H02
inverted) for the configuration proof, a layer control that starts its sequence at step 10 for
config_h02, the front end's mutant 5 (bit 4 of ``offset`` stuck at 0) for the offset proof
without collisions, and the lane's mutant 93 for the interpolation.

The figures are from ``make -f scripts/mutants.mk test-mutant-proofs test-mutant-proofs-bad``
(build/mutant-proofs), one proof at a time with one solver process for the base case and one
for induction. Both targets, with the lane's and the front end's proofs, took 1 min 5 s.
The same proofs on smtbmc z3, from a scratch copy of the runner (build/mutant-proofs/cross-z3),
gave the same results for 22, 28 and 100. On z3, 28 without collisions timed out after 600 s,
which counts as a failure there, so that result rests on Yices alone.

Not checked
-----------

- The steep case is checked on its first 12 build rows only. Its other rows hold no sample, and
  DONE and the end of its layer are not exercised.
- Mutant 19 is caught by the unit test of ``lane_limit`` alone, whose interpolator and gather
  are a cycle model written from the specification, and whose bound on ``lb_limit`` catches
  only a limit more than about one beat ahead of the write rule. No top-level stimulus reaches
  it.
- Mutants 22 and 100 are proved on their modules, with the top's wiring of the configuration
  bus and the partition resets read from the RTL.
- Mutant 28 differs on a beat read that meets an offset write. That it never reaches an output
  of the top rests on the reasoning above.

Whole sign-off with the new bench
---------------------------------

The base outline's whole sign-off run on make's ECO round ecoA4 with this bench
(``signoff run signoff/integrator.toml -j 8 --record -D results=.../ecoA4 --out
build/signoff/ecoA4-s10``, tree of commit 42c4b5a) ends in ``SIGNOFF OPEN`` with 28 checks
passed and the IR tool row open, as ecoA4-whole did. Its gate-level runs (24 of 24, the tilt
run with the steep case among them, on the synthesized and the final netlist) and its mutants
pass, and every recorded figure equals ecoA4-whole's. The revised outline's whole run on make's revised round with this bench
(``signoff run signoff/integrator_revised.toml -j 5 --record``, build/signoff/revised11-eco5-s10,
same tree) ends in ``SIGNOFF OPEN`` with 29 checks passed and the IR tool row open (VSS 2.0163%),
gate-level runs 24 of 24, and its recorded figures equal revised11-eco5-full's.
