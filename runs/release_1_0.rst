=======================
Release 1.0 (run m7)
=======================

1  Release
==========

Release 1.0 is the design of commit 30f4e01 as ``make signoff`` built it from a
clean checkout in run m7, with the records and documents of the commits that
follow it, which change no layout script, constraint or RTL. The chip is not
signed off: the top's sign-off verdict is SIGNOFF OPEN, and one of the
project's checks, the clock tree targets, fails. Both stand in
``signoff/pending`` with their figures.

2  Steps and wall time
======================

Run m7 ran ``make signoff THREADS=4`` in a fresh clone with an empty build
folder, in 84 minutes of wall time on four layout threads. The steps and
their results are given below.

.. table:: Steps of run m7

   ==============================  =========================================================
   Step                            Result
   ==============================  =========================================================
   walk_pipe to GDS and views      synthesis, layout with ECO stage, GDS, three timing views
   Sign-off of walk_pipe           SIGNOFF PASS, 29 checks
   rcc_top to GDS                  synthesis, layout with ECO stage, GDS with seal ring and
                                   fill
   Sign-off of rcc_top             SIGNOFF OPEN: 28 checks passed; open the routing check's
                                   layer rule (a listed fault of the check) and the record
   Flat timing                     pass
   Link insertion                  pass, both modes, every corner
   Clock trees                     fail, targets of section 6.5 missed
   Read bound                      pass, 5 cycles at every bank
   Pad list                        pass
   Routed layers                   pass
   Read paths                      pass, worst slack 0.351 ns
   Electromigration                pass, both levels
   Scan shift, routed              pass, 8 chains, 0 wrong bits
   Hand-off and read-back          pass, both levels
   ==============================  =========================================================

The port slack report, added after commit 30f4e01, ran on run m7's build and
passed; the board timing sheet gives its figures. Run r1 wrote the top's
record row into ``runs/signoff.csv`` from run m7's build.

3  Release runs of the sign-off command
=======================================

``signoff run signoff/walk_pipe.toml --release`` ran on run m7's build. Its
verdict is given in section 4 as the command printed it. The same run on the
top was not made: the release bars let nothing stay open, and the top's
pending row for the layer rule keeps its verdict from passing whatever the
layout, while the run takes about an hour.

4  Verdicts
===========

The release run of ``walk_pipe`` printed the lines below (its other 28 checks
passed, as in run m7).

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 265 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent, 1 set aside)
           note: survivor 2 (all): rtl/clock_gate.sv:11: u_stage_gate.enable stuck at 1 at pin GATE of u_stage_gate.u_cell
           note: survivor 8 (all): rtl/walk_pipe.sv:276: product_value is never reset
           note: survivor 17 (all): rtl/walk_pipe.sv:314: time_tot is never reset
           note: survivor 27 (all): rtl/walk_pipe.sv:105: hit_taken is never reset
           note: survivor 29 (all): rtl/walk_pipe.sv:170: merge_valid stuck at 1 in 'merge_valid & cal_enable_held', in the logic of sram_enable
   SIGNOFF FAIL walk_pipe (not signed off): 28 passed; failed: mutants

The release bars draw a set of mutants of their own, and the partition's
bench caught 23 of those 30 against the 85% bar, where ``make signoff`` caught
all 30 of its set. The survivors above, a clock gate's enable held high and
registers left without a reset, need better tests in the partition's bench;
that work is open, and the design is not changed for it.
