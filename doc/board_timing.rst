===============================
Emerson-RCC Board Timing Sheet
===============================

Emerson-RCC takes eight hit links and the bunch signals on ``clk_bx``, a core
clock on ``clk_core`` and a register port on ``spi_sclk``, and sends its events
on ``clk_bx``. This sheet gives the timing that the readout board must meet at
the chip's pins and the timing that the chip guarantees there. Every figure is
taken from the chip's sign-off limits and from its constraints for functional
and scan shift mode, and is given at the pin against the rising edge of the
named clock at its own pin. The pin numbers are those of the Emerson-RCC Pad
List.

Section 4 gives the slack that the chip keeps at each interface, measured on
the routed and extracted chip of the closing sign-off run.


1  Clocks
=========

The three clocks are asynchronous to each other inside the chip. Their periods
and the uncertainty that the chip's timing allows for jitter are listed below.

+--------------+-----+-------------+------------+--------------------+-------------------+
| Clock        | Pin | Frequency   | Period     | Setup uncertainty  | Hold uncertainty  |
+==============+=====+=============+============+====================+===================+
| ``clk_core`` | 78  | 120.24 MHz  | 8.316 ns   | 250 ps             | 50 ps             |
+--------------+-----+-------------+------------+--------------------+-------------------+
| ``clk_bx``   | 77  | 40.08 MHz   | 24.95 ns   | 600 ps             | 50 ps             |
+--------------+-----+-------------+------------+--------------------+-------------------+
| ``spi_sclk`` | 70  | 10 MHz max  | 100 ns min | 600 ps             | 50 ps             |
+--------------+-----+-------------+------------+--------------------+-------------------+

The board's clock jitter must stay within the setup uncertainty. Each clock is
timed with a 50% duty cycle, at which the sign-off run checks the minimum
pulse widths of the chip's cells. In scan shift mode the
tester drives ``clk_core`` at 25 MHz (40 ns), and the chip takes its other two
clocks from it.


2  Functional mode
==================

2.1  Inputs
-----------

The board must hold each input stable from the latest arrival after one edge
to the earliest change after the next. The window that this leaves the board is
shown in the last column. Each input is timed with a driver of the strength of
the kit's ``sg13g2_buf_4`` at the pin.

+-------------------------------+---------------+----------------+--------------------+-----------------------------+
| Ports                         | Clock         | Latest arrival | Earliest change    | Board's share of the period |
+===============================+===============+================+====================+=============================+
| ``linkN_data``,               | ``clk_bx``    | 16.2 ns        | 2.0 ns             | 16.2 ns for clock-to-output,|
| ``linkN_frame``               |               |                |                    | flight and skew             |
+-------------------------------+---------------+----------------+--------------------+-----------------------------+
| ``bx_zero``, ``trig_accept``, | ``clk_bx``    | 11.2 ns        | 0.0 ns             | 11.2 ns                     |
| ``ro_busy``                   |               |                |                    |                             |
+-------------------------------+---------------+----------------+--------------------+-----------------------------+
| ``spi_mosi``, ``spi_cs_n``    | ``spi_sclk``  | 40.0 ns        | 0.0 ns             | 40.0 ns                     |
+-------------------------------+---------------+----------------+--------------------+-----------------------------+

The link hold of 2.0 ns is counted at the chip's pin. The board must therefore
route ``clk_bx`` to the chip and to the TDCs with a known skew and count it in
the hold. Inside the chip the link capture registers take ``clk_bx`` from a
trunk of their own, which also clocks the rest of each link receiver, so that
the insertion from the pad to them stays within the budgets of the Emerson-RCC
Specification, section 6.2.

The remaining inputs are not timed against a clock. ``reset_n`` must be low for
at least 100 ns with ``spi_cs_n`` high. ``test_mode`` and ``scan_en`` must be
held at 0.

2.2  Outputs
------------

The chip drives ``ro_data`` and ``ro_valid`` into 10 pF each through 16 mA
output pads, and ``spi_miso`` into at most 5 pF (the SPI master's input and
its trace) through a 16 mA tri-state pad, whose delay tables reach 10 pF with
the pad's own 0.24 pF. The times below follow from the output delays of the
constraints: valid equals the period less the output delay, and hold equals
the smallest output delay.

+--------------------------+--------------+----------------+--------------+--------------------------+
| Ports                    | Clock        | Output delay   | Valid after  | Held until               |
|                          |              |                | the edge     |                          |
+==========================+==============+================+==============+==========================+
| ``ro_data``,             | ``clk_bx``   | 12.95 ns       | 12.0 ns      | the next edge            |
| ``ro_valid``             |              |                |              |                          |
+--------------------------+--------------+----------------+--------------+--------------------------+
| ``spi_miso``             | ``spi_sclk`` | 40.0 ns        | 60.0 ns at   | the next rising edge     |
|                          |              |                | 10 MHz       |                          |
+--------------------------+--------------+----------------+--------------+--------------------------+

