=================================
Emerson-RCC Integration Notes
=================================

Emerson-RCC is a photon-hit concentrator for a RICH detector in IHP SG13G2, in
an 88-lead QFN. It sits on the readout board between eight front-end TDCs and
the board's readout logic, and it is configured over SPI. These notes give what
the chip and board teams need to integrate it. The pins and registers are
specified in the Emerson-RCC Interface and the architecture in the Emerson-RCC
Specification.


1  Hand-off views
=================

Both levels are handed to chip integration as the views of section 1.1.
``make handoff`` writes them into ``build/handoff/rcc_top/`` and
``build/handoff/walk_pipe/`` from the signed-off layouts, with a
``SHA256SUMS`` file in each folder, and ``make handoff-check`` reads every view
back. The hand-off stops when the GDS, or the layout behind the SPEF, differs
from the file that the level's sign-off run read. It also stops when that run
has left no extraction. The chip is not signed off (section 6).

The die is 2,719 µm square, against 2.45 mm in the first plan, because the
chip has far more cells than the first estimate of 32,000; its planned size
is now about 58,000 cells (Emerson-RCC Specification, sections 1.2 and 5.1). The outline was fixed at RTL freeze (commit 62b01be), with a core of
1,956.48 x 1,958.04 µm.

1.1  Views
----------

Each view is listed below with the step that made it and the tools that read it
back. ``LEVEL`` stands for ``rcc_top`` or ``walk_pipe``, and ``CORNER`` for the
kit's slow (``slow_1p08V_125C``), typical (``typ_1p20V_25C``) and fast
(``fast_1p32V_m40C``) corners. The SRAMs take their -55 °C views at the fast
corner.

