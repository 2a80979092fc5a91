=============================================
Shared routing scripts and the ECO stage (e1)
=============================================

1  Shared scripts
=================

The partition and the top ran the same global route, hold repair, detailed
route and finish code from copies in their own stage scripts. That code now
stands in ``flow/common`` (``global_route.tcl``, ``detailed_route.tcl``,
``fill.tcl``, ``final.tcl``, and the procedures of ``repair.tcl``). Each
level's stage script sets its own layer adjustments, hold margin, test ports
and load margins before it sources the shared part. The partition's final
stage still stops on any router marker or antenna violation, and the top's
still records them for the sign-off run.

To show that the layout is unchanged, both levels were rebuilt from run m5's
databases with the scripts of commit 95e6778 and with the shared scripts of
commit 29fedeb. Each build ran at four threads on four pinned cores:
walk_pipe from its ``3_place.odb`` and the top from its ``4_cts.odb``,
through ``final.odb``. The files compared are listed below.

.. table:: Files of the old and the shared scripts compared

   =========  ======================================================  ===============
   Level      Files                                                   Result
   =========  ======================================================  ===============
   walk_pipe  ``4_cts.def``, ``5_route.def``, ``5_route.guide``,      byte-identical
              ``final.def``, ``final.v``, ``final.spef``
   rcc_top    ``5_1_grt.def``, ``5_1_grt.guide``, congestion report,  byte-identical
              ``5_route.def``, ``final.def``, ``final.v``,
              ``final.spef``, ``final.timing.rpt``
   =========  ======================================================  ===============

The build with the old scripts also matched run m5's own files byte for
byte, so the flow reproduces at a fixed thread count. The only difference is
in walk_pipe's ``final.timing.rpt``, which now also lists the clock latency
at each corner, as the top's report already did.

2  ECO stage
============

The stage ``6_eco`` runs between the routed database and the final stage
(``5_route.odb``, ``6_eco.odb``, ``final.odb``) at both levels, and can be
run alone with ``make eco-rcc_top`` or ``make eco-walk_pipe``. It extracts
the routed wires with the flow's rules and reports slack, then sources the
change script ``eco/LEVEL.tcl`` if one exists (``eco/rcc_top.tcl`` or
``eco/walk_pipe.tcl``). Next it repairs slew and load limits, then setup,
then hold at 0.1 ns in the functional mode and in the same test modes as the
global route stage. Any cell that is new, resized or moved is legalized with
every other cell locked. The wires of every touched net are destroyed and
routed again by incremental global routing and the detailed router, with a
second antenna round when one is needed. The stage then extracts again and
reports slack. The touched nets are listed in ``6_eco.nets.txt``. With
nothing to mend the stage routes nothing and writes the routed layout
unchanged, so that a later functional or metal-only change has a place to
go. A change script holds Tcl edits of the database in OpenROAD's commands.
Its make rule depends on the script, so the stage reruns when the script
changes.

The stage makes its own extraction and does not read the sign-off
extraction. The sign-off command extracts the last ``final.def``, which
already holds the previous ECO, so its parasitics would not match a new
``5_route.odb``. The stage's own extraction takes about 3 s at the top.

Hold repair mends only the ends under the margin. Left to itself, the
router's repair also padded ends that met the margin, which it judged open
to coupling. That added 1,167 buffers at the top and 130 in walk_pipe, and
would have left no run of the stage without new cells. See the tool notes in
``tools/README.rst``, section 6.

3  Run e1 on run m5's top
=========================

Run e1 is the build of commits 652e3ee and 7237829 from run m5's databases,
made like the builds of section 1. walk_pipe passed through the stage.
Nothing in it missed the margin, so no net was touched, and its
``6_eco.def``, final DEF, netlist and SPEF are identical to those of the old
scripts. At the top the stage mended 16 ends under the margin at the fast
corner, the worst a bank's data input (``A_DIN[1]``, +0.065 ns). The table
below lists the changes.

.. table:: Changes made by the ECO stage at the top

   ================================  =======================================================
   Item                              Run e1
   ================================  =======================================================
   Hold buffers added                14 (13 ``sg13g2_buf_1``, 1 ``sg13g2_dlygate4sd2_1``)
   Cells resized                     3 buffers to ``sg13g2_dlygate4sd1_1``
   Cells moved by legalization       none besides the 3 resized; all other cells locked
   Nets routed again                 33
   Detailed route                    7 violations after the first pass, then 0
   Antenna violations                0; final stage: 0 router markers, 0 antennas
   Wire                              6,043,338 um to 6,043,484 um
   Wall time of the stage            18.5 s at four threads, 1.3 GB peak
   ================================  =======================================================

The final DEF differs from the one built with the old scripts only by these
cells and wires, and by the fill cells around them (19 added, 28 removed and
8 resized). A second run of the stage on the same database wrote an
identical ``6_eco.def``.

The slack before and after the stage follows. The flow's figures were taken
with one corner loaded in each session, as the sign-off command times them,
on the SPEF files that the stage wrote. The sign-off figures are those of
the sign-off command's slack check (``--only slack``) on the final layout of
run e1, next to run m5.

.. table:: Slack before and after the ECO stage, functional mode

   ========================================  ==========  ==========
   Figure                                    Before      After
   ========================================  ==========  ==========
   Setup WNS, slow corner, flow extraction   +0.546 ns   +0.546 ns
   Setup TNS, slow corner, flow extraction   0           0
   Hold WNS, fast corner, flow extraction    +0.065 ns   +0.101 ns
   Hold TNS, fast corner, flow extraction    0           0
   Hold WNS, slow corner, flow extraction    +0.188 ns   +0.220 ns
   Setup, slow corner, sign-off              +0.416 ns   +0.416 ns
   Hold, fast corner, sign-off (func/shift)  +0.028 ns   +0.080 ns
   Hold, typical corner, sign-off            +0.117 ns   +0.137 ns
   ========================================  ==========  ==========

The sign-off check passed all 45 items in 3 minutes.

A change script was also tried once at the top. It was kept outside the
repository. It resized one buffer (``fanout18879`` to ``sg13g2_buf_8``) and
inserted another with ``insert_buffer``. The stage placed both cells, routed
36 nets with no violation, and took 22 s. Only the new and resized cells
moved.

4  Not checked
==============

- Only the slack check of the sign-off command ran on the layout of run e1.
  DRC, LVS, antenna, equivalence, electrical and the other layout checks have
  not been run on it.
- walk_pipe's stage has only passed through. It has not yet repaired or
  routed a change of its own.
- An RTL or testbench change for an ECO should go as a patch in ``eco/`` that
  make applies to a copy of the sources. That rule does not exist yet. The
  stage takes only layout edits.
- The clock tree stages of both levels still hold their own hold repair by
  test mode. ``repair_hold_in_modes`` in ``flow/common/repair.tcl`` could
  serve them too.
