==================================
Metal revision 0x02 (release 1.2)
==================================

1  Status
=========

Release 1.2 is metal revision 0x02 of the chip, commit e9d2cf1: release
1.1's base layers with the register change of the Emerson-RCC Interface,
section 10.2, made in the metal layers with two spare groups (Emerson-RCC
Specification, section 5.7). Its closing runs are run m18, ``make signoff``
on a clean clone of that commit, and run r14, the revision's release run on
run m18's build (section 6). The revision ended SIGNOFF OPEN with the listed
layer rule alone open, and its release run failed on that rule alone, every
other bar passing. The chip is not signed off, since the layer rule and the
clock tree targets stay open on both revisions.

Three layouts of the revision were judged on the way:

- commit c5d9e8c (runs m15, m15b, and release run r11 on run m15's build):
  the detailed router moved four neighbours of the touched nets, so that 32
  nets were rerouted against the 28 that the specification derives;
- commit 384feb1 (run m17 and its record run r12): with every other net held
  fixed, 28 nets, but the high-address decode's longer, closer-packed wires
  took the read paths to -0.404 ns setup and eight spare inputs over the
  slew limit;
- commit 258d052 buffers that decode with a spare buffer in the read data's
  group. Trial run v7 on a copy of run m17's build ended SIGNOFF OPEN with
  the layer rule alone open (section 5), and runs m18 and r14 built and
  judged the same layout from a clean clone (section 6).

Release 1.1 (commit 8bfc2bd, ``runs/release_1_1.rst``) is the base, and runs
m17 and m18 rebuilt and signed it off again as before.

2  Trial runs
=============

The layout change was tried on run m12's build of release 1.1 (the same
commit as run m11, whose layout scripts are unchanged) before the closing
runs. Each trial decided one point.

.. table:: Trial runs of the layout change

   =====  ==========================================================  ==============================================================
   Run    Change                                                      Result
   =====  ==========================================================  ==============================================================
   v1     patches built afresh from the decodes; the old cone of      26 nets rerouted in 2 s of detailed routing, timing as release
          ``rejected`` (an o21ai and an inverter) freed, its          1.1 to 4 ps. The frozen check stopped: the sign-off command's
          inverter's input on the group's low tie; the groups' high   reader refuses the router's database schema (0.139 > 0.129).
          ties' nets removed                                          On the DEF: frozen passes, ``nets_rerouted`` 30 and
                                                                      ``cells_removed`` 2
   v2     each patch reads its register's old next state, so no gate  ``cells_removed`` still 2: the two high ties, left with no pin
          of release 1.1 is freed                                     connected, drop out of the netlist that the check compares
   v3     a high tie keeps its net alone, whose wiring and guides     frozen passes, goals pass: no cell added, removed, moved or
          are cleared                                                 resized, 28 nets rerouted against the derived 28; routing passes
                                                                      but the listed layer rule
   v4     v3 to GDS, the project's spares check                       fails: with spare_15 and spare_16 used, ``bunch_now[6]`` is
                                                                      286.6 um from a complete group, over the 250 um reach
   v5     each patch takes the nearest group that keeps the reach:    spares check passes, 51 complete groups, farthest register
          spare_15 for the read data, spare_19 for ``rejected``       236.0 um
   v6     every other net's wiring held fixed while the detailed      on run m16's release 1.1 top: no violation after the first
          router runs (commit 384feb1, after run r11)                 pass, 70,184 nets held, and the final DEF differs from release
                                                                      1.1's in exactly the 28 touched nets (32 before)
   v7     a spare buffer of spare_15 drives the high-address decode   on run m17's release 1.1 top: 29 nets, no violation; on the
          for spare_19 (commit 258d052, after run r12)                router's extraction the decode's load falls from 0.191 to
                                                                      0.093 pF, ``read_data[7]`` +1.278 ns, ``rejected`` +2.339 ns
                                                                      setup and +0.689 ns hold (section 5)
   =====  ==========================================================  ==============================================================

Runs m13 and m14, ``make signoff`` on fresh clones of commits 876052f and
5f8d28b, were stopped during the base's layout to take the fixes of runs v1
and v2, and of run v4. Run v5's own sign-off was stopped after 16 passing
checks, since run m15 signed off the same layout.

