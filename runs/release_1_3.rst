=============
Release 1.3
=============

1  Status
=========

Release 1.3 is a new layout of the chip, commit 855fe44. It mends the
loss of hits of R - 1 at ``LAT_MIN`` (section 2) and holds the register rule of
metal revision 0x02 in its RTL, so its function is release 1.2's with the new
``LAT_MIN``. ``VERSION`` reads 0x0802, as the locked benches require. Its
closing run is run m22, ``make signoff`` on a clean clone of that commit
(section 6). The top ended SIGNOFF OPEN with the listed layer rule alone
open and walk_pipe SIGNOFF PASS, and every project check passed but the
listed clock tree targets. The chip is not signed off.

Metal revision 0x02 of release 1.1 (release 1.2, commit e9d2cf1,
``runs/release_1_2.rst``) is no longer built. Its patches, layout script and
sign-off configuration stay in ``eco/``, ``flow/top_eco1.mk``,
``tools/eco1.mk`` and ``signoff/rcc_top_eco1.toml`` and run at that commit.

2  Hits of R - 1 lost at ``LAT_MIN``
====================================

A filter releases every entry whose time runs out at a tick, one per core
cycle, and tubes whose ``hi_eff`` differ by a multiple of eight release
bunches that share a bank at the same tick. The bank takes one write per
cycle, shared round robin by the four ports. With four words of R - 1 in tube
0 and four words of other slots of the bank in each other tube, the fourth
word of R - 1 is about the thirteenth write granted. The guard of 5 ticks
gave a write of R - 1 14 core cycles from its release to the read of its
slot, since it allowed for one release per filter, and the word landed after
the read. The read's count left it out, and the hit was lost without a count.

The guard now follows the window depth, G = (4 x ``WINDOW_DEPTH`` + 12) / 3
ticks rounded down: every word that four full hold windows hold drains
through the bank, one per cycle, with four edges to the SRAM and a run of
four reads on the bank, before the fetch reads the slot (Emerson-RCC
Specification, section 4.5). G is 14 at the built depth of 8, 20 at 12 and 25
at 16, and ``LAT_MIN`` with the reset windows rises from 21 to 30. Every
locked top case keeps its register decisions under a guard of up to 14 at
depth 8, since none of them sets ``LATENCY`` closer than 14 above the largest
``hi_eff`` (crosstalk, overflow and resets runs); a guard of 16 would reject
writes in four of them. The locked ``spi`` case's rejected write of
``LATENCY`` 20 stays below ``LAT_MIN``, and the generator writes it as the
largest ``hi_eff`` plus 4.

The ``latency`` run of the top testbench gains three kinds of event at
``LAT_MIN``, all from four tubes whose ``hi_eff`` lie eight apart (48, 40, 32
and 24 at depth 8):

- piles of 16 words at one tick, 22 over two ticks and 30 over two ticks, the
  last filling every hold window as far as line rate can fill it, with the
  trigger's R - 1, R or R + 1 written last at its port and up to three
  earlier triggers on the same banks;
- two more words on every link at line rate right after each pile, while its
  entries are still held, and a read of ``DROP_FULL`` at the end;
- full slots of R - 1, R and R + 1 read while eight words of other slots of
  their banks wait beside them (section 5).

The runs below are the case at commit 855fe44, generated and run at each
depth with ``scripts/latency_depths.sh`` (depth 8 is the committed case), and
again with the guard set to 5 ticks in the copy's RTL and model. The store
monitor's figures are given for each.

.. table:: Latency run by depth and guard (commit 855fe44)

   ======  =====  =====  ==============  ===============  ==========  ==============  =========
   Run     Depth  Guard  Writes landed   Landed after a   Smallest    Contended       Result
                                         read of their    margin      reads
                                         slot             (cycles)
   ======  =====  =====  ==============  ===============  ==========  ==============  =========
   l1      8      14     8,216           0                18          239             PASS
   l2      12     20     8,012           0                28          172             PASS
   l3      16     25     7,712           0                35          200             PASS
   l4      8      5      8,216           20               1           1,040           FAIL, 16
                                                                                      events
   l5      12     5      8,012           23               1           1,054           FAIL, 19
                                                                                      events
   l6      16     5      7,712           16               1           1,015           FAIL, 16
                                                                                      events
   ======  =====  =====  ==============  ===============  ==========  ==============  =========

