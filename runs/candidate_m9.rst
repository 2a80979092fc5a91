=====================================
Release 1.1, first candidate (run m9)
=====================================

1  Result
=========

Run m9 is ``make signoff`` on a clean clone of commit e9200f8 with
``THREADS=4`` and ``SIGNOFF_FLAGS=--record``, in 98 minutes of wall time. It
built both levels with the spare groups, the link trunk deepened by the tree's
own estimate, the partition testbench as the partition's design bench and the
hand-off Liberty written from the sign-off extraction. ``walk_pipe`` passed
every check (SIGNOFF PASS) and its release run r3 passed every release bar.
The top passed every check but the routing check's layer rule, a listed fault
of the check (SIGNOFF OPEN).

Run m9 did not become release 1.1. The link insertion check failed at the
slow corner in both modes, a miss that run m7 did not have, so its bar for the
release was not met. The clock tree change that followed and the closing run
m10 are recorded in ``runs/release_1_1.rst``.

2  Steps
========

The steps of run m9 and their results are given below. Three project checks
failed in run m9 on the 627 open outputs of the spare cells, which they took
for nets without parasitics. The commit that follows the run corrects them,
and run x1 ran them, with the two checks that came after commit e9200f8, on
run m9's build.

.. table:: Steps of run m9

   ==============================  =============================================================
   Step                            Result
   ==============================  =============================================================
   walk_pipe to GDS and views      pass
   Sign-off of walk_pipe           SIGNOFF PASS, 28 checks; the record written
   rcc_top to GDS                  pass, 53 spare groups
   Sign-off of rcc_top             SIGNOFF OPEN: 28 checks passed; open the layer rule
   Flat timing                     fail on the spares' open outputs; pass in run x1, setup
                                   +0.314 ns slow, hold +0.077 ns fast
   Edge timing                     not in commit e9200f8; pass in run x1, within 5 ps
   Link insertion                  fail: 1.949 ns func and 1.993 ns shift at the slow corner
                                   against 1.84 ns; typical and fast pass
   Clock trees                     fail, targets of the specification, section 6.5, missed
   Read bound                      pass, 5 cycles at every bank
   Pad list                        pass
   Routed layers                   pass
   Spare groups                    not in commit e9200f8; pass in run x1
   Read paths                      pass
   Port slack                      pass
   Electromigration                pass, both levels
   Scan shift, routed              pass, 8 chains of 1,662 registers, 0 wrong bits
   Hand-off                        pass, both levels
   Hand-off read-back              fail on the spares' open outputs; pass in run x1
   ==============================  =============================================================

3  Release runs
===============

Run r2 was ``signoff run signoff/rcc_top.toml --release`` on run m7's build,
made early to find the survivors of the top's release draw. It took 46
minutes. Its verdict was SIGNOFF FAIL on three items: the layer rule, the
levels check, which at a release reads the partition's release run and found
its FAIL, and the record, for which that clone had no row. Its survivors were
the four of the closing run of release 1.0: the ``rst_func_n`` select of the
``clk_bx`` synchronizer, a chain output select held in function mode, and
``cal_req`` inverted for ``cal_wdata_held`` in each pipe.

Run r3 was the partition's release run on run m9's build. It printed:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 518 s
           all: 100 % (at least 85), 30 of 30 caught (2 others proved equivalent, 1 set aside)
           control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   SIGNOFF PASS walk_pipe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Run r4 was the top's release run on run m9's build (section 4).

4  Top release run r4
=====================

Run r4 ran ``signoff run signoff/rcc_top.toml --release`` on run m9's build,
after the top's sign-off run had written its record, in 52 minutes. Every
release bar passed but the layer rule, which an open row fails by rule at a
release. The levels check read the partition's release run r3 and passed, and
the record check found the figures of run m9. The mutant draw, judged on the
top testbench alone, caught 30 of 30 and 18 of 20 in control logic; the two
survivors are the ``cal_wdata_held`` mutants of section 3. The command
printed:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 1116 s
           fail top_layer: 69 nets above Metal5: bx_zero on TopMetal2 at 838.000 2614.000 um, ...
   PASS  mutants      2 of 2 items passed, 2498 s
           note: survivor 93 (control): rtl/walk_pipe.sv:51: u_core.u_regs.cal_req[0] inverted as the condition of 'end else if (cal_req) begin', ...
           note: survivor 100 (control): rtl/walk_pipe.sv:51: u_core.u_regs.cal_req[1] inverted as the condition of 'end else if (cal_req) begin', ...
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL rcc_top (not signed off): 29 passed; failed: routing; not applicable: lock, frozen, rebuilt, faults

Between a calibration request and the memory write that follows it, the
register interface holds the access data and the staging register still, so
the two survivors write the same word, and no test at the chip's pins can tell
them apart. The sign-off command's proof of that did not finish. The partition
testbench catches the same change at the partition's ports.

5  Figures
==========

The sign-off figures of run m9 are given below against run m7.

.. table:: Sign-off figures, runs m7 and m9

   ===============================  ====================  ====================
   Figure                           m7                    m9
   ===============================  ====================  ====================
   Top setup, slow corner           +0.353 ns             +0.314 ns
   Top hold, fast corner            +0.081 ns             +0.077 ns
   walk_pipe setup, slow corner     +0.436 ns             +0.454 ns
   walk_pipe hold, fast corner      +0.089 ns             +0.097 ns
   Top static IR drop               0.532%                0.563%
   Top power, workload at typical   58.37 mW              59.82 mW
   walk_pipe power                  3.35 mW (top bench)   4.09 mW (own bench)
   Top mutants, all and control     28 of 30, 18 of 20    30 of 30, 18 of 20
   walk_pipe mutants, release       23 of 30, 17 of 20    30 of 30, 20 of 20
   clk_bx port skew, func slow      0.718 of 0.7485 ns    0.611 of 0.7485 ns
   Link insertion, func slow        1.49 to 1.57 ns       1.83 to 1.95 ns
   clk_core skew, func slow         0.524 ns              0.408 ns
   DRC, LVS                         clean                 clean
   ===============================  ====================  ====================

6  Cause of the link insertion miss
===================================

The clock tree stage adds one buffer ahead of every link leaf until, in its
own estimate at the slow corner, the earliest capture register is at most
0.6 ns ahead of the ``clk_bx`` mean. The estimate started 0.822 ns ahead in
run m9 (0.694 ns in run m8), so two buffers were added where run m8 needed
one. The mean of the ``clk_bx`` registers was 2.726 ns from the port at the
slow corner, against a slow budget at the capture registers of 1.84 ns from
the pad. The port window of the sign-off command and the budget then leave
about 0.12 ns between them, and the second buffer passed it. The rule keeps
the port skew (0.611 ns) but not the budget. The next change is a depth that
stops at the budget, with a ``clk_bx`` tree that is earlier below the mux,
and it needs a new closing run.

7  Not run
==========

The partition edge check and the spare group check were added to the
sign-off steps after commit e9200f8 and ran on run m9's build in run x1, not
inside run m9. The new bad cases of the flat timing, edge timing and hand-off
self-tests, a SPEF without one net that has loads, were run on run m9's build
with the scripts directly, and each failed as it must; their make targets were
not run. The routing check's layer rule was run again with signoff
1.6d on run m7's build (run u1, 1,020 s) and still counts the bond pads'
shapes.
