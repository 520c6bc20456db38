Integrator mutants
==================

The top's function checks draw 30 mutants over all modules and 20 more in control logic, with the
four lanes and the front end inside as RTL. The whole sign-off of the base outline's ECO round
(build/signoff/ecoA4-whole) caught 27 of 30 and 17 of 20, with mutant 29 set aside by the
command's rule for RAM pins. One new case, steep, now catches the control mutants 91 and 109. The
other four survivors cannot reach an output of the top, or were not reached by any stimulus we
found, and they stay listed for the reasons below. The draw depends only on the RTL, so the
after-run drew the same numbers.

===  =======  ======================  ================================================  ======================
no.  draw     place                   change                                            outcome
===  =======  ======================  ================================================  ======================
19   all      rtl/lane_limit.sv:33    lane 2 ``passed[2]`` inverted at the flop         not reached, see below
22   all      rtl/fe_config.sv:70     front-end copy of H02 keeps its value in reset    rewritten before use
28   all      rtl/fe_offset.sv:38     ``offset`` loads in every cycle                   only on idle beats
91   control  rtl/lane_interp.sv:145  lane 2 ``lo_local`` loads during a stall          caught by steep
100  control  rtl/lane_interp.sv:145  lane 0 ``s0_first`` cleared with no row start     only on empty slots
109  control  rtl/lane_gather.sv:73   lane 0 ``last_valid`` moves when no pixel issues  caught by steep
===  =======  ======================  ================================================  ======================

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

Not checked
-----------

- The steep case is checked on its first 12 build rows only. Its other rows hold no sample, and
  DONE and the end of its layer are not exercised.
- Mutant 19 has no test. A lane-level check of ``lb_limit`` against the write rule would reach
  it more directly than any top-level stimulus.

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
