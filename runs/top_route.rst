============================================
Top floorplan, clock trees and routing (t2)
============================================

1  Floorplan (run p10)
======================

Run t1 could not route the top: 6,096 nets crossed the closed bank ring
through 560 µm of openings. A count of the placed database by unit showed
why. The event store alone needs 0.45 mm² of cells (24,041 cells, the fill
table's two read ports and 3,072 scan registers), against 0.61 mm² inside the
ring of run t1, so the placer spread store logic outside the ring and drew
filter and readout logic in. Registers alone keep their unit's name after
synthesis, and the regions of run t1 grew over gates by local votes, which
left most gates free.

The floorplan of run p10 changes four things.

- The channel between the strips of a side is 235.2 µm and the corner gap
  40.32 µm, so the ring is 1,300.1 µm across and its inside 917.5 µm.
- The inside holds the store alone. The readout talks to the store over about
  fifty wires and stands by the east pads with its output FIFO.
- Each unit's region takes its registers and every gate whose fan-out ends
  only in that unit. The regions guide global placement and are then released
  (section 2).
- Scan enable and the reset synchronizers' outputs get one buffer in each
  region. Tie cells are given one per load, and the chains take the inside
  first and then sectors around the ring.

The table below compares the placed top before and after.

.. table:: Placed top, before and after the floorplan change

   ================================  ===================  ===================
   Figure                            Run t1 (p7 netlist)  Run p10
   ================================  ===================  ===================
   Ring inside                       782.1 µm             917.5 µm
   Cells inside the ring             22,784               26,844
   Nets between inside and outside   6,096                1,318
   Placed setup, slow, ideal clocks  -0.714 ns            met
   ================================  ===================  ===================

Two paths then failed placement. The write crossbar's ready, made late in the
cycle by the bank arbiters, crossed the ring into each filter's release
selection (521 endpoints, -0.75 ns). A skid register beside each filter
(``release_skid``) now holds a refused word, so the filter sees a registered
ready. The datapath reset synchronizer, fenced in the north-west corner, drove
6,162 reset pins through a chain of 28 buffers (-1.46 ns recovery). The reset
synchronizers now have no region and stand amid their loads.

2  Clock trees
==============

The first tree on the new floorplan had 2.2 ns of skew on ``clk_core`` and
2,490 mm of clock wire. The placed database showed why: no cell of no region
stood inside any region, not one of 4,268 clock buffers. The legalizer keeps
every cell outside all regions unless the cell belongs to one, so the trees
of the inside were built from buffers outside the ring. The regions are now
released after global placement. A second cause was the clock gates. Each bank
slice's gate drives 514 registers, and the tree builder balances a gate's own
pin, not the registers behind it, which came 1 to 3 ns later. Each gate is now
copied by place so that every copy drives at most eight nearby loads (111
gates, 1,120 copies).

.. table:: Clock trees after the changes, slow corner, as the tree builder
           reports them

   ============  ===================  ============  =============
   Clock         Latency              Skew          Wire
   ============  ===================  ============  =============
   ``clk_core``  1.49 to 2.70 ns      1.21 ns       276 mm
   ``clk_bx``    2.47 to 3.14 ns      0.68 ns       55 mm
   ``spi_sclk``  1.66 to 1.67 ns      0.002 ns      3 mm
   ============  ===================  ============  =============

Repair after the tree met setup and hold at both corners with 546 hold
buffers. The tree builder accepted ``-max_skew 0.3`` as 30% of the period
and reported the skew as within it; the bound is now given as 3%.

3  Routing
==========

Global routing converged with 593 gcell edges over their adjusted capacity by
758 tracks in all, each with free tracks left. Detailed routing ended with no
violation and no antenna violation, on 6,089 mm of wire, and the final stage's
own checks found no router marker. Timing on the flow's extraction met setup
and hold at both corners (worst hold 0.043 ns, a bank address at the fast
corner).

Runs p10 and t2 used eight threads, the RTL of commit db34ff2 and the flow of
commit d92eeb2. The sign-off figures of the routed top follow in section 4.