Run l4's monitor names each late write, as in this line::

   ERROR: tb/store_monitor.sv:46: store monitor: write of slot 449 landed at edge 81412 after the slot was read at edge 81408

The released RTL, with the guard of 5, also fails the committed case: it
accepts the write of ``LATENCY`` at the largest ``hi_eff`` plus 5 that the
case expects to be rejected, and its reads of ``STATUS`` and ``LATENCY``
differ from the expected values (run l7, 4 read mismatches). At depths 12 and
16 the case takes three and two of the four trigger patterns behind the full
piles, because the model cannot tell there whether the output FIFO has room
for the loaded event; with all four at depth 12 the chip truncated one such
event that the model sent whole, and at depth 16 the generator stops on the
doubt. The argument of the specification is not a proof, and the gap between
the directed cases and a bound stays open (section 7).

3  Interface corrections
========================

Commit 4d8ed68 corrects the Emerson-RCC Interface and Specification where they
were false or silent on the reset releases, the trigger queue, the lost count,
``LINK_ENABLE``, the age delay and the counter snapshot. The RTL is unchanged
by it. The age delay, the first to third tick after a word's eighth nibble and
the second without a wait, is derived from the pipeline's register steps in
the specification, section 3.2. The top testbench's runs fit a delay of two
ticks. No run measures the first or third tick.

4  Spare groups
===============

CI run ci21 (commit 75d891e) failed the floorplan check on the new placement::

   FAIL spares       u_core.u_store.g_slice[0].u_slice.data[8]$_DFF_P_ is 260.1 um from spare_05, over 250 um

A region's share of groups, set by its cell area, was spread over its
registers by k-means without regard to reach, and only registers of no region
were covered to four fifths of it. Registers of a region that its share
leaves beyond 200 um now get groups inside the region, from the same count,
and groups that the far registers leave over go to the registers farthest
from every group (commit 59a8fe8). Trials on the placed top of that commit:

.. table:: Spare groups by count (placed top, trial sp1)

   ======  ===================================================  ===========================
   Groups  Plan                                                 Farthest register, placed
   ======  ===================================================  ===========================
   53      far registers 9, 17, 22, 32, 40 in five rounds as    no plan (61 groups wanted)
           the shares shrink
   60      far registers 5, 8, 11, 9: settles in four rounds,   203.2 um
           two groups left to the farthest registers
   66      far registers 5, 5: settles in two rounds            194.2 um
   ======  ===================================================  ===========================

The top has 60 groups (1.15% of its cell area, against 53 at 1.02% before).
walk_pipe has no regions and keeps its two groups as before.

5  Mutant 94
============

With the new guard the writes of an event's slots land long before its
fetch, and the sign-off's mutant run on commit 59a8fe8 (CI run ci22) let
survivor 94 through: in ``g_slice[4]`` the SRAM write no longer yields to a
read (``read_valid`` stuck at 0 in ``!read_valid``). The run's reads had met a
waiting write of their bank only where the word read was unused. The latency
run now fills the slots of R - 1, R and R + 1 early and releases eight words
of tube 1, whose ``hi_eff`` lies the guard less one below tube 0's modulo 8,
into the same banks as the fetch reads them: 24 events, 91 ticks apart, take
the slot of R - 1 through all eight banks for each of three shifts. The mutant,
made by hand in a copy at slice 4 alone, fails the run with an event mismatch,
and the sign-off's mutant run on commit 855fe44 catches it; the two
``cal_req`` survivors remain (section 7).

6  Closing run m22
==================

