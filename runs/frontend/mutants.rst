Front-end mutants
=================

The front end's function checks draw 30 mutants over all modules and 20 more in control logic,
and run the four bench runs against each. The whole sign-off of the front end
(build/signoff/frontend) caught 26 of 30 and 19 of 20, with mutant 106 proved equivalent. A
reset test at the specification's minimum length now catches mutant 1. The other four
survivors stay listed for the reasons below. The draw depends only on the RTL, so the after-run
drew the same numbers.

===  =======  ============================  ===============================================  ===========================
no.  draw     place                         change                                           outcome
===  =======  ============================  ===============================================  ===========================
1    all      rtl/frontend.sv:52            ``frontend_rst_n`` stuck at 1                     caught by the reset checks
9    all      rtl/fe_pixel_bus.sv:29        ``pix_row`` loads in every cycle                  only pix_row with no beat
23   all      rtl/fe_framing.sv:159         ``continuous_row[9]`` stuck at 0 in the step     needs 514 active rows
28   all      rtl/fe_homography.sv:93       bit 6 of FRAMES - 1 stuck at 1 in the compare    needs a whole frame
101  control  rtl/fe_homography.sv:93       build row 1023 test inverted for ``frame``       needs a whole frame
===  =======  ============================  ===============================================  ===========================

Registered reset (1)
--------------------

With ``frontend_rst_n`` stuck high the logic never enters reset, and only the flops on the port
reset (the configuration inputs and ``ing_ready``) are cleared. In a reset in mid-traffic the
pixel pipeline carries on, so beats that were in flight reach the pixel bus during the reset,
and framing and the row sequencer carry on with the abandoned layer after it. The bench had a
reset plusarg that no run used. It held the reset for four cycles and looked at no output
while the reset was low.

The specification (Resets) has the logic enter reset one cycle after the port, ``ing_ready``
fall in the first cycle of a reset, and a running layer abandoned. Beats that arrive while no
layer runs are discarded without a framing error (Frames and ingress, Framing errors). The
bench now holds these in every run:

- ``ing_ready`` is low from the second edge of a reset.
- ``pix_valid``, ``anc_valid``, ``anc_end`` and ``evt_framing`` are low from the third edge of
  a reset until the next ``cfg_start``.

The clamp run now takes ``+reset``. After 1,500 pixel beats (frame 0, row 5, beat 220) the
bench holds ``rst_n`` low for 100 ns (107 cycles), configures the layer again with the first
write (ROWS) in the first cycle after the reset, and runs it to the end with every check. A
scratch copy of the bench (build/mut-frontend-work) that released the reset one cycle later, so that the ROWS write fell in the last
reset cycle, failed on the footprints of the default 1,024 rows::

    BENCH FAIL row 3 lane 3 footprint 5 to 8, expected 5 to 7

From a start of zeros, mutant 1 fails two cycles into the mid-traffic reset. From all ones, as
sign-off starts the mutants, it already fails in the power-up reset of the shortest run::

    frontend_clamp: reset at cycle 4643 after 1500 pixel beats
    BENCH FAIL pix_valid 1 anc_valid 0 anc_end 0 evt_framing 0 at cycle 4645, in reset

    BENCH FAIL pix_valid 1 anc_valid 1 anc_end 0 evt_framing 0 at cycle 2, in reset

The wait for the 1,500th beat first had no watchdog. In the first after-run, since replaced in
build/mut-frontend, mutant 97 (mask row counter) sent no beat, and its clamp run hung until the sign-off time-out. The wait now has
the bench's watchdog, and mutant 97 fails with ``watchdog: 0 pixel beats before the reset``.

Pixel row enable (9)
--------------------

With the condition stuck, ``pix_row`` loads ``corrected_row`` in every cycle. ``corrected_row``
itself loads only with a beat, so in normal traffic both designs show the same value. They
differ only after a reset, until the first beat. The design shows the reset value 0, and the
mutant shows the row of the last beat before the reset, or the power-up value of
``corrected_row``. ``pix_valid`` is low throughout. A scratch check that ``pix_row`` stays 0
between a reset and the next layer start (build/mut-frontend-work, clamp run with the reset)
fails with the mutant and passes without it::

    BENCH FAIL pix_row 5 without a beat after a reset, cycle 4752          (start of zeros)
    BENCH FAIL pix_row 1048575 without a beat after a reset, cycle 10      (start of ones)

The specification defines the pixel bus by its beats, and *Ports and registers* gives the
partition outputs no reset value and no hold between beats. Such a check would hold the RTL to
its own behaviour, so it was not added and mutant 9 stays a survivor. If the interface states
that the pixel-bus fields are 0 until the first beat after a reset, or that they hold between
beats, the scratch check catches the mutant as it stands.

