=======================
Release 1.2 (run m15)
=======================

1  Release
==========

Release 1.2 is metal revision 0x02 of the chip: release 1.1's base layers
with the register change of the Emerson-RCC Interface, section 10.2, made in
the metal layers with two spare groups (Emerson-RCC Specification, section
5.7). It is the design of commit c5d9e8c as ``make signoff`` built it from a
clean checkout in run m15, which builds release 1.1 as before, applies the
revision to its routed top and signs off both. The chip is not signed off:
both tops end SIGNOFF OPEN on the routing check's layer rule, a listed fault
of the check, and the project's clock tree check fails on the targets that
``signoff/pending`` lists.

2  Trial runs
=============

The layout change was tried on run m12's build of release 1.1 (the same
commit as run m11, whose layout scripts are unchanged) before the closing
run. Each trial decided one point.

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
          spare_15 for the read data, spare_19 for ``rejected``       236.0 um; the revision's sign-off and checks as in section 4
   =====  ==========================================================  ==============================================================

Runs m13 and m14, ``make signoff`` on fresh clones of commits 876052f and
5f8d28b, were stopped during the base's layout to take the fixes of runs v1
and v2, and of run v4. Run v5's own sign-off was stopped after 16 passing
checks, since run m15 signs off the same layout.

3  Run m15
==========

