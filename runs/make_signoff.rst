=======================================
make signoff from a clean checkout (m1)
=======================================

Run m1 ran ``make signoff`` on a fresh clone of commit 5e4767d ("Run
mutants in CI and list every open sign-off item with its figure") with an
empty build folder. It took 5 minutes 26 seconds of wall time and ended
failed, as the steps below show.

.. table:: Steps of run m1

   ==================  ========  ===================================================================
   Step                Result    What it gave
   ==================  ========  ===================================================================
   signoff-walk_pipe   open      24 checks passed; coverage, mutants, gatesim (workload from random
                                 start 3) and record fail, each listed as pending
   signoff-rcc_top     failed    synthesis, floorplan, placement and clock tree ran; global routing
                                 stopped with congestion (GRT-0116), as in run t1
   project-checks      failed    flat timing on the placed top (ideal clocks at the top, extracted
                                 partition): setup -0.130 ns func slow, hold -0.421 ns at slow and
                                 -0.182 ns at fast, hold not yet repaired; read bound and pad list
                                 passed; clk_bx insertion needs the routed top
   em-check walk_pipe  passed    worst item a Via1 array at 15.9% of its DC limit
   em-check rcc_top    failed    no routed top to read
   ==================  ========  ===================================================================

The worst setup path through a partition pin runs from ``u_pipe0``'s
calibration acknowledge to the register block's read data, 6.9 ns of logic
launched with the partition's real clock insertion against an ideal clock at
the top. The scan shift simulation, run on the stitched chains of the placed
top in CI, shifted walking zeros and ones through all eight chains with no
error.

=====================================================
make signoff on the routed top (runs m2 to m5)
=====================================================

1  Runs stopped for a fix
=========================

Each of these runs started ``make signoff`` on a fresh clone with an empty
build folder. Each was stopped once its reports named a fault that a change
had to mend, and the next run started from the mended commit.

.. table:: Runs m2 to m4

   ====  =======  ===========================================================================
   Run   Commit   What stopped it
   ====  =======  ===========================================================================
   m2    2237dae  the RTL then tied the partitions' scan inputs low, and the layout
                  rewired them into the chains: the top's equiv and rtl checks found
                  two macro inputs changed and 41 filter registers undecided
   m3    fd5c7ec  walk_pipe: SIGNOFF OPEN on its record alone. Top: a copy of the SPI
                  clock mux that the tree builder made kept its test arm undriven
                  (structure), and the scan inputs, now wired to the chain input pads,
                  put a clk_bx input on a clk_core pin (setup -9.27 ns, two unlisted
                  crossings)
   m4    6d88163  walk_pipe: SIGNOFF PASS (29 checks, with the recorded figures). Top:
                  structure, crossings, equiv, slack (45 items), clocks and antenna
                  passed, and electrical failed on the spi_miso load alone; the cut path
                  into the scan inputs left those crossings unbounded (constrained).
                  LVS, power and IR had not finished when the run was stopped
   ====  =======  ===========================================================================

A run of the sign-off command on the routed top of run t2 (the RTL of commit
db34ff2, before the freeze) showed the design rule findings below, from the
kit's decks. They led to the fill change of commit 0631a60.

.. table:: Design rule findings on the routed top of run t2

   ========================  ==============================================================
   Rule                      Finding
   ========================  ==============================================================
   GFil.g                    GatPoly 13.3% of the die against 15%
   M2Fil.h, M3Fil.h,         Metal2 22.5%, Metal3 24.5%, Metal5 23.7% in an 800 um window
   M5Fil.h                   inside the bank ring, against 25%
   metal1_pin_Offgrid        2,048 markers, vertices 1 nm off the 5 nm grid inside a cell
                             of the calibration SRAM in the mirrored partition
                             (RM_IHPSG13_1P_BLDRV$1)
   Pad.fR_M2 to Pad.fR_TM2   the kit's recommended 7 um metal exit length at the pads,
                             517 markers on Metal2 and 88 on each of the other layers
   ========================  ==============================================================

2  Run m5
=========

Run m5 ran ``make signoff`` on a fresh clone of commit 0631a60 with an empty
build folder, at four threads, and took 90 minutes of wall time. Both levels
reached GDS within 15 minutes of the start, and the top's sign-off run took
67 minutes. The target ended failed, as the steps below show. The
partition passed every check (SIGNOFF PASS). The top's verdict was FAIL,
because its pending list still held a row for LVS, which passed; the checks
themselves are summarized below.

.. table:: Sign-off of the top in run m5

   ===========  ==============================================================================
   Check        Result
   ===========  ==============================================================================
   passed       design, size, structure, bench (40.08 M hits/s), coverage (99.43% of lines,
                97.96% of branches), mutants (28 of 30, control 18 of 20), equiv, rtl,
                gatesim (24 runs on both netlists), crossings, constrained, exceptions, sdc,
                corners, parasitics, slack (45 items), clocks, placement, grid, antenna,
                power, ir, macros, lvs, levels, goals (the outline fixed at RTL freeze)
   open         electrical: spi_miso at 10.24 pF against its pad's 10 pF tables
   open         routing: the layer rule counts the 69 ports' shapes on their bond pads
   open         drc: GFil.g, GatPoly 14.983% of the die against 15%
   open         record: no row for the top
   ===========  ==============================================================================

.. table:: Figures of the top in run m5

   ====================================  ==================================
   Figure                                Value
   ====================================  ==================================
   Setup, slow corner                    +0.416 ns (shift +16.05 ns)
   Hold, fast corner                     +0.028 ns (slow corner +0.212 ns)
   Static IR drop                        0.54% (6.5 mV)
   Power, workload run                   58.1 mW
   Cells after synthesis                 54,840 at the top
   Placed cells                          70,435
   Wire                                  6,043 mm on Metal2 to Metal5
   Core, die                             1956.48 x 1958.04 um, 2719 um
   ====================================  ==================================

The project's checks then ran on the same build. Flat timing across both
netlists failed, at -10.04 ns in the functional mode: the constraint that
bounds the chain input pads' paths into the partitions named the partitions'
scan inputs as endpoints, which they are not once the partition is flat, so
the path into the partition's scan register took the core crossings' bound.
Commit eea08cb bounds those paths through the pins instead. Flat timing on the
build of run m5 with that constraint passed in both modes at both corners
(functional setup +0.416 ns, hold +0.028 ns at the fast corner), and the
sign-off command's slack, constrained, sdc and crossing checks on the same
layout passed as in run m5. Because ``project-checks`` stops at its first
failure, the other checks were run by hand on the build of run m5, with the
results below.

.. table:: Project checks on the build of run m5

   ========================  ===============================================================
   Check                     Result
   ========================  ===============================================================
   flat timing               passed with the constraint of commit eea08cb
   clk_bx insertion          failed: 18 of 40 link registers over 1.00 ns, worst 1.028 ns
   routed signal layers      passed: 70,281 nets wired on Metal1 to Metal5
   pad list                  passed
   electromigration          walk_pipe passed; rcc_top cannot be judged, since 16,102
                             segments and vias of the current file match no shape of the
                             routed DEF
   ========================  ===============================================================

The last two steps of the target ran in the run itself. The project's own
equivalence job on the routed netlist ended undecided after ten minutes,
with 1,144 registers of the netlist unpaired; it has since left ``make
signoff``, since the sign-off command's equivalence and RTL checks pass on the
same netlist. The scan shift through the routed netlists of both levels
passed: walking zeros and ones came out of all eight chains of 1,662
registers with no bit wrong.

3  Design rules with the taller GatPoly rows (run d1)
=====================================================

Run d1 streamed run m5's routed database to GDS again with the fill of
commit 0a81460 (``flow/top/gds.py`` on run m5's ``routed.gds`` and seal ring)
and ran the sign-off command's design rule check alone on it
(``--only drc`` with ``layout_dir`` set to that GDS), which took 50 minutes.
Every item of the check passed; its verdict printed FAIL only because the
pending list still held the row for GatPoly. Measured on the GDS, GatPoly
covers 15.30% of the die and Activ 35.20%, against the kit's minimums of 15%
and 35%. As in run m5, the check leaves out 984 markers of the kit's
recommended pad exit rules where a bond pad meets its I/O cell, inside the
kit's cells.

4  make signoff on commit 95e6778 (run m6)
==========================================

Run m6 ran ``make signoff`` on a fresh clone of commit 95e6778, which took in
the locked limits' readout-only 10 pF load and the ``spi_miso`` board load of
5 pF, at four threads, in 77 minutes of wall time. ``walk_pipe`` passed every
check (SIGNOFF PASS). The top failed two checks:

- ``sdc``: "spi_miso: no [[timing.port]] gives load_ff (the SDC has 5000)".
  The limits give a load for the readout outputs alone, and every load in
  the constraints must have a port entry. The configuration now gives
  ``spi_miso`` 5 pF under ``[[timing.port]]`` (commit f01dc5f).
- ``drc``: "M2Fil.h ... ratio_percent 24.335" and "M5Fil.h ... ratio_percent
  24.989" in the 800 um window from (800, 1200) to (1600, 2000) um, over the
  bank ring's north-west corner, against the kit's 25%. Every other rule
  passed; the GatPoly fill of run d1 held (no GFil item).

Setup was +0.441 ns at the slow corner and hold +0.054 ns at the fast corner.
Of the project's checks, flat timing, the link insertion at the fast corner,
the read bound, the pad list, the routed layers and the scan shift through
the routed chains passed. Electromigration of the top failed, because the
check did not yet match the via arrays that the IR analysis splits (15,889
and 16,052 items unmatched); commit ac8e984 fixed that matching.

5  Fill in that window (run f1)
===============================

In the failing window the routed Metal2 and its 0.42 um spacing leave about
269,000 um2 free outside the SRAMs, mostly in narrow strips between wires, and
the single grid of small squares took only 69,500 um2 of it. Run f1 filled run
m6's routed GDS again with the fill of commit eb6664c: small Metal2 squares in
four passes on grids offset by half a pitch, Metal5 squares 0.8 um apart and
Activ squares 0.5 um apart. The kit's density deck, run alone on the result
(``density.drc``, 13 minutes), found no violation. The die averages are given
below.

.. table:: Density of run f1

   ========  ===========  ===========
   Layer     Run f1       Kit's range
   ========  ===========  ===========
   Activ     35.24%       35 to 55%
   GatPoly   15.27%       15% or more
   Metal1    45.98%       35 to 60%
   Metal2    46.12%       35 to 60%
   Metal5    52.44%       35 to 60%
   ========  ===========  ===========

Only the density deck ran on run f1; the other rules of the new fill are
judged by the sign-off command's full check in run m7.

6  make signoff on commit 30f4e01 (run m7), the closing run
===========================================================

Run m7 ran ``make signoff`` on a fresh clone of commit 30f4e01 with an empty
build folder, at four threads, in 84 minutes of wall time. It built both
levels from synthesis to GDS, with the ECO stage on each routed database, ran
the sign-off command on each, then the project's checks one by one, the scan
shift and the hand-off views. ``walk_pipe`` passed every check (SIGNOFF PASS).
The top's verdict was SIGNOFF OPEN: every check passed but the routing
check's layer rule, a listed fault of the check, and the record, for which the
command needs a run with ``--record``. Its excerpts were replaced by those of
run m9 (section 7), and stand in the history of ``runs/``.

.. table:: Sign-off figures of run m7

   ===============================  =====================  ====================
   Figure                           rcc_top                walk_pipe
   ===============================  =====================  ====================
   Setup, slow corner               +0.353 ns              +0.436 ns
   Hold, fast corner                +0.081 ns              +0.089 ns
   Cells after synthesis            54,653                 1,687
   Static IR drop                   0.532% (VDD)           0.018%
   Power, workload at typical       58.37 mW               3.35 mW
   Coverage, lines and branches     99.43%, 97.96%         100%, 100%
   Mutants, all and control         28 of 30, 18 of 20     30 of 30
   DRC, LVS                         clean, clean           clean, clean
   Port skew, clk_bx func slow      0.718 ns of 0.7485     --
   ===============================  =====================  ====================

The DRC ran 863 rules of the kit's deck with density, and left out 984 markers
of the kit's pad exit rules inside its own cells, where a bond pad meets its
I/O cell. The worst setup path is bank 6's read data into its slice register
(0.353 ns), the worst hold path bank 5's write data into the macro at the slow
corner and a lockup latch at the fast corner.

The project's checks gave the results below.

.. table:: Project checks of run m7

   ===========================  =======  ===================================================
   Check                        Result   Figures
   ===========================  =======  ===================================================
   Flat timing                  pass     func setup +0.353 ns slow, hold +0.081 ns fast
   Link insertion               pass     func 0.67 to 0.72 ns fast, 0.97 to 1.03 ns typical,
                                         1.49 to 1.57 ns slow; shift 0.69 to 0.74, 0.99 to
                                         1.06 and 1.53 to 1.62 ns
   Clock trees                  fail     clk_core skew 0.524, 0.297, 0.200 ns and clk_bx
                                         insertion 2.329, 1.484, 1.011 ns at slow, typical
                                         and fast; clk_core insertion 2.189 ns slow; shift
                                         insertion 2.373, 1.510, 1.028 ns
   Read bound                   pass     5 cycles at each of the eight banks
   Pad list                     pass     88 pads
   Routed layers                pass     70,660 nets on Metal1 to Metal5
   Read paths                   pass     worst slack 0.351 ns (bank 6), registers up to
                                         405 um from their pins (bank 5)
   Electromigration             pass     top Metal1 34.95%, via arrays 37.69%, TopMetal1
                                         13.44%; walk_pipe passes
   Scan shift, routed           pass     8 chains of 1,662, 0 wrong bits
   Hand-off and read-back       pass     every view of both levels read back
   ===========================  =======  ===================================================

The port slack report came after commit 30f4e01 and was run on run m7's build
from a later commit (``make port-slack``); the board timing sheet gives its
figures.

Run m8 ran ``make signoff`` on commit 4768835 beside run m7, with the link
trunk deepened by one buffer ahead of each leaf from the clock tree stage's
own estimate (0.694 ns ahead of the ``clk_bx`` mean with three buffers, 0.563
ns with the fourth). It finished with the same verdicts as run m7 (walk_pipe
SIGNOFF PASS, the top SIGNOFF OPEN on the layer rule and the record) and the
same result of every project check. Its ``clk_bx`` port skew was 0.593 ns
against 0.7485 ns (run m7: 0.718 ns), setup +0.373 ns and hold +0.092 ns, and
the link insertion 0.74 to 0.79 ns at the fast corner and 1.64 to 1.78 ns at
the slow corner, within the budgets. It finished after run m7's figures had
been taken into the documents, so commit 4768835 was reverted to keep the
repository on run m7's layout; taking it back is the next change to the clock
tree stage.

Run r1 then ran the sign-off command with ``--record`` on run m7's build, all
checks but the long ones (``--only`` without mutants, gate-level simulation,
RTL, DRC and LVS, which run m7 had passed), and wrote the top's 14 main
figures into ``runs/signoff.csv``. Its verdict was FAIL only because the
pending list still held the record's row, which then left it.


7  make signoff on commit e9200f8 (run m9)
==========================================

Run m9 ran ``make signoff`` with ``SIGNOFF_FLAGS=--record`` on a fresh clone
of commit e9200f8, at four threads, in 98 minutes. ``walk_pipe`` passed every
check (SIGNOFF PASS) and the top every check but the layer rule (SIGNOFF OPEN),
and both wrote their figures into ``runs/signoff.csv``. The link insertion
check failed at the slow corner, and three project checks failed on the spare
cells' open outputs until the following commit corrected them (run x1). The
record, with the release runs r2 to r4, is ``runs/candidate_m9.rst``. The
excerpts are in ``runs/rcc_top_m9_signoff.txt``, ``runs/walk_pipe_signoff.txt``
and ``runs/rcc_top_m9_paths.txt`` (the five worst setup and hold paths of each
mode at the slow and fast corners), and the spare groups that the flow listed
in ``runs/rcc_top_m9_spares.txt`` and ``runs/walk_pipe_m9_spares.txt``.


8  make signoff on commits 8ae0a58 and 8bfc2bd (runs m10 and m11)
==================================================================

Run m10 ran ``make signoff`` with ``SIGNOFF_FLAGS=--record`` on a fresh clone
of commit 8ae0a58, which hangs the link receivers from the link trunk. The
partition passed as before, and the top failed the electrical check on a
fanout of 9 at the end of each link's chain; the run was stopped during its
project checks. Run m11 on commit 8bfc2bd, with at most seven receiver
branches on a chain's end, took 96 minutes. ``walk_pipe`` passed every check
(SIGNOFF PASS) and the top every check but the layer rule (SIGNOFF OPEN), and
every project check passed but the clock tree targets. It is release 1.1.
The record of both runs and of run m12, which repeated run m11 on the same
commit after a machine shutdown, with the release runs r5 to r9 and the clock
tree trials c1 to c6, is ``runs/release_1_1.rst``. The excerpts are in
``runs/rcc_top_m11_signoff.txt``, ``runs/walk_pipe_signoff.txt``,
``runs/rcc_top_m11_paths.txt`` and ``runs/rcc_top_release_r9.txt``.
