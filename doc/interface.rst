==========================
Emerson-RCC Interface
==========================

Emerson-RCC concentrates the photon hits of four 64-anode MCP-PMTs. It receives
hit words from eight TDC links, corrects each hit for time walk, drops dark
noise and crosstalk, keeps the hits by bunch for up to 1,000 bunches of trigger
latency and sends the hits of each accepted bunch and its two neighbours to the
readout board. The pins and registers are specified here. The architecture,
floorplan and clocking are given in the Emerson-RCC Specification.


1  Pads and ports
=================

1.1  Bond order
---------------

The chip sits in an 88-lead QFN with 22 pads on each side. Pin 1 is the top pad
of the west side, and the numbering runs counterclockwise: the west side from
top to bottom (pins 1 to 22), the south side from left to right (23 to 44), the
east side from bottom to top (45 to 66) and the north side from right to left
(67 to 88). The die is bonded one pad to one lead in this order.

The 69 signal pads are the top-level ports and carry the port names. The 19
supply pads have no port. All 88 pads are listed below.

   =====  =======  ================  ========================  =======  ============================================
   Pin    Side     Name              Pad cell                  Type     Function
   =====  =======  ================  ========================  =======  ============================================
   1      West     link1_frame       sg13g2_IOPadIn            in       link 1 frame bit, scan chain 1 input
   2      West     link1_data[3]     sg13g2_IOPadIn            in       link 1 data bit 3
   3      West     link1_data[2]     sg13g2_IOPadIn            in       link 1 data bit 2
   4      West     link1_data[1]     sg13g2_IOPadIn            in       link 1 data bit 1
   5      West     link1_data[0]     sg13g2_IOPadIn            in       link 1 data bit 0
   6      West     link2_frame       sg13g2_IOPadIn            in       link 2 frame bit, scan chain 2 input
   7      West     link2_data[3]     sg13g2_IOPadIn            in       link 2 data bit 3
   8      West     link2_data[2]     sg13g2_IOPadIn            in       link 2 data bit 2
   9      West     link2_data[1]     sg13g2_IOPadIn            in       link 2 data bit 1
   10     West     link2_data[0]     sg13g2_IOPadIn            in       link 2 data bit 0
   11     West     VDD               sg13g2_IOPadVdd           supply   core supply
   12     West     VSS               sg13g2_IOPadVss           supply   core ground
   13     West     link3_frame       sg13g2_IOPadIn            in       link 3 frame bit, scan chain 3 input
   14     West     link3_data[3]     sg13g2_IOPadIn            in       link 3 data bit 3
   15     West     link3_data[2]     sg13g2_IOPadIn            in       link 3 data bit 2
   16     West     link3_data[1]     sg13g2_IOPadIn            in       link 3 data bit 1
   17     West     link3_data[0]     sg13g2_IOPadIn            in       link 3 data bit 0
   18     West     link4_frame       sg13g2_IOPadIn            in       link 4 frame bit, scan chain 4 input
   19     West     link4_data[3]     sg13g2_IOPadIn            in       link 4 data bit 3
   20     West     link4_data[2]     sg13g2_IOPadIn            in       link 4 data bit 2
   21     West     link4_data[1]     sg13g2_IOPadIn            in       link 4 data bit 1
   22     West     link4_data[0]     sg13g2_IOPadIn            in       link 4 data bit 0
   23     South    link5_frame       sg13g2_IOPadIn            in       link 5 frame bit, scan chain 5 input
   24     South    link5_data[3]     sg13g2_IOPadIn            in       link 5 data bit 3
   25     South    link5_data[2]     sg13g2_IOPadIn            in       link 5 data bit 2
   26     South    link5_data[1]     sg13g2_IOPadIn            in       link 5 data bit 1
   27     South    link5_data[0]     sg13g2_IOPadIn            in       link 5 data bit 0
   28     South    link6_frame       sg13g2_IOPadIn            in       link 6 frame bit, scan chain 6 input
   29     South    link6_data[3]     sg13g2_IOPadIn            in       link 6 data bit 3
   30     South    link6_data[2]     sg13g2_IOPadIn            in       link 6 data bit 2
   31     South    link6_data[1]     sg13g2_IOPadIn            in       link 6 data bit 1
   32     South    link6_data[0]     sg13g2_IOPadIn            in       link 6 data bit 0
   33     South    VDD               sg13g2_IOPadVdd           supply   core supply
   34     South    VSS               sg13g2_IOPadVss           supply   core ground
   35     South    link7_frame       sg13g2_IOPadIn            in       link 7 frame bit, scan chain 7 input
   36     South    link7_data[3]     sg13g2_IOPadIn            in       link 7 data bit 3
   37     South    link7_data[2]     sg13g2_IOPadIn            in       link 7 data bit 2
   38     South    link7_data[1]     sg13g2_IOPadIn            in       link 7 data bit 1
   39     South    link7_data[0]     sg13g2_IOPadIn            in       link 7 data bit 0
   40     South    link8_frame       sg13g2_IOPadIn            in       link 8 frame bit, scan chain 8 input
   41     South    link8_data[3]     sg13g2_IOPadIn            in       link 8 data bit 3
   42     South    link8_data[2]     sg13g2_IOPadIn            in       link 8 data bit 2
   43     South    link8_data[1]     sg13g2_IOPadIn            in       link 8 data bit 1
   44     South    link8_data[0]     sg13g2_IOPadIn            in       link 8 data bit 0
   45     East     ro_busy           sg13g2_IOPadIn            in       board busy
   46     East     IOVSS             sg13g2_IOPadIOVss         supply   pad ring ground
   47     East     IOVDD             sg13g2_IOPadIOVdd         supply   pad ring supply
   48     East     ro_data[0]        sg13g2_IOPadOut16mA       out      readout data bit 0, scan chain 1 output
   49     East     ro_data[1]        sg13g2_IOPadOut16mA       out      readout data bit 1, scan chain 2 output
   50     East     ro_data[2]        sg13g2_IOPadOut16mA       out      readout data bit 2, scan chain 3 output
   51     East     ro_data[3]        sg13g2_IOPadOut16mA       out      readout data bit 3, scan chain 4 output
   52     East     ro_data[4]        sg13g2_IOPadOut16mA       out      readout data bit 4, scan chain 5 output
   53     East     ro_data[5]        sg13g2_IOPadOut16mA       out      readout data bit 5, scan chain 6 output
   54     East     ro_data[6]        sg13g2_IOPadOut16mA       out      readout data bit 6, scan chain 7 output
   55     East     ro_data[7]        sg13g2_IOPadOut16mA       out      readout data bit 7, scan chain 8 output
   56     East     ro_data[8]        sg13g2_IOPadOut16mA       out      readout data bit 8
   57     East     ro_data[9]        sg13g2_IOPadOut16mA       out      readout data bit 9
   58     East     ro_data[10]       sg13g2_IOPadOut16mA       out      readout data bit 10
   59     East     ro_data[11]       sg13g2_IOPadOut16mA       out      readout data bit 11
   60     East     ro_data[12]       sg13g2_IOPadOut16mA       out      readout data bit 12
   61     East     ro_data[13]       sg13g2_IOPadOut16mA       out      readout data bit 13
   62     East     ro_data[14]       sg13g2_IOPadOut16mA       out      readout data bit 14
   63     East     ro_data[15]       sg13g2_IOPadOut16mA       out      readout data bit 15
   64     East     ro_valid          sg13g2_IOPadOut16mA       out      readout word valid
   65     East     IOVDD             sg13g2_IOPadIOVdd         supply   pad ring supply
   66     East     IOVSS             sg13g2_IOPadIOVss         supply   pad ring ground
   67     North    spi_miso          sg13g2_IOPadTriOut16mA    out      SPI data out
   68     North    spi_mosi          sg13g2_IOPadIn            in       SPI data in
   69     North    spi_cs_n          sg13g2_IOPadIn            in       SPI chip select, active low
   70     North    spi_sclk          sg13g2_IOPadIn            in       SPI clock
   71     North    IOVDD             sg13g2_IOPadIOVdd         supply   pad ring supply
   72     North    IOVSS             sg13g2_IOPadIOVss         supply   pad ring ground
   73     North    VDD               sg13g2_IOPadVdd           supply   core supply
   74     North    VSS               sg13g2_IOPadVss           supply   core ground
   75     North    IOVSS             sg13g2_IOPadIOVss         supply   pad ring ground
   76     North    VDD               sg13g2_IOPadVdd           supply   core supply
   77     North    clk_bx            sg13g2_IOPadIn            in       bunch clock, 40.08 MHz
   78     North    clk_core          sg13g2_IOPadIn            in       core clock, 120.24 MHz, shift clock
   79     North    VSS               sg13g2_IOPadVss           supply   core ground
   80     North    VDD               sg13g2_IOPadVdd           supply   core supply
   81     North    IOVSS             sg13g2_IOPadIOVss         supply   pad ring ground
   82     North    IOVDD             sg13g2_IOPadIOVdd         supply   pad ring supply
   83     North    bx_zero           sg13g2_IOPadIn            in       bunch zero
   84     North    trig_accept       sg13g2_IOPadIn            in       trigger accept
   85     North    reset_n           sg13g2_IOPadIn            in       chip reset, active low
   86     North    scan_en           sg13g2_IOPadIn            in       scan enable
   87     North    test_mode         sg13g2_IOPadIn            in       scan shift mode
   88     North    VSS               sg13g2_IOPadVss           supply   core ground
   =====  =======  ================  ========================  =======  ============================================