3  Runs m15, m15b, m16 and r11 (commit c5d9e8c)
================================================

Run m15 was ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` on a fresh
clone of commit c5d9e8c. It built every layout as written in 34 minutes (the
top's final DEF byte for byte that of runs m11 and m12, the revision's that
of run v5) and signed off walk_pipe (SIGNOFF PASS, 28 checks). The two tops'
sign-off runs then ran side by side with the revision's release run r10, and
with three sign-off runs of the top on the machine the kernel's out-of-memory
killer stopped the revision's run; a kill meant for a leftover trial job then
stopped the rest, which shared its process group. Run m15b ran the remaining
make targets in the same tree, the two tops staggered by 15 minutes; the
revision passed 23 checks and release 1.1 25 before that revision landed,
each with the listed layer rule open. Commit cfa1a9d then made ``make
signoff`` start the revision's sign-off once release 1.1's has ended, since
run m15b's two runs side by side peaked at 43.6 GB of the machine's 47 GB.

Run m16, the same command on a fresh clone of commit 22ff3e1, ran its first
part as written in 24 minutes, with walk_pipe SIGNOFF PASS (28 checks). Run
r11, the revision's release run (``signoff run signoff/rcc_top_eco1.toml
--release``), ran beside it on a copy of run m15's build. Run m15's layouts
are those of run m16 (the same final DEF, netlist, extraction and patched
synthesis of both tops, and GDS files that hold the same elements in another
order). Run r11 ended SIGNOFF FAIL after 58 minutes, with 28 checks passed
and three failed (``runs/rcc_top_eco1_r11_release.txt``):

- ``routing``: the listed layer rule, which a release run fails since
  nothing may be open there;
- ``goals``: ``nets_rerouted`` 32 against at most 28. The four more nets
  (``_040268_``, ``_040409_``, ``net16411`` and ``staging[45]``) keep their
  pins; the detailed router had moved them to clear four shorts that the
  touched nets' first routes made on Metal2 and Metal4. Run v3, with other
  groups, had needed no such move, and run v5's goals had not run;
- ``record``: ``runs/signoff.csv`` held no row for the revision.

Its frozen check passed (6 of 6, 0 changes) and every other bar of the
release passed, the slack check's 45 items among them. Run m15's spares list
and base-layer comparison are ``runs/rcc_top_eco1_m15_spares.txt`` and
``runs/rcc_top_eco1_m15_base_layers.txt``. Commit 384feb1 holds
every other net's wiring fixed while the detailed router runs (trial v6).
Run m16 was cut during release 1.1's sign-off, with 20 checks passed and
the listed layer rule open, since its revision layout was no longer the one to
release; its klayout jobs, which run in their own sessions, had to be ended
one by one.

4  Run m17 and record run r12 (commit 384feb1)
===============================================

Run m17 is ``make signoff THREADS=4 PNR_CPUS=10-13 SIGNOFF_FLAGS=--record``
on a fresh clone of commit 384feb1 with an empty home folder, started at
15:00 on all 15 cores. The record run r12, the revision's sign-off with
``--record`` for the row that a release run compares with, ran beside it on
cores 10 to 14 from 15:37, on run m17's build and from its own clone.

.. table:: Steps of run m17

   ==============================  =============================================================
   Step                            Result
   ==============================  =============================================================
   walk_pipe to GDS, its sign-off  SIGNOFF PASS, 28 checks
   Layouts (release 1.1's top,     pass in 26 minutes from the start; release 1.1's final DEF
   partition views, patched        byte for byte that of runs m11, m12, m15 and m16; the
   synthesis, the revision)        revision's final DEF differs from it in the 28 touched nets
                                   alone
   Sign-off of rcc_top             SIGNOFF OPEN in 108 minutes: 28 checks passed, the layer
                                   rule open (``runs/rcc_top_m17_signoff.txt``)
   Release 1.1's project checks    flat timing, edge timing, link insertion, read bound, pads,
                                   routed layers, spares, read paths, port slack,
                                   electromigration of both levels, routed scan shift, hand-off
                                   and read-back pass; clock trees fail on the listed targets
                                   with run m11's figures (``clk_core`` skew 0.425 ns and
                                   insertion 2.245 ns at the slow corner)
   Sign-off of rcc_top_eco1        stopped 27 minutes in, at 17:42, when run r12 had shown its
                                   layout failing; its project checks and hand-off did not run
   ==============================  =============================================================

``make signoff`` therefore ended with exit 2 after 162 minutes.

Run r12 ended SIGNOFF FAIL after 123 minutes (``runs/rcc_top_eco1_r12_signoff.txt``).
Its frozen check and goals passed: no cell added, removed, moved or resized,
and 28 nets rerouted against the bound of 28. Two checks failed:

- ``slack``: setup in the functional mode at the slow corner -0.404 ns, 12
  endpoints, all ``read_data`` bits from ``access_address[7]``. Every other
  corner and mode passed, with the same figures as release 1.1.
- ``electrical``: eight pins over the slew limit in both modes at the slow
  corner, the worst ``spare_19_nor_2/B`` at 2.832 ns against 2.507 ns.

The cause is the high-address decode ``_031072_``, a NAND3 of the smallest
size. Its net ran 694 um in run m17 against 688 um in run m15, but with its
neighbours held in place it lies closer to them on more layers: 0.191 pF
against 0.149 pF on the router's extraction, and its slew at the slow corner
rose from 2.19 to 2.83 ns. Commit 258d052 gives the farther group a buffered
copy of the decode (section 5). The layer rule stayed open, and the record
row that run r12 wrote is of a layout that will not be released, so it was
not committed.


5  Trial run v7 (commit 258d052)
================================

Run v7 laid out commit 258d052's revision on a copy of run m17's build,
with the stage commands of the make rules run one by one, since make would
rebuild a copied tree by its dates, and then ran the revision's sign-off
(``signoff run signoff/rcc_top_eco1.toml --record``, 12 cores) and
``make eco1-checks``. Release 1.1's layout, partition views and patched
synthesis are run m17's. It is a trial on the way to the closing run, not
that run.

The layout step touched 29 nets, held the other 70,184 fixed and ended with
no violation; the revision's final DEF differs from release 1.1's in those
29 nets alone. The high-address decode's net is now 295 um long (688 um in
run m15), and the buffer's net to spare_19 622 um.

.. table:: Checks of run v7 on the revision

   ==============================  =============================================================
   Check                           Result
   ==============================  =============================================================
   Sign-off (rcc_top_eco1)         SIGNOFF OPEN in 85 minutes: 29 checks passed, the layer
                                   rule alone open (``runs/rcc_top_eco1_v7_signoff.txt``);
                                   frozen 6 of 6 unchanged; goals: no cell added, removed,
                                   moved or resized, 29 nets rerouted against 29; slack 45
                                   of 45, setup +0.086 ns; electrical, DRC and LVS pass
   Flat timing                     pass: func setup +0.086 ns slow, hold +0.063 ns fast; shift
                                   +15.125 and +0.063 ns, as release 1.1
   Edge timing                     pass
   Link insertion                  pass, both modes, every corner
   Clock trees                     fail on the listed targets; ``clk_core`` skew 0.448 ns and
                                   insertion 2.267 ns at the slow corner (release 1.1: 0.425
                                   and 2.245 ns), ``clk_bx`` 2.219 ns, shift 2.296 ns
   Read bound                      pass, 5 cycles
   Pad list                        pass
   Routed layers                   pass, 70,211 nets on Metal1 to Metal5
   Read paths                      pass
   Port slack                      pass
   Electromigration                pass, both levels (after commit 4dec422: its first run
                                   refused the linked layouts)
   Routed scan shift               pass
   Spares after the revision       pass: 53 groups, 51 complete (spare_15 and spare_19 used),
                                   farthest register 236.0 um
                                   (``runs/rcc_top_eco1_v7_spares.txt``)
   Base layers against release     pass: 24 layers compared, 0 differ, in 169 s
   1.1                             (``runs/rcc_top_eco1_v7_base_layers.txt``)
   Hand-off and read-back          pass: the revision's views in their own folder, read back
                                   at every corner and mode (setup +0.086 ns slow func, hold
                                   +0.063 ns fast), after commit 4dec422
   ==============================  =============================================================

The worst setup path of flat timing is now the read of ``read_data[1]``:
from ``access_address[1]`` through release 1.1's old next state
(``_040270_``, driven by a NAND2B of the smallest size with 0.053 pF) to
spare_15's NOR2 and inverter, +0.086 ns against release 1.1's +0.409 ns
elsewhere. The sign-off run's own slack check, on the partition's Liberty
views, passed its 45 items with the same +0.086 ns. Its ``--record`` row is
the revision's row of ``runs/signoff.csv``, which a release run compares
with.

6  Closing runs m18, r13 and r14 (commit e9d2cf1)
=================================================

Run m18 is ``make signoff THREADS=4 PNR_CPUS=10-13 SIGNOFF_FLAGS=--record``
on a fresh clone of commit e9d2cf1 with an empty home folder, started at
19:37 on all 15 cores. Two release runs of the revision
(``signoff run signoff/rcc_top_eco1.toml --release -D eco_dir=build/eco1 -j
8``, each from its own clone of the same commit) ran beside it: run r13 on
trial run v7's build from 19:38, and run r14, the closing one, on run m18's
own build from 20:34, once its layouts were written. The memory in use
peaked at 38.6 GB of 47 GB, with both tops' sign-off runs side by side.

.. table:: Steps of run m18

   ==============================  =============================================================
   Step                            Result
   ==============================  =============================================================
   walk_pipe to GDS, its sign-off  SIGNOFF PASS, 28 checks
   Layouts (release 1.1's top,     pass 24 minutes from the start; release 1.1's final DEF
   partition views, patched        byte for byte that of runs m11, m12, m15, m16 and m17,
                                   and the revision's
   synthesis, the revision)        final DEF and database byte for byte those of trial run v7
   Sign-off of rcc_top             SIGNOFF OPEN in 113 minutes: 28 checks passed, the layer
                                   rule open, every check as in run m17
                                   (``runs/rcc_top_m17_signoff.txt``)
   Release 1.1's project checks    flat timing, edge timing, link insertion, read bound, pads,
                                   routed layers, spares, read paths, port slack,
                                   electromigration of both levels, routed scan shift, hand-off
                                   and read-back pass; clock trees fail on the listed targets
                                   (``clk_core`` skew 0.425 ns and insertion 2.245 ns at the
                                   slow corner)
   Sign-off of rcc_top_eco1        SIGNOFF OPEN in 101 minutes: 29 checks passed, the layer
                                   rule alone open (``runs/rcc_top_eco1_m18_signoff.txt``);
                                   frozen 6 of 6 unchanged; goals: no cell added, removed,
                                   moved or resized, 29 nets rerouted against 29; slack 45
                                   of 45, setup +0.086 ns; DRC with the kit's extra rules,
                                   and LVS, pass
   Revision's project checks       flat timing (func setup +0.086 ns slow, hold +0.063 ns
                                   fast), edge timing, link insertion, read bound, pads,
                                   routed layers, read paths, port slack, electromigration of
                                   both levels, routed scan shift, hand-off and read-back
                                   pass; spares pass (51 complete groups, farthest register
                                   236.0 um); base layers pass (24 compared, 0 differ); clock
                                   trees fail on the listed targets (``clk_core`` skew 0.448
                                   ns and insertion 2.267 ns at the slow corner)
   ==============================  =============================================================

``make signoff`` ended with exit 2 after 266 minutes, since the clock tree
targets fail on both tops as listed. No other step failed. The revision's
figures in the table equal trial run v7's.

Run r14 ended SIGNOFF FAIL in 48 minutes with 30 checks passed and the
layer rule alone failed (``runs/rcc_top_eco1_r14_release.txt``), since a
release run allows nothing open. Its frozen check gave 0 changes in each of
``base_layers``, ``placement``, ``pins``, ``pin_order``, ``outline`` and
``clock_tree``, its goals 0 cells added, removed, moved or resized and 29
nets rerouted against at most 29, and its record check matched every figure
of the revision's row in ``runs/signoff.csv`` (trial run v7's, which run
m18's ``--record`` wrote again unchanged, as it did the other two levels'
rows). A release run of this size leaves out the kit's extra DRC rules, as
its own note says; run m18's sign-off of the revision ran them, and they
passed. Run r13, on trial run v7's build, gave the same verdict and
figures in 41 minutes.

The table gives the revision's slack against release 1.1's at each corner
and mode, from the sign-off runs of run m18 (release 1.1) and run r14
(revision 0x02). Only the functional setup at the slow corner moves.

.. table:: Worst slack of sign-off, release 1.1 and revision 0x02

   ======  ===============  =========  ==========  =========  ==========
   Mode    Corner           Setup 1.1  Setup 0x02  Hold 1.1   Hold 0x02
   ======  ===============  =========  ==========  =========  ==========
   func    slow_1p08V_125C  +0.409     +0.086      +0.221     +0.221
   func    typ_1p20V_25C    +3.108     +3.108      +0.135     +0.135
   func    fast_1p32V_m40C  +3.444     +3.444      +0.063     +0.063
   shift   slow_1p08V_125C  +15.125    +15.125     +0.199     +0.199
   shift   typ_1p20V_25C    +16.953    +16.954     +0.135     +0.135
   shift   fast_1p32V_m40C  +17.985    +17.985     +0.063     +0.063
   ======  ===============  =========  ==========  =========  ==========

The five worst paths of each check are in ``runs/rcc_top_eco1_r14_paths.txt``.
The head of the functional setup list at the slow corner is below. Only the
first path is the revision's; the next ones are release 1.1's.

::

   0.086  u_core.u_regs.access_address[1]$_DFFE_PN0P_  ->  u_core.u_regs.read_data[1]$_DFFE_PN0P_
   0.387  u_core.u_store.g_slice[7].u_slice.u_bank.u_macro  ->  u_core.u_store.g_slice[7].u_slice.data[28]$_DFF_P_
   0.416  u_core.g_tube[2].u_filter.capture_hit[27]$_DFF_PN0_  ->  u_core.g_tube[2].u_filter.check_static_ok$_DFF_PN0_

The bank path reads 0.387 ns here against 0.409 ns in release 1.1. Its data
side is unchanged, and the SRAM's clock arrives 22 ps later: the load of the
clock trunk net ``clkbuf_7_0_0__000609_`` rose from 139.5 to 167.2 fF on the
sign-off extraction. That net's cells and wiring are release 1.1's (frozen
check), so the added load comes from the changed wiring beside it. The same
22 ps stand in the ``clk_core`` insertion at the slow corner (2.245 against
2.267 ns).

7  Not run and notes
====================

- The chip is not signed off. The layer rule of the routing check stays
  open on both tops as a fault of the check, and the clock tree targets stay
  missed (``signoff/pending``).
- Run m18's revision layout was compared with trial run v7's by its final
  DEF and database, which are equal byte for byte. Its GDS files were not
  compared with run v7's; the sign-off and base-layer checks ran on them.
- The revision's hand-off views of run v7 were written from a copied tree
  and are not kept; those of run m18 are in its build folder, which is not
  committed.
- A run's GDS files repeat as sets of shapes, not byte for byte: runs m15
  and m16 wrote the same elements of each level in another order (the fill
  is written by several threads), while the DEF, netlist and extraction
  files of both runs are equal byte for byte. A script that hashes each
  structure's sorted elements showed that; it is not part of the project.
- A sign-off run that is stopped leaves its KLayout jobs running in their
  own sessions; runs m16 and m17's revision branch needed them ended by
  hand.
- CI (run ci19, commit 01bf5bc, a fresh clone with an empty home folder, on
  five cores while runs m16 and m17 shared the machine): 29 passed, 0
  failed, in 12.6 minutes, the mutant step (499 s) beside the others. Run
  ci20, the same on commit 388d0ed with the machine otherwise idle: 29
  passed, 0 failed, in 10.6 minutes.