Run m22 is ``make signoff THREADS=4 PNR_CPUS=10-13 SIGNOFF_FLAGS=--record``
on a clean clone of commit 855fe44 with an empty home folder, on cores 0 to 14,
from 10:38 to 11:32 (54 minutes, exit 2 for the clock tree targets alone).
Run m20, the same command on commit 59a8fe8, ran beside it and wrote the same
final DEF of both levels byte for byte; it differs only in the latency case.
Runs m19 (commit e2ccc8e, before the spares fix) and m21 (commit 0aaa2c1,
before the last case change) were stopped once a later commit superseded
them.

.. table:: Steps of run m22

   ==============================  =============================================================
   Step                            Result
   ==============================  =============================================================
   walk_pipe to GDS, its sign-off  SIGNOFF PASS, 28 checks; final DEF byte for byte that of
                                   runs m19 and m20 (``runs/walk_pipe_m22_signoff.txt``)
   Top layout                      55,026 cells after synthesis, 60 spare groups, final
                                   placement overflow 0.0957, 0 router violations
   Sign-off of rcc_top             SIGNOFF OPEN: 28 checks passed, the layer rule open
                                   (``runs/rcc_top_m22_signoff.txt``, worst paths in
                                   ``runs/rcc_top_m22_paths.txt``); mutants 30 of 30, control
                                   18 of 20, the two ``cal_req`` survivors
   Flat timing                     setup +0.277 ns slow, hold +0.082 ns fast (func); shift
                                   +15.998 and +0.082 ns
   Edge timing, link insertion     pass; clk_bx at the link registers 1.581 to 1.645 ns slow,
                                   0.709 to 0.758 ns fast
   Clock trees                     fail on the listed targets (section 7)
   Read bound, pads, routed        pass; read paths +0.274 ns at least; spares 60 and 2 groups,
   layers, spares, read paths,     farthest register 202.3 and 196.7 um; routed scan shift
   port slack, electromigration,   through all eight chains, 0 errors
   scan shift
   Hand-off and read-back          pass
   ==============================  =============================================================

The worst setup path is the SRAM read path of bank 6, as in release 1.0's
run m7, and the worst hold paths write bank 5's data from its write register::

   setup, func, slow_1p08V_125C
        0.277  u_core.u_store.g_slice[6].u_slice.u_bank.u_macro  ->  u_core.u_store.g_slice[6].u_slice.data[0]$_DFF_P_
   hold, func, slow_1p08V_125C
        0.184  u_core.u_store.g_slice[5].u_slice.pending_data[20]$_DFFE_PP_  ->  u_core.u_store.g_slice[5].u_slice.u_bank.u_macro

Against release 1.2 (run m18) the new layout gains setup (+0.277 against
+0.086 ns, which the revision's spare gates had cost) and hold (+0.082 against
+0.063 ns), and ``clk_core`` lands at its slow-corner targets within a few
picoseconds (0.360 and 2.003 ns, against 0.448 and 2.267 ns).

CI run ci23, a fresh clone of commit 1d979d4 with an empty home folder on
cores 0 to 4, passed its 24 steps in 3.2 minutes. The mutant run's only
survivors were the two ``cal_req`` mutants.

7  Not run and open
===================

- The listed layer rule, a fault of the check, tried again with signoff 1.6d
  in runs m20 and m22; the project's routed-layers check stands in and passes.
- The clock tree targets of run m22: ``clk_core`` skew 0.360 ns and
  insertion 2.003 ns at the slow corner, skew 0.164 ns at the fast corner,
  ``clk_bx`` insertion 2.256, 1.478 and 1.025 ns and shift insertion 2.285,
  1.498 and 1.042 ns at the slow, typical and fast corners.
- The two ``cal_req`` mutants of the top, which the partition testbench
  catches.
- No proof of the write wait: the guard rests on the argument of the
  specification and on runs l1 to l3.
- The age delay's first and third ticks are derived, not seen in a run.
- No release run was made on release 1.3; runs r9 and r14 of the earlier
  releases failed on the layer rule alone, which a release run cannot leave
  open.
- ``make model`` (the Murphi models) did not run in this release; the store's
  RTL is unchanged.