The supply pads are five core VDD, five core VSS, four IOVDD and five IOVSS. Two
IOVDD and IOVSS pairs stand beside the readout outputs (pins 46 and 47, 65 and
66). The clock pads sit in the middle of the north side between a VDD and a VSS
pad.

1.2  Port summary
-----------------

The ports are grouped by function below. The clock named for each port is the
one that times it at the pin in functional mode.

+--------------------+-------+------+-----------+------------------------------------------+
| Port               | Width | Dir  | Clock     | Function                                 |
+====================+=======+======+===========+==========================================+
| ``linkN_data``     | 4     | in   | clk_bx    | hit link N nibble, N = 1 to 8            |
+--------------------+-------+------+-----------+------------------------------------------+
| ``linkN_frame``    | 1     | in   | clk_bx    | first nibble of a word on link N         |
+--------------------+-------+------+-----------+------------------------------------------+
| ``ro_data``        | 16    | out  | clk_bx    | event word                               |
+--------------------+-------+------+-----------+------------------------------------------+
| ``ro_valid``       | 1     | out  | clk_bx    | ``ro_data`` holds a word                 |
+--------------------+-------+------+-----------+------------------------------------------+
| ``ro_busy``        | 1     | in   | clk_bx    | board cannot take words                  |
+--------------------+-------+------+-----------+------------------------------------------+
| ``bx_zero``        | 1     | in   | clk_bx    | bunch zero of the orbit                  |
+--------------------+-------+------+-----------+------------------------------------------+
| ``trig_accept``    | 1     | in   | clk_bx    | trigger accept for the current bunch     |
+--------------------+-------+------+-----------+------------------------------------------+
| ``clk_core``       | 1     | in   | none      | core clock, 120.24 MHz                   |
+--------------------+-------+------+-----------+------------------------------------------+
| ``clk_bx``         | 1     | in   | none      | bunch clock, 40.08 MHz                   |
+--------------------+-------+------+-----------+------------------------------------------+
| ``reset_n``        | 1     | in   | none      | chip reset, active low, asynchronous     |
+--------------------+-------+------+-----------+------------------------------------------+
| ``spi_sclk``       | 1     | in   | none      | SPI clock, up to 10 MHz                  |
+--------------------+-------+------+-----------+------------------------------------------+
| ``spi_cs_n``       | 1     | in   | spi_sclk  | SPI frame, active low                    |
+--------------------+-------+------+-----------+------------------------------------------+
| ``spi_mosi``       | 1     | in   | spi_sclk  | SPI data into the chip                   |
+--------------------+-------+------+-----------+------------------------------------------+
| ``spi_miso``       | 1     | out  | spi_sclk  | SPI data out, driven only in a frame     |
+--------------------+-------+------+-----------+------------------------------------------+
| ``scan_en``        | 1     | in   | clk_core  | scan shift enable, shift mode only       |
+--------------------+-------+------+-----------+------------------------------------------+
| ``test_mode``      | 1     | in   | none      | static, 1 selects scan shift mode        |
+--------------------+-------+------+-----------+------------------------------------------+


2  Clocks and pin timing
========================

2.1  Clocks
-----------

The three clocks enter on separate pads and have no phase relation that the chip
relies on. The core clock is three times the bunch clock on the board, but the
chip treats the two as asynchronous.

