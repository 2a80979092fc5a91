===============================================
Clock tree rework on run m5's placement (k1-k6)
===============================================

1  Runs
=======

Runs k1 to k6 each rebuilt the top's clock tree stage from run m5's placed
database, then global route, detailed route and the final stage, and ran the
sign-off command's ``parasitics``, ``slack`` and ``clocks`` checks alone on the
result (about 12 minutes a run on four threads). The clock tree and link
insertion checks ran on the same extraction, with run m5's ``walk_pipe``. The
ECO stage was not part of these runs. Figures are at the slow corner unless
given otherwise. They decided the clock tree stage of commit 6961b96 and the
changes after it.

2  Cause
========

In run m5 the 40 link capture registers hung 11 buffers deep in the ``clk_bx``
tree, which the tree builder balances with the clock's other 1,464 registers
(0.98 to 1.03 ns after the pad at the fast corner against a budget of 1.00 ns,
2.26 to 2.35 ns at the slow corner). The ``clk_bx`` clock mux stood at the
middle of the die, and the way from the pad to it took 0.46 ns at the fast
corner in the tree's estimate. The ``clk_core`` pad drove the test arms of
both clock muxes straight over 1.4 mm of wire, which the tree's estimate gave
a slew of 2.6 ns at the root of ``clk_core``. Each bank's clock pin was hung on
the nearest leaf with room, wherever it lay, so bank 7 came 0.34 ns ahead of
its read data registers and five banks up to 0.21 ns after theirs.

3  Runs and figures
===================

The runs are given below in order. Port skew is the sign-off command's, the
largest distance of a port register from its clock's mean arrival, against
0.7485 ns for ``clk_bx`` in func and 1.2 ns for ``clk_core`` in shift.

.. table:: Clock tree runs

   ====  ==================================================  =========  =========  ==================  =================  ==========================
   Run   Change                                              Setup      Hold       Port skew func /    Link insertion     Result
                                                                                   shift (ns)          func, fast (ns)
   ====  ==================================================  =========  =========  ==================  =================  ==========================
   m5    builder's tree                                      +0.416     +0.028     0.089 / 1.183       0.984 to 1.028     link budget missed
   k1    mux beside the clk_bx pad, chains by side           +0.405     +0.022     1.196 / 1.297       0.63 to 0.97,      port skew fails three
                                                                                                       estimate           times: near links early
   k2    mux left to the builder, one chain of four          +0.387     +0.015     0.705 / 1.029       0.767 to 0.845     clocks pass
         buffers to each link, SPI test arm two buffers
   k3    k2 and a buffer on the test arms at the clk_core    +0.604     +0.025     0.714 / 0.837       passes             clk_core 0.62 ns earlier
         pad
   k4    k3 with the test arms as a chain to the mux         +0.523     +0.026     within both         passes             shift link 2.094 ns slow
   k5    k4 and each bank on a buffer of its own             --         --         --                  --                 parasitics check fails:
                                                                                                                          bracketed cell names
   k6    k5 with plain names, test arm repeaters 900 um      +0.448     -0.003     0.703 / 0.919       passes             one bank input misses
                                                                                                                          hold by 3 ps
   ====  ==================================================  =========  =========  ==================  =================  ==========================

In run k1 the capture registers of the near links came 1.2 ns ahead of the
``clk_bx`` mean at the slow corner (1.617 against 2.813 ns), and three port skew
items failed. The mux beside the pad also made the rest of the tree later.
From run k2 on, every link has a chain of equal depth, and the mux stays where
the tree builder puts it. A trial of the layout tool's own tree repair after
the build (in the tree's estimate only) raised the ``clk_core`` mean by 0.5 ns
and widened its spread from 0.71 to 0.92 ns, and was dropped.

The clock tree check gave the figures below for run k6, against run m5.

.. table:: clk_core before and after, func mode

   =======  ==================  ==================  ====================  ====================
   Corner   Skew m5 (ns)        Skew k6 (ns)        Insertion m5 (ns)     Insertion k6 (ns)
   =======  ==================  ==================  ====================  ====================
   slow     0.749               0.458               2.524                 2.271
   typical  0.472               0.278               1.581                 1.435
   fast     0.314               0.180               1.055                 0.968
   =======  ==================  ==================  ====================  ====================

The link capture registers in run k6 are given below against the budgets of
the specification, section 6.2.

.. table:: Link insertion of run k6

   =====  =======  ===============  ======  =========
   Mode   Corner   Worst (ns)       Budget  Result
   =====  =======  ===============  ======  =========
   func   slow     1.75             1.84    meets
   func   typical  1.18             1.85    meets
   func   fast     0.85             1.00    meets
   shift  slow     2.020            1.84    over
   shift  typical  below 1.85       1.85    meets
   shift  fast     below 1.00       1.00    meets
   =====  =======  ===============  ======  =========

4  What stayed open
===================

The hold miss of run k6 is on one bank data input at the fast corner, now that
the banks are clocked with their registers. Hold repair on the extracted
wires is the ECO stage's, which these runs left out. In shift mode the link
capture registers take ``clk_core`` along the test arm and the clock mux at
the middle of the die, and reach them 0.18 ns after the slow corner's budget.
The last commit before run m7 places the test arm's one repeater half way to
the mux; that layout was not run before run m7. The ``clk_core`` skew and
insertion stay over the targets of section 6.5, which derive from a hold
without delay cells on the shortest register paths.
