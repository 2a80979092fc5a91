=============
Release 1.4
=============

1  Status
=========

Release 1.4 is commit 39a783e. It is release 1.3 with the two TopMetal2 rails
of the core ring 5 µm apart instead of 3 µm, so that the chip meets the kit's
rule TM2.bR. Its netlist, placement, clock trees and signal routing are those
of release 1.3: the final DEF differs only in TopMetal1, TopMetal2 and TopVia
shapes of the supply nets (trial t1). The sign-off command now runs the rule
from the project's own deck in its drc check, since the kit's deck does not
find the break (section 2). Its closing run is run m24 (section 4). The chip
is not signed off.

2  TM2.bR on the core ring
==========================

The kit's rule TM2.bR asks 5 µm of space beside a TopMetal2 line wider than
5 µm over a parallel run of more than 50 µm. The core ring's VDD and VSS
rails are 10 µm wide, and on the north and south sides they ran 3 µm apart
on TopMetal2 over the width of the core. Releases 1.1 to 1.3 all have this
ring. The sign-off runs of those releases passed drc, because the kit's deck
does not find the break.

The kit's deck writes the rule as a separation between TopMetal2 and its wide
part. KLayout shields such a check by default, and a wide line then shields
its neighbour from itself. Probe k1 drew two 10 µm TopMetal2 lines 3 µm
apart over 200 µm and ran the kit's driver on the ``topmetal2`` table with
its recommended rules on: TM2.b and TM2.bR ran, in flat and in deep mode, and
neither gave a marker. The same separation made transparent gives the
marker.

``signoff/rules/wide_space.drc`` is the project's own deck for the rule,
with a transparent separation and the pairs of wide lines merged into one
marker each. Both sign-off configurations name it under ``decks.own``, so
that its markers are items of the sign-off command's drc check, and the CI
step ``wide-space-selftest`` runs it on four drawn cases. Run w1 is
``signoff run signoff/rcc_top.toml --only drc`` on the layout of commit
7f337d6 (release 1.3's) with the own deck::

   FAIL  drc          4 of 6 items passed, 3218 s
           fail own/wide_space/TM2.bR: 2 of 'Min. space beside a TopMetal2 line wider than 5.0 um, over a run of more than 50.0 um, is 5.0 um' at (1359.36, 365.28) in rcc_top, (1359.36, 2356.32) in rcc_top

The two markers are the rails' parallel runs along the south and north
sides. Run w1 also failed ``rule/metal1_pin_Offgrid`` with 2,048 markers,
every one inside the outline of one of the two calibration SRAMs. That tree
held no sign-off report of walk_pipe, so the top's drc check read the
partition's inside and the kit's SRAM in it, whose Metal1 pin shapes are off
the 5 nm grid. In a ``make signoff`` run the partition's own run passes first
and the partition is a black box at the top, as it is in runs m23 and m24.

3  The fix
==========

Run m23 is ``make signoff`` on commit 6623173, with both layers of the ring
5 µm apart. Its GDS gave no TM2.bR marker, and drc passed with the own deck.
Moving the TopMetal1 rails outward also moved the via stacks from the
Metal1 rails to them, and the placement changed. Setup rose, but the
``clk_core`` tree moved further from its targets:

.. table:: Run m23 against release 1.3 (run m22)

   ==================================  ================  ================
   Figure                              m22, 3 µm         m23, 5 µm
   ==================================  ================  ================
   Setup, flat, func, slow corner      +0.277 ns         +0.477 ns
   Hold, flat, func, fast corner       +0.082 ns         +0.084 ns
   ``clk_core`` skew and insertion,    0.360, 2.003 ns   0.448, 2.269 ns
   slow corner (targets 0.36, 2.00)
   ``clk_bx`` insertion, slow corner   2.256 ns          2.217 ns
   TM2.bR markers (own deck)           2                 0
   ==================================  ================  ================

TopMetal1 has no rule of this kind, so commit 39a783e moves only the
TopMetal2 rails, and the TopMetal1 rails keep 3 µm. Trial t1 built that
commit to GDS: its placed and final DEF equal those of commit 7f337d6 but
for TopMetal1, TopMetal2 and TopVia shapes (119 and 238 differing lines), and
the own deck finds no marker in its GDS.

4  Closing run m24
==================

Run m24 is ``make signoff THREADS=4 PNR_CPUS=10-13 SIGNOFF_FLAGS=--record``
on a clean clone of commit 39a783e with an empty home folder, from 23:36 to
01:09 (93 minutes, exit 2 for the clock tree targets alone). Its final DEF of
both levels is that of trial t1 byte for byte, and its spare lists are those
of run m22.

.. table:: Steps of run m24

   ==============================  =============================================================
   Step                            Result
   ==============================  =============================================================
   walk_pipe to GDS, its sign-off  SIGNOFF PASS, 28 checks, own TM2.bR deck run
                                   (``runs/walk_pipe_m24_signoff.txt``)
   Sign-off of rcc_top             SIGNOFF OPEN: 28 checks passed, the layer rule open
                                   (``runs/rcc_top_m24_signoff.txt``); drc: own deck 1 rule,
                                   no marker, the kit's 863 rules and density, no marker
   Flat timing                     setup +0.277 ns slow, hold +0.082 ns fast (func); shift
                                   +15.998 and +0.082 ns
   Static IR drop                  VDD 0.547%, VSS 0.454% of the top's 2% share
   Edge timing, link insertion     pass
   Clock trees                     fail on the listed targets, with release 1.3's figures
                                   but the fast-corner ``clk_core`` skew, 0.165 ns for 0.164
   Read bound, pads, routed        pass; spares 60 and 2 groups, farthest register 202.3 and
   layers, spares, read paths,     196.7 um; routed scan shift through all eight chains
   port slack, electromigration,
   scan shift
   Hand-off and read-back          pass
   ==============================  =============================================================

The drc items of the top's report are these::

   own/wide_space  pass  1 rules ran
   gds/wires       pass  0 shapes of the database are missing from the GDS
   gds/cells       pass  0 cells differ between the GDS and the database
   deck            pass  ran 863 KLayout rules, density; markers in build/signoff/rcc_top/drc

CI run ci25 on commit 6623173 failed the new self-test alone (24 passed): in
a build folder given as a relative path KLayout wrote the report beside the
drawn GDS, under the relative path again, and the case found no report.
Commit 0d20d3e gives the cases absolute paths, and run ci26 on it passed all
25 steps. Run ci27 on commit 8032b41, with this record, passed all 25 in 6.7
minutes on five cores, with the two ``cal_req`` mutants the only survivors.

5  Same form in the lower metals
================================

The kit's deck writes its wide-line spacing rules of Metal1 to Metal5 (M1.e
and M1.f, Mn.e and Mn.f) as the same shielded separation. In probe k1 the
kit's driver on its ``metaln`` table found a 0.3 µm Metal2 line 0.22 µm beside
a 1.0 µm one (M2.e), but not two 1.0 µm lines 0.22 µm apart.