+--------------+---------------+-------------+----------------------------------------------+
| Clock        | Frequency     | Period      | Used for                                     |
+==============+===============+=============+==============================================+
| ``clk_core`` | 120.24 MHz    | 8.316 ns    | walk correction, filters, store, readout     |
|              |               |             | fetch, register file                         |
+--------------+---------------+-------------+----------------------------------------------+
| ``clk_bx``   | 40.08 MHz     | 24.95 ns    | link capture, bunch events, readout output   |
+--------------+---------------+-------------+----------------------------------------------+
| ``spi_sclk`` | up to 10 MHz  | 100 ns min  | SPI shift register                           |
+--------------+---------------+-------------+----------------------------------------------+

In scan shift mode the ``clk_core`` pad carries a 25 MHz shift clock, and the
chip takes ``clk_bx`` and ``spi_sclk`` from it as well (section 13).

2.2  Port timing
----------------

Inputs are timed by their arrival at the pin after the rising edge of their
clock at its pin, and outputs by the time at which they must be valid at the
pin. ``ro_data`` and ``ro_valid`` drive 10 pF. ``spi_miso`` is specified for a
board load of at most 5 pF (the SPI master's input and its trace), which lies
within the tri-state pad's characterized range of 10 pF with its own 0.24 pF.
The figures below hold at all corners.

+--------------------+----------+-----------+-----------+--------------------------------+
| Port               | Clock    | Earliest  | Latest    | Board view                     |
|                    |          | change    | arrival   |                                |
+====================+==========+===========+===========+================================+
| ``linkN_data``,    | clk_bx   | 2.0 ns    | 16.2 ns   | 8.75 ns setup, 2.0 ns hold     |
| ``linkN_frame``    |          |           |           |                                |
+--------------------+----------+-----------+-----------+--------------------------------+
| ``bx_zero``,       | clk_bx   | 0.0 ns    | 11.2 ns   | 13.75 ns setup, 0 ns hold      |
| ``trig_accept``,   |          |           |           |                                |
| ``ro_busy``        |          |           |           |                                |
+--------------------+----------+-----------+-----------+--------------------------------+
| ``spi_cs_n``,      | spi_sclk | 0.0 ns    | 40.0 ns   | 60 ns setup at 10 MHz, 0 ns    |
| ``spi_mosi``       |          |           |           | hold                           |
+--------------------+----------+-----------+-----------+--------------------------------+
| ``ro_data``,       | clk_bx   | 0.0 ns    | 12.0 ns   | valid 12.0 ns after the edge,  |
| ``ro_valid``       |          |           |           | held to the next edge          |
+--------------------+----------+-----------+-----------+--------------------------------+
| ``spi_miso``       | spi_sclk | 0.0 ns    | 60.0 ns   | valid 60 ns after the rising   |
|                    |          |           |           | edge at 10 MHz                 |
+--------------------+----------+-----------+-----------+--------------------------------+

The output figures correspond to output delays of 12.95 ns on ``ro_data`` and
``ro_valid`` and 40 ns on ``spi_miso``. Scan shift mode has separate port timing
(section 13).


3  Hit links
============

3.1  Word transfer
------------------

Each link carries 32-bit hit words as eight nibbles on ``linkN_data[3:0]``, most
significant nibble first, one nibble at each rising edge of ``clk_bx``.
``linkN_frame`` is 1 with the first nibble of a word and 0 with the other seven.
The word is complete when its eighth nibble has been captured, and the next word
may start at the following edge. While a link is idle, ``linkN_frame`` stays 0
and ``linkN_data`` is ignored.

A frame bit that comes before the eighth nibble abandons the partial word, which
is lost without a count, and starts a new word. Nibbles after the eighth with
the frame bit at 0 are ignored. When bit N-1 of ``LINK_ENABLE`` is 0, link N
takes no words. The bit is applied to whole words at their eighth nibble, so a
word is taken when its link is enabled at that nibble, whatever the bit was
before. A write of ``LINK_ENABLE`` applies to words whose eighth nibble comes at
the fifth rising ``clk_bx`` edge after its 40th rising ``spi_sclk`` edge or
later. Earlier words may see either value.

3.2  Word format
----------------

The fields of a hit word are listed below.

=======  ===========  =====  ======================================================
Bits     Field        Width  Meaning
=======  ===========  =====  ======================================================
31:27    channel      5      TDC channel, 0 to 31
26:15    bunch        12     bunch number of the hit, 0 to ``ORBIT_LENGTH`` - 1
14:7     fine         8      fine time in 1/256 of a bunch period
6:0      ToT          7      time over threshold
=======  ===========  =====  ======================================================

The bunch field must be below ``ORBIT_LENGTH``. The chip does not check it.

3.3  Tubes and anodes
---------------------

Two links serve each tube. The anode of a hit is six bits wide, with the link's
place in its pair as bit 5 and the channel as bits 4:0. The links map onto
pipes, tubes and anodes as follows.

=====  ====  ====  =======  ============  =================================
Link   Pipe  Tube  Anodes   Link in pipe  Calibration words (section 5.1)
=====  ====  ====  =======  ============  =================================
1      0     0     0-31     0             pipe 0, words 0-127
2      0     0     32-63    1             pipe 0, words 128-255
3      0     1     0-31     2             pipe 0, words 256-383
4      0     1     32-63    3             pipe 0, words 384-511
5      1     2     0-31     0             pipe 1, words 0-127
6      1     2     32-63    1             pipe 1, words 128-255
7      1     3     0-31     2             pipe 1, words 256-383
8      1     3     32-63    3             pipe 1, words 384-511
=====  ====  ====  =======  ============  =================================

The anodes of a tube form an 8 x 8 grid, with anode = row x 8 + column (row is
anode bits 5:3, column bits 2:0). Two anodes are adjacent when they share a row
and their columns differ by one, or share a column and their rows differ by one.
Anodes 9 and 10 are adjacent, as are 27 and 35, which come from the two links of
a tube. Anodes 7 and 8 are not adjacent, and neither are 31 and 32.

3.4  Line rate
--------------

A link at line rate sends one word every eight ``clk_bx`` cycles, which is 5.01
million hits per second. The eight links together give 40.08 million hits per
second. Each link has a four-word FIFO into ``clk_core``. A word that finds its
FIFO full is dropped without a count, which cannot happen at line rate because
each pipe drains one word per core cycle. ``HITS_IN`` counts the words taken
from the link FIFOs.


4  Bunch time
=============

4.1  Bunch events
-----------------

At each rising edge of ``clk_bx`` the chip captures ``bx_zero`` and
``trig_accept`` at their pads and passes the pair to the core. The core takes
these entries in order, and each entry is one bunch tick. The core keeps three
values: the bunch counter ``bunch_now`` (12 bits), the free-running slot counter
``slot_now`` (10 bits) and the flag ``synced``. On each tick the core does the
following, in this order:

- ``slot_now`` becomes ``(slot_now + 1) mod 1024``.
- If the entry's ``bx_zero`` is 1, ``bunch_now`` becomes 0 and ``synced``
  becomes 1. Otherwise ``bunch_now`` becomes ``bunch_now + 1``, or 0 when
  ``bunch_now + 1`` equals ``ORBIT_LENGTH``.
- If the entry's ``trig_accept`` is 1, the tick carries a trigger for bunch
  ``C``, the value of ``bunch_now`` after the update above.

After ``reset_n`` or ``core_reset``, ``synced``, ``bunch_now`` and ``slot_now``
are 0. ``STATUS.synced`` shows the flag. The board sends ``bx_zero`` once per
orbit, with the bunch that its TDCs call zero. ``ORBIT_LENGTH`` must be written
before that first bunch-zero, because the counter follows a new orbit length
correctly only from the next bunch-zero.

4.2  Orbit arithmetic
---------------------

All units that handle bunch numbers work modulo the orbit length L
(``ORBIT_LENGTH``, 1,040 to 4,095). The age of a hit is
``(bunch_now - bunch') mod L`` in the cycle in which the hit reaches its filter,
where ``bunch'`` is its corrected bunch. The age lies in 0 to L - 1.
``bunch_now`` and ``slot_now`` already hold their new values in the cycle of the
tick, so a hit that reaches its filter in that cycle is aged against the new
bunch. A signed bunch difference ``b1 - b2`` is taken as ``d = (b1 - b2) mod L``
when d is below L/2 and as ``d - L`` otherwise. The differences that the chip takes in this way are
always below 512 in magnitude.

A trigger for bunch C requests bunch ``R = (C - LATENCY) mod L``, stored in slot
``(slot_now - LATENCY) mod 1024``, with ``slot_now`` taken after the trigger's
tick. Its neighbours are bunches ``(R - 1) mod L`` and ``(R + 1) mod L`` in the
slots on either side, modulo 1,024. With L = 3,564 and ``LATENCY`` = 1,000, a
trigger at bunch 100 requests bunch 2,664, and its neighbours are bunches 2,663
and 2,665.


5  Walk correction
==================

5.1  Calibration words
----------------------

Each channel of each link has eight segments, selected by ToT bits 6:4. A
segment holds a 16-bit offset and a 16-bit slope, both in two's complement. Each
pipe has a 512-word calibration memory of 64-bit words, addressed by
``{link in pipe (2 bits), channel (5 bits), ToT[6:5]}``, and each word holds two
segments. The layout of a word is given below.

=======  ==============================
Bits     Contents
=======  ==============================
63:48    offset, segment with ToT[4] = 1
47:32    slope, segment with ToT[4] = 1
31:16    offset, segment with ToT[4] = 0
15:0     slope, segment with ToT[4] = 0
=======  ==============================

The memory contents are undefined at power-up and no reset changes them. They
must be loaded over SPI (section 10.3) before ``CONTROL.cal_enable`` is set.

5.2  Correction arithmetic
--------------------------

With ``CONTROL.cal_enable`` = 1, each hit is corrected as follows. The product
is a 24-bit signed value, ToT is taken as unsigned, and ``>>>`` is an arithmetic
shift, which rounds toward minus infinity.

::

   corr_q4 = offset + ((slope * ToT) >>> 6)     in 1/16 of a fine unit
   corr    = corr_q4 >>> 4                       in fine units
   T       = bunch * 256 + fine
   T'      = T - corr
   bunch'  = floor(T' / 256), plus L if negative, minus L if L or more
   fine'   = T' mod 256

The correction is always smaller than 24 bunches, and one wrap at most is
needed. With ``CONTROL.cal_enable`` = 0, ``corr`` is 0 and the memory is not
read for hits.

As an example, take offset 64, slope 256 and ToT 37 (segment 2, low half of the
word). The product is 9,472, the shifted product 148, ``corr_q4`` is 212 and
``corr`` is 13. A hit at bunch 5, fine 10 (T = 1,290) becomes bunch 4, fine 253.
The same correction on a hit at bunch 0, fine 5 gives T' = -8, which is bunch L
- 1, fine 248.

The corrected hit ``{anode, bunch', fine', ToT}`` goes to the filter of its
tube. It leaves the pipe 7 core cycles after the pipe took the word from its
link FIFO.


6  Tube filters
===============

Each tube has a filter, which takes at most one hit per core cycle. The filter
applies the window, then the crosstalk comparison, then holds the hit until it
can no longer take part in a crosstalk pair.

6.1  Window
-----------

A hit is dropped and counted in ``DROP_WINDOW`` when any of the following holds:

- the core is not synchronized (``synced`` = 0),
- its anode is masked in ``ANODE_MASK`` of its tube,
- ``fine'`` lies outside ``FINE_LO`` to ``FINE_HI`` of its tube, where
  ``FINE_LO`` greater than ``FINE_HI`` gives a range that wraps and the hit
  passes when ``fine'`` is at least ``FINE_LO`` or at most ``FINE_HI``,
- its age lies outside ``WIN_LO`` to ``hi_eff`` of its tube.

A hit is aged against ``bunch_now`` of the first to third tick after the
``clk_bx`` edge that captures its eighth nibble, and of the second when its
pipe takes it at once (Emerson-RCC Specification, section 3.2).

The effective upper bound is ``hi_eff = min(WIN_HI, WIN_LO + MAX_SPAN)`` with
``MAX_SPAN = 4 x (WINDOW_DEPTH - 1) - 2``. ``WINDOW_DEPTH`` is read from
``VERSION``. The chip is built with a depth of 8, so ``MAX_SPAN`` is 26 bunches.
When ``WIN_HI`` is below ``WIN_LO`` the window is empty and all hits of the tube
are dropped.

The fine window separates photons from dark hits within a bunch. With
``FINE_LO`` = 100 and ``FINE_HI`` = 130, a photon at corrected fine time 115 is
kept and a dark hit at 220 of the same bunch is dropped, whatever their age. The
age window protects the store, because a hit is only written to a slot that has
been opened.

6.2  Crosstalk
--------------

With ``CONTROL.xtalk_enable`` = 1, each hit that passes the window is compared
in one cycle with all entries of its filter's hold window, including entries
already marked as dropped. A hit and an entry form a pair when their anodes are
adjacent and ``|dT|`` is at most ``XTALK_INTERVAL``, where
``dT = 256 x d + fine'(new) - fine'(held)`` and d is the signed bunch difference
of section 4.2. In a pair, the hit with the smaller ToT is marked as dropped.
With equal ToT both are kept. A new hit can be marked by one entry and mark
other entries in the same comparison. ``DROP_XTALK`` counts each hit once, when
it becomes marked.

Because marked hits stay in the hold window, the outcome does not depend on the
order of arrival. Of the hits held at the same time, a hit is stored exactly
when no adjacent hit within the interval has a larger ToT. Anodes A, B and C in
one row with ToT 50, 30 and 10 leave A alone, in any order. With
``CONTROL.xtalk_enable`` = 0 no hit is marked, and hits are held all the same.

6.3  Hold window and release
----------------------------

Each hit that passes the window enters the hold window, marked or not. It is
held until ``bunch_now`` has passed ``bunch' + hi_eff + 1``. At entry its
remaining time is ``hi_eff + 2 - age`` bunch ticks, which counts down at each
tick. At 0 the entry leaves. An unmarked entry is released to the store, and a
marked one is discarded. The hold window has ``WINDOW_DEPTH`` entries. A hit
that finds all entries occupied still takes part in the comparison and can mark
held entries. It is then dropped, and counted in ``DROP_FULL`` unless it was
itself marked, in which case ``DROP_XTALK`` has counted it. At line rate with
the span clamp this cannot happen.

A filter releases at most one entry per core cycle, and the store can hold a
release back. A released hit carries its slot, ``(slot_now - age) mod 1024`` at
its entry, and its tag, ``bunch'`` bits 11:3. A hit that arrives in the cycle
after another is compared with it.


7  Event store
==============

The store keeps the hits of the last 1,024 bunch ticks in eight banks of 512
words. Slot s lies in bank s[2:0] at addresses ``{s[9:3], index}``, with four
words per slot. Each slot has a count of the words written to it. The fields of
a stored word are listed below.

=======  ======  =====
Bits     Field   Width
=======  ======  =====
31:30    tube    2
29:24    anode   6
23:16    fine'   8
15:9     ToT     7
8:0      tag     9
=======  ======  =====

The count of a slot is cleared at the tick on which ``slot_now`` reaches it. A
write reads the count, writes the word at that index and increments the count. A
hit that finds the count at 4 is dropped and counted in ``DROP_OVERFLOW``, and
the count stays at 4. ``HITS_STORED`` counts the words written. Each bank takes
one access per core cycle. A readout read on a bank has priority over writes,
and the four filters share each bank in round-robin order. A write also waits
while a read holds its bank, because the read and the write share the bank's
count table.

A word that is still on its way into its bank when its slot is read is not
counted by that read and is not in the event. The read order of section 8.1
and the guard of ``LAT_MIN`` keep the hits of an event's bunches out of this
case within the latency range (Emerson-RCC Specification, section 4.5).


8  Readout
==========

8.1  Fetch
----------

A trigger for bunch C (section 4.1) enters a trigger queue of four entries. For
each trigger the readout reads all four words of the slots of bunches R - 1, R
and R + 1, in that order, with R as in section 4.2. A word at index i of a slot
is kept when i is below the slot's count and its tag equals bits 11:3 of the
bunch expected in that slot. A word from an older lap of a reopened slot fails
the tag test and is dropped. The hits of each bunch are sorted by ``fine'``,
lowest first, and hits with equal ``fine'`` keep their index order. The three
bunches follow in time order.

The fetch of a trigger starts within a fixed number F of core cycles after the
trigger's tick and does not wait for ``ro_busy``. F must be at most 60 core
cycles (20 bunches), and the readout as built has F = 38 (Emerson-RCC
Specification, section 4.6).

8.2  Event format
-----------------

An event is one header word followed by two words for each hit. Bit 15 is 1 in a
header and 0 in a hit word, so the board can find the next header after any
error. The header is laid out as follows.

=======  ==============================================================
Bits     Header field
=======  ==============================================================
15       1
14       unsynchronized (section 8.5)
13       truncated (section 8.3)
12:10    triggers lost before this one, 0 to 7, saturating
9:6      hit count, 0 to 12
5:0      R bits 5:0
=======  ==============================================================

Each hit gives word A and then word B, laid out as follows.

=======  ===================================  =======  ==================
Bits     Word A                               Bits     Word B
=======  ===================================  =======  ==================
15:14    00                                   15:14    01
13:12    bunch: 0 is R - 1, 1 is R, 2 is R+1  13:10    ``fine'`` bits 3:0
11:10    tube                                 9:3      ToT
9:4      anode                                2:0      000
3:0      ``fine'`` bits 7:4
=======  ===================================  =======  ==================

An event with n hits has 1 + 2n words, at most 25.

8.3  Output FIFO and lost triggers
----------------------------------

Events wait in a 64-word output FIFO, from which ``clk_bx`` sends them. Before a
fetch the readout reserves 25 words in the FIFO, enough for any event, and
returns the unused part when the event is written. The outcome of each trigger
depends on the queue and the FIFO as follows.

+------------------------------------------+------------------------------------------+
| Condition                                | Outcome                                  |
+==========================================+==========================================+
| queue has room, 25 FIFO words free at    | full event                               |
| fetch start                              |                                          |
+------------------------------------------+------------------------------------------+
| queue has room, 1 to 24 FIFO words free  | header with truncated = 1 and no hits,   |
| at fetch start                           | without reading the store                |
+------------------------------------------+------------------------------------------+
| queue full at the trigger's tick, or no  | trigger lost                             |
| FIFO word free at fetch start            |                                          |
+------------------------------------------+------------------------------------------+

A trigger holds its queue entry until its event or header has been written
into the output FIFO, or until it is lost.

A lost trigger adds one to a lost count, which saturates at 7, and to
``TRIGGERS_LOST``. The lost count goes into the header of the next later trigger
that gets one, and is then cleared. The board therefore sees exactly how many
triggers are missing before each header, up to seven. ``TRIGGERS`` counts the
trigger ticks and ``TRUNCATED`` the truncated headers.

8.4  Output and ``ro_busy``
---------------------------

The output sends one word per ``clk_bx`` cycle, with ``ro_valid`` = 1, while the
FIFO holds words and ``ro_busy`` is low. Words of one event may be separated by
idle cycles. ``ro_data`` has no meaning while ``ro_valid`` is 0.

``ro_busy`` is captured at the rising edge of ``clk_bx``. When it is captured
high at edge n, words may still leave at edges n and n + 1, and ``ro_valid`` is
0 from edge n + 2 until ``ro_busy`` is captured low again. Sending resumes
within two cycles of that edge. No word is lost or repeated around ``ro_busy``.

8.5  Unsynchronized events
--------------------------

An event is sent as a header with the unsynchronized flag set and no hits,
without reading the store, in each of the following cases:

- its trigger's tick comes while ``core_reset`` is 1 or before the core is
  synchronized,
- its trigger's tick comes fewer than ``LATENCY + 1`` ticks after the tick that
  synchronized the core, which puts the older neighbour before the first
  bunch-zero,
- ``core_reset`` is set while its fetch is under way. The fetch still makes its
  twelve reads before the header is sent.

Such a header has truncated = 0 and hit count 0 and needs one FIFO word. With L
= 3,564 and ``LATENCY`` = 1,000, triggers stay flagged for 1,001 ticks after the
bunch-zero that follows a reset, because their bunches were dropped by the
filters.


9  SPI port
===========

9.1  Frame
----------

The port is an SPI slave in mode 0. The chip samples ``spi_mosi`` at the rising
edge of ``spi_sclk`` and changes ``spi_miso`` just after the rising edge. The
host samples both on rising edges. A frame is 40 bits, most significant first,
while ``spi_cs_n`` is low. Its bits are assigned as follows.

===========  ===============  =====================  ==============================
Frame bits   Rising edges     ``spi_mosi``           ``spi_miso``
===========  ===============  =====================  ==============================
39           1                1 write, 0 read        0
38:24        2 to 16          register address       0
23:16        17 to 24         ignored                0
15:0         25 to 40         write data             read data, 0 in a write frame
===========  ===============  =====================  ==============================

``spi_miso`` is driven only while ``spi_cs_n`` is low. ``spi_cs_n`` must be high
for at least 50 ns between frames, and must fall at least 50 ns before the first
rising edge of a frame.

9.2  Read and write timing
--------------------------

A read frame sends its request to the core after the 16th rising edge. The core
reads the register and returns the data, and the data are loaded into the output
shifter at the 24th rising edge. The first data bit appears after that edge and
is sampled by the host at the 25th. At 10 MHz the core has 600 ns to answer,
which it always does while ``clk_core`` runs. Data that have not arrived by the
24th edge read as 0xFFFF.

A write frame sends its request after the 40th rising edge. The register changes
within seven ``clk_core`` cycles of that edge, well before any request of the
next frame. One of these cycles is taken by the registered decode of the
address and the accept rules.

9.3  Short and long frames
--------------------------

A frame that ends before its 40th rising edge writes nothing. A read frame cut
short after its 16th rising edge has made its read, and a read of a counter's
low word has taken its snapshot (section 10.4). Bits after the 40th are ignored.


10  Registers
=============

10.1  Register map
------------------

All registers are 16 bits wide. Bits above a register's width read as 0 and are
ignored on writes. The address map is given below, with t the tube (0 to 3) and
k the group of 16 anodes (0 to 3). Values written with 0x are hexadecimal, the
others decimal.

=================  ================  =====================================  ==========  =====
Address            Name              Bits                                   Reset       Type
=================  ================  =====================================  ==========  =====
0x000              ID                15:0, 0x5243                           0x5243      R
0x001              VERSION           15:8 ``WINDOW_DEPTH``, 7:0 revision    0x0802      R
0x002              CONTROL           0 core_reset, 1 link_reset,            0x0000      RW
                                     2 cal_enable, 3 xtalk_enable
0x003              STATUS            0 synced, 1 rejected, held until a     0x0000      R
                                     read of ``STATUS`` returns it
0x004              ORBIT_LENGTH      11:0, bunches                          3564        RW
0x005              LATENCY           9:0, bunches                           500         RW
0x006              XTALK_INTERVAL    11:0, fine units                       16          RW
0x007              LINK_ENABLE       7:0, bit N-1 enables link N            0x00FF      RW
0x010 + t          WIN_LO[t]         7:0, bunches                           0           RW
0x014 + t          WIN_HI[t]         7:0, bunches                           16          RW
0x018 + t          FINE_LO[t]        7:0, fine units                        0           RW
0x01C + t          FINE_HI[t]        7:0, fine units                        255         RW
0x020 + 4t + k     ANODE_MASK[t]     bit i masks anode 16k + i              0x0000      RW
0x040, 0x041       HITS_IN           low word, high word                    0           R
0x042, 0x043       HITS_STORED       low word, high word                    0           R
0x044, 0x045       DROP_WINDOW       low word, high word                    0           R
0x046, 0x047       DROP_XTALK        low word, high word                    0           R
0x048, 0x049       DROP_OVERFLOW     low word, high word                    0           R
0x04A, 0x04B       TRIGGERS          low word, high word                    0           R
0x04C, 0x04D       TRUNCATED         low word, high word                    0           R
0x04E, 0x04F       TRIGGERS_LOST     low word, high word                    0           R
0x050, 0x051       DROP_FULL         low word, high word                    0           R
0x1000 to 0x1FFF   CAL               see section 10.3                       none        RW
=================  ================  =====================================  ==========  =====

The revision in ``VERSION`` is 0x02, and ``WINDOW_DEPTH`` is 8. Revision 0x02
differs from revision 0x01 in ``VERSION`` and in when ``STATUS.rejected`` clears
(section 10.2). With the reset values of the windows and the mask, a hit passes
when its age is 0 to 16 bunches. Reads of unmapped addresses return 0.

10.2  Accept rules
------------------

A write is rejected, leaving the register unchanged, in each of the following
cases:

- the address is read-only or unmapped,
- ``ORBIT_LENGTH`` outside 1,040 to 4,095, or ``LATENCY`` outside ``LAT_MIN`` to
  1,000, where the whole 16-bit value is compared,
- ``WIN_LO[t]`` or ``WIN_HI[t]`` such that the new ``hi_eff`` of tube t plus
  the guard G exceeds ``LATENCY``,
- a write to CAL while ``CONTROL.core_reset`` is 1.

``LAT_MIN`` is the largest ``hi_eff`` of the four tubes plus the guard
G = (4 x ``WINDOW_DEPTH`` + 12) / 3 bunches, rounded down. G is 14 at the built
depth of 8, so ``LAT_MIN`` is 30 with the reset values. The guard lets every
word that four full hold windows can release into one bank reach it before the
fetch reads its slot (Emerson-RCC Specification, section 4.5). To widen a
window beyond the present latency, the host raises ``LATENCY`` first.

A rejected write sets ``STATUS.rejected``. The bit stays set through later
writes, accepted or rejected, and through reads of other registers, until a
read of ``STATUS`` has returned it. The read that returns 1 clears it.
``reset_n`` also clears it, and ``core_reset`` leaves it alone. After writing a
block of registers the host reads ``STATUS`` once, and a 1 shows that at least
one write of the block was rejected since the previous read of ``STATUS``.

The register block carries out one access at a time, one for each SPI frame, so
the clearing read and a rejected write are separate accesses and never meet in
one cycle. The read returns the value held before it clears, and a rejected
write in the next frame sets the bit again. A read frame of ``STATUS`` cut short
after its 16th rising edge has made its read (section 9.3) and clears the bit,
although the host has not received it.

In chips of revision 0x01 (``VERSION`` 0x0801) an accepted write clears
``STATUS.rejected`` and a read leaves it set, so the bit shows whether the last
write was rejected. Chips of release 1.2, metal revision 0x02 of release 1.1,
read the same ``VERSION`` 0x0802 as release 1.3 but take a guard of 5 bunches,
so a ``LATENCY`` that they accept below the present ``LAT_MIN`` is rejected
here.

10.3  Calibration access
------------------------

The CAL range maps both calibration memories. Address bit 11 selects the pipe,
bits 10:2 the word and bits 1:0 the quarter, where quarter q holds bits 16q + 15
to 16q of the word. A write to quarter 0, 1 or 2 loads that quarter of a single
48-bit staging register, whatever the pipe and word bits. A write to quarter 3
writes ``{data, staging}`` as one 64-bit word to the addressed word of the
addressed pipe. A read of any quarter returns that quarter of the memory word.
The staging register is cleared by ``reset_n`` only.

Because a word holds two segments, both are written together. To load segment 5
of link 3, channel 17, the word address is ``{2, 17, 2}`` = 326 in pipe 0. The
host writes the slope and offset of segment 4 to 0x1518 and 0x1519, the slope of
segment 5 to 0x151A, and the offset of segment 5 to 0x151B, which commits the
word.

Each access takes the memory for one pipe cycle (section 12), and the pipe
answers 3 core cycles after the request. While ``CONTROL.core_reset`` is 1 the
pipes are in reset and do not answer. A CAL access then ends at once, a CAL
write is rejected and a CAL read returns 0xFFFF.

10.4  Status counters
---------------------

Each counter is 32 bits wide and wraps at 2\ :sup:`32`. A read of the low word
also copies the high word into a snapshot, and a read of any high word returns
that snapshot. The host therefore reads the low word first and the high word of
the same counter next. The snapshot is cleared by ``reset_n`` only. Writes to
counters are rejected. ``reset_n`` and ``core_reset`` clear the counters, which
stay at 0 while ``core_reset`` is 1. The events counted are listed below.

=================  ==================================================================
Counter            Counts
=================  ==================================================================
HITS_IN            words taken from the link FIFOs by the pipes
HITS_STORED        words written into the banks
DROP_WINDOW        hits dropped by the window: unsynchronized, masked, fine or age
DROP_XTALK         hits marked as dropped by crosstalk, once each
DROP_OVERFLOW      hits that found their slot's count at 4
TRIGGERS           trigger ticks seen by the core
TRUNCATED          truncated headers
TRIGGERS_LOST      lost triggers
DROP_FULL          hits that found the hold window full
=================  ==================================================================

Each hit taken from a link FIFO ends in one of ``HITS_STORED``, ``DROP_WINDOW``,
``DROP_XTALK``, ``DROP_FULL`` and ``DROP_OVERFLOW``, or is still on its way
through a pipe, a hold window or the crossbar. Outside ``core_reset``, each
trigger gives one header or one lost trigger.


11  Resets
==========

11.1  Effects and minimum lengths
---------------------------------

The chip has one reset pin and two domain reset bits in ``CONTROL``. The bits
are levels, and each holds its logic in reset for as long as it is 1.
Configuration registers and the calibration memories survive both bits. The
minimum lengths below cover the clocks, pipelines and handshakes that each reset
must clear. Their derivation is given in the Emerson-RCC Specification, section
6.3.

+------------------+------------------------------------+------------------------------+---------+
| Reset            | Clears                             | Leaves alone                 | Minimum |
+==================+====================================+==============================+=========+
| ``reset_n`` low  | all registers, with configuration  | calibration memory contents  | 100 ns  |
|                  | to reset values, link receivers,   |                              |         |
|                  | bunch events, walk pipes, filters, |                              |         |
|                  | store, readout and output FIFO,    |                              |         |
|                  | SPI port and counters              |                              |         |
+------------------+------------------------------------+------------------------------+---------+
| ``core_reset``   | walk pipes, filters, fill table    | configuration, calibration   | 1 µs    |
| (CONTROL bit 0)  | and crossbar, bunch and slot       | memories, bunch event        |         |
|                  | counters and ``synced``, counters, | capture, readout and output  |         |
|                  | link receivers (capture, framing   | FIFO, SPI port               |         |
|                  | and both sides of every link FIFO) |                              |         |
+------------------+------------------------------------+------------------------------+---------+
| ``link_reset``   | link capture, framing and both     | everything else, bunch time  | 1 µs    |
| (CONTROL bit 1)  | sides of every link FIFO           | included                     |         |
+------------------+------------------------------------+------------------------------+---------+

``reset_n`` is asserted asynchronously everywhere, and each clock domain leaves
reset on the second or third rising edge of its clock after ``reset_n`` rises.
After ``reset_n`` or ``core_reset`` the core is not synchronized until the next
bunch-zero (section 8.5). ``link_reset`` does not touch the bunch events and
does not move the core's bunch time. Neither domain reset touches the readout,
so neither ever cuts an event on ``ro_data`` or waits for ``ro_busy``. The
shortest pulse of a bit that SPI can make is about 4 µs at 10 MHz, one frame
between the write that sets it and the write that clears it.

11.2  Ports during and after reset
----------------------------------

No port accepts a transfer while the logic behind it is in reset. The behaviour
of each port is given below.

+------------------+--------------------------------------------------------------+
| Port             | During and after reset                                       |
+==================+==============================================================+
| hit links        | A word is taken when its eighth nibble is captured. It is    |
|                  | dropped if its link receiver or FIFO is in reset at that     |
|                  | time. During ``core_reset`` and ``link_reset`` the pins are  |
|                  | ignored, so a word whose frame nibble falls in the reset is  |
|                  | lost whole. After ``reset_n`` rises, words whose frame       |
|                  | nibble comes at the fourth ``clk_bx`` edge or later are      |
|                  | taken. After the write that clears either bit, words whose   |
|                  | frame nibble comes at the sixth rising ``clk_bx`` edge after |
|                  | its 40th rising ``spi_sclk`` edge or later are taken.        |
+------------------+--------------------------------------------------------------+
| ``bx_zero``,     | Ignored while ``reset_n`` is low and at the first two        |
| ``trig_accept``  | ``clk_bx`` edges after it rises, taken or ignored at the     |
|                  | third, and taken from the fourth. Taken during both domain   |
|                  | resets. A trigger during ``core_reset`` gives an             |
|                  | unsynchronized header.                                       |
+------------------+--------------------------------------------------------------+
| ``ro_data``,     | ``ro_valid`` is 0 while ``reset_n`` is low. ``reset_n`` cuts |
| ``ro_valid``     | an event under way, and the board discards a partial event   |
|                  | when it asserts ``reset_n``. Domain resets do not affect the |
|                  | output.                                                      |
+------------------+--------------------------------------------------------------+
| SPI              | Frames are ignored while ``reset_n`` is low. The SPI shift   |
|                  | register is cleared asynchronously while ``reset_n`` is low  |
|                  | or ``spi_cs_n`` is high, so the first frame may start once   |
|                  | ``reset_n`` is high, with its first rising edge at least 50  |
|                  | ns later. SPI works during both domain resets, except for    |
|                  | CAL accesses during ``core_reset`` (section 10.3).           |
+------------------+--------------------------------------------------------------+

``reset_n`` must be low for at least 100 ns with ``spi_cs_n`` high. The clocks
may run or stop during ``reset_n``.


12  Requests that meet
======================

Where two requests can meet on one address or resource, the outcome is given
below, or the order is stated to be free. A test must accept any outcome that a
free order allows.

+--------------------------------+----------------------------------------------------+
| Requests                       | Outcome                                            |
+================================+====================================================+
| readout read and filter write  | The read takes the bank. The write waits in the    |
| on one bank in one cycle       | crossbar or beside the bank and is made in a later |
|                                | cycle. No hit is lost. An event reads at most four |
|                                | words of a bank.                                   |
+--------------------------------+----------------------------------------------------+
| write and slot clear on one    | The clear comes first. The hit takes index 0 and   |
| fill-table entry in one cycle  | the count becomes 1.                               |
+--------------------------------+----------------------------------------------------+
| writes to one slot in          | The second write sees the first one's count and    |
| consecutive cycles             | takes the next index.                              |
+--------------------------------+----------------------------------------------------+
| two or more filters on one     | One write is made and the others wait, in          |
| bank in one cycle              | round-robin order. The order is free. The indices  |
|                                | of the hits of a slot, the order of hits with      |
|                                | equal ``fine'`` in an event, and which hit of a    |
|                                | slot is the fifth are free.                        |
+--------------------------------+----------------------------------------------------+
| SPI calibration access and hit | The SPI access takes the memory for one pipe cycle |
| lookup in one pipe cycle       | and the lookup waits one cycle. No hit is lost.    |
|                                | Whether a hit near a CAL write sees the old or the |
|                                | new word is free, and calibration is therefore     |
|                                | loaded with ``cal_enable`` = 0.                    |
+--------------------------------+----------------------------------------------------+
| trigger while ``ro_busy`` is   | The fetch starts on time. The event goes into the  |
| high                           | FIFO, or becomes a truncated header or a lost      |
|                                | trigger as in section 8.3, and waits there.        |
+--------------------------------+----------------------------------------------------+
| trigger while the trigger      | The trigger is lost. It is counted in the header   |
| queue is full                  | of the next later trigger that gets one (section   |
|                                | 8.3) and in ``TRIGGERS_LOST``.                     |
+--------------------------------+----------------------------------------------------+
| two SPI frames back to back    | Requests are carried out in frame order. A read    |
|                                | after a write returns the written value, because   |
|                                | the write lands within seven ``clk_core`` cycles.  |
+--------------------------------+----------------------------------------------------+
| read of ``STATUS`` and a       | They never meet, since each frame is one access.   |
| rejected write                 | The read returns the bit as it stood before the    |
|                                | read, and a rejected write in a later frame sets   |
|                                | it again (section 10.2).                           |
+--------------------------------+----------------------------------------------------+
| trigger and bunch-zero on one  | The bunch-zero applies first and the trigger is    |
| tick                           | for bunch 0.                                       |
+--------------------------------+----------------------------------------------------+
| register write and a hit or    | The order is free. ``LATENCY``, ``ORBIT_LENGTH``,  |
| trigger that uses the register | the windows and the mask are changed while         |
| in one cycle                   | triggers or links are stopped, or the events near  |
|                                | the change may use either value.                   |
+--------------------------------+----------------------------------------------------+
| domain reset during an event   | The event is sent whole (section 11.1).            |
| on ``ro_data``                 |                                                    |
+--------------------------------+----------------------------------------------------+


13  Scan shift mode
===================

``test_mode`` = 1 selects scan shift mode. The ``clk_core`` pad then clocks all
registers at up to 25 MHz, each asynchronous reset follows the ``reset_n`` pad
directly, and the tester holds ``reset_n`` high. Eight scan chains of about
equal length run through all registers. Chain N enters on ``linkN_frame`` and
leaves on ``ro_data[N-1]``, and ``scan_en`` = 1 shifts. ``spi_miso`` is not
driven. The port timing in this mode is listed below, against the rising edge of
``clk_core`` at its pin with a 40 ns period.

+------------------------------+------------------+--------------------------------+
| Port                         | Earliest change  | Latest arrival                 |
+==============================+==================+================================+
| ``linkN_frame``, ``scan_en`` | 2.0 ns           | 16.0 ns                        |
+------------------------------+------------------+--------------------------------+
| ``ro_data[7:0]``             | 0.0 ns           | 28.0 ns (12 ns output delay)   |
+------------------------------+------------------+--------------------------------+