Continuous row counter (23)
---------------------------

``continuous_row`` numbers the active rows over the layer and drives ``pix_row``. With bit 9 of
the adder input stuck at 0, the row after source row 512 is numbered 1 instead of 513. A run
must therefore send 514 active rows, which is at least 131,584 beats. The longest bench run
sends 32 active rows (frontend_pixels, two frames of 16).

Frame end of the homography (28, 101)
-------------------------------------

At the end of build row 1023 the row sequencer stops if ``frame`` is FRAMES - 1, and otherwise
steps ``frame`` and ``frame_base`` (fe_homography.sv, lines 92 to 99).

- Mutant 28 forces bit 6 of FRAMES - 1 to 1 in the compare. For any FRAMES - 1 with bit 6
  clear, every case in the bench among them, the sequencer never stops and sends anchors
  beyond the layer's FRAMES x 1024 build rows (specification, Anchors and build rows).
- Mutant 101 steps ``frame`` at the end of every build row except 1023. With FRAMES of 2 or
  more, ``frame`` reaches FRAMES - 1 within the first rows, so the sequencer stops after frame
  0. With FRAMES = 1 nothing changes.

Both show only when build row 1023 ends. A build row takes 130 cycles of issue (65 anchors,
one every other cycle) plus the drain and the ready check, and the longest bench run reaches
144 build rows. A frame count with bit 6 set would only hide mutant 28. What the bench lacks is
the end of a frame, and that is a long count.

We ran one scratch case to measure the cost (build/mut-frontend-work). It has FRAMES 2, ROWS
264, MASK_ROWS 1 and the unit homography, with a copy of the bench whose watchdog was raised
and which checks that exactly FRAMES x 1024 build rows arrive and no more in the next 1,000
cycles. The 2,048 build rows ended at cycle 330,112 (about 161 cycles a row), and the three
mutants failed::

    23:  BENCH FAIL pixel beat row 1 beat 0, expected row 513 beat 0
    28:  BENCH FAIL watchdog: 2253 of 2048 build rows
    101: BENCH FAIL watchdog: 1024 of 2048 build rows

Without a mutant the case passed in 331,112 cycles, 0.88 s on the RTL and 1.41 s on the mutant
netlist. That is 4.6 times the cycles of the whole bench (71,737). One frame for mutants 23 and
28 alone still takes at least 165,000 cycles. Against an aim of 10% more bench time, the three
mutants stay listed as long-counter survivors.

Results
-------

Both runs are ``--only lock,design,bench,mutants,coverage`` with three threads.

=======  ======================  =================  ===============  =====================  ============  ========
run      folder                  all                control          coverage (lines, br.)  bench cycles  RTL runs
=======  ======================  =================  ===============  =====================  ============  ========
before   build/signoff/frontend  26 of 30 (86.7%)   19 of 20 (95%)   97.89%, 97.06%         67,042        0.145 s
after    build/mut-frontend      27 of 30 (90.0%)   19 of 20 (95%)   97.89%, 97.06%         71,737        0.171 s
=======  ======================  =================  ===============  =====================  ============  ========

Mutant 106 is proved equivalent in both. Every mutant caught before is caught after, and every
bench run passes with no mutant on. The changed bench also passes sign-off's gate-level runs
(``--only gatesim``, build/mut-frontend-gatesim) on the synthesized and the final netlist, from
three random starts and from all ones. Bench cycles is the sum over the four runs:

=============================  ==============  =============
run                            before          after
=============================  ==============  =============
frontend_pixels                20,284          20,284
frontend_clamp (with reset)    9,383           14,078
frontend_framing               13,453          13,453
frontend_pixels, gaps, seed 2  23,922          23,922
=============================  ==============  =============

The reset adds 4,695 cycles (7.0%), mostly the second configuration of the offset table. RTL
runs is sign-off's rtl_simulation_s. Its wall time moves with the load of the shared machine,
and the unchanged gaps run alone went from 0.037 s to 0.061 s between the two runs.

Not checked
-----------

- Mutants 9, 23, 28 and 101 rest on the RTL reasoning above and on scratch runs with copies of
  the bench against the mutant netlist of the before-run. The copies are not part of the bench.
- The power-up reset of every run is still eight cycles, shorter than the specification's
  100 ns. Only the mid-traffic reset is at the minimum length.

The front end's whole sign-off run on run 12's database with this bench
(``signoff run signoff/frontend.toml -j 3 --record --out build/signoff/frontend-s10``, tree of
commit 42c4b5a) ends in ``SIGNOFF PASS`` with 28 checks passed, gate-level runs 8 of 8, and
recorded figures equal to run 12's.