Run m15 is ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` on a fresh clone
of commit c5d9e8c, started at 09:45 on cores 0 to 10. Its first part ran as
written in 34 minutes: walk_pipe to GDS and its sign-off (SIGNOFF PASS, 28
checks), release 1.1's top to GDS, the partition's views from its sign-off
extraction, the synthesis of the patched copy and the revision's layout. The
top's final DEF is byte for byte that of runs m11 and m12, and the revision's
final DEF is that of run v5.

Its second part, the two tops' sign-off runs side by side, did not end as
written. The revision's release run r10 had been started beside them, and
with three sign-off runs of the top on the machine, whose design rule
checks ran at the same time, the kernel's out-of-memory killer stopped the
revision's sign-off run at 10:56, 34 minutes in, after 21 checks had passed.
A kill meant for a leftover trial job then stopped the rest of run m15 and
run r10, since they shared its process group. The layouts were complete and
unchanged.

Run m15b finished run m15 in the same tree, with the same make targets that
``make signoff`` runs, step by step: release 1.1's sign-off and checks on
cores 0 to 6, and the revision's sign-off and checks on cores 7 to 13,
started 15 minutes later so that the two design rule checks would not meet.
The release run r11 followed on cores 0 to 6 once release 1.1's sign-off had
ended. ``make signoff`` itself, as one command from a clean clone to the
hand-off of both revisions, has therefore not yet run to its end.

4  Timing before and after
==========================

The final stage of each top times its own extraction in the functional mode
at the slow and fast corners, worst path of each group. The revision changed
two of those figures by at most 3 ps, both far from the changed cones, and
left every other as it was (run m15, ``final.log`` of each top).

.. table:: Worst paths of the final stage, release 1.1 and revision 0x02

   ========================================================  ======  ============  ==============
   Group end, corner                                         Check   Release 1.1   Revision 0x02
   ========================================================  ======  ============  ==============
   bank data to ``g_slice[7]`` ``data[28]``, slow            setup   +0.456 ns     +0.453 ns
   ``request_data[10]`` scan input, slow                     hold    +0.481 ns     +0.482 ns
   link FIFO ``entry_word[13]``, slow                        hold    +0.336 ns     +0.336 ns
   bank ``A_DIN[21]``, slow                                  hold    +0.241 ns     +0.241 ns
   link FIFO ``entry_word[12]`` scan input, fast             hold    +0.100 ns     +0.100 ns
   bank ``A_DIN[25]``, fast                                  hold    +0.101 ns     +0.101 ns
   ``ro_data[0]``, slow                                      setup   +1.696 ns     +1.696 ns
   ``spi_miso``, slow                                        setup   +10.569 ns    +10.569 ns
   ========================================================  ======  ============  ==============

5  Sign-off runs of run m15b
============================

Both sign-off runs of run m15b were still running when this revision landed,
and the landing stopped them. The checks that had ended gave the lines below
(logs of run m15b, read at 13:36). The revision's run had passed 23 checks,
the frozen check among them, and release 1.1's run 25. Each left the routing
check's layer rule open, as ``signoff/pending`` lists for both tops.

.. code-block:: text

   rcc_top_eco1 (revision 0x02)
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  bench        17 of 17 items passed
   PASS  placement    3 of 3 items passed
   PASS  crossings    14 of 14 items passed
   PASS  grid         11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        45 of 45 items passed
   PASS  frozen       6 of 6 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       13 of 13 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          22 of 22 items passed
   OPEN  routing      5 of 6 items passed
           fail top_layer: 69 nets above Metal5: bx_zero on TopMetal2 at 838.000 2614.000 um, ... [open: tool: the same fault on metal revision 0x02, ...]
   PASS  macros       11 of 11 items passed
   PASS  lvs          24 of 24 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed

   rcc_top (release 1.1): the same checks passed and routing open, with drc
   (3 of 3), gatesim (24 of 24) and rtl (6 of 6) passed as well, the frozen
   check not applying

Not run to their end: mutants, rebuilt, levels, goals, faults and record on
both tops, and on the revision also drc, gatesim and rtl. The frozen
check's six items (base_layers, placement, pins, pin_order, outline,
clock_tree) read 0 changes, as in run v3, whose goals gave no cell added,
removed, moved or resized and 28 nets rerouted against the bound of 28.

6  Project checks on the revision
=================================

Flat timing of the revision first failed in run m15: the two spare high ties
that keep their nets alone have no wire, and the check counted their drivers
as nets without parasitics. Such a driver starts no path, so flat timing and
the hand-off read-back now count a driver whose net has no load with the open
outputs (commit 1db9e27). With that, flat timing on run m15b's extraction of
the revision passes.

.. code-block:: text

   mode   corner setup_wns_ns setup_tns_ns  hold_wns_ns  hold_tns_ns
   func   slow         0.215        0.000        0.221        0.000
   func   fast         3.444        0.000        0.063        0.000
   shift  slow        15.125        0.000        0.199        0.000
   shift  fast        17.985        0.000        0.063        0.000
   FLAT TIMING PASS

Release 1.1's worst func setup is +0.409 ns. The revision's worst path runs
from ``access_address[7]`` through the decode of the high address bits,
``_031072_``, a NAND3 of the smallest size whose net now also reaches spare_19
302 um away and spare_15; its slew at the slow corner is 2.19 ns, and the
path ends at ``read_data[7]`` with +0.215 ns. Flat timing's bad case, a
loaded net without parasitics, still fails after the change. The hand-off
read-back's bad cases were not run again after it, since this machine's
partition hand-off was older than its partition sign-off.

In run m15, before its stop, edge timing passed on the revision, and link
insertion passed in five of the six mode and corner sessions, the sixth
being cut. The spares check passed on run m15's layout: 53 groups, 51
complete (spare_15 and spare_19 used), farthest register 236.0 um. The comparison of the base layers of run m15's two GDS files read 24
layers, Activ and GatPoly fill and the contacts among them, and found them
equal (``base layers: 24 compared, 0 differ: PASS in 201 s``). Its report
is ``runs/rcc_top_eco1_m15_base_layers.txt``, and the revision's spares list
of run m15, with the used cells and the nets routed again, is
``runs/rcc_top_eco1_m15_spares.txt``.
The clock trees, read bound, pads, routed layers, read paths, port slack,
electromigration, routed scan shift and the revision's hand-off and
read-back have not run on the revision's final layout. The pads, routed
layers (70,210 nets on Metal1 to Metal5) and routed scan shift passed on
trial run v4's layout.

7  Not run and notes
====================

- The revision's release run: run r10 started on run m15's build beside its
  two sign-off runs and was stopped with them; no later run fitted.
- ``make signoff`` as one command to its end. Commit cfa1a9d starts the
  revision's sign-off after release 1.1's, since run m15b's two runs side by
  side peaked at 43.6 GB of the machine's 47 GB (sampled every 20 s), and a
  third run had brought the out-of-memory kill.
- The revision moves the worst clk_core setup slack from +0.409 to +0.215
  ns (section 6). A patch that buffered the high-address decode beside its
  driver would need a spare buffer there, and none stands within reach.
- CI on commit 91efb4b, a fresh clone with an empty home folder, pinned to
  three cores while the trial and closing runs loaded the machine: 29 passed,
  0 failed, in 23.4 minutes; the top's mutant step took 712 s of it. The
  revision's steps take about two minutes. The time on an unloaded machine
  was not measured in this revision.