+--------------+--------------------------+----------------------------------------+------------------------------------+
| View         | Files                    | Made by                                | Read back by                       |
+==============+==========================+========================================+====================================+
| GDS          | ``LEVEL.gds``            | The final stage's routed layout        | KLayout finds one top cell named   |
|              |                          | streamed with the kit's cell, pad and  | after the level, a cell with       |
|              |                          | SRAM layouts, at the top with the      | shapes for every master of the     |
|              |                          | partition's GDS merged and the seal    | netlist, and the layout inside the |
|              |                          | ring and metal fill drawn in           | LEF's outline.                     |
|              |                          | (``gds-rcc_top``, ``gds-walk_pipe``).  |                                    |
|              |                          | The file that the sign-off run read is |                                    |
|              |                          | copied.                                |                                    |
+--------------+--------------------------+----------------------------------------+------------------------------------+
| LEF abstract | ``LEVEL.lef``            | The layout tool, from the final        | OpenROAD compares its pins with    |
|              |                          | database in the slow corner's session, | the ports of the netlist with      |
|              |                          | with every layer in use blocked over   | supplies. At the top the           |
|              |                          | the die.                               | partition's LEF binds both copies  |
|              |                          |                                        | with every pin connected.          |
+--------------+--------------------------+----------------------------------------+------------------------------------+
| Liberty      | ``LEVEL_CORNER.lib``     | The layout tool's timer, from the      | OpenSTA compares its pins with the |
|              |                          | final database in one session per      | netlist's ports at each corner,    |
|              |                          | corner that loads that corner's        | and at the top binds the           |
|              |                          | libraries alone. It times the SPEF of  | partition's view to both copies. A |
|              |                          | the same corner that is handed off     | script checks that every           |
|              |                          | (the sign-off command's extraction)    | clock-to-output delay falls from   |
|              |                          | against a copy of the functional       | slow to typical to fast.           |
|              |                          | constraints without                    |                                    |
|              |                          | ``set_driving_cell``. The top's        |                                    |
|              |                          | sessions read the partition's views    |                                    |
|              |                          | made in the same way.                  |                                    |
+--------------+--------------------------+----------------------------------------+------------------------------------+
| Netlist      | ``LEVEL.v``,             | The layout tool, from the final        | OpenSTA links ``LEVEL.v`` with     |
|              | ``LEVEL.pg.v``           | database, without and with supply      | each corner's Liberty. OpenROAD    |
|              |                          | pins. Fill cells are left out, as in   | links ``LEVEL.pg.v`` with the LEFs |
|              |                          | the final stage's own netlist.         | alone and finds every supply pin   |
|              |                          |                                        | connected. Both hold the same      |
|              |                          |                                        | instances.                         |
+--------------+--------------------------+----------------------------------------+------------------------------------+
| SPEF         | ``LEVEL_CORNER.spef``    | The sign-off command's extraction of   | OpenSTA annotates every driver of  |
|              |                          | the layout that it signed off, copied. | ``LEVEL.v`` but the ports and the  |
|              |                          |                                        | pads' board side.                  |
+--------------+--------------------------+----------------------------------------+------------------------------------+
| SDC          | ``LEVEL_func.sdc``,      | The files that the level's sign-off    | OpenSTA reads them with each       |
|              | ``LEVEL_shift.sdc``      | configuration lists for each mode,     | corner's views, netlist and SPEF,  |
|              |                          | copied unchanged.                      | and prints the worst setup and     |
|              |                          |                                        | hold slack.                        |
+--------------+--------------------------+----------------------------------------+------------------------------------+
| Pad list     | Emerson-RCC Pad List     | Generated from the RTL of ``rcc_top``  | ``make pads-check`` compares it    |
|              |                          | and the Emerson-RCC Interface, section | with the same two sources.         |
|              |                          | 1.1 (``make pads``).                   |                                    |
+--------------+--------------------------+----------------------------------------+------------------------------------+
| Board timing | Emerson-RCC Board Timing | Written from the sign-off limits and   | Not read back.                     |
| sheet        | Sheet, and section 4     | the constraints of both modes (draft). |                                    |
+--------------+--------------------------+----------------------------------------+------------------------------------+

1.2  Views of run m5
--------------------

The sizes below are those of the views that ``make handoff`` built from run
m5's routed databases and sign-off outputs. On two cores the build took 33 s
and 86 s in two runs from an empty hand-off folder, and the read-back 159 s
and 208 s.

+----------------------------+------------------+------------------+
| View                       | ``rcc_top``      | ``walk_pipe``    |
+============================+==================+==================+
| GDS                        | 299.0 MB         | 3.79 MB          |
+----------------------------+------------------+------------------+
| LEF abstract               | 20.8 kB          | 176.8 kB         |
+----------------------------+------------------+------------------+
| Liberty, each corner       | 185 kB           | 1.32 to 1.34 MB  |
+----------------------------+------------------+------------------+
| Netlist without supplies   | 11.5 MB          | 0.30 MB          |
+----------------------------+------------------+------------------+
| Netlist with supplies      | 13.6 MB          | 0.38 MB          |
+----------------------------+------------------+------------------+
| SPEF, each corner          | 89.0 MB          | 2.46 MB          |
+----------------------------+------------------+------------------+
| SDC, func and shift        | 5.9 and 2.8 kB   | 2.0 and 2.0 kB   |
+----------------------------+------------------+------------------+

On these views the read-back gives the sign-off run's worst slacks, at the top
+0.416 ns of setup at the slow corner and +0.028 ns of hold at the fast corner,
and in ``walk_pipe`` +0.436 ns and +0.089 ns.

1.3  Limits of the views
------------------------

The views have the following limits, which integration must allow for:

- The Liberty views model functional mode, with ``scan_en`` and
  ``test_mode`` held low. Shift mode has no timing view.
- A timing model keeps no exception given with ``-through`` or ``-to``. The
  top's views therefore carry setup checks of ``link5_frame`` and
  ``link8_frame`` against ``clk_core`` through the partitions' scan inputs,
  a path that the functional constraints bound by one bunch period. Those two
  checks are about 16 ns tighter than the chip's (section 1.4).
- The top's layout needs the partition's LEF and Liberty before the
  partition's sign-off run, so it reads views in ``build/walk_pipe/views``
  that time the layout tool's own extraction, with the kit's rules and the
  same capacitance at every corner. Those views are not handed off. The
  handed-off Liberty of both levels, in ``build/walk_pipe/signoff_views``
  and ``build/rcc_top/views``, times the sign-off command's extraction,
  whose capacitance is scaled by 1.12 at the slow corner and 0.88 at the
  fast corner. The top's sign-off run reads the partition's handed-off
  Liberty, and only its early run on the placed top reads the layout's.
  In run m7's partition the sign-off extraction made the clock-to-output
  delays 0.017 to 0.092 ns longer at the slow corner, and 0.039 ns shorter
  to 0.002 ns longer at the fast corner.
- ``walk_pipe``'s SDC sources the sign-off command's helper
  (``/opt/signoff/sdc.tcl``), which places the port budgets at the mean clock
  arrival of the built tree. A reader without it cannot load the file.
- The netlist without supplies ties the pins of the supply bond pads to
  constants, and keeps the ring's corner, filler and bond pad cells, which
  have no timing view.
- The abstract, the Liberty views and the netlists are written from the final
  database, the GDS and the SPEF from the DEF that the same stage wrote. Only
  the DEF and the GDS are compared with the files that the sign-off run read.
- The top's GDS of run m5 carries the fill of commit 0631a60, whose GatPoly
  density is 14.983% against the kit's 15%. The GDS with the taller fill rows
  (run d1) is handed off only once a sign-off run has read it.

1.4  Exceptions left out of the top's timing model
--------------------------------------------------

In functional mode each partition's ``scan_in`` is wired to the pad of
``link5_frame`` or ``link8_frame``. The partition's timing view keeps the
setup arc from ``scan_in`` to its clock, so the top's model gains a setup
check of both ports against ``clk_core``. The chip's constraints bound that
path by one bunch period (24.95 ns) from the pin with a ``-through``
exception, and the model drops it. No other port of the model has an arc
that such an exception bounds, and hold from ``clk_bx`` to ``clk_core`` is
false in both.

The table below compares the two on run m7's files. The chip's figure times
the routed top with the partition's handed-off Liberty and the top's sign-off
SPEF against the functional constraints. The model's figure times a wrapper
around the top's handed-off Liberty of the same corner against the same
constraints without the ``-through`` line, which names pins the model lacks,
so that the crossings' bound of one core period (8.316 ns) from ``clk_bx``
to ``clk_core`` applies instead.

+-------------------------------------+-----------+------------+------------+------------+
| Path, setup                         | Corner    | Chip       | Model      | Difference |
+=====================================+===========+============+============+============+
| ``link5_frame`` to                  | slow      | 7.363 ns   | -8.009 ns  | -15.372 ns |
| ``u_core.u_pipe0`` (``clk_core``)   +-----------+------------+------------+------------+
|                                     | fast      | 8.201 ns   | -7.888 ns  | -16.089 ns |
+-------------------------------------+-----------+------------+------------+------------+
| ``link8_frame`` to                  | slow      | 7.270 ns   | -8.041 ns  | -15.311 ns |
| ``u_core.u_pipe1`` (``clk_core``)   +-----------+------------+------------+------------+
|                                     | fast      | 8.163 ns   | -7.892 ns  | -16.055 ns |
+-------------------------------------+-----------+------------+------------+------------+

The model is pessimistic on these two checks and on no others. Most of the
difference is the 16.634 ns between the two bounds, and the rest is the clock
latency that the chip's check ignores and the model's setup value counts.
Without the crossings' bound the model times the two ports as a plain
``clk_bx`` to ``clk_core`` crossing, whose nearest edges give -8.71 to
-8.74 ns at both corners. Integration should therefore bound both ports to
``clk_core`` by one bunch period, or leave the check to the chip's own
sign-off.


1.5  Partition view against flat timing
---------------------------------------

The top's sign-off times each partition copy through the partition's
handed-off Liberty. ``make edge-timing`` compares that with flat timing of
both netlists with their sign-off SPEFs, on the worst path into and out of
each copy in both modes, setup at the slow corner and hold at the fast one. A
path into a copy ends at its pin in the view and runs on to a register inside
in the flat netlist. A path out of a copy starts at its clock in the view and
at its own registers in the flat netlist. The table below gives the figures of
run m11, ``make edge-timing`` on commit 8bfc2bd. A negative difference means
that the view reads worse than flat.

+-------+-------+------+--------------------------------+-----------+-----------+------------+
| Mode  | Check | Path | Partition pin                  |      View |      Flat | Difference |
+=======+=======+======+================================+===========+===========+============+
| func  | setup | into | ``u_pipe0/link_word[20]``      |  0.978 ns |  0.978 ns |  +0.001 ns |
+-------+-------+------+--------------------------------+-----------+-----------+------------+
| func  | setup | out  | ``u_pipe0/cal_ack``            |  1.277 ns |  1.278 ns |  -0.001 ns |
+-------+-------+------+--------------------------------+-----------+-----------+------------+
| func  | setup | into | ``u_pipe1/orbit_length[3]``    |  0.630 ns |  0.630 ns |  +0.000 ns |
+-------+-------+------+--------------------------------+-----------+-----------+------------+
| func  | setup | out  | ``u_pipe1/cal_ack``            |  1.617 ns |  1.617 ns |  +0.000 ns |
+-------+-------+------+--------------------------------+-----------+-----------+------------+
| func  | hold  | into | ``u_pipe0/cal_wdata[2]``       |  0.576 ns |  0.578 ns |  -0.002 ns |
+-------+-------+------+--------------------------------+-----------+-----------+------------+
| func  | hold  | out  | ``u_pipe0/hit0_valid``         |  0.147 ns |  0.147 ns |  +0.000 ns |
+-------+-------+------+--------------------------------+-----------+-----------+------------+
| func  | hold  | into | ``u_pipe1/link_valid[3]``      |  0.671 ns |  0.673 ns |  -0.002 ns |
+-------+-------+------+--------------------------------+-----------+-----------+------------+
| func  | hold  | out  | ``u_pipe1/hit1_data[14]``      |  0.135 ns |  0.135 ns |  +0.000 ns |
+-------+-------+------+--------------------------------+-----------+-----------+------------+
| shift | setup | into | ``u_pipe0/scan_in``            | 23.871 ns | 23.870 ns |  +0.001 ns |
+-------+-------+------+--------------------------------+-----------+-----------+------------+
| shift | setup | out  | ``u_pipe0/scan_out``           | 18.797 ns | 18.798 ns |  -0.002 ns |
+-------+-------+------+--------------------------------+-----------+-----------+------------+
| shift | setup | into | ``u_pipe1/scan_in``            | 23.769 ns | 23.768 ns |  +0.001 ns |
+-------+-------+------+--------------------------------+-----------+-----------+------------+
| shift | setup | out  | ``u_pipe1/scan_out``           | 18.887 ns | 18.889 ns |  -0.002 ns |
+-------+-------+------+--------------------------------+-----------+-----------+------------+
| shift | hold  | into | ``u_pipe0/link_word[125]``     |  0.530 ns |  0.530 ns |  -0.001 ns |
+-------+-------+------+--------------------------------+-----------+-----------+------------+
| shift | hold  | out  | ``u_pipe0/hit0_valid``         |  0.147 ns |  0.147 ns |  +0.000 ns |
+-------+-------+------+--------------------------------+-----------+-----------+------------+
| shift | hold  | into | ``u_pipe1/link_word[108]``     |  0.526 ns |  0.527 ns |  -0.001 ns |
+-------+-------+------+--------------------------------+-----------+-----------+------------+
| shift | hold  | out  | ``u_pipe1/hit1_data[14]``      |  0.135 ns |  0.135 ns |  +0.000 ns |
+-------+-------+------+--------------------------------+-----------+-----------+------------+

The view and the flat netlist agree within 5 ps on every path, because the
view was written from the same sign-off SPEF that the flat netlist reads. The
check allows the view to read better than flat by at most the hold
uncertainty of 0.05 ns. Run m7's own sign-off of the top read the partition's
views of the layout tool's extraction (``build/walk_pipe/views``). Compared in
the same way on run m7's build, those differ from flat timing by -0.019 to +0.062 ns, and read
0.062 ns better than flat for setup out of ``u_pipe1`` (``cal_rdata[0]``) and
0.013 ns better for hold out of it (``hit1_valid``), so they fail the check.

1.6  Releases
-------------

Release 1.4 is release 1.3 with the two TopMetal2 rails of the core ring
5 µm apart instead of 3 µm, as the kit's rule TM2.bR asks beside lines wider
than 5 µm. Its netlist, placement, clock trees and signal wiring are release
1.3's, and only the supply shapes on TopMetal1, TopMetal2 and TopVia2 differ.
The GDS of releases 1.1 to 1.3 breaks that rule twice on the ring, so release
1.4's views replace release 1.3's. Its walk_pipe is unchanged, and it reads
``VERSION`` 0x0802 as release 1.3 does.

Release 1.3 is a new layout of every layer. Its function is that of release
1.2, metal revision 0x02 of release 1.1, with ``LAT_MIN`` raised from the
largest ``hi_eff`` plus 5 to plus 14 (Emerson-RCC Interface, section 10.2).
Its walk_pipe is unchanged, and its top's views replace release 1.2's. Both
releases read ``VERSION`` 0x0802. A host that must tell them apart writes
``LATENCY`` at the largest ``hi_eff`` plus 5, reads ``STATUS.rejected``, which
release 1.3 sets and release 1.2 leaves clear, and then writes its own
``LATENCY`` again. Chips of release 1.1 read 0x0801. Releases 1.1 and 1.2 build
from their own commits, 8bfc2bd and e9d2cf1, with ``make signoff``.

2  Supplies and pads
====================

The chip has two supplies, listed below with the range over which its timing is
closed. The corners are those of the kit's libraries.

+------------+----------+--------------+--------------+--------------+------------------------+
| Supply     | Pads     | Slow         | Typical      | Fast         | Pins                   |
+============+==========+==============+==============+==============+========================+
| VDD, VSS   | 5, 5     | 1.08 V       | 1.20 V       | 1.32 V       | 11, 12, 33, 34, 73,    |
|            |          |              |              |              | 74, 76, 79, 80, 88     |
+------------+----------+--------------+--------------+--------------+------------------------+
| IOVDD,     | 4, 5     | 3.0 V        | 3.3 V        | 3.6 V        | 46, 47, 65, 66, 71,    |
| IOVSS      |          |              |              |              | 72, 75, 81, 82         |
+------------+----------+--------------+--------------+--------------+------------------------+

All inputs use the kit's input pad, and the board drives it at the I/O supply's
levels. ``ro_data`` and ``ro_valid`` use 16 mA output pads, and ``spi_miso`` a
16 mA tri-state pad that is driven only while ``spi_cs_n`` is low and never in
scan shift mode. Each output is timed into 10 pF.


3  Clocks and resets at the board
=================================

3.1  Clocks
-----------

The board supplies three clocks, listed below. The chip assumes no phase
relation between them.

+--------------+----------------+------------------------------------------------------+
| Clock        | Frequency      | Notes                                                |
+==============+================+======================================================+
| ``clk_core`` | 120.24 MHz     | from the board's jitter cleaner, three times         |
|              |                | ``clk_bx``. 25 MHz from the tester in scan shift     |
|              |                | mode.                                                |
+--------------+----------------+------------------------------------------------------+
| ``clk_bx``   | 40.08 MHz      | the same bunch clock that times the TDC links, with  |
|              |                | the board's skew to the TDCs counted in the link     |
|              |                | budget (section 4)                                   |
+--------------+----------------+------------------------------------------------------+
| ``spi_sclk`` | up to 10 MHz   | runs only while ``spi_cs_n`` is low                  |
+--------------+----------------+------------------------------------------------------+

The chip's timing allows 250 ps of setup uncertainty on ``clk_core`` and 600 ps
on ``clk_bx``, which must cover the jitter of the board's clocks.

3.2  Reset and start-up
-----------------------

``reset_n`` resets the whole chip. It must be low for at least 100 ns with
``spi_cs_n`` high, and the clocks may run or stop meanwhile. The domain resets
``core_reset`` and ``link_reset`` are bits in ``CONTROL``, set and cleared over
SPI. A start-up runs as follows:

1. Hold ``reset_n`` low for at least 100 ns with ``spi_cs_n`` high, and start
   the clocks.
2. Release ``reset_n`` and read ``ID`` (0x5243) and ``VERSION``.
3. Write ``ORBIT_LENGTH``, ``LATENCY``, the windows, masks, ``XTALK_INTERVAL``
   and ``LINK_ENABLE``.
4. Load the calibration with ``cal_enable`` at 0, then set ``cal_enable`` and
   ``xtalk_enable``.
5. Send ``bx_zero``. ``STATUS.synced`` becomes 1, and events carry hits for
   triggers that come ``LATENCY`` + 1 bunches or more after that bunch-zero.
   Earlier triggers give headers flagged as unsynchronized.

A ``core_reset`` clears the datapath and the counters and leaves the
configuration alone. The core is then unsynchronized until the next bunch-zero.
Each trigger during ``core_reset`` still gets a header, flagged as
unsynchronized. Calibration accesses during ``core_reset`` end at once, with
0xFFFF on a read and a rejected write, so the host loads the calibration outside
it. Neither domain reset cuts an event on ``ro_data`` (Emerson-RCC Interface,
section 11).


4  Board timing budget
======================

The chip's port budgets split the bunch period between the chip and the board as
listed below. The figures at the pins are those of the Emerson-RCC Interface,
section 2.2, and the board's share is what remains.

+------------------------+--------------------------------+--------------------------------------+
| Interface              | At the chip's pins             | Board's share                        |
+========================+================================+======================================+
| Hit links, setup       | data stable 16.2 ns after      | 12 ns TDC clock-to-output and 4.2 ns |
|                        | ``clk_bx``                     | of flight and clock skew             |
+------------------------+--------------------------------+--------------------------------------+
| Hit links, hold        | data held 2.0 ns after         | the TDC's shortest clock-to-output   |
|                        | ``clk_bx``                     | plus flight, less the clock skew, at |
|                        |                                | least 2.0 ns                         |
+------------------------+--------------------------------+--------------------------------------+
| ``bx_zero``,           | stable 11.2 ns after           | the board's clock-to-output, flight  |
| ``trig_accept``,       | ``clk_bx``                     | and skew                             |
| ``ro_busy``            |                                |                                      |
+------------------------+--------------------------------+--------------------------------------+
| ``ro_data``,           | valid 12.0 ns after ``clk_bx`` | 12.95 ns for flight, skew and the    |
| ``ro_valid``           | into 10 pF                     | board's setup                        |
+------------------------+--------------------------------+--------------------------------------+
| SPI inputs             | stable 40 ns after the rising  | the host's clock-to-output and       |
|                        | ``spi_sclk`` edge              | flight                               |
+------------------------+--------------------------------+--------------------------------------+
| ``spi_miso``           | valid 60 ns after the rising   | 40 ns for flight and the host's      |
|                        | edge at 10 MHz                 | setup                                |
+------------------------+--------------------------------+--------------------------------------+

The link budget takes 65% of the bunch period and leaves the chip a third of it
for the pad and the capture register. The 2 ns link hold is measured against
``clk_bx`` at the chip's pin. The board therefore routes ``clk_bx`` to the chip
and to the TDCs with known skew and counts it in the hold figure.


5  Spare cells
==============

Both levels carry groups of spare cells for a logic fix in the metal layers
alone (Emerson-RCC Specification, section 5.6). Each group holds two
sg13g2_inv_2, two sg13g2_nand2_2, two sg13g2_nor2_2, one sg13g2_mux2_2, two
sg13g2_buf_4 and two sg13g2_dfrbpq_1, with two sg13g2_tielo and two
sg13g2_tiehi cells that tie every input. The outputs are open. A fix takes a
cell's inputs off its tie net and connects its output. The flip-flops' clock is
tied low, so a fix that uses one also hangs it on a clock tree.

The groups of run m22's placement are listed below with the centre of each
group's cells, as ``scripts/spares_table.py`` prints them from that run's
lists, which are kept in ``runs/rcc_top_m22_spares.txt`` and
``runs/walk_pipe_m22_spares.txt``. The top's groups are in chip coordinates,
and the partition's in its own, with both copies also in chip coordinates.
The flow writes the list of each new placement to ``build/rcc_top/spares.txt``
and ``build/walk_pipe/spares.txt``, and that list is the one to use for a fix.
Release 1.4 keeps release 1.3's placement, so run m24's lists are the same.
No group of release 1.3 or 1.4 is used.

+--------------+---------------------------------+------------------+-------+
| Group        | Level and region                | Centre x, y (µm) | Cells |
+==============+=================================+==================+=======+
| ``spare_01`` | walk_pipe                       | 205.8, 249.3     | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_02`` | walk_pipe                       | 605.6, 250.4     | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_01`` | rcc_top, inside                 | 1,342.7, 1,625.8 | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_02`` | rcc_top, inside                 | 1,674.9, 1,295.4 | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_03`` | rcc_top, inside                 | 1,047.0, 1,296.4 | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_04`` | rcc_top, inside                 | 1,720.8, 1,913.3 | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_05`` | rcc_top, inside                 | 996.0, 1,911.5   | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_06`` | rcc_top, inside                 | 1,505.6, 1,996.0 | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_07`` | rcc_top, inside                 | 1,312.6, 1,258.1 | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_08`` | rcc_top, inside                 | 1,718.7, 1,604.1 | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_09`` | rcc_top, inside                 | 1,010.7, 1,531.0 | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_10`` | rcc_top, inside                 | 1,544.0, 1,739.2 | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_11`` | rcc_top, inside                 | 1,521.9, 1,451.4 | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_12`` | rcc_top, inside                 | 1,235.2, 1,458.7 | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_13`` | rcc_top, inside                 | 1,092.9, 1,726.3 | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_14`` | rcc_top, inside                 | 1,337.0, 1,875.0 | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_15`` | rcc_top, inside                 | 1,184.6, 1,996.5 | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_16`` | rcc_top, north-west             | 534.9, 2,010.8   | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_17`` | rcc_top, north-west             | 538.4, 2,202.1   | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_18`` | rcc_top, north-west             | 488.7, 1,755.6   | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_19`` | rcc_top, north-west             | 642.9, 1,808.2   | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_20`` | rcc_top, link1                  | 447.3, 1,549.7   | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_21`` | rcc_top, link2                  | 442.6, 1,312.3   | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_22`` | rcc_top, link3                  | 443.6, 1,026.0   | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_23`` | rcc_top, link3                  | 445.1, 1,123.3   | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_24`` | rcc_top, link4                  | 441.8, 848.1     | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_25`` | rcc_top, link5                  | 506.2, 412.9     | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_26`` | rcc_top, link5                  | 710.1, 415.4     | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_27`` | rcc_top, link6                  | 1,149.4, 412.1   | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_28`` | rcc_top, link7                  | 1,729.0, 412.4   | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_29`` | rcc_top, link7                  | 1,517.6, 422.0   | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_30`` | rcc_top, link8                  | 2,124.5, 410.1   | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_31`` | rcc_top, east                   | 2,218.6, 1,525.2 | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_32`` | rcc_top, east                   | 2,193.6, 2,186.5 | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_33`` | rcc_top, east                   | 2,199.8, 886.9   | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_34`` | rcc_top, east                   | 2,216.7, 1,958.2 | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_35`` | rcc_top, east                   | 2,204.5, 1,087.5 | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_36`` | rcc_top, east                   | 2,206.4, 1,743.5 | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_37`` | rcc_top, east                   | 2,196.0, 1,275.5 | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_38`` | rcc_top, filters west           | 698.3, 878.4     | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_39`` | rcc_top, filters west           | 605.3, 1,464.8   | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_40`` | rcc_top, filters west           | 1,198.6, 880.6   | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_41`` | rcc_top, filters west           | 604.6, 1,153.8   | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_42`` | rcc_top, filters west           | 1,137.4, 967.8   | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_43`` | rcc_top, filters west           | 977.4, 856.2     | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_44`` | rcc_top, filters east           | 1,731.4, 860.5   | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_45`` | rcc_top, filters east           | 2,044.5, 2,114.7 | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_46`` | rcc_top, filters east           | 2,057.4, 1,736.7 | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_47`` | rcc_top, filters east           | 1,474.6, 863.5   | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_48`` | rcc_top, filters east           | 2,052.5, 1,317.8 | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_49`` | rcc_top, filters east           | 1,990.0, 885.1   | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_50`` | rcc_top, link6                  | 935.5, 414.7     | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_51`` | rcc_top, link8                  | 2,324.3, 417.7   | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_52`` | rcc_top, filters west           | 914.4, 969.3     | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_53`` | rcc_top, filters east           | 2,034.9, 2,331.4 | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_54`` | rcc_top, no region              | 1,799.0, 2,292.3 | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_55`` | rcc_top, no region              | 2,235.2, 669.7   | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_56`` | rcc_top, no region              | 1,253.1, 2,287.8 | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_57`` | rcc_top, no region              | 708.8, 2,306.2   | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_58`` | rcc_top, no region              | 1,362.2, 517.2   | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_59`` | rcc_top, no region              | 1,740.8, 2,295.6 | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_60`` | rcc_top, no region              | 2,237.0, 655.8   | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_01`` | walk_pipe in ``u_core.u_pipe0`` | 719.4, 695.4     | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_02`` | walk_pipe in ``u_core.u_pipe0`` | 1,119.2, 696.4   | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_01`` | walk_pipe in ``u_core.u_pipe1`` | 1,999.3, 695.4   | 15    |
+--------------+---------------------------------+------------------+-------+
| ``spare_02`` | walk_pipe in ``u_core.u_pipe1`` | 1,599.5, 696.4   | 15    |
+--------------+---------------------------------+------------------+-------+

6  Open items
=============

The chip is not signed off. In run m24, ``make signoff`` on commit 39a783e
(release 1.4), the partition passed every check of the sign-off command
(SIGNOFF PASS), and the top passed every check but the layer rule of the
routing check (SIGNOFF OPEN). That rule counts the ports' shapes on the bond
pads, which the pad ring needs on TopMetal2, as nets above Metal5, and is
listed as a fault of the check; the project's own check of the routed wiring
passes in its place. One of the project's checks stays open:

- The clock tree targets: ``clk_core`` skew 0.360 ns and insertion 2.003 ns
  at the slow corner, a few picoseconds over 0.36 and 2.00 ns, and skew
  0.165 ns against 0.13 ns at the fast corner, with the ``clk_bx`` insertion
  (2.256 ns at the slow corner) and the shift insertion also over at every
  corner (Emerson-RCC Specification, section 6.5). Hold is met in sign-off at
  every corner with the delay cells of hold repair.

The guard of ``LAT_MIN`` rests on an argument and directed cases, not on a
proof of the write wait (Emerson-RCC Specification, section 4.5).

The GDS of releases 1.1 to 1.3 breaks the kit's rule TM2.bR twice, where the
core ring's two TopMetal2 rails run 3 µm apart along the north and south
edges of the core. Release 1.4 mends it. The kit's KLayout deck does not find
that break, nor a break of its wide-line rules of Metal1 to Metal5 between two
wide lines. The sign-off runs TM2.bR from the project's own deck. The
lower-metal rules were checked once on release 1.4 and found clean, and no
later layout is checked for them. Both are listed as known issues.