Probe k2 ran a transparent form of those rules, with the kit's values, on the
GDS of trial t1 (release 1.4's layout), one Metal layer a run, in KLayout's
deep mode. On probe k1's Metal2 case it found both pairs (M2.e). The core of the script, with ``$metal`` one of M1 to M5::

   rules = { "M1" => [8, 0.3, 1.0, 0.22], "M2" => [10, 0.39, 1.0, 0.24], "M3" => [30, 0.39, 1.0, 0.24],
             "M4" => [50, 0.39, 1.0, 0.24], "M5" => [67, 0.39, 1.0, 0.24] }
   layer, ew, er, es = rules[$metal]
   metal = input(layer, 0)
   wide_e = metal.sized(-(ew / 2).um).sized((ew / 2).um)
   metal.sep(wide_e, es.um, transparent, projection_limits((er + 0.001).um, nil)).polygons.merged.output("#{$metal}.e", "#{$metal}.e")
   wide_f = metal.sized(-5.0.um).sized(5.0.um)
   metal.sep(wide_f, 0.6.um, transparent, projection_limits(10.001.um, nil)).polygons.merged.output("#{$metal}.f", "#{$metal}.f")

.. table:: Probe k2 on release 1.4's GDS

   =======  =======  =========
   Layer    Markers  Run time
   =======  =======  =========
   Metal1   0        98 s
   Metal2   0        34 s
   Metal3   0        22 s
   Metal4   0        17 s
   Metal5   0        17 s
   =======  =======  =========

The sign-off does not run these forms, so a later layout is not guarded
against the lower-metal rules, which stands as a known issue. A first try in
flat mode over all five layers in one run had not ended after 20 minutes and
was stopped.

6  Not checked
==============

The kit's other recommended rules (Pad.fR, MIM.gR and the npn counts) are run
by the sign-off command itself, which counts no Pad.fR marker where a bond pad
meets its I/O cell, and the chip has no MIM or npn device. Rules of the kit's
deck other than TM2.bR and the wide-line rules of Metal1 to Metal5 were not
examined for the shielding fault.
