=======================
Release 1.1 (run m11)
=======================

1  Release
==========

Release 1.1 is the design of commit 8bfc2bd as ``make signoff`` built it from
a clean checkout in run m11, with the records and documents of the commits
that follow it, which change no layout script, constraint, RTL or testbench.
The chip is not signed off: the top's sign-off verdict is SIGNOFF OPEN on the
routing check's layer rule, a listed fault of the check, and one of the
project's checks, the clock tree targets, fails. Both stand in
``signoff/pending`` with their figures.

Run m9, the first candidate, missed the link insertion budget at the slow
corner (``runs/candidate_m9.rst``). The clock tree stage was changed so that
the link receivers hang from the link trunk (section 3), and run m10 on that
change failed the sign-off command's fanout limit at the end of each link's
chain (section 4). Run m11 is run m10 with that corrected.

2  Steps of run m11
===================

Run m11 ran ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` on a fresh
clone of commit 8bfc2bd, in 96 minutes of wall time. The release runs of
both levels ran beside it on other cores once each level's sign-off run had
written its report. The steps and their results are given below.

.. table:: Steps of run m11

   ==============================  =============================================================
   Step                            Result
   ==============================  =============================================================
   walk_pipe to GDS and views      pass
   Sign-off of walk_pipe           SIGNOFF PASS, 28 checks; the record written
   rcc_top to GDS                  pass, 53 spare groups, clk_bx mux at (1361, 1142) um
   Sign-off of rcc_top             SIGNOFF OPEN: 28 checks passed; open the layer rule; the
                                   record written
   Flat timing                     pass, setup +0.409 ns slow, hold +0.063 ns fast
   Edge timing                     pass, views within 2 ps of flat timing
   Link insertion                  pass, both modes, every corner; 1.717 ns at most against
                                   1.84 ns at the slow corner
   Clock trees                     fail, targets of the specification, section 6.5, missed
   Read bound                      pass, 5 cycles at every bank
   Pad list                        pass
   Routed layers                   pass
   Spare groups                    pass, farthest register 229.4 and 196.7 um from a group
   Read paths                      pass, worst slack 0.407 ns
   Port slack                      pass
   Electromigration                pass, both levels
   Scan shift, routed              pass
   Hand-off                        pass, both levels
   Hand-off read-back              pass
   ==============================  =============================================================

The excerpts of the sign-off reports are in ``runs/rcc_top_m11_signoff.txt``
and ``runs/walk_pipe_signoff.txt``, and the five worst setup and hold paths
of each mode at the slow and fast corners in ``runs/rcc_top_m11_paths.txt``.
The spare groups are those of run m9's placement, which runs m10 and m11
rebuilt byte for byte (``runs/rcc_top_m9_spares.txt`` and
``runs/walk_pipe_m9_spares.txt``). ``runs/signoff.csv`` is the file that run
m11 wrote.

3  Link receivers on the trunk (runs c1 to c5)
==============================================

Run m9 missed the slow budget of the link capture registers because the
trunk was deepened to keep them within the port window of the ``clk_bx``
mean, and that mean was set by the receivers' other registers on the tree
builder's tree. Of the 1,630 ``clk_bx`` sinks, 1,520 are in the eight link
receivers (190 in each), and on run m9's tree they came about 0.5 ns after
the capture registers at the slow corner. The changes were tried at the clock
tree stage on run m9's placement, which run m10 rebuilt byte for byte, and
judged by the tree's own estimate at the slow corner, measured from the port
after repair. Runs c3 and c5 were also routed and given to the sign-off
command's slack and clocks checks.

.. table:: Clock tree trials on run m9's placement

   =====  ==============================================  ================  ===========  ===========================================
   Run    Change                                          Capture (ns)      Mean (ns)    Result
   =====  ==============================================  ================  ===========  ===========================================
   m9     receivers on the builder's tree, two trunk      2.270 to 2.388    2.826        port skew 0.611 ns; insertion over at slow
          buffers added
   c1     receivers' registers and gates on their link's  2.086 to 2.322    2.412        the builder moved the mux to the east edge,
          chain, mux left free                                                           the longest trunk 2,233 um
   c2     mux held at the centre of the capture           2.069 to 2.259    2.425        the path to link 1 runs 4.2 mm
          registers
   c3     mux held where the longest path from the pad    1.976 to 2.146    2.297        routed: clocks check fails, 429 ps of slew
          to a link is shortest (2,798 um), larger mux                                   at the typical corner on 991 pins
   c4     a buffer behind each receiver clock gate        1.974 to 2.144    2.281        0.148 ns of slew at a lockup latch 540 um
                                                                                         away
   c5     a large buffer where a gate's load lies over    1.974 to 2.144    2.291        routed: slack and clocks pass, port skew
          60 um away                                                                     0.305 ns; link insertion passes
   =====  ==============================================  ================  ===========  ===========================================

The tree builder had moved the clock mux towards the mean of the sinks that
stay on its tree. In run m9 those were the receivers, and it left the mux
among them; in run c1 they were the bunch event capture and the readout's
output registers, and it took the mux to the east. Placed by hand at the
centre of the links (run c2), the mux made the path from the pad to link 1 run
down to the mux and back up. In run c3 the mux stands where the longest path
from the pad over the mux to a link is shortest, which is the smallest
insertion that the geometry allows, and the remaining links come earlier by
up to 0.17 ns.

Run c3 failed the sign-off command's clock slew limit. Off the builder's tree,
each receiver clock gate drove its eight registers from its own weak output,
and two of them also clock a scan chain's lockup latch about 500 um away. The
sign-off command read 429 ps at ``chain8_1_lockup/GATE_N`` at the typical
corner against 150 ps. A buffer behind each gate (run c4) left 0.148 ns at the
slow corner at that latch, and a large buffer for a gate whose load lies more
than 60 um from the buffer (run c5) left no receiver pin among the worst
clock slews. On the routed run c5 the sign-off command's clocks check
passed, with a worst clock slew of 55.9 ps at the typical corner, and the link
insertion check passed in both modes at every corner. Commits c0aa0ce and
8ae0a58 hold the change.

4  Run m10 and the fanout of the chain ends (runs m10 and c6)
=============================================================

Run m10 was ``make signoff`` on a fresh clone of commit 8ae0a58, which holds
the change of run c5. Its layout was byte-identical to run c5's. The
partition passed as before (SIGNOFF PASS, and its release run r5 passed with
30 of 30 mutants), but the top failed the electrical check:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 333 s
           fail fanout/func/slow_1p08V_125C: 8 pins over; worst link_trunk_118/X 9 (at most 8), link_trunk_147/X 9 (at most 8)
   SIGNOFF FAIL rcc_top (not signed off): 27 passed; failed: electrical; open: routing; ...

Each receiver had eight leaves, which the receiver tree hung straight on the
end of its link's chain, beside the capture leaf. The chain's end then drove
nine loads against the kit's fanout limit of eight, which the sign-off
command applies to clock nets too. Runs c3 and c5 had been given only the
slack and clocks checks, so they did not show it. Every other check of run
m10 passed, with setup +0.263 ns and hold +0.070 ns. Run m10 was stopped
during its project checks, and its top release run was not made.

A receiver tree now takes at most seven branches at the chain's end, and a
receiver with eight leaves gets a level of two large buffers above them. Run
c6 tried it on run m9's placement, routed it and gave it to the sign-off
command's slack, clocks and electrical checks, which all passed: the
electrical check found no pin over its fanout, the ``clk_bx`` port skew was
0.429 ns, setup +0.409 ns and hold +0.063 ns. The capture registers lead the
``clk_bx`` mean by 0.427 ns in the tree's estimate, and no buffer is added to
the trunk. Commit 8bfc2bd holds the change, and run m11's layout is
byte-identical to run c6's.

5  Release runs
===============

Run r6 was ``signoff run signoff/walk_pipe.toml --release`` on run m11's
build, in 3.5 minutes. It printed:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 209 s
           note: all: set aside by rule, without proof, and redrawn: 10. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   SIGNOFF PASS walk_pipe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its mutant items read "30 of 30 caught (2 others proved equivalent, 1 set
aside)" and, in control logic, "20 of 20 caught (1 others proved
equivalent)".

Run r7 was ``signoff run signoff/rcc_top.toml --release`` on run m11's
build. It was cut off when the machine was shut down, before it printed a
verdict, and run m11's build was lost with the machine's cache folder. Run
m12 (section 7) made ``make signoff`` again on a fresh clone of commit
8bfc2bd, and the release runs r8 and r9 ran on its build beside it.

Run r8 was ``signoff run signoff/walk_pipe.toml --release -j 3`` on run
m12's build, in 16 minutes on three cores that a CI run shared. It printed
the same lines as run r6: SIGNOFF PASS, 29 passed, with the mutant items
"30 of 30 caught (2 others proved equivalent, 1 set aside)" and "20 of 20
caught (1 others proved equivalent)" in control logic.

Run r9 was ``signoff run signoff/rcc_top.toml --release -j 4`` on run m12's
build, in 95 minutes beside the top's own sign-off run. It printed, among
its 36 check lines:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 3210 s
           fail top_layer: 69 nets above Metal5: bx_zero on TopMetal2 at 838.000 2614.000 um, clk_bx on TopMetal2 at 1396.000 2614.000 um, clk_core on TopMetal2 at 1303.000 2614.000 um, link1_data[0] on TopMetal2 at 105.000 1954.000 um, link1_data[1] on TopMetal2 at 105.000 2047.000 um and 64 more [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 4695 s
           note: survivor 93 (control): rtl/walk_pipe.sv:51: u_core.u_regs.cal_req[0] inverted as the condition of 'end else if (cal_req) begin', in the logic of u_core.u_pipe0.cal_wdata_held
           note: survivor 100 (control): rtl/walk_pipe.sv:51: u_core.u_regs.cal_req[1] inverted as the condition of 'end else if (cal_req) begin', in the logic of u_core.u_pipe1.cal_wdata_held
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL rcc_top (not signed off): 29 passed; failed: routing; not applicable: lock, frozen, rebuilt, faults

Every release bar but the routing check's layer rule passed, and that rule
fails on the 69 bond-pad shapes that ``signoff/pending`` lists as a fault of
the check. The mutant items read "30 of 30 caught (1 others proved
equivalent)" and, in control logic, "18 of 20 caught (2 others proved
equivalent)", 90% against 70%. The two survivors are the ``cal_req``
mutants of each pipe, which the top testbench cannot tell apart at the pins,
since the register interface holds the calibration data still while a
request is pending; the partition's testbench catches the same change (runs
r6 and r8). Every check's line is in ``runs/rcc_top_release_r9.txt``,
written by ``scripts/signoff_excerpt.py`` from the run's report.

6  Figures
==========

The sign-off figures of run m11 are given below against run m9.

.. table:: Sign-off figures, runs m9 and m11

   ===============================  ====================  ====================
   Figure                           m9                    m11
   ===============================  ====================  ====================
   Top setup, slow corner           +0.314 ns             +0.409 ns
   Top hold, fast corner            +0.077 ns             +0.063 ns
   walk_pipe setup, slow corner     +0.454 ns             +0.454 ns
   walk_pipe hold, fast corner      +0.097 ns             +0.097 ns
   Top static IR drop               0.563%                0.559%
   Top power, workload at typical   59.82 mW              59.67 mW
   Top clock power                  20.63 mW              20.49 mW
   Top mutants, all and control     30 of 30, 18 of 20    30 of 30, 18 of 20
   walk_pipe mutants, release       30 of 30, 20 of 20    30 of 30, 20 of 20
   clk_bx port skew, func slow      0.611 of 0.7485 ns    0.429 of 0.7485 ns
   Link insertion, func slow        1.83 to 1.95 ns       1.54 to 1.64 ns
   Link insertion, shift slow       1.88 to 1.99 ns       1.61 to 1.72 ns
   clk_bx insertion, func slow      2.597 ns              2.219 ns
   clk_core skew, func slow         0.408 ns              0.425 ns
   DRC, LVS                         clean                 clean
   ===============================  ====================  ====================

7  Run m12, a rebuild of commit 8bfc2bd
========================================

Run m12 is ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` on a fresh
clone of commit 8bfc2bd, the commit of run m11, started after the machine's
shutdown had taken run m11's build. It took 179 minutes of wall time, since
the release runs r8 and r9 and a CI run shared the machine with it. It gave
the same results as run m11, step for step:

