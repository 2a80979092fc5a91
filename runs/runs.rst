================
Emerson-RCC runs
================

Each row is one run of the flow that decided something. Slack is setup at the
slow corner (``slow_1p08V_125C``) with 5% derates and the specification's
uncertainty, before the clock tree, with ideal clocks. Hold is not repaired
before the clock tree and is not given for placed runs. Area is the standard
cell area of the level, SRAM and partitions aside, unless a note says other.
The record of each run is in the file named in the first column.

.. table:: Runs

   =====================  =========  ============  ========  ========  ======  ========  ===  ===========================================
   Run                    Level      Stage         WNS (ns)  TNS (ns)  Hold    Overflow  DRC  Area and cells
   =====================  =========  ============  ========  ========  ======  ========  ===  ===========================================
   s1 (synthesis.rst)     walk_pipe  synthesis     +0.03     0         --      --        --   1,687 cells, 459 registers
   s2 (synthesis.rst)     rcc_top    synthesis     -0.76     --        --      --        --   61,370 cells at WINDOW_DEPTH 12
   s3 (synthesis.rst)     chip       synthesis     --        --        --      --        --   depth sweep 8 to 16: 58,471 to 70,409 cells
   p1 (placement.rst)     walk_pipe  placed        0.000     0         --      0.099     --   193,668 um2 with SRAM, 815.52 x 294.84 um
   p2 (placement.rst)     rcc_top    placed        -0.057    -0.18     --      0.096     --   34,927 cells, store stubbed
   p4 (placement.rst)     rcc_top    placed        -0.845    -44.93    --      0.097     --   61,370 cells, core 2001 um, 51.9%
   p5 (placement.rst)     rcc_top    placed        -1.157    -18.8     --      --        --   density 0.70, dropped
   p7 (placement.rst)     rcc_top    placed        -0.714    -14.15    --      0.097     --   2,517,663 um2 design area, 51.9%
   p8 (placement.rst)     rcc_top    placed        -0.901    -7.69     --      0.098     --   52,542 cells, core 1944.5 um, 51.92%
   p9 (placement.rst)     rcc_top    placed        -0.161    -0.23     --      0.097     --   53,317 cells, core 1949.3 um, 51.97%
   w1 (walk_pipe_finish)  walk_pipe  sign-off      +0.436    0         +0.089  0         0    49,738 um2 cells, GDS clean
   t1 (top_finish.rst)    rcc_top    global rte    -8.43     -4,750    -0.035  407k      --   stopped: ring not routable
   m1 (make_signoff.rst)  both       make signoff  -0.130    -0.596    -0.421  --        --   flat timing of the placed top; route stops
   p10 (top_route.rst)    rcc_top    placed        0.000     0         --      --        --   widened ring, regions by unit; 1,318 nets cross the ring
   t2 (top_route.rst)     rcc_top    routed        +0.539    0         +0.043  0         0    2,462,496 um2 design area; extracted by the flow
   m5 (make_signoff.rst)  both       make signoff  +0.416    0         +0.028  0         1    sign-off figures; DRC: GatPoly 14.983%
   d1 (make_signoff.rst)  rcc_top    GDS, DRC      --        --        --      --        0    m5 refilled: GatPoly 15.30%, Activ 35.20%
   e1 (eco.rst)           rcc_top    ECO           +0.416    0         +0.080  --        --   m5 + 14 hold buffers; slack check only
   g1 (clock_tree_m5)     rcc_top    checks        --        --        --      --        --   m5's trees: clk_core skew 0.749 ns at slow
   m6 (make_signoff.rst)  both       make signoff  +0.441    0         +0.054  0         2    sdc: spi_miso entry; M2Fil.h, M5Fil.h
   f1 (make_signoff.rst)  rcc_top    GDS, density  --        --        --      --        0    m6 refilled: Activ 35.24%, GatPoly 15.27%
   k1 (clock_trees.rst)   rcc_top    routed        +0.405    0         +0.022  0         --   link trunk, mux at pad: port skew fails
   k2 (clock_trees.rst)   rcc_top    routed        +0.387    0         +0.015  0         --   equal chains per link: clocks pass
   k3 (clock_trees.rst)   rcc_top    routed        +0.604    0         +0.025  0         --   test arms buffered at the clk_core pad
   k4 (clock_trees.rst)   rcc_top    routed        +0.523    0         +0.026  0         --   test arms as a chain
   k5 (clock_trees.rst)   rcc_top    routed        --        --        --      0         --   banks on own buffers; names broke SPEF
   k6 (clock_trees.rst)   rcc_top    routed        +0.448    0         -0.003  0         --   clk_core skew 0.458 ns at slow
   m7 (make_signoff.rst)  both       make signoff  +0.353    0         +0.081  0         0    closing run; top OPEN on tool row only
   r1 (make_signoff.rst)  rcc_top    record        +0.353    0         +0.081  --        --   runs/signoff.csv row from m7's build
   m8 (make_signoff.rst)  both       make signoff  +0.373    0         +0.092  0         0    timed trunk depth; port skew 0.593 ns
   u1 (candidate_m9.rst)  rcc_top    routing       --        --        --      --        --   m7's build, signoff 1.6d: layer rule still open
   r2 (candidate_m9.rst)  rcc_top    release       +0.353    0         +0.081  --        0    m7's build: FAIL, layer rule, levels, record
   m9 (candidate_m9.rst)  both       make signoff  +0.314    0         +0.077  0         0    spares, timed trunk: link insertion over at slow
   r3 (candidate_m9.rst)  walk_pipe  release       +0.454    0         +0.097  --        0    m9's build: SIGNOFF PASS, mutants 30 of 30
   r4 (candidate_m9.rst)  rcc_top    release       +0.314    0         +0.077  --        0    m9's build: FAIL on the layer rule alone
   x1 (candidate_m9.rst)  both       checks        +0.314    0         +0.077  --        --   m9's build: flat, edge, spares, read-back pass
   u2 (release_1_1.rst)   rcc_top    routing       --        --        --      --        --   m9's build, signoff 1.6d: layer rule still open
   c1 (release_1_1.rst)   rcc_top    clock tree    --        --        --      --        --   receivers on the trunk; builder moved the mux east
   c2 (release_1_1.rst)   rcc_top    clock tree    --        --        --      --        --   mux held at the links' centre: 4.2 mm to link 1
   c3 (release_1_1.rst)   rcc_top    routed        +0.188    0         +0.081  --        --   mux by longest path: clock slew 429 ps, fails
   c4 (release_1_1.rst)   rcc_top    clock tree    --        --        --      --        --   buffer behind each receiver gate: 0.148 ns slew
   c5 (release_1_1.rst)   rcc_top    routed        +0.263    0         +0.070  --        --   large gate buffers: slack, clocks, insertion pass
   m10 (release_1_1.rst)  both       make signoff  +0.263    0         +0.070  0         0    top FAIL: fanout 9 at the eight chain ends
   r5 (release_1_1.rst)   walk_pipe  release       +0.454    0         +0.097  --        0    m10's build: SIGNOFF PASS, mutants 30 of 30
   c6 (release_1_1.rst)   rcc_top    routed        +0.409    0         +0.063  --        --   seven branches a chain end: electrical passes
   m11 (release_1_1.rst)  both       make signoff  +0.409    0         +0.063  0         0    release 1.1; top OPEN on the layer rule alone
   r6 (release_1_1.rst)   walk_pipe  release       +0.454    0         +0.097  --        0    m11's build: SIGNOFF PASS, mutants 30 of 30
   r7 (release_1_1.rst)   rcc_top    release       --        --        --      --        --   m11's build: cut off by a machine shutdown
   m12 (release_1_1.rst)  both       make signoff  +0.409    0         +0.063  0         0    8bfc2bd again after a shutdown: as m11
   r8 (release_1_1.rst)   walk_pipe  release       +0.454    0         +0.097  --        0    m12's build: SIGNOFF PASS, mutants 30 of 30
   r9 (release_1_1.rst)   rcc_top    release       +0.409    0         +0.063  --        0    m12's build: FAIL on the layer rule alone
   v1 (release_1_2.rst)   rev 0x02   ECO           --        --        --      --        0    frozen start refused; on the DEF 30 nets, 2 removed
   m13 (release_1_2.rst)  both       make signoff  --        --        --      --        --   876052f; stopped in the base's layout for v1, v2
   v2 (release_1_2.rst)   rev 0x02   ECO           --        --        --      --        --   old cones kept: ties without pins still removed
   v3 (release_1_2.rst)   rev 0x02   ECO           --        --        --      --        0    lone tie nets kept: frozen and goals pass, 28 nets
   v4 (release_1_2.rst)   rev 0x02   GDS, checks   --        --        --      --        --   spares fail: a register 286.6 um from a group
   m14 (release_1_2.rst)  both       make signoff  --        --        --      --        --   5f8d28b; stopped in the base's layout for v4
   v5 (release_1_2.rst)   rev 0x02   sign-off      --        --        --      --        --   reach kept; stopped after 16 checks passed
   m15 (release_1_2.rst)  both       make signoff  --        --        --      --        --   c5d9e8c: layouts, walk_pipe PASS; then cut (OOM)
   r10 (release_1_2.rst)  rev 0x02   release       --        --        --      --        --   m15's build: stopped with run m15
   m15b (release_1_2)     both       sign-off      +0.215    0         +0.063  --        --   m15's tree: both tops' runs not ended at landing
   m16 (release_1_2.rst)  both       make signoff  --        --        --      --        --   22ff3e1: walk_pipe PASS; cut in the top's sign-off
   r11 (release_1_2.rst)  rev 0x02   release       +0.215    0         +0.063  --        0    m15's layout: FAIL, layer rule, 32 nets, no record
   v6 (release_1_2.rst)   rev 0x02   ECO           --        --        --      --        0    other nets held fixed: 28 nets differ
   m17 (release_1_2.rst)  both       make signoff  +0.409    0         +0.063  0         0    384feb1: release 1.1 as m11; revision stopped
   r12 (release_1_2.rst)  rev 0x02   record        -0.404    -1.842    +0.063  --        0    m17's build: FAIL, read paths and spare slew
   v7 (release_1_2.rst)   rev 0x02   sign-off      +0.086    0         +0.063  --        --   258d052 on m17's build: OPEN, layer rule alone
   r13 (release_1_2.rst)  rev 0x02   release       +0.086    0         +0.063  --        0    v7's build: FAIL on the layer rule alone
   m18 (release_1_2.rst)  both       make signoff  +0.086    0         +0.063  --        0    e9d2cf1: both tops OPEN, layer rule alone
   r14 (release_1_2.rst)  rev 0x02   release       +0.086    0         +0.063  --        0    m18's build: FAIL on the layer rule alone
   l1-l7 (release_1_3)    rcc_top    simulation    --        --        --      --        --   latency run by depth and guard: guard 5 loses hits
   m19 (release_1_3.rst)  both       make signoff  --        --        --      0.0957    --   e2ccc8e: walk_pipe PASS; stopped in the top's sign-off
   ci21 (release_1_3)     rcc_top    CI            --        --        --      0.0957    --   75d891e: 23 passed, floorplan check failed (spares)
   sp1 (release_1_3.rst)  rcc_top    placed        --        --        --      0.0957    --   spare plans of 53, 60 and 66 groups
   ci22 (release_1_3)     rcc_top    CI            --        --        --      0.0957    --   59a8fe8: 24 passed; mutant 94 survives
   m20 (release_1_3.rst)  both       make signoff  +0.277    0         +0.082  0.0957    0    59a8fe8: top OPEN, layer rule alone; m22's layout
   m22 (release_1_3.rst)  both       make signoff  +0.277    0         +0.082  0.0957    0    855fe44: release 1.3, top OPEN, layer rule alone
   ci23 (release_1_3)     rcc_top    CI            --        --        --      0.0957    --   1d979d4: 24 passed in 3.2 minutes
   k1 (release_1_4.rst)   probe      kit DRC       --        --        --      --        0    kit's deck misses two wide lines 3 um apart
   w1 (release_1_4.rst)   rcc_top    sign-off drc  --        --        --      --        2    7f337d6's layout: own TM2.bR deck, 2 markers
   ci25 (release_1_4)     rcc_top    CI            --        --        --      0.0957    --   6623173: 24 passed, wide-space self-test failed
   m23 (release_1_4.rst)  both       make signoff  +0.477    0         +0.084  --        0    6623173: both ring layers moved, new placement
   t1 (release_1_4.rst)   rcc_top    GDS           --        --        --      --        0    TopMetal2 rails alone moved: 1.3's placement
   ci26 (release_1_4)     rcc_top    CI            --        --        --      0.0957    --   0d20d3e: 25 passed in 6.1 minutes
   k2 (release_1_4.rst)   rcc_top    probe         --        --        --      --        0    transparent M1.e to M5.f on t1's GDS
   m24 (release_1_4.rst)  both       make signoff  +0.277    0         +0.082  0.0957    0    39a783e: release 1.4, top OPEN, layer rule alone
   ci27 (release_1_4)     rcc_top    CI            --        --        --      0.0957    --   8032b41: 25 passed in 6.7 minutes
   =====================  =========  ============  ========  ========  ======  ========  ===  ===========================================