The board samples ``ro_data`` and ``ro_valid`` on the next rising edge of
``clk_bx``, which leaves it 12.95 ns for flight, clock skew and its own setup.
``spi_miso`` is driven only while ``spi_cs_n`` is low.


3  Scan shift mode
==================

With ``test_mode`` at 1 and ``reset_n`` held high, the tester shifts the eight
chains on ``clk_core`` at 25 MHz. Every port is then timed against
``clk_core``, as listed below.

+------------------------------------------------+----------------+-----------------+--------------------+
| Ports                                          | Latest arrival | Earliest change | Valid after the    |
|                                                |                |                 | edge               |
+================================================+================+=================+====================+
| ``linkN_frame``, ``linkN_data``, ``scan_en``,  | 16.0 ns        | 2.0 ns          |                    |
| ``bx_zero``, ``trig_accept``, ``ro_busy``,     |                |                 |                    |
| ``spi_mosi``, ``spi_cs_n``                     |                |                 |                    |
+------------------------------------------------+----------------+-----------------+--------------------+
| ``ro_data``, ``ro_valid``                      |                | 0.0 ns          | 28.0 ns            |
+------------------------------------------------+----------------+-----------------+--------------------+

Chain N enters on ``linkN_frame`` and leaves on ``ro_data[N-1]``. The output
valid time follows from the 12.0 ns output delay at the 40 ns period.
``spi_miso`` is not driven in this mode.


4  Measured slack
=================

The slack that the chip keeps at each interface is given below, from the
routed and extracted chip of run m11 (``make signoff`` on commit 8bfc2bd), as
the project's port slack report gives it (``make port-slack``). Each figure is
the worst path of the interface at the pins, with the port budgets above, the
board loads of section 2.2 and 5% OCV. An input's figure is its worst path to
a register and an output's its worst path from one. A path from an input pin
straight to an output pin has a row of its own. A positive figure is time in
hand.

.. table:: Functional mode, run m11

   ==========================  ====  ===============  ==============  ===============  ==============
   Interface                   Dir   Setup, slow      Hold, slow      Setup, fast      Hold, fast
   ==========================  ====  ===============  ==============  ===============  ==============
   links                       in    6.755 ns         1.021 ns        7.957 ns         1.500 ns
   bx_zero, trig_accept        in    9.818 ns         1.538 ns        11.837 ns        0.600 ns
   ro_busy                     in    10.321 ns        1.460 ns        11.997 ns        0.529 ns
   spi_mosi, spi_cs_n          in    55.754 ns        1.027 ns        57.964 ns        0.308 ns
   ro_data, ro_valid           out   3.714 ns         6.309 ns        8.140 ns         2.450 ns
   spi_miso                    out   51.977 ns        6.575 ns        56.438 ns        2.594 ns
   spi_cs_n to spi_miso        thru  13.898 ns        2.652 ns        17.108 ns        1.014 ns
   ==========================  ====  ===============  ==============  ===============  ==============

.. table:: Scan shift mode, run m11

   ==========================  ====  ===============  ==============  ===============  ==============
   Interface                   Dir   Setup, slow      Hold, slow      Setup, fast      Hold, fast
   ==========================  ====  ===============  ==============  ===============  ==============
   chain inputs, scan_en       in    23.149 ns        0.671 ns        23.606 ns        1.368 ns
   other tester inputs         in    20.508 ns        2.921 ns        22.484 ns        2.250 ns
   ro_data, ro_valid           out   17.569 ns        6.400 ns        23.666 ns        2.497 ns
   ==========================  ====  ===============  ==============  ===============  ==============

The ``clk_bx`` insertion from the pad to the link capture registers was 0.68
to 0.75 ns at the fast corner and 1.54 to 1.64 ns at the slow corner in run
m11, within its budgets of 1.00 and 1.84 ns (1.72 ns at most in shift mode).
The link inputs' hold at the pins is met at every corner. The readout outputs were timed
into 10 pF and ``spi_miso`` into 5 pF.

``spi_cs_n`` enables the ``spi_miso`` pad through one gate, so the constraints
time a path from one pin to the other with both 40 ns budgets. That path is
the worst of both SPI interfaces, and the report used to give its figure to
both rows (13.768 ns at the slow corner in run m7). It now has a row of its own. The
board drives ``spi_cs_n`` low well ahead of the first ``spi_sclk`` edge, so
the path is timed more strictly than the SPI frame requires.
