=======================
First placement (p1-p7)
=======================

1  walk_pipe
============

Run p1 placed the partition from its first netlist (1,688 cells) in an
outline of 815.52 x 294.84 um, sized for its cells and the 784.48 x 191.34 um
calibration SRAM. It met 8.316 ns at the slow corner with ideal clocks, with
0.099 overflow in the placement density map. The SRAM's read path, with its
6.4 ns clock-to-output, had the least slack.

2  Top level
============

Run p2 proved the flow on an early netlist with the store stubbed (34,927
cells): pad ring, bank pinwheel, partitions, regions, grid, scan and
placement. Adding ``repair_timing -setup`` to the placement stage took it
from -2.668 ns to -0.057 ns.

Run p3 stopped at the floorplan with the full netlist. Regions that held only
the units' registers left the rest of the logic at 82% density outside them,
and overlapping regions then broke legalization. Regions now grow through the
netlist to take in each unit's own gates, and their boxes no longer overlap.

Run p4 placed the full netlist of synthesis run s2 (61,370 cells). The core
came to 2001.12 x 2003.40 um at 51.94% as the specification counts it, and
the die to 2764 um. Setup missed by 0.845 ns (TNS -44.93 ns). The worst paths
run from a bank slice's granted index to the 128 counts of its fill table:
the new count fans out to every entry through about 2.5 ns of buffers, and
the count registers spread over a wide area.

Run p5 tried placement densities of 0.70 and 0.55. At 0.70 setup fell to
-1.157 ns; at 0.55 placement stops, since one region is fuller than that.
The density stays at 0.62.

Run p6 held the bank slices in strips along the pin rows inside the ring.
Each slice needs about 52,000 um2, so strips 150 um deep were 100 to 122%
full, and the idea was dropped: the slices now share the ring's inside.

Run p7, with the placer's high effort, gave -0.714 ns (TNS -14.15 ns) and is
the placed top that the picture shows. All eight chains are 1,722 registers
long with two lockup latches each. The floorplan check passed, and the
sign-off command's early run passed lock, sdc, constrained and exceptions on
both placed levels.

3  Open
=======

.. table:: Open points after run p7

   ===========================================  =================================================
   Point                                        Next step
   ===========================================  =================================================
   Setup -0.714 ns, target about -0.42 ns       register the fill-table count update in the RTL
   Ring inside 0.40 mm2 at 65% against 0.42     shrink the fill table or widen the channels
   Die 2764 um against 2.45 mm planned          follows the cell count over 32,000
   SRAM data inputs miss hold by about 0.43 ns  repaired after the clock tree
   ===========================================  =================================================

4  After the RTL timing changes (p8, p9)
========================================

Run p8 placed the netlist at ``WINDOW_DEPTH`` 8 after the changes to the
counters, setting writes, count table and filter (commit "Shorten the long
paths of the counters, settings, fill table and filter" and the fixed-slice
calibration staging): 52,542 top cells, core 1944.5 x 1946.7 um at 51.92%,
die 2707 um. Setup missed by 0.901 ns (TNS -7.69 ns). The worst paths ran
from the readout's read request register, about a millimetre away, into a
bank slice's count update, which the shared count-table port had put behind
the read.

Run p9 placed the commit "Take the far read request out of the fill table's
count update", where each slice registers the read and looks up its count
from that local register. Setup came to -0.161 ns (TNS -0.232 ns) with 0.097
overflow, within the target of about -0.42 ns. The worst path is now the link
FIFO's valid flag into the partition's merge and back to the FIFO's read
pointer, through a path that is combinational in the partition. The core is
1949.3 x 1950.5 um at 51.97% and the die 2711 um, with 53,317 top cells and
56,691 over the chip with both partitions. All eight chains are 1,632 or
1,633 registers long with two lockup latches each, and the floorplan check
passed. Hold is not repaired before the clock tree: the banks' data inputs
miss it by about 0.43 ns.
