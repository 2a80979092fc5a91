==================================
Clock trees of run m5 (clock-tree)
==================================

1  Run
======

The clock tree check and the link insertion check ran on the routed and
extracted build of run m5 (``make clock-tree`` and ``make link-insertion``),
in both modes at the three corners. Each session read the routed top and both
``walk_pipe`` copies with the sign-off extraction of their corner, and the
constraints of this revision, whose only change since run m5 is the
``spi_miso`` load. The targets are those proposed in the Emerson-RCC
Specification, section 6.5, and the link budgets those of section 6.2. Both
checks fail, as the tables below show. Each session took about 30 seconds on
two threads.

2  Before
=========

The figures of every clock are given below. Insertion counts from the core
side of the clock's pad. ``clk_core`` reaches 10,804 top registers, 918
partition registers and the ten SRAMs in func, and 13,324 sinks in shift, when
it also takes the ``clk_bx`` and ``spi_sclk`` trees through the test muxes.
``clk_bx`` has 1,504 sinks and ``spi_sclk`` 88.

.. table:: Clock trees of run m5

   =====  =======  ========  =========  =========  =========  =========  ==============  ========
   Mode   Corner   Clock     Min (ns)   Mean (ns)  Max (ns)   Skew (ns)  Registers only  Result
   =====  =======  ========  =========  =========  =========  =========  ==============  ========
   func   slow     clk_core  1.775      2.221      2.524      0.749      0.469           both over
   func   slow     clk_bx    2.217      2.297      2.395      0.178      0.178           insertion
   func   slow     spi_sclk  1.113      1.118      1.122      0.008      0.008           meets
   func   typical  clk_core  1.109      1.399      1.581      0.472      0.283           both over
   func   typical  clk_bx    1.423      1.472      1.535      0.111      0.111           insertion
   func   typical  spi_sclk  0.700      0.704      0.707      0.007      0.007           meets
   func   fast     clk_core  0.741      0.937      1.055      0.314      0.181           both over
   func   fast     clk_bx    0.970      1.003      1.047      0.078      0.078           insertion
   func   fast     spi_sclk  0.460      0.464      0.467      0.007      0.007           meets
   shift  slow     clk_core  1.007      2.238      2.545      1.538      1.538           insertion
   shift  typical  clk_core  0.646      1.419      1.684      1.038      1.038           insertion
   shift  fast     clk_core  0.449      0.957      1.194      0.745      0.745           insertion
   =====  =======  ========  =========  =========  =========  =========  ==============  ========

The insertion at the 40 link capture registers is given below against the
budgets of section 6.2.

.. table:: Link capture registers of run m5

   =====  =======  ========  ===================  ======  ===================
   Mode   Corner   Clock     Insertion (ns)       Budget  Over
   =====  =======  ========  ===================  ======  ===================
   func   slow     clk_bx    2.256 to 2.348       0.99    40 of 40
   func   typical  clk_bx    1.445 to 1.507       1.00    40 of 40
   func   fast     clk_bx    0.984 to 1.028       1.00    18 of 40
   shift  slow     clk_core  2.407 to 2.499       0.99    40 of 40
   shift  typical  clk_core  1.595 to 1.656       1.00    40 of 40
   shift  fast     clk_core  1.130 to 1.175       1.00    40 of 40
   =====  =======  ========  ===================  ======  ===================

3  Causes
=========

The ``clk_core`` skew has two parts. The registers alone spread over 0.469 ns
at the slow corner, and the SRAM clock pins widen it to 0.749 ns. The clock pin
of bank 7 arrives 0.34 ns ahead of the earliest register beside it. Banks 0, 3, 4, 5 and 6 arrive 0.16 to 0.21 ns after theirs,
over the read path's 0.10 ns. The lines below are from the link insertion
check's SRAM table at the slow corner (macro clock pin, registers beside it,
their smallest, mean and largest insertion).

::

   u_core.u_store.g_slice[0].u_slice.u_bank.u_macro                2.334        87     2.128     2.211     2.336
   u_core.u_store.g_slice[7].u_slice.u_bank.u_macro                1.775        87     2.112     2.234     2.337

The ``clk_bx`` tree is balanced, 0.078 ns at the fast corner, but reaches the
link registers 1.0 ns after its pad at the fast corner and 2.3 ns at the slow
one, the ratio of the corners being 2.29. The budgets of the slow and typical
corners cannot be met by such a tree, as section 6.2 explains. The link hold
itself is met in the sign-off run of m5 at every corner, with delay cells on
the link paths.

In shift mode the ``clk_bx`` and ``spi_sclk`` trees hang from the ``clk_core``
pad unbalanced, so the skew over all sinks is 0.75 to 1.54 ns, within the shift
targets. The ``clk_core`` pad's net carries 0.39 pF of wire, out to both test
arms as well as to the root of its tree, 30 times the load of the ``clk_bx``
pad, and its arrival at the slow corner is
0.717 ns against 0.420 ns for ``clk_bx``. That delay lies ahead of the
insertion, but in shift mode it adds to the clock pad of the link hold.

4  Not checked
==============

The check does not measure the 0.10 ns between each SRAM clock pin and the
registers beside it, which the link insertion check lists for information
only. Clock slew and the skew of the port registers stay with the sign-off
command's clocks check and were not rerun. The targets of section 6.5 are a
proposal and take the kit's buffer delay ratio (2.0 and 1.4), while the m5
tree's own ratio is 2.29 and 1.47.
