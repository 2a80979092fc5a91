=======================
First synthesis (s1-s3)
=======================

1  Runs
=======

The first synthesis of both levels ran at the slow corner with the
functional constraints, kept registers and the instantiated clock gates
(``make synth-walk_pipe synth-top``). walk_pipe (run s1) came to 1,687 cells
with 459 registers and met 8.316 ns in the synthesis estimate by 0.03 ns. The
top (run s2) came to 61,370 standard cells at the planned ``WINDOW_DEPTH`` of
12, with 12,868 registers, 88 pads, eight banks and the two partitions as
cells.

2  Cell count and window depth
==============================

The specification's size is about 32,000 standard cells over the whole chip,
both walk_pipe copies counted. The sweep of run s3 gave the totals below,
without buffers and ties in the last column.

.. table:: Chip cells against ``WINDOW_DEPTH``

   =============  =========  ==========  ===========
   WINDOW_DEPTH   Top cells  Chip cells  Chip logic
   =============  =========  ==========  ===========
   8              55,097     58,471      54,778
   10             58,568     61,942      57,849
   12             61,374     64,748      60,465
   14             64,244     67,618      --
   16             67,035     70,409      --
   =============  =========  ==========  ===========

Each hold-window entry costs about 366 cells in each of the four filters.
The depth is set to 8, the value nearest 32,000. The chip stays 83% over the
size, because three units are far above their estimates, as the table below
shows for the units synthesized alone at depth 12.

.. table:: Unit cells against the estimates

   ============  =======  ========  ====================================================
   Unit          Count    Cells     Cause
   ============  =======  ========  ====================================================
   event_store   1        24,446    fill table in flip-flops with two count read ports
   tube_filter   4        5,265     payload load multiplexers on every entry
   readout       1        11,373    64-word output FIFO in flip-flops
   spi_regs      1        5,270     256 anode-mask bits and nine 32-bit counters
   link_rx       8        717       four-word link FIFO
   walk_pipe     2        1,687     as estimated or below
   ============  =======  ========  ====================================================

The link and output FIFOs were then given a gated clock for each word in
place of the load multiplexers. The miss against 32,000 was listed in
``signoff/pending`` until the specification took the synthesized size, about
58,000 cells over the chip, as the planned size (Emerson-RCC Specification,
section 1.2).

3  Timing
=========

The synthesis estimate missed clk_core by 0.76 ns at the top, on the
``reset_n`` bound, which the estimate times through the reset synchronizers'
test-mode select. With ideal clocks the worst real paths were about
-1.36 ns, in the 32-bit status counters and the setting writes of the
register block.

4  Crossings
============

The sign-off crossing check on a netlist of run s2 found the raw ``reset_n``
reaching about 6,900 registers. Synthesis had merged the test-mode select of
each reset synchronizer with the reset logic. The selects are now library
multiplexers behind a wrapper, and the check then passed 15 of 15 items on
that netlist.