- ``walk_pipe`` SIGNOFF PASS (28 passed) and ``rcc_top`` SIGNOFF OPEN (28
  passed, the routing check's layer rule open). The sign-off excerpts written
  by ``scripts/signoff_excerpt.py`` from both reports match those of run m11
  line for line but their header, and the figures that ``--record`` wrote
  into ``runs/signoff.csv`` are the same to the last digit (setup +0.408757
  ns, hold +0.063001 ns, power 59.6691 mW).
- Every project check passed but the clock trees, which failed on the same
  targets and figures as in run m11: at the slow corner ``clk_core`` skew
  0.425 ns against 0.36 ns, ``clk_core`` insertion 2.245 ns, ``clk_bx``
  insertion 2.219 ns and shift insertion 2.295 ns against 2.00 ns. Link
  insertion, flat and edge timing, spares (53 groups, farthest register
  229.4 um), hand-off and read-back passed.

8  Not run and notes
====================

The routing check's layer rule was run again with signoff 1.6d on run m9's
build (run u2, ``--only routing``) and still counts the 69 ports' shapes on
the bond pads as nets above Metal5, as it did in runs m10, m11, m12 and r9.
The partition's timing views are written one session per corner, so the fast
view holds the fast clock-to-output (0.478 ns against 1.198 ns at the slow
corner at ``cal_ack``, run m9's views); no view was written with several
corners loaded. Runs c1 to c6 were judged on run m9's placement; their own
project checks other than link insertion and the clock trees were not run.

The test command, ``make ci``, passed 24 of 24 steps on fresh clones of
commit 72847b4 with an empty home folder: in 20.5 minutes with every step
held to three cores, on an idle machine, and in 12.0 minutes on all fifteen
cores of the same machine. The sign-off command's bench step is most of it
(705 and 311 seconds), and within it the top's mutant check (637 seconds on
three cores). The same command on three cores took 30 minutes on commit
9894d19 while run m12 and run r8 shared the machine.
