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

The views below are handed to chip integration. The Makefile builds them from
the routed database of each level. Those of ``walk_pipe`` have been built from
its routed partition (commit "Take walk_pipe from placement to GDS and views").
None of ``rcc_top`` has been built yet, and the chip is not signed off.

+------------------+------------------------+------------------------------------------------+
| View             | Level                  | Contents                                       |
+==================+========================+================================================+
| GDS              | ``rcc_top``            | full chip with pad ring, seal ring and metal   |
|                  |                        | fill, ``walk_pipe`` merged                     |
+------------------+------------------------+------------------------------------------------+
| LEF              | ``rcc_top``,           | die outline and pad pins, partition abstract   |
|                  | ``walk_pipe``          |                                                |
+------------------+------------------------+------------------------------------------------+
| Liberty          | ``walk_pipe``          | one view per corner (slow, typical, fast),     |
|                  |                        | each from a timing run of its own              |
+------------------+------------------------+------------------------------------------------+
| Netlist          | ``rcc_top``,           | routed netlists with scan chains               |
|                  | ``walk_pipe``          |                                                |
+------------------+------------------------+------------------------------------------------+
| SPEF             | ``rcc_top``,           | extracted parasitics per corner                |
|                  | ``walk_pipe``          |                                                |
+------------------+------------------------+------------------------------------------------+
| SDC              | ``rcc_top``,           | one constraint file per mode (``func``,        |
|                  | ``walk_pipe``          | ``shift``)                                     |
+------------------+------------------------+------------------------------------------------+
| Pad list         | ``rcc_top``            | pin, name, pad cell and function in bond       |
|                  |                        | order, generated from the RTL and checked      |
|                  |                        | against the Emerson-RCC Interface, section 1.1 |
|                  |                        | (Emerson-RCC Pad List)                         |
+------------------+------------------------+------------------------------------------------+
| Board timing     | ``rcc_top``            | section 4 of these notes, and the draft        |
| sheet            |                        | Emerson-RCC Board Timing Sheet                 |
+------------------+------------------------+------------------------------------------------+

The die is 2,719 µm square, against 2.45 mm planned, because the chip has far
more cells than the 32,000 planned (Emerson-RCC Specification, sections 1.2
and 5.1). The outline was fixed at RTL freeze (commit 62b01be), with a core of
1,956.48 x 1,958.04 µm. ``make signoff`` builds every view of the table; the
GDS of the top is not signed off (section 5).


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


5  Open items
=============

The chip is not signed off. The partition passes every check of the sign-off
command, and the items below are open at the top (run m5):

- the design rules of a GDS from ``make signoff`` with the fill of commit
  0a81460, which passed on run m5's routed database (run d1) but has not run
  from a clean checkout,
- the load of ``spi_miso``, 10 pF on the board and 0.24 pF of the pad itself,
  beyond the delay tables of the kit's tri-state pads,
- the layer rule of the sign-off command's routing check, which counts the
  ports' shapes on the bond pads, with the project's own check of the routed
  wiring in its place,
- the ``clk_bx`` insertion at the link capture registers, up to 1.028 ns
  against the specification's 1.00 ns (the link hold itself is met),
- the cell count, 58,214 cells over the chip against the 32,000 planned.
