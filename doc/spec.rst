==========================
Emerson-RCC Specification
==========================

Emerson-RCC is a photon-hit concentrator for a RICH detector, built in IHP
SG13G2. One chip serves four 64-anode MCP-PMTs through eight front-end TDC
links. It corrects each hit for time walk, drops dark noise and crosstalk, keeps
the hits by bunch for up to 1,000 bunches and sends the hits of each accepted
bunch and its two neighbours to the readout board. The core runs at 120.24 MHz,
three times the 40.08 MHz bunch clock, and the chip takes all eight links at
line rate. It has about 58,000 standard cells over both levels and both
partition copies (58,214 after synthesis in run m5), ten SRAMs and an 88-pad
ring.

What is seen at the pins and in the registers is given in the Emerson-RCC
Interface, which is part of this specification. A figure from a synthesis,
placement or simulation names the run that gave it, as listed in section 9.
Figures marked as estimates rest on the unit estimates and the kit's data.


1  Design
=========

1.1  Function
-------------

Eight link receivers capture the nibble-wide hit links on ``clk_bx``, assemble
32-bit hit words and pass them into ``clk_core`` through one FIFO per link. Two
walk-correction pipes each merge four links round-robin, look up an offset and a
slope for the hit's channel and ToT segment in their calibration SRAM, and
subtract offset plus slope times ToT from the hit time, modulo the orbit. Each
pipe feeds two tube filters.

A tube filter drops hits outside the tube's fine-time and age windows and hits
on masked anodes. It compares each remaining hit in one cycle with all the hits
that it holds, and of two adjacent-anode hits within the crosstalk interval it
drops the one with the smaller ToT. It holds each hit for as long as a crosstalk
partner can still arrive, then releases it to the event store.

The event store sorts released hits into eight 512 x 32 banks, interleaved by
bunch slot, with four hits per slot and 1,024 slots. A fill table counts the
hits of each slot. On each trigger the readout fetches the requested bunch and
its two neighbours, drops words of older laps by their bunch tag, sorts the hits
by time and frames them as 16-bit words into an output FIFO, from which
``clk_bx`` sends them to the board. An SPI register port loads the windows,
masks, crosstalk interval, latency, orbit length and calibration, and reads the
status counters.

1.2  Levels and units
---------------------

The chip has two sign-off levels. ``rcc_top`` holds the 88 pad cells and the
core ``rcc_core`` (instance ``u_core``). The ``walk_pipe`` partition is hardened
once and placed twice, as ``u_core.u_pipe0`` and ``u_core.u_pipe1``, without
parameter overrides. The units are listed below in data-flow order.

+----------------------+-----------------+-------+----------------------------------+
| Unit                 | Module          | Count | Function                         |
+======================+=================+=======+==================================+
| Link receiver        | ``link_rx``     | 8     | pad capture, framing, link FIFO  |
|                      |                 |       | into ``clk_core``                |
+----------------------+-----------------+-------+----------------------------------+
| Walk-correction pipe | ``walk_pipe``   | 2     | merge of four links, calibration |
|                      |                 |       | lookup, multiply-add,            |
|                      |                 |       | orbit-modulo subtraction         |
+----------------------+-----------------+-------+----------------------------------+
| Tube filter          | ``tube_filter`` | 4     | windows, anode mask, hold        |
|                      |                 |       | window, crosstalk compare,       |
|                      |                 |       | release                          |
+----------------------+-----------------+-------+----------------------------------+
| Event store          | ``event_store`` | 1     | write crossbar, eight bank       |
|                      |                 |       | slices with fill table, read     |
|                      |                 |       | port, 8-to-1 return              |
+----------------------+-----------------+-------+----------------------------------+
| Readout              | ``readout``     | 1     | trigger queue, three-slot fetch, |
|                      |                 |       | tag test, sort, framing, output  |
|                      |                 |       | FIFO                             |
+----------------------+-----------------+-------+----------------------------------+
| Registers and        | ``spi_regs``,   | 1     | SPI slave, register file,        |
| control              | ``clk_rst``,    |       | counters, resets, test clock     |
|                      | ``bx_events``   |       | muxes, bunch events              |
+----------------------+-----------------+-------+----------------------------------+

The requirements gave the chip's size as about 32,000 standard cells, 26,000 at
the top and 3,000 in each partition copy. That figure was an estimate, and the
unit estimates below add up to about 37,000 cells at a window depth of 12. The
first synthesis gave 64,748 cells over the chip at depth 12, with 12,868
registers at the top (runs s2 and s3). Each hold-window entry costs about 366
cells in each of the four filters, so ``WINDOW_DEPTH`` is 8, the smallest depth
of section 3.2. The words of the link and output FIFOs then took a gated clock
each in place of their load multiplexers, and each bank slice came to share one
count-table port between writes and reads.

The planned size is now the synthesized size at the smallest window depth with
the function whole. It is about 58,000 standard cells over the chip and about
55,000 at the top. The frozen RTL synthesizes to 54,840 cells at the top and
1,687 in each ``walk_pipe`` copy, 58,214 over the chip (run m5). The top's
count is the sign-off command's, which takes in the 69 signal pad cells besides
54,771 standard cells. The ``walk_pipe`` count is the same as in run s1.

Each unit's estimate is compared below with the unit synthesized alone at
depth 12 in the first synthesis (runs s1 and s3) and with its cells in the top
netlist of run m5 at depth 8. Synthesis keeps the hierarchical names of
registers, clock gates and macros only. The cells of run m5 are therefore
counted by the rule of the placement regions (section 5.4), in which a gate
belongs to a unit when its whole fan-out ends there. Gates whose fan-out
reaches several units or the pads, such as the buffer trees of wide nets and
the scan output muxes, are counted between units.

+-----------------------+-------+-----------+--------------+------------+---------+------------+
| Unit                  | Count | Estimate, | Alone at     | Run m5,    | Run m5, | Registers, |
|                       |       | each      | depth 12,    | each       | all     | run m5     |
|                       |       |           | each         |            |         |            |
+=======================+=======+===========+==============+============+=========+============+
| Link receiver         | 8     | 450       | 717          | 325 to 328 | 2,614   | 1,520      |
+-----------------------+-------+-----------+--------------+------------+---------+------------+
| Walk-correction pipe  | 2     | 3,000     | 1,687        | 1,687      | 3,374   | 918        |
+-----------------------+-------+-----------+--------------+------------+---------+------------+
| Tube filter           | 4     | 3,300 at  | 5,265        | 3,839 to   | 15,392  | 2,784      |
|                       |       | depth 12  |              | 3,856      |         |            |
+-----------------------+-------+-----------+--------------+------------+---------+------------+
| Release buffer        | 4     | --        | --           | 136 to 137 | 547     | 164        |
| (``release_skid``)    |       |           |              |            |         |            |
+-----------------------+-------+-----------+--------------+------------+---------+------------+
| Event store           | 1     | 10,000    | 24,446       | 21,662     | 21,662  | 4,383      |
+-----------------------+-------+-----------+--------------+------------+---------+------------+
| Readout               | 1     | 3,000     | 11,373       | 6,548      | 6,548   | 2,394      |
+-----------------------+-------+-----------+--------------+------------+---------+------------+
| Registers and control | 1     | 1,500     | 5,270 in     | 5,625      | 5,625   | 1,133      |
|                       |       |           | ``spi_regs`` |            |         |            |
+-----------------------+-------+-----------+--------------+------------+---------+------------+
| Between units         | --    | --        | --           | --         | 2,383   | 0          |
+-----------------------+-------+-----------+--------------+------------+---------+------------+
| Signal pad cells      | 69    | --        | --           | --         | 69      | 0          |
+-----------------------+-------+-----------+--------------+------------+---------+------------+
| Chip                  | --    | about     | --           | --         | 58,214  | 13,296     |
|                       |       | 37,000    |              |            |         |            |
+-----------------------+-------+-----------+--------------+------------+---------+------------+

Three units account for most of the difference. The event store keeps the
fill table's 3,072 count bits in flip-flops, each with its own write enable and
clear, and in the first synthesis it had two count read ports.
The readout holds its 64-word output FIFO of 16 bits in flip-flops. The
register block (``spi_regs``, 5,366 of the 5,625 cells of registers and
control) holds the 256 anode-mask bits and nine 32-bit counters with their
snapshot. The filters exceed their estimate by less, because each hold
window has a load multiplexer on every payload bit of every entry. The link
receivers and the pipes are below their estimates.

Nothing was cut from the function or added to the design for size. Area
recovery in the event store, the readout and the register block is later work,
and it must keep the behaviour of the released design as this specification
and the Emerson-RCC Interface give it.

1.3  Memories
-------------

The chip has ten single-port SRAMs from the kit, each behind a wrapper with
``A_DLY`` tied high and the BIST inputs tied off. Their sizes are taken from the
kit's LEF.

+--------------+----------------------------------+------------------+-------+------------------+
| Use          | Macro                            | Size (µm)        | Count | Wrapper          |
+==============+==================================+==================+=======+==================+
| Event bank   | RM_IHPSG13_1P_512x32_c2_bm_bist  | 416.64 x 191.34  | 8     | ``sram_512x32``  |
+--------------+----------------------------------+------------------+-------+------------------+
| Calibration  | RM_IHPSG13_1P_512x64_c2_bm_bist  | 784.48 x 191.34  | 2     | ``sram_512x64``  |
+--------------+----------------------------------+------------------+-------+------------------+

The signal pins of both macros lie on the bottom edge on Metal2, and the supply
pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) run across the macro on Metal4. Each
calibration SRAM lies inside its ``walk_pipe``.


2  Clocks and modes
===================

2.1  Clocks
-----------

The three clocks are named after their pads and are mutually asynchronous. They
are listed below with the periods used for timing.

+--------------+----------+----------------------------+------------------------+----------------------------------------+
| Clock        | Pin      | Frequency                  | Timing period          | Domain                                 |
+==============+==========+============================+========================+========================================+
| ``clk_core`` | 78       | 120.24 MHz, 25 MHz in      | 8.316 ns, 40.0 ns in   | pipes, filters, store, readout fetch,  |
|              |          | shift                      | shift                  | register file                          |
+--------------+----------+----------------------------+------------------------+----------------------------------------+
| ``clk_bx``   | 77       | 40.08 MHz                  | 24.95 ns               | link capture, bunch events, readout    |
|              |          |                            |                        | output                                 |
+--------------+----------+----------------------------+------------------------+----------------------------------------+
| ``spi_sclk`` | 70       | up to 10 MHz               | 100.0 ns               | SPI shift register                     |
+--------------+----------+----------------------------+------------------------+----------------------------------------+

Setup uncertainty is 250 ps on ``clk_core`` and 600 ps on ``clk_bx``, and hold
uncertainty 50 ps on both. Timing is closed at the slow corner (1.08 V, 125 °C)
with 5% OCV, and hold also at the fast corner.

2.2  Crossings
--------------

The crossings between clocks use the schemes below. Each path through a crossing
is bounded by one period of the destination clock or less, with the clock
latency ignored, and carries no hold check. No clock groups are declared.

+--------------------+--------------+--------------+------------------------------------------------+
| Crossing           | From         | To           | Scheme                                         |
+====================+==============+==============+================================================+
| Link words         | ``clk_bx``   | ``clk_core`` | asynchronous FIFO of four words per link,      |
|                    |              |              | Gray-coded pointers                            |
+--------------------+--------------+--------------+------------------------------------------------+
| Bunch events       | ``clk_bx``   | ``clk_core`` | asynchronous FIFO of four entries, one entry   |
|                    |              |              | per bunch                                      |
+--------------------+--------------+--------------+------------------------------------------------+
| Readout words      | ``clk_core`` | ``clk_bx``   | asynchronous FIFO of 64 words                  |
+--------------------+--------------+--------------+------------------------------------------------+
| Register access    | ``spi_sclk`` | ``clk_core`` | request and acknowledge toggles with held      |
|                    |              |              | address and data                               |
+--------------------+--------------+--------------+------------------------------------------------+
| ``reset_n``        | pad          | every domain | asynchronous assertion, release through a      |
|                    |              |              | two-stage synchronizer in each domain          |
+--------------------+--------------+--------------+------------------------------------------------+

2.3  Modes
----------

The modes are ``func`` and ``shift``. In ``shift`` (``test_mode`` = 1) two clock
muxes in ``clk_rst`` put ``clk_bx`` and the SPI clock onto the ``clk_core`` pad,
and all registers shift at 25 MHz. ``clk_core`` passes straight through.


3  Throughput
=============

3.1  Line rate
--------------

Each link sends one 32-bit word as eight nibbles, one per ``clk_bx`` cycle. At
line rate a link carries 5.01 M hits/s, and the eight links carry 40.08 M
hits/s, one hit every three core cycles. The load and the capacity of each stage
are listed below, per core cycle.

+--------------------------+----------------------+--------------------------+------------------------------------+
| Stage                    | Hits per second      | Load per core cycle      | Capacity per core cycle            |
+==========================+======================+==========================+====================================+
| One pipe (four links)    | 20.04 M              | 1/6                      | 1 hit                              |
+--------------------------+----------------------+--------------------------+------------------------------------+
| One filter (two links)   | 10.02 M              | 1/12, one hit per four   | 1 hit                              |
|                          |                      | bunches                  |                                    |
+--------------------------+----------------------+--------------------------+------------------------------------+
| Store                    | 40.08 M              | 1/3, one hit per slot on | 4 writes to distinct banks, 4 hits |
|                          |                      | average                  | per slot                           |
+--------------------------+----------------------+--------------------------+------------------------------------+
| Output                   | set by the triggers  | up to 25 words per       | 1 word per ``clk_bx`` cycle        |
|                          |                      | trigger                  |                                    |
+--------------------------+----------------------+--------------------------+------------------------------------+

Each stage before the output has at least four times the capacity that line rate
needs. The chip therefore takes all eight links at line rate with no hit lost.
The workload run of the top testbench measures this rate, which must reach 40.08
M hits/s.

3.2  Hold window depth and span clamp
-------------------------------------

A hit that passes the window is held until the bunch counter has passed its
bunch plus the window's upper bound plus one, because a crosstalk partner from
the tube's other link can arrive that late. A hit enters at an age of at least
``WIN_LO`` and leaves when its age reaches ``hi_eff + 2``. It is therefore held
for at most ``hi_eff - WIN_LO + 2`` bunches. The span ``hi_eff - WIN_LO`` is
clamped to ``MAX_SPAN = 4 x (WINDOW_DEPTH - 1) - 2``, which limits the hold to
``4 x (WINDOW_DEPTH - 1)`` bunches. At line rate a tube receives one hit per
four bunches. At most ``WINDOW_DEPTH - 1`` earlier hits are then still held when
a new one arrives, and the new hit always finds an entry. The figures for the
depths allowed are listed below.

+----------------+------------+--------------------+------------------------+------------------+
| WINDOW_DEPTH   | MAX_SPAN   | Longest hold       | Earlier hits still     | Entries needed   |
|                |            | (bunches)          | held                   |                  |
+================+============+====================+========================+==================+
| 8              | 26         | 28                 | 7                      | 8                |
+----------------+------------+--------------------+------------------------+------------------+
| 12             | 42         | 44                 | 11                     | 12               |
+----------------+------------+--------------------+------------------------+------------------+
| 16             | 58         | 60                 | 15                     | 16               |
+----------------+------------+--------------------+------------------------+------------------+

The depth sets the size of each filter, because each new hit is compared with
all entries in one cycle. It has no effect on throughput. The chip is built with
a depth of 8, so ``MAX_SPAN`` is 26 bunches and a hit is held for at most 28
(section 1.2).

A filter takes the age of a hit against ``bunch_now`` of the cycle in which the
hit arrives, and captures the bunch and slot counters with the hit. The counters
already hold their new values in the cycle of the tick, so a hit that arrives in
that cycle is aged against the new bunch.

A link word and a bunch event cross into ``clk_core`` through the same kind of
FIFO, each written at the ``clk_bx`` edge after its capture. Because the clocks
are exactly 3 to 1, the entry captured k edges after a word's eighth nibble
reaches ``bunch_now`` 3k + 1 core cycles after the word is readable, or one
cycle earlier or later when the two pointers are taken at different
``clk_core`` edges. The word is aged 7 core cycles after it is readable (merge,
lookup, segment, select, product, time and output registers), plus a wait w of
up to three cycles for the round robin when all four links of a pipe end a
word together and one for a CAL access. The tick k that ages the hit is the
last with 3k + 1 <= 7 + w, within one cycle, so k is 2 without a wait and 1 to
3 at the extremes. The top testbench's runs fit a delay of two ticks.


4  Storage and readout
======================

4.1  Slots and banks
--------------------

Each bunch tick opens the next of 1,024 slots. Slot s lies in bank s[2:0] at
addresses ``{s[9:3], index}``. Consecutive bunches fall in different banks, and
the three slots of an event lie in three banks. A slot's count is cleared when
the slot opens. No hit of the new bunch can be released before that, because the
age of a passing hit is not negative, and its slot has therefore opened. The
fill table keeps a 3-bit count per slot in flip-flops, 128 counts in each bank
slice. A write reads and increments its count in one cycle, so back-to-back
writes to one slot each see the count that the one before has just written.

4.2  Bunch tag
--------------

A stored word carries bits 11:3 of its corrected bunch as a 9-bit tag. Words of
an older lap can remain in a slot that has been reopened, and the readout drops
each word whose tag differs from the bunch that it expects. The tag must
therefore differ between any two bunches that can share a slot.

Two bunches that share a slot in consecutive laps are 1,024 ticks apart. Without
an orbit wrap between them, their bunch numbers differ by 1,024. Across a wrap
they differ by L - 1,024, which is 2,540 at the nominal orbit of 3,564. Because
``ORBIT_LENGTH`` is limited to 1,040 to 4,095, the difference is at least 16 in
both cases. Two 12-bit numbers that differ by 8 or more always differ in bits
11:3, and the tags differ. The lower limit also makes the orbit longer than the
store, and no two open slots hold the same bunch number. The low nine bits would
not do, because 1,024 is a multiple of 512. Bunch 1,998 and bunch 3,022, which
share a slot, both end in 462 modulo 512, but their tags are 249 and 377.

4.3  Write and read pipelines
-----------------------------

A hit released by a filter passes four register steps on its way into a bank,
as listed below. Each crossing between the filters and a bank gets a full
cycle, as does the read of the 128-entry count table.

+--------+--------------------------------+--------------------------------+------------------------------+
| Edge   | Register                       | Place                          | Path into it                 |
+========+================================+================================+==============================+
| 0      | write request                  | write crossbar, inside the     | filter release or the word   |
|        |                                | ring by the south channel      | held beside the filter, and  |
|        |                                |                                | the channel's wire           |
+--------+--------------------------------+--------------------------------+------------------------------+
| 1      | grant                          | bank slice                     | round-robin choice of the    |
|        |                                |                                | bank and up to about 900 µm  |
|        |                                |                                | of wire                      |
+--------+--------------------------------+--------------------------------+------------------------------+
| 2      | write, with index and word     | bank slice, beside the macro   | count-table read, clear and  |
|        |                                |                                | increment                    |
+--------+--------------------------------+--------------------------------+------------------------------+
| 3      | word in the SRAM               | bank macro                     | local                        |
+--------+--------------------------------+--------------------------------+------------------------------+

The crossbar's ready for a filter is made late in the cycle by the bank
arbiters, and the filters stand outside the ring. A one-word buffer beside
each filter (``release_skid``) therefore takes the filter's release. It
passes the word straight through while the crossbar takes it, and holds a
refused word, after which the filter is stopped for the cycles that the word
waits. The filter sees a registered ready, and each port keeps its order. A
word that the crossbar takes at once is not delayed.

The count is read and incremented as the write moves from the grant register
into the write register. The count table of a slice has one port, shared by
writes and reads. A read takes the SRAM at its address edge, and the slice
registers it there and looks up the slot's count from that local register in
the next cycle, so that the far read request never reaches the count update.
A write in the grant register waits during that lookup cycle, and a write in
the write register waits while a read takes the SRAM. A write counted in the
cycle that a read holds the write register waits, counted, in the grant
register. A bank grants a new request while its grant register is empty or
moves on in that cycle. A read in the cycle of the tick's clear of its slot
reports the count after the clear.

The Murphi pipeline model (section 8.2) bounds the wait of a write request for
its grant. Without reads it is at most three cycles. With runs of at most four
reads on one bank, each followed by a free cycle, it is at most 9 cycles with
two ports on the bank and 19 cycles with four. From its grant to the SRAM a
write takes three more edges.

The count given with a read (``rd_count``) leaves out a write of the same slot
that still waits beside the bank, in the write register or counted in the
grant register, because its word is not in the bank yet. The read then reports that write's index in place of the count. The
exclusion applies only while the count is not zero. A slot reopened by the tick
while its old write still waits therefore reads 0, and the old word lands above
the new count, where it is never counted.

A read from the readout to data registered back in the readout takes at most
five core cycles at any bank. The pipeline has four register steps, as listed
below, and each wire between the readout in the east strip and a bank gets a
full cycle. The places and lengths are those of run t2.

+--------+--------------------------------+--------------------------------+------------------------------+
| Edge   | Register                       | Place                          | Path into it                 |
+========+================================+================================+==============================+
| 0      | request (``rd_valid``,         | readout, east strip outside    | fetch logic                  |
|        | ``rd_slot``, ``rd_word``)      | the ring                       |                              |
+--------+--------------------------------+--------------------------------+------------------------------+
| 1      | SRAM address and enable        | bank macro                     | up to about 1,880 µm of wire |
|        |                                |                                | (to bank 6) and the bank's   |
|        |                                |                                | priority mux                 |
+--------+--------------------------------+--------------------------------+------------------------------+
| 2      | read data                      | bank slice, as near the data   | SRAM clock-to-output         |
|        |                                | pins as placement allows       | (section 4.4)                |
+--------+--------------------------------+--------------------------------+------------------------------+
| 3      | return mux                     | inside the ring                | up to about 940 µm of wire   |
|        |                                |                                | and the 8-to-1 mux           |
+--------+--------------------------------+--------------------------------+------------------------------+
| 4      | read data in the readout       | readout                        | 665 to 810 µm of wire        |
+--------+--------------------------------+--------------------------------+------------------------------+

On the routed top of run t2 the steps meet setup at the slow corner with
3.37 ns, 0.55 ns, 2.64 ns and 6.22 ns in hand.

A readout read has priority over writes and does not wait. An assertion in the
store and the store testbench check the bound at each of the eight banks, and
the testbench measures 5 cycles at every bank. In the top testbench the store
monitor times every read of the twelve runs and measures 5 cycles, with and
without contention (section 8.1).

4.4  SRAM read path
-------------------

The step from edge 1 to edge 2 is the tightest path of the chip. Its budget at
the slow corner is given below. The clock-to-output and setup figures are read
from the kit's Liberty views at the slow corner, and the skew is an allowance
for the clock tree.

+----------------------------------------------------+--------------+
| Item                                               | Time         |
+====================================================+==============+
| SRAM clock-to-output, 512 x 32 and 512 x 64, slow  | 6.40 ns      |
| corner                                             |              |
+----------------------------------------------------+--------------+
| 5% OCV on the data path                            | 0.32 ns      |
+----------------------------------------------------+--------------+
| Setup uncertainty                                  | 0.25 ns      |
+----------------------------------------------------+--------------+
| Setup of the scan register (sg13g2_sdfrbpq_1)      | 0.30 ns      |
+----------------------------------------------------+--------------+
| Skew allowance between the macro clock pin and the | 0.10 ns      |
| register                                           |              |
+----------------------------------------------------+--------------+
| Total                                              | 7.37 ns      |
+----------------------------------------------------+--------------+
| Period                                             | 8.316 ns     |
+----------------------------------------------------+--------------+
| Left for the wire from the pin to the register     | 0.95 ns      |
+----------------------------------------------------+--------------+

The 60 µm of the first plan assumed the wire from the pin to the register
without a buffer. The router buffers it, so the distance is bounded by the
slack of the path, not by a fixed length: the read data register of each bank
stands where the 0.95 ns covers the wire and its buffer. The project's read
path report measures each bank on the routed and extracted chip (``make
read-path``). In run m7 the registers stood up to 405 µm from their pins (bank
5), and every read path met setup at the slow corner with at least 0.351 ns
in hand (bank 6, 231 µm); the sign-off run's worst setup path of the chip is
that path. The read path's figure is therefore its slack of 0 ns or more at
the slow corner, which the sign-off command checks. The clock tree balances
the SRAM clock pins with the registers beside them (section 6.5). The
macro's address and data inputs need up to 0.85 ns of hold at the slow corner
and 0.34 ns at the fast corner. A slice register that drives them from beside
the macro therefore needs hold buffers, which the timing repair adds.

4.5  Latency range
------------------

``LATENCY`` is accepted from ``LAT_MIN`` to ``LAT_MAX``. Both ends follow from
the hold window and the store.

``LAT_MIN`` is the largest ``hi_eff`` of the four tubes plus the guard G, in
ticks, given below. A hit of bunch R - 1, the oldest bunch of an event, leaves
its filter at tick ``R + hi_eff + 1`` at the latest, and a hit of R + 1 at tick
``R + hi_eff + 3``. At ``LAT_MIN`` the trigger comes G - 1 ticks after the last
release of R - 1 and G - 3 ticks after that of R + 1. The fetch starts two core
cycles after the trigger's tick at the earliest, reads the slot of R - 1 first
and that of R + 1 after the eight reads of the two older slots (section 4.6).
A write of R - 1 therefore has at least 3 (G - 1) + 2 = 3G - 1 core cycles
from its release to the read of its slot, and a write of R + 1 as many.

A filter releases every entry whose time runs out at a tick, one per core
cycle, and tubes whose ``hi_eff`` differ by a multiple of eight release bunches
that share a bank at the same tick. The bank takes one write per cycle, shared
round robin by the four ports, and each port keeps its order (section 4.3). A
hit of R - 1 can therefore wait behind every word that the four filters hold.
At line rate a filter holds at most ``WINDOW_DEPTH`` hits (section 3.2), so at
most 4 x ``WINDOW_DEPTH`` words pass through the bank ahead of or with the last
write of R - 1, one per cycle. Four more edges take that write from its filter
into the SRAM (release, request, grant and write registers), and a run of four
reads by an earlier fetch holds the bank for five cycles with its count lookup.
Reads by more earlier fetches delay the trigger's own fetch by at least as long
as they hold the bank. The guard is the smallest G with
4 x ``WINDOW_DEPTH`` + 9 <= 3G - 1, which is G = (4 x ``WINDOW_DEPTH`` + 12) / 3
rounded down.

+----------------+--------+---------------------------+--------------------------+
| WINDOW_DEPTH   | G      | Cycles from the last      | ``LAT_MIN`` with the     |
|                |        | release of R - 1 to its   | reset windows            |
|                |        | read (3G - 1)             |                          |
+================+========+===========================+==========================+
| 8              | 14     | 41                        | 30                       |
+----------------+--------+---------------------------+--------------------------+
| 12             | 20     | 59                        | 36                       |
+----------------+--------+---------------------------+--------------------------+
| 16             | 25     | 74                        | 41                       |
+----------------+--------+---------------------------+--------------------------+

The ``latency`` run of the top testbench covers the bound at ``LAT_MIN`` with
piles released into one bank by all four tubes, whose ``hi_eff`` are set eight
apart: 16 words at one tick, 22 over two ticks, and 30 over two ticks, which
fills every hold window as far as line rate can fill it in its span. In each
pile the slot of R - 1, R or R + 1 of the loaded trigger is written last at its
port, the trigger comes alone or after one, two or three earlier triggers whose
fetches read the same banks, and each link then sends two more words at line
rate while the pile's entries are still held. The run also holds the earlier
cases of this section: all four filters writing each event's slots while
earlier fetches read the same banks, and fetches for R - 2 and R back to back,
which read the bank of R - 1 eight times in a row. No hit is lost and no hold
window is found full. The store monitor (section 8.1) gives the figures below
for the whole run (``make bench-run-latency``, commit "Latency case: line-rate
words follow every pile while its entries are held, and DROP_FULL is read").

+------------------------------------------------+--------------------------------+
| Figure                                         | Value                          |
+================================================+================================+
| Worst write wait, port request to the SRAM     | 10 core cycles                 |
+------------------------------------------------+--------------------------------+
| Smallest margin from a landing to a read of    | 18 core cycles                 |
| its slot, any read                             |                                |
+------------------------------------------------+--------------------------------+
| Runs of eight reads on one bank                | 273                            |
+------------------------------------------------+--------------------------------+
| Last landing in the slot before the first of   | 20 core cycles or more         |
| eight reads                                    |                                |
+------------------------------------------------+--------------------------------+
| Writes that landed after a read of their slot  | 0                              |
+------------------------------------------------+--------------------------------+

``scripts/latency_depths.sh`` generates and runs the same case in a copy of
the sources at another depth. At depths 12 and 16 no write landed after a read
of its slot, with smallest margins of 28 and 35 core cycles. At depths 12 and 16
the run takes fewer earlier triggers behind the full piles, because the model
cannot tell there whether the output FIFO has room for the loaded event. With
the guard set to 5 ticks in the RTL and the model, the case fails at depths 8,
12 and 16: 20, 23 and 16 writes landed after a read of their slot and hits of
the loaded events were lost.

The argument above is not a proof. It takes the line-rate bound of a hold
window, which holds for hits released on time, for hits held up by a pile, and
it counts one run of reads against the bank. The pipeline model (section 8.2)
bounds the wait of a single request for its grant at 19 cycles under runs of
four reads, 22 cycles to the SRAM, and does not take a queue of words at a
port or runs of eight reads. No proof covers the write wait, and the directed
cases are evidence, not a bound.

``LAT_MAX`` is 1,000. The slot of the older neighbour R - 1 opened
``LATENCY + 1`` ticks before the trigger and reopens 1,024 ticks after it
opened. The fetch must read it before then, within ``1,023 - LATENCY`` ticks of
the trigger. The fetch starts within 38 core cycles, under 13 bunches (section
4.6), and reads the older slot first, within three more bunches. With
``LATENCY`` = 1,000 the older slot reopens 23 ticks after the trigger, which
covers the limit of 20 bunches for the fetch start and three for the reads. A
fetch that came later would find the slot reopened. Its words would then fail
the tag test, so hits would be lost but not misplaced.

4.6  Fetch start bound
----------------------

The fetch of a trigger starts within F core cycles of the trigger's tick and
never waits for ``ro_busy``, because room for the whole event is reserved in the
output FIFO first (Emerson-RCC Interface, section 8.3). F is set by the trigger
queue of four entries, since the newest trigger waits for the events ahead of
it. F must be at most 60 core cycles (20 bunches) for ``LAT_MAX`` to hold.

The trigger is registered in the cycle after its tick and enters the queue in
the next. The readout runs one fetch of twelve reads at a time, one read per
cycle, so a trigger with three others ahead of it waits for their 36 reads. F is
therefore 2 + 3 x 12 = 38 core cycles. An assertion in the readout checks that
no queued trigger waits longer.

+------------------------------------------------+--------------------------------+
| Figure                                         | Value                          |
+================================================+================================+
| Fetch start bound F, limit                     | 60 core cycles (20 bunches)    |
+------------------------------------------------+--------------------------------+
| Fetch start bound F, readout as built          | 38 core cycles                 |
+------------------------------------------------+--------------------------------+

The reads of a fetch go to the slots of R - 1, R and R + 1, in that order, four
words each. The newer neighbour R + 1 is therefore read no earlier than the
bunch after the trigger's tick, as the store requires (section 8.2). A hit of
R + 1 has at least 3G - 1 core cycles to reach its bank (section 4.5).


5  Floorplan
============

5.1  Core and die size
----------------------

The core is sized at 52% utilization, counting all standard cells of both levels
and all ten SRAMs over the core area. The arithmetic of the plan, made from the
estimates, is given below. The flow sizes the core in the same way from the
synthesized netlist.

+------------------------------------------------+------------------------------------------+
| Item                                           | Value                                    |
+================================================+==========================================+
| Standard cells, both levels, both pipe copies  | 0.900 mm² (estimate, about 10,000        |
|                                                | registers at 63.5 µm² make 0.64 mm² and  |
|                                                | the gates the rest)                      |
+------------------------------------------------+------------------------------------------+
| Event banks, 8 x 416.64 x 191.34 µm            | 0.638 mm² (637,759 µm²)                  |
+------------------------------------------------+------------------------------------------+
| Calibration SRAMs, 2 x 784.48 x 191.34 µm      | 0.300 mm² (300,205 µm²)                  |
+------------------------------------------------+------------------------------------------+
| Cells and SRAMs                                | 1.838 mm²                                |
+------------------------------------------------+------------------------------------------+
| Core area at 52%                               | 1.838 / 0.52 = 3.535 mm²                 |
+------------------------------------------------+------------------------------------------+
| Core side                                      | 1.880 mm (square)                        |
+------------------------------------------------+------------------------------------------+
| Core to pad ring, each side                    | 65 µm (core power ring and pad pin       |
|                                                | escape)                                  |
+------------------------------------------------+------------------------------------------+
| Pad cell depth                                 | 180 µm (kit LEF)                         |
+------------------------------------------------+------------------------------------------+
| Seal ring allowance, each side                 | 40 µm (estimate)                         |
+------------------------------------------------+------------------------------------------+
| Die side                                       | 1,880 + 2 x (65 + 180 + 40) = 2,450 µm   |
+------------------------------------------------+------------------------------------------+
| Die area                                       | 6.00 mm²                                 |
+------------------------------------------------+------------------------------------------+

Run p4 placed the netlist of run s2 (depth 12, 61,370 cells at the top). Its
core and die are compared with the plan below. The cell area follows from the
utilization, the core area and the SRAM area.

+------------------------------------------------+----------------------+--------------------------+
| Item                                           | Plan                 | Run p4                   |
+================================================+======================+==========================+
| Standard cells, both levels, both pipe copies  | 0.900 mm² (estimate) | 1.144 mm²                |
+------------------------------------------------+----------------------+--------------------------+
| Utilization as counted here                    | 52%                  | 51.94%                   |
+------------------------------------------------+----------------------+--------------------------+
| Core                                           | 1,880 x 1,880 µm     | 2,001.12 x 2,003.40 µm   |
+------------------------------------------------+----------------------+--------------------------+
| Seal ring and bond pads, each side             | 40 µm                | 140 µm                   |
+------------------------------------------------+----------------------+--------------------------+
| Core to pad ring, each side                    | 65 µm                | 60 µm                    |
+------------------------------------------------+----------------------+--------------------------+
| Die side                                       | 2,450 µm             | 2,764 µm                 |
+------------------------------------------------+----------------------+--------------------------+
| Die area                                       | 6.00 mm²             | 7.64 mm²                 |
+------------------------------------------------+----------------------+--------------------------+

The die is 314 µm wider than planned. The larger cell area accounts for 123 µm
and the room kept for the seal ring and bond pads for the rest. Over the area
left after the SRAMs, the standard cells fill about 37% of the core. The
regions in section 5.4 show where they are concentrated. The netlist at depth
8 with the timing changes gives a smaller core: run p9 placed it in a core of
1,949.3 x 1,950.5 µm at 51.97%, with a die of 2,711 µm. The core was fixed at
RTL freeze (commit 62b01be) at 1,956.48 x 1,958.04 µm, 51.94% as this section
counts it, with a die of 2,719 µm square. It holds the planned size of about
58,000 cells (section 1.2), and run m5 was placed and routed in it.

5.2  Pad ring
-------------

Each side holds 22 pads in the order of the Emerson-RCC Interface, section 1.1.
The kit's pad cells (sg13g2_IOPadIn, sg13g2_IOPadOut16mA, sg13g2_IOPadTriOut16mA
and the four supply pads) are all 80 µm wide and 180 µm deep, and the corner
cell sg13g2_Corner is 180 µm square. The pads of each side are spread evenly.
The ring's dimensions are derived below for the die of run p4.

+------------------------------------------------+--------------------------------+
| Item                                           | Value                          |
+================================================+================================+
| Pad row between the corner cells               | 2,764 - 2 x 140 - 2 x 180 =    |
|                                                | 2,124 µm                       |
+------------------------------------------------+--------------------------------+
| 22 pads                                        | 1,760 µm                       |
+------------------------------------------------+--------------------------------+
| Pad fillers per side                           | 364 µm                         |
+------------------------------------------------+--------------------------------+
| Pad pitch                                      | about 96.5 µm                  |
+------------------------------------------------+--------------------------------+
| Smallest die that the pads allow               | 22 x 80 + 2 x 180 + 2 x 140 =  |
|                                                | 2,400 µm                       |
+------------------------------------------------+--------------------------------+

The die is therefore set by the core, not by the pads. The readout outputs use
16 mA output pads, which drive 10 pF in about 4.1 to 4.3 ns at the slow corner.
That load exceeds the capacitance limit of the pad in the kit's Liberty view, so
the output pins are listed as a known exception in the sign-off configuration.

5.3  Bank ring and channels
---------------------------

The eight banks form a square ring north of the core's centre, two strips a
side, in a pinwheel. All pin rows face the crossbar in the middle. With the pins
on the macro's bottom edge, the orientations are as follows.

+--------------+----------------+--------------------------------+
| Pair         | Orientation    | Pin edge                       |
+==============+================+================================+
| North        | R0             | south, toward the centre       |
+--------------+----------------+--------------------------------+
| South        | MX             | north                          |
+--------------+----------------+--------------------------------+
| West         | R90            | east                           |
+--------------+----------------+--------------------------------+
| East         | R270           | west                           |
+--------------+----------------+--------------------------------+

The size of the ring follows from the macros, the channel between the two
strips of a side and the gap at each corner. The plan derived it from about
0.37 mm² of cells inside. The event store alone came to 0.44 mm² (run p10),
because every count of the fill table is a scan register. The flow therefore
sets a 235.2 µm channel and a 40.32 µm gap, and the readout stands outside the
ring by the east pads. The table below compares the plan with the floorplan of
run p10.

+------------------------------------------------+----------------------------+----------------------------+
| Item                                           | Plan                       | Run p10                    |
+================================================+============================+============================+
| Cells inside the ring                          | 0.37 mm² (store and        | 0.435 mm² (store alone)    |
|                                                | readout, estimate)         |                            |
+------------------------------------------------+----------------------------+----------------------------+
| Ring across                                    | 760 + 2 x 191.34 =         | 2 x 416.64 + 235.2 +       |
|                                                | 1,143 µm                   | 40.32 + 191.34 = 1,300.1 µm|
+------------------------------------------------+----------------------------+----------------------------+
| Inside                                         | 760 µm square              | 1,300.1 - 2 x 191.34 =     |
|                                                |                            | 917.5 µm square            |
+------------------------------------------------+----------------------------+----------------------------+
| Utilization inside, within the banks' halos    | 65%                        | 53.5% before repair        |
+------------------------------------------------+----------------------------+----------------------------+
| Channel between the strips of a side           | 118 µm                     | 235.2 µm                   |
+------------------------------------------------+----------------------------+----------------------------+
| Tracks across a north or south channel         | 245 on Metal2 and 245 on   | 490 on Metal2 and 490 on   |
| (0.48 µm pitch)                                | Metal4                     | Metal4                     |
+------------------------------------------------+----------------------------+----------------------------+
| Tracks across a west or east channel           | 280 on Metal3 and 280 on   | 560 on Metal3 and 560 on   |
| (0.42 µm pitch)                                | Metal5                     | Metal5                     |
+------------------------------------------------+----------------------------+----------------------------+
| Nets between the inside and the rest           | about 250 (estimate)       | 1,318 (placed, run p10)    |
+------------------------------------------------+----------------------------+----------------------------+

Because the strips block Metal1 to Metal4, all signals between the inside and
the rest of the core pass through a channel or a corner gap. The four filter
ports (40 data bits, valid and ready each) enter through the south channel.
The readout's request and return (about 50 wires) use the east channel, and
bunch time and configuration come from the north-west corner. Clock, reset,
scan enable and scan chains add one branch each. The first floorplan (run t1)
kept the store and the readout in a ring of 782 µm with 120 µm channels; 6,096
nets crossed it there, and global routing never converged.

5.4  Regions
------------

The floorplan follows the data flow from the west and south pads through the
bank ring to the east pads. Each unit has a placement region. A region holds
the unit's registers, clock gates and ties, and every gate whose fan-out ends
only in that unit, so the logic between units stays free. Wide nets (scan
enable, the reset synchronizers' outputs) get one buffer in each region, so
that their trees do not mix loads of different regions. The regions guide
global placement only. They are released before repair and the clock trees,
because the legalizer keeps every cell of no region out of all regions. The
regions of run p10 are listed below, with the utilization of their own cells
before repair.

+--------------------------+--------------------------------+------------------------------------+--------------+
| Region                   | Place                          | Contents                           | Utilization  |
+==========================+================================+====================================+==============+
| Inside                   | the ring's inside, 902 µm      | event store (bank slices, fill     | 53.5%        |
|                          | square within the halos        | table, write crossbar)             |              |
+--------------------------+--------------------------------+------------------------------------+--------------+
| Links 1 to 4             | 120 µm strip along the west    | link receivers, in pad order       | 51.3%        |
|                          | edge, between the pipes and    |                                    |              |
|                          | the north-west corner          |                                    |              |
+--------------------------+--------------------------------+------------------------------------+--------------+
| Links 5 to 8             | band under the pipes, a        | link receivers, in pad order       | 50.9%        |
|                          | quarter of the width each      |                                    |              |
+--------------------------+--------------------------------+------------------------------------+--------------+
| Filters west             | band between pipe 0 and the    | filters 0 and 1 with their         | 44.8%        |
|                          | ring, and beside the ring's    | release buffers                    |              |
|                          | west side                      |                                    |              |
+--------------------------+--------------------------------+------------------------------------+--------------+
| Filters east             | band between pipe 1 and the    | filters 2 and 3 with their         | 59.2%        |
|                          | ring, and beside the ring's    | release buffers                    |              |
|                          | east side                      |                                    |              |
+--------------------------+--------------------------------+------------------------------------+--------------+
| North-west corner        | west of the ring, 216,353 µm²  | bunch events, SPI and register     | 50.0%        |
|                          |                                | block                              |              |
+--------------------------+--------------------------------+------------------------------------+--------------+
| East                     | strip along the east edge      | readout: trigger queue, fetch,     | 50.0%        |
|                          | above the pipes, 407,035 µm²   | sort, output FIFO and sender       |              |
+--------------------------+--------------------------------+------------------------------------+--------------+

The reset synchronizers and the clock muxes have no region, so each stands
amid its own loads or beside its clock pad. The two walk_pipe copies lie side
by side in the south band, pipe 0 to the west near links 1 to 4. The link
capture registers sit at their pads (section 6.2).

5.5  walk_pipe partition
------------------------

The partition holds one calibration SRAM and 1,687 cells with 459 registers (run
s1), in an outline of 815.52 x 294.84 µm (run p1), against 3,000 cells and about
820 x 330 µm planned. Its first whole sign-off run met setup by 0.436 ns and
hold by 0.089 ns and was clean in DRC and LVS (commit "Add the first whole
sign-off run of walk_pipe, as an excerpt"). It is placed in R0 or MY only,
because a quarter turn would lay its TopMetal1 supply pins parallel to the top's
TopMetal2. One abstract serves both copies. Its signal pins face the filters
above it, and its scan ports are in its RTL.

5.6  Spare cells
----------------

Both levels carry groups of spare cells, so that a logic fix after tape-out can
be made in the metal layers alone. Every group holds the cells below. Inverters,
NAND2 and NOR2 gates build any small function, the multiplexer changes a
select, the buffers drive a rerouted wire of a few hundred micrometres, and the
flip-flops add a register or a pipeline stage. The flip-flops have no scan
input, so a fix that uses one leaves the scan chains as they are.

+--------------------+--------+------------+
| Cell               | Count  | Area (µm²) |
+====================+========+============+
| sg13g2_inv_2       | 2      | 14.52      |
+--------------------+--------+------------+
| sg13g2_nand2_2     | 2      | 21.77      |
+--------------------+--------+------------+
| sg13g2_nor2_2      | 2      | 21.77      |
+--------------------+--------+------------+
| sg13g2_mux2_2      | 1      | 19.96      |
+--------------------+--------+------------+
| sg13g2_buf_4       | 2      | 29.03      |
+--------------------+--------+------------+
| sg13g2_dfrbpq_1    | 2      | 97.98      |
+--------------------+--------+------------+
| sg13g2_tielo       | 2      | 14.52      |
+--------------------+--------+------------+
| sg13g2_tiehi       | 2      | 14.52      |
+--------------------+--------+------------+
| Group              | 15     | 234.06     |
+--------------------+--------+------------+

The spares take about 1% of each level's placed cell area, counted without
them. The number of groups is that share divided by the group's area, rounded
up, and is set in each level's layout settings. The top takes seven more, 60
in all, because with 53 the far registers of its regions could not all be
served (below). The placed figures below are the floorplan check's in CI run
ci22, whose placement run m22 repeats byte for byte, and the farthest register
is measured on run m22's finished layout.

+-------------------------------------+--------------------+--------------------+
| Item                                | rcc_top            | walk_pipe          |
+=====================================+====================+====================+
| Placed cell area without spares     | 1,226,328 µm²      | 43,564 µm²         |
+-------------------------------------+--------------------+--------------------+
| 1% of it                            | 12,263 µm²         | 436 µm²            |
+-------------------------------------+--------------------+--------------------+
| Groups (1% / 234.06 µm², rounded    | 53 (52.4), 60 set  | 2 (1.86)           |
| up)                                 |                    |                    |
+-------------------------------------+--------------------+--------------------+
| Spare cells and area, placed        | 900, 14,043 µm²    | 30, 468 µm²        |
|                                     | (1.15%)            | (1.07%)            |
+-------------------------------------+--------------------+--------------------+
| Farthest register from a group,     | 202.3 µm           | 196.7 µm           |
| finished layout                     |                    |                    |
+-------------------------------------+--------------------+--------------------+

No register of a level may stand more than 250 µm from the centre of one of
that level's groups, so that a fix needs no long wire to reach spare logic.
The top's groups serve the top's registers, and each walk_pipe copy carries its
own two groups, which serve the partition's registers.

The groups are made right after the final global placement. At the top every
placement region (section 5.4) gets one group, and the rest are shared among
the regions by their cell area. Within a region, the group centres are spread
over its registers (each new centre on the register farthest from those
chosen), and each is then moved to the mean of the registers nearest to it.
A share set by cell area can leave registers of a spread-out region far from
every centre. Registers of a region that stand more than 200 µm from every
centre therefore get groups of their own inside the region, and registers of
no region, such as the reset synchronizers and the scan lockup latches, that
stand as far get groups of their own anywhere. These groups are taken out of
the same count, the shares shrink by as many, and the plan is made again until
the number of such groups no longer grows. Groups left over then go to the
registers farthest from every group. With 53 groups the far registers grew
from 9 to 40 over five plans and no plan was found (trial sp1), and with 60
the plan settles in four. In run m22 four groups serve far registers of a
region and seven registers of no region (two of them left over), and the
regions hold the rest (inside 15, east and each filter region 7, north-west 4,
link regions 1 or 2). walk_pipe has no regions, so its two groups are spread
over all its registers. Each group is set on the nearest rows that are
free of macros, halos and placement blockages, and detailed placement then
legalizes it with the other cells.

Every input is tied through a tie cell of its own group, and no tie has more
than eight loads, the fanout limit of the cell library. The outputs are left
open. The tie cells are wired as follows.

+--------------------+-------------------------------------------+--------+
| Tie                | Loads                                     | Count  |
+====================+===========================================+========+
| sg13g2_tielo       | inverter and buffer inputs, all three     | 7      |
|                    | multiplexer inputs                        |        |
+--------------------+-------------------------------------------+--------+
| sg13g2_tiehi       | NAND2 and NOR2 inputs                     | 8      |
+--------------------+-------------------------------------------+--------+
| sg13g2_tielo       | flip-flops' clock and data                | 4      |
+--------------------+-------------------------------------------+--------+
| sg13g2_tiehi       | flip-flops' reset                         | 2      |
+--------------------+-------------------------------------------+--------+

The gates, the ties and the tie nets are marked dont_touch, so that no repair,
clock tree or ECO step resizes, removes or buffers them. The flip-flops are not
marked, because the clock tree builder stops on a dont_touch register. Their
clock is tied low, so they belong to no clock tree and to no timing path. Fill
and filler steps only fill the rows around them. Cell names begin with the
group's name (``spare_01_nand_2``), and tie nets take the group's name and the
tie (``spare_01_high``). The flow lists every group's centre in
``spares.txt`` beside each level's placed layout, and the top's list also
gives both walk_pipe copies' groups in chip coordinates. The positions are
given in the Emerson-RCC Integration Notes, section 5.

The spares serve later fixes, not the function, so the planned size (section
1.2) and the utilization of 52% at RTL freeze (section 5.1) leave them out,
and the outline is unchanged. The floorplan check reports them apart from the
function's cells. The table below compares a placement without spares, on the
flow of the commit before, with the placement of this commit. The top's
synthesized netlist differs slightly between the two (987,632 and 984,484 µm²
of top cells), because the top is synthesized against the walk_pipe view,
which the spares change.

+------------------------------------------+--------------------+--------------------+
| Figure                                   | Without spares     | With spares        |
+==========================================+====================+====================+
| rcc_top, placed cell area                | 1,226,248 µm²      | 1,234,315 µm²      |
|                                          |                    | (12,405 spare)     |
+------------------------------------------+--------------------+--------------------+
| rcc_top, placed utilization of the rows  | 61.3%              | 61.6%              |
+------------------------------------------+--------------------+--------------------+
| rcc_top, worst setup slack at placement  | 0.775 ns           | 0.759 ns           |
+------------------------------------------+--------------------+--------------------+
| walk_pipe, placed cell area              | 43,522 µm²         | 44,032 µm²         |
|                                          |                    | (468 spare)        |
+------------------------------------------+--------------------+--------------------+
| walk_pipe, placed utilization of the     | 67.9%              | 68.7%              |
| rows                                     |                    |                    |
+------------------------------------------+--------------------+--------------------+
| walk_pipe, worst setup slack at          | 0.712 ns           | 0.752 ns           |
| placement                                |                    |                    |
+------------------------------------------+--------------------+--------------------+
| walk_pipe, routed, worst setup and hold  | 2.544 and 0.117 ns | 2.481 and 0.127 ns |
| slack                                    |                    |                    |
+------------------------------------------+--------------------+--------------------+

With spares, the top's worst setup slack was 0.598 ns after the clock trees and
0.355 ns at global routing, with hold at +0.627 ns. All groups were complete
and unbuffered at every stage of walk_pipe through the finished layout, and at
the top through global routing, each as the floorplan check counts them.


5.7  Metal revision 0x02
------------------------

Release 1.2 made the register rule of ``STATUS.rejected`` and the revision in
``VERSION`` (Emerson-RCC Interface, section 10.2) as metal revision 0x02 of
release 1.1, in the metal layers alone with two spare groups. Its patches,
layout script and sign-off configuration (``eco/``, ``flow/top_eco1.mk``,
``tools/eco1.mk``, ``signoff/rcc_top_eco1.toml``) run at commit e9d2cf1, whose
specification gives the method in this section. Release 1.3 holds the rule in
its RTL and is laid out afresh, so none of its spare groups is used.


6  Clock trees and resets
=========================

6.1  clk_core
-------------

``clk_core`` reaches all ten SRAMs and most of the 12,868 registers of the
netlist of run s2 from pin 78 at the middle of the north side. The tree balances
each SRAM clock pin with the registers beside it. Clock gates (``clock_gate``)
sit on each filter, each pipe stage group, each bank slice and the readout, with
their test enable driven in shift.

6.2  clk_bx and the link hold
-----------------------------

``clk_bx`` reaches the link capture registers at the west and south pads, the
bunch event capture at the north and the output registers at the east. Its tree
therefore spans the die. The longest branch, from pin 77 to the far ends of the
south and west sides, runs about 3.0 mm. Because the link inputs may change 2.0
ns after the edge at the pin, the tree's insertion to the capture registers is
limited as derived below. In shift mode the same registers take ``clk_core``
through the test arm of the clock mux, and the tester's inputs also hold 2.0 ns
after the edge at the pin, so the same limits apply. The pad delays are read
from the kit's Liberty views of sg13g2_IOPadIn at 0.12 ns input transition and
0.024 pF, the first point of their tables.

+--------------------------------------------------------+------------+------------+------------+
| Item                                                   | Slow       | Typical    | Fast       |
+========================================================+============+============+============+
| Earliest link data change at the pin                   | 2.00 ns    | 2.00 ns    | 2.00 ns    |
+--------------------------------------------------------+------------+------------+------------+
| Input pad, rising, less 5% OCV                         | 0.12 ns    | 0.08 ns    | 0.05 ns    |
+--------------------------------------------------------+------------+------------+------------+
| Earliest data at the capture register                  | 2.12 ns    | 2.08 ns    | 2.05 ns    |
+--------------------------------------------------------+------------+------------+------------+
| Hold uncertainty                                       | 0.05 ns    | 0.05 ns    | 0.05 ns    |
+--------------------------------------------------------+------------+------------+------------+
| Latest clock edge allowed at the register              | 2.07 ns    | 2.03 ns    | 2.00 ns    |
+--------------------------------------------------------+------------+------------+------------+
| Clock pad, rising                                      | 0.13 ns    | 0.08 ns    | 0.05 ns    |
+--------------------------------------------------------+------------+------------+------------+
| Largest insertion after the clock pad, with 5% OCV     | 1.84 ns    | 1.85 ns    | 1.85 ns    |
+--------------------------------------------------------+------------+------------+------------+
| Hold margin kept                                       | none       | none       | 0.85 ns    |
+--------------------------------------------------------+------------+------------+------------+
| Insertion budget                                       | 1.84 ns    | 1.85 ns    | 1.00 ns    |
+--------------------------------------------------------+------------+------------+------------+

The largest insertion is the latest clock edge divided by 1.05, less the clock
pad (2.00 / 1.05 - 0.05 = 1.85 ns at the fast corner). The capture register's
hold time for rising data is negative at every corner in the kit's Liberty view
(-0.24, -0.15 and -0.10 ns at its smallest slews) and is taken as 0. Falling
data leave the pad at least 0.25 ns later, more than the hold of up to 0.15 ns
that falling data need.

At the fast corner the budget keeps 0.85 ns of hold margin, so that the
insertion stays well under its limit where the tree is shortest. At the slow
and typical corners the budget is the limit itself: the link inputs must meet
their hold there without delay cells on their paths. The three limits are
nearly equal, because the 2.0 ns at the pin does not scale with the corner,
while a tree of small buffers is about 2.3 times as slow at the slow corner as
at the fast one. The ``clk_bx`` tree that balances the capture registers with
the other 1,464 registers of the clock reached them after 1.03 ns at the fast
corner and 2.35 ns at the slow corner (run m5). The capture registers therefore
take ``clk_bx`` from a trunk of their own: from a root beside the clock mux,
each link gets a chain of large buffers (sg13g2_buf_16) of equal depth, one at
least every 600 um on the longest, and a leaf buffer beside its five
registers. The chain's delay is mostly wire and scales less with the corner.

The trunk cannot make the capture registers arbitrarily early. They are port
registers, and the sign-off command holds every port register of a clock
within 3% of its period (0.75 ns for ``clk_bx``) of the mean arrival of all
registers of that clock. Nine in ten ``clk_bx`` registers are in the link
receivers (190 in each), so the receivers set that mean. While the receivers'
other registers were on the tree builder's ``clk_bx`` tree, they came about
0.5 ns after the capture registers at the slow corner, and the trunk had to be
deepened until the capture registers were at most 0.6 ns ahead of the mean.
In run m9 that took two buffers and put the capture registers 0.109 ns over
the slow budget.

Each receiver's other registers and its clock gates therefore hang from the
end of their link's chain as well, through two levels of buffers placed among
them, with at most eight sinks on a leaf, and each clock gate drives its
registers through a buffer beside them.
The trunks start at the clock mux, so the longest clock path runs from the pad
to the mux and on to the farthest link. The clock tree stage places the mux
where the longest of these paths is shortest (2.8 mm) and holds it there while
the tree builder builds the rest of ``clk_bx``, which is the bunch event
capture, the readout's output registers and the reset synchronizers. The
capture registers then lead the ``clk_bx`` mean by 0.429 ns at the slow corner,
no buffer is added to the trunk, and the insertion stays within every budget
(run m11).

A check of the project measures the insertion from the clock pad to each of the
40 link capture registers in both modes at every corner against these budgets.
The skew of the port registers against their mean is left to the clocks check
of the sign-off command. The insertion on the routed top of run m5, with the
capture registers in the balanced tree, of runs m7 and m9, with the trunk, and
of run m11, with the receivers on the trunk, is given below.

+----------------------+----------------------+----------------------+----------------------+
| Run, mode            | Slow                 | Typical              | Fast                 |
+======================+======================+======================+======================+
| m5, func             | 2.256 to 2.348 ns    | 1.445 to 1.507 ns    | 0.984 to 1.028 ns    |
+----------------------+----------------------+----------------------+----------------------+
| m5, shift            | 2.407 to 2.499 ns    | 1.595 to 1.656 ns    | 1.130 to 1.175 ns    |
+----------------------+----------------------+----------------------+----------------------+
| m7, func             | 1.490 to 1.572 ns    | 0.969 to 1.034 ns    | 0.672 to 0.724 ns    |
+----------------------+----------------------+----------------------+----------------------+
| m7, shift            | 1.534 to 1.616 ns    | 0.994 to 1.060 ns    | 0.690 to 0.741 ns    |
+----------------------+----------------------+----------------------+----------------------+
| m9, func             | 1.832 to 1.949 ns,   | 1.191 to 1.275 ns    | 0.826 to 0.886 ns    |
|                      | over                 |                      |                      |
+----------------------+----------------------+----------------------+----------------------+
| m9, shift            | 1.876 to 1.993 ns,   | 1.225 to 1.309 ns    | 0.859 to 0.919 ns    |
|                      | over                 |                      |                      |
+----------------------+----------------------+----------------------+----------------------+
| m11, func            | 1.536 to 1.641 ns    | 0.992 to 1.078 ns    | 0.681 to 0.754 ns    |
+----------------------+----------------------+----------------------+----------------------+
| m11, shift           | 1.613 to 1.717 ns    | 1.046 to 1.132 ns    | 0.724 to 0.796 ns    |
+----------------------+----------------------+----------------------+----------------------+

Run m7 meets every budget, and its ``clk_bx`` port skew was 0.718 ns at the
slow corner against the command's 0.7485 ns. Run m9 misses the slow budget in
both modes, with a port skew of 0.611 ns. Run m11 meets every budget, with
0.123 ns in hand at the slow corner in shift mode, and its port skew is
0.429 ns.

Setup is not at risk, because data that arrive 16.2 ns after the edge leave 8.75
ns, a third of the bunch period, for the pad, the wire and the setup. These need
about 1.1 ns at the slow corner, besides the 0.6 ns uncertainty. The readout
outputs leave ``clk_bx`` at the east pads and must be valid 12 ns after the
edge, of which the 16 mA pad into 10 pF takes about 4.3 ns at the slow corner.

6.3  Resets and their minimum lengths
-------------------------------------

The chip has one reset pin, ``reset_n``, and two domain reset bits in the
register ``CONTROL``, ``core_reset`` and ``link_reset``. What each clears and
leaves alone is listed in the Emerson-RCC Interface, section 11. The minimum
lengths below are derived from what each reset must clear.

``reset_n`` clears all registers asynchronously, both sides of each crossing at
once, and needs no clock edge. Its minimum length of 100 ns covers the pad, the
spread of the reset net over the die and the clear pulse width of the registers,
with a wide margin. Each domain leaves reset through a two-stage synchronizer on
its clock. The SPI shift register and bit counter are the exception. They are
cleared asynchronously while ``reset_n`` is low or ``spi_cs_n`` is high, with no
synchronizer on ``spi_sclk``, because that clock runs only inside a frame and a
synchronized release would swallow the first bits of the first frame. Only the
``clk_core`` side of the register handshake has a synchronized reset.

``core_reset`` is a register in the ``clk_core`` side of the register file. It
asserts the datapath reset asynchronously and releases it through a synchronizer
on ``clk_core``. It resets the link receivers through a synchronizer on
``clk_bx``. The write that clears it lands at the fifth or sixth ``clk_core``
edge after the 40th rising ``spi_sclk`` edge (two synchronizer stages, decode,
execute), at most 6 x 8.316 = 49.9 ns after that edge and so before the third
``clk_bx`` edge after it. The receivers leave reset two or three ``clk_bx``
edges after the bit clears, by the fifth edge, and a word whose frame nibble
comes at the sixth edge or later is taken. The longest thing that it must clear is a link FIFO,
whose two sides must be held in reset together for longer than a pointer takes
to cross, three ``clk_bx`` cycles or 75 ns. The pipes and filters need a few
core cycles, and the hold windows are emptied at once. The readout is outside
its reach, and it neither waits for ``ro_busy`` nor cuts an event. Its minimum
length of 1 µs is 40 bunch clocks and 120 core cycles.

The trigger pulse of the bunch event logic is cleared by ``reset_n`` only, so a
trigger during ``core_reset`` still reaches the readout and gets an
unsynchronized header. A fetch met by ``core_reset`` gets no answers from the
store in reset. The readout counts its own twelve reads, ends the fetch and
sends the event as an unsynchronized header. The pipes do not answer in reset
either, so a calibration access during ``core_reset`` ends at once. A read then
returns 0xFFFF and a write is rejected.

``link_reset`` is built the same way for the link receivers. The longest thing
that it must clear is a word in assembly, eight ``clk_bx`` cycles or 200 ns, and
its minimum length of 1 µs covers five such words. It leaves the bunch events
alone and does not move the core's bunch time.

Any set and clear of a bit by two SPI frames is at least 4 µs apart at 10 MHz,
which is above both minimum lengths. In shift mode each asynchronous reset comes
straight from the ``reset_n`` pad, after the synchronizers and the domain reset
bits, and the tester holds ``reset_n`` high. Shifting then clears no register.

6.4  Scan
---------

All registers are on scan, in eight chains of 1,662 registers each (run p10).
Chain N enters on ``linkN_frame`` and leaves on ``ro_data[N-1]``, selected by
``test_mode``. The chains are ordered by clock domain with a lockup latch at
each change, and none ends on the first stage of a synchronizer. A
synchronizer's two stages stand next to each other in a chain, because its
first stage may feed nothing but its second. Each ``walk_pipe`` carries one
chain segment of 459 registers through the scan ports of its RTL, and heads a
chain. Its ``scan_in`` is wired in the RTL to the input pad of that chain
(``link5_frame`` for ``u_pipe0``, ``link8_frame`` for ``u_pipe1``), so the
layout leaves the RTL's connection as it is. Chains 5 and 8 therefore begin in
``clk_core``, pass through ``clk_bx`` and return to ``clk_core``, with three
lockup latches each, and the other six chains have two. At 25 MHz one load of
the chains takes about 66 µs. The ``spi_miso`` pad stays released in shift
mode. The flow inserts the chains. The RTL has only the ports, the partitions'
chain inputs and the output muxes.


6.5  Clock tree targets
-----------------------

Each clock tree is held to a skew and an insertion target at every corner. Skew
is the spread of the late clock arrivals over all register and SRAM clock pins
of the clock, the partitions' own registers included. Insertion is the latest
arrival after the core side of the clock's pad. Both are taken with the 5%
derate of the constraints.

The skew targets follow from the shortest path between two registers, a scan
register's output wired straight into the next register's scan input. Within
the skew below, such a path meets its hold without delay cells. The
clock-to-output time is that of sg13g2_sdfrbpq_1 at 0.0966 ns clock slew and
0.0234 pF in the kit's Liberty views, and the hold time of the scan input is
negative and taken as 0.

+-----------------------------------------------+------------+------------+------------+
| Item                                          | Slow       | Typical    | Fast       |
+===============================================+============+============+============+
| Clock-to-output, less 5% OCV                  | 0.413 ns   | 0.272 ns   | 0.187 ns   |
+-----------------------------------------------+------------+------------+------------+
| Hold uncertainty                              | 0.05 ns    | 0.05 ns    | 0.05 ns    |
+-----------------------------------------------+------------+------------+------------+
| Skew target                                   | 0.36 ns    | 0.22 ns    | 0.13 ns    |
+-----------------------------------------------+------------+------------+------------+

``clk_bx`` holds its 40 link capture registers early on purpose (section 6.2),
by up to the 0.75 ns below the clock's mean arrival that the sign-off command
allows a port register. Its skew target adds that window to the one above:
1.11, 0.97 and 0.88 ns at the slow, typical and fast corners.

``clk_core`` also carries the read path's allowance of 0.10 ns between each SRAM
clock pin and the registers beside it at the slow corner (section 4.4). Each
macro takes its clock from a buffer of its own, driven from the same net as a
leaf whose registers are clocked nearest the mean of the macro's read data
registers. The project's clock tree check does not measure
it. The link insertion check lists each macro against the registers beside it
for information.

The insertion targets follow from the hold of 2.0 ns at the pins. The links
reach the ``clk_bx`` tree, and in shift mode the tester's inputs reach the chain
heads, which are registers of the ``clk_bx`` tree and of the partitions on
``clk_core``. Section 6.2 bounds both trees to 1.00 ns at the fast corner. A
tree is slower at the other corners by the ratio of its buffers' delays. The
kit's sg13g2_buf_8 takes 0.241, 0.168 and 0.119 ns at 0.0966 ns slew and 0.1872
pF, a ratio of 2.0 and 1.4 to the fast corner, which sets the targets at 2.00
and 1.40 ns. At the slow corner this is over the 1.84 ns that the link hold
allows, so there the link and tester inputs need delay cells on their paths.
``spi_sclk`` takes the same targets. Its 100 ns period leaves setup far from
any tree, and its inputs' hold of 0 ns at the pin needs delay cells whatever
the tree.

In shift mode the ``clk_bx`` and ``spi_sclk`` trees hang from the ``clk_core``
pad through the test arms of the clock muxes and are not balanced against
``clk_core``. The lockup latch at each change of domain in the chains takes up
their offset, up to half the shift period. The skew of shift mode over all
sinks is therefore held only to the insertion target, and within each domain
the tree is the functional one.

The targets of ``clk_core`` are given below with the figures of run m5, on its
routed and extracted layout.

+-------+---------+-------------+------------------+------------+------------------+
| Mode  | Corner  | Skew target | Skew, m5         | Insertion  | Insertion, m5    |
|       |         |             |                  | target     |                  |
+=======+=========+=============+==================+============+==================+
| func  | slow    | 0.36 ns     | 0.749 ns, over   | 2.00 ns    | 2.524 ns, over   |
+-------+---------+-------------+------------------+------------+------------------+
| func  | typical | 0.22 ns     | 0.472 ns, over   | 1.40 ns    | 1.581 ns, over   |
+-------+---------+-------------+------------------+------------+------------------+
| func  | fast    | 0.13 ns     | 0.314 ns, over   | 1.00 ns    | 1.055 ns, over   |
+-------+---------+-------------+------------------+------------+------------------+
| shift | slow    | 2.00 ns     | 1.538 ns         | 2.00 ns    | 2.545 ns, over   |
+-------+---------+-------------+------------------+------------+------------------+
| shift | typical | 1.40 ns     | 1.038 ns         | 1.40 ns    | 1.684 ns, over   |
+-------+---------+-------------+------------------+------------+------------------+
| shift | fast    | 1.00 ns     | 0.745 ns         | 1.00 ns    | 1.194 ns, over   |
+-------+---------+-------------+------------------+------------+------------------+

The targets of ``clk_bx`` are given below.

+-------+---------+-------------+------------------+------------+------------------+
| Mode  | Corner  | Skew target | Skew, m5         | Insertion  | Insertion, m5    |
|       |         |             |                  | target     |                  |
+=======+=========+=============+==================+============+==================+
| func  | slow    | 0.36 ns     | 0.178 ns         | 2.00 ns    | 2.395 ns, over   |
+-------+---------+-------------+------------------+------------+------------------+
| func  | typical | 0.22 ns     | 0.111 ns         | 1.40 ns    | 1.535 ns, over   |
+-------+---------+-------------+------------------+------------+------------------+
| func  | fast    | 0.13 ns     | 0.078 ns         | 1.00 ns    | 1.047 ns, over   |
+-------+---------+-------------+------------------+------------+------------------+

The targets of ``spi_sclk`` are given below.

+-------+---------+-------------+------------------+------------+------------------+
| Mode  | Corner  | Skew target | Skew, m5         | Insertion  | Insertion, m5    |
|       |         |             |                  | target     |                  |
+=======+=========+=============+==================+============+==================+
| func  | slow    | 0.36 ns     | 0.008 ns         | 2.00 ns    | 1.122 ns         |
+-------+---------+-------------+------------------+------------+------------------+
| func  | typical | 0.22 ns     | 0.007 ns         | 1.40 ns    | 0.707 ns         |
+-------+---------+-------------+------------------+------------+------------------+
| func  | fast    | 0.13 ns     | 0.007 ns         | 1.00 ns    | 0.467 ns         |
+-------+---------+-------------+------------------+------------+------------------+

The trees of run m7, with the link trunk, the buffered test arms and the
banks on buffers of their own (section 6.2, runs k1 to k6), are given below
against the same targets.

+-------+---------+------------------------+------------------------+------------------------+
| Mode  | Corner  | clk_core skew,         | clk_bx skew,           | spi_sclk skew,         |
|       |         | insertion              | insertion              | insertion              |
+=======+=========+========================+========================+========================+
| func  | slow    | 0.524 ns (registers    | 0.840 ns, 2.329 ns,    | 0.010 ns, 1.068 ns     |
|       |         | 0.330), 2.189 ns, over | over                   |                        |
+-------+---------+------------------------+------------------------+------------------------+
| func  | typical | 0.297 ns, 1.375 ns,    | 0.516 ns, 1.484 ns,    | 0.005 ns, 0.684 ns     |
|       |         | over                   | over                   |                        |
+-------+---------+------------------------+------------------------+------------------------+
| func  | fast    | 0.200 ns, 0.942 ns,    | 0.338 ns, 1.011 ns,    | 0.005 ns, 0.466 ns     |
|       |         | over                   | over                   |                        |
+-------+---------+------------------------+------------------------+------------------------+
| shift | slow    | 1.226 ns, 2.373 ns,    |                        |                        |
|       |         | over                   |                        |                        |
+-------+---------+------------------------+------------------------+------------------------+
| shift | typical | 0.782 ns, 1.510 ns,    |                        |                        |
|       |         | over                   |                        |                        |
+-------+---------+------------------------+------------------------+------------------------+
| shift | fast    | 0.530 ns, 1.028 ns,    |                        |                        |
|       |         | over                   |                        |                        |
+-------+---------+------------------------+------------------------+------------------------+

The trees of run m9, with the trunk deepened by the tree's own estimate and
the spare groups placed (section 5.6), are given below. The ``clk_core`` skew
at the slow corner fell to 0.408 ns, all of it the registers' own spread, while
``clk_bx`` and the shift tree grew later.

+-------+---------+------------------------+------------------------+------------------------+
| Mode  | Corner  | clk_core skew,         | clk_bx skew,           | spi_sclk skew,         |
|       |         | insertion              | insertion              | insertion              |
+=======+=========+========================+========================+========================+
| func  | slow    | 0.408 ns, 2.244 ns,    | 0.765 ns, 2.597 ns,    | 0.006 ns, 1.070 ns     |
|       |         | over                   | over                   |                        |
+-------+---------+------------------------+------------------------+------------------------+
| func  | typical | 0.235 ns, 1.415 ns,    | 0.497 ns, 1.687 ns,    | 0.004 ns, 0.680 ns     |
|       |         | over                   | over                   |                        |
+-------+---------+------------------------+------------------------+------------------------+
| func  | fast    | 0.160 ns, 0.953 ns,    | 0.341 ns, 1.166 ns,    | 0.003 ns, 0.459 ns     |
|       |         | skew over              | over                   |                        |
+-------+---------+------------------------+------------------------+------------------------+
| shift | slow    | 1.487 ns, 2.641 ns,    |                        |                        |
|       |         | over                   |                        |                        |
+-------+---------+------------------------+------------------------+------------------------+
| shift | typical | 0.987 ns, 1.721 ns,    |                        |                        |
|       |         | over                   |                        |                        |
+-------+---------+------------------------+------------------------+------------------------+
| shift | fast    | 0.695 ns, 1.200 ns,    |                        |                        |
|       |         | over                   |                        |                        |
+-------+---------+------------------------+------------------------+------------------------+

The trees of run m11, with the link receivers on the trunk (section 6.2), are
given below. The ``clk_bx`` insertion fell from 2.597 to 2.219 ns at the slow
corner, and the shift tree now ends near where ``clk_core`` ends.

+-------+---------+------------------------+------------------------+------------------------+
| Mode  | Corner  | clk_core skew,         | clk_bx skew,           | spi_sclk skew,         |
|       |         | insertion              | insertion              | insertion              |
+=======+=========+========================+========================+========================+
| func  | slow    | 0.425 ns, 2.245 ns,    | 0.683 ns, 2.219 ns,    | 0.006 ns, 1.067 ns     |
|       |         | over                   | insertion over         |                        |
+-------+---------+------------------------+------------------------+------------------------+
| func  | typical | 0.236 ns, 1.403 ns,    | 0.461 ns, 1.453 ns,    | 0.005 ns, 0.679 ns     |
|       |         | over                   | insertion over         |                        |
+-------+---------+------------------------+------------------------+------------------------+
| func  | fast    | 0.165 ns, 0.948 ns,    | 0.327 ns, 1.009 ns,    | 0.006 ns, 0.458 ns     |
|       |         | skew over              | insertion over         |                        |
+-------+---------+------------------------+------------------------+------------------------+
| shift | slow    | 1.141 ns, 2.295 ns,    |                        |                        |
|       |         | over                   |                        |                        |
+-------+---------+------------------------+------------------------+------------------------+
| shift | typical | 0.771 ns, 1.507 ns,    |                        |                        |
|       |         | over                   |                        |                        |
+-------+---------+------------------------+------------------------+------------------------+
| shift | fast    | 0.545 ns, 1.051 ns,    |                        |                        |
|       |         | over                   |                        |                        |
+-------+---------+------------------------+------------------------+------------------------+

The trees of run m22, release 1.3's new layout with the same flow, are given
below. The ``clk_core`` tree lands at its slow-corner targets (skew 0.360 ns,
insertion 2.003 ns, each a few picoseconds over) and meets the typical ones,
while its fast skew and the insertion of ``clk_bx`` and of shift mode stay
over.

+-------+---------+------------------------+------------------------+------------------------+
| Mode  | Corner  | clk_core skew,         | clk_bx skew,           | spi_sclk skew,         |
|       |         | insertion              | insertion              | insertion              |
+=======+=========+========================+========================+========================+
| func  | slow    | 0.360 ns, 2.003 ns,    | 0.675 ns, 2.256 ns,    | 0.005 ns, 1.241 ns     |
|       |         | over                   | insertion over         |                        |
+-------+---------+------------------------+------------------------+------------------------+
| func  | typical | 0.209 ns, 1.265 ns     | 0.449 ns, 1.478 ns,    | 0.009 ns, 0.777 ns     |
|       |         |                        | insertion over         |                        |
+-------+---------+------------------------+------------------------+------------------------+
| func  | fast    | 0.164 ns, 0.873 ns,    | 0.316 ns, 1.025 ns,    | 0.012 ns, 0.507 ns     |
|       |         | skew over              | insertion over         |                        |
+-------+---------+------------------------+------------------------+------------------------+
| shift | slow    | 1.120 ns, 2.285 ns,    |                        |                        |
|       |         | insertion over         |                        |                        |
+-------+---------+------------------------+------------------------+------------------------+
| shift | typical | 0.764 ns, 1.498 ns,    |                        |                        |
|       |         | insertion over         |                        |                        |
+-------+---------+------------------------+------------------------+------------------------+
| shift | fast    | 0.552 ns, 1.042 ns,    |                        |                        |
|       |         | insertion over         |                        |                        |
+-------+---------+------------------------+------------------------+------------------------+

The ``clk_core`` skew fell from 0.749 to 0.524 ns at the slow corner and its
insertion from 2.524 to 2.189 ns, but both stay over their targets, as does
the insertion of ``clk_bx`` and of shift mode. The tree builder balances the
branches behind the clock gates only coarsely, and its tree reaches the die's
corners through up to 13 levels. Hold is met in the sign-off run with the
delay cells of hold repair. The misses stand in the project's pending list.

In run m5 the ``clk_core`` skew comes from two places. The registers alone
spread over 0.469 ns at the slow corner, and the clock pin of bank 7 arrives
0.34 ns ahead of the earliest register beside it. Five other banks arrive 0.16
to 0.21 ns after theirs, over the read path's 0.10 ns. The ``clk_core`` pad
also drives 0.39 pF of wire to the test arms of both clock muxes, which slows
the pad by about 0.3 ns at the slow corner. The insertion counts from the pad
and leaves that out, but in shift mode it adds to the clock pad of section 6.2.

7  Power
========

7.1  Grid
---------

TopMetal2 (horizontal) and TopMetal1 (vertical) carry the core grid and a core
ring fed from the five VDD and five VSS pads. The standard-cell rails on Metal1
join TopMetal1 through via stacks. Metal5 straps cross the SRAMs' Metal4 supply
pins and therefore run across the turned strips in the other direction. The
``walk_pipe`` has its supply pins on TopMetal1, and the top joins them from
TopMetal2. Signals route on Metal1 to Metal5 only.

The grid's dimensions are listed below.

+------------------------------------+--------------------------------------------+
| Item                               | Value                                      |
+====================================+============================================+
| Ring rails, VDD and VSS            | 10 µm wide, 5 µm outside the core,         |
|                                    | TopMetal2 on the north and south sides     |
|                                    | 5 µm apart, TopMetal1 on the east and west |
|                                    | sides 3 µm apart                           |
+------------------------------------+--------------------------------------------+
| Core straps, TopMetal1 and         | 4 µm wide, 75.6 µm pitch                   |
| TopMetal2                          |                                            |
+------------------------------------+--------------------------------------------+
| SRAM straps, Metal5                | 2.2 µm wide, 12.6 µm pitch                 |
+------------------------------------+--------------------------------------------+

The TopMetal2 rails are 5 µm apart because the kit's rule TM2.bR asks 5 µm of
space beside a TopMetal2 line wider than 5 µm over a run of more than 50 µm,
and the two rails run side by side along the north and south edges of the
core. TopMetal1 has no such rule. Its rails keep 3 µm, so the via stacks from
the Metal1 rails up to them stay in place, and the placement with them. The
kit's own deck does not find a break of TM2.bR between two wide lines, so the
sign-off runs the rule again from the project's own deck (section 8.5).

7.2  IR drop budget
-------------------

Static IR drop is limited to 3% of the supply on each rail, judged at the
typical corner (1.20 V). Because the drops of the two levels add at the
partition's cells, the limit is shared as listed below.

+--------------------------+------------+------------------+
| Level                    | Share      | Drop at 1.20 V   |
+==========================+============+==================+
| ``rcc_top``              | 2%         | 24 mV            |
+--------------------------+------------+------------------+
| ``walk_pipe``            | 1%         | 12 mV            |
+--------------------------+------------+------------------+
| Chip, each rail          | 3%         | 36 mV            |
+--------------------------+------------+------------------+

Electromigration is checked by a script of the project, which holds every
segment and via of the sign-off current tables to the DC limits of the kit's
technology LEF. The first whole sign-off run of ``walk_pipe`` gave a static drop
of 0.21 mV in the partition, within its 12 mV share (commit "Add the first whole
sign-off run of walk_pipe, as an excerpt"). The drop, current and power of the
top are not measured yet. The workload run of the top testbench will give the
activity for them.


8  Verification
===============

8.1  Top testbench
------------------

A Python reference model (``model/``) is written from this specification and the
Emerson-RCC Interface. It takes link words, configuration and triggers and gives
the expected words on ``ro_data``. Its generator writes the stimulus and the
expected words of each run, which are committed with it and checked against it
in CI. The self-checking top testbench (``tb/rcc_tb.sv``) is written from the
specification, independently of the RTL. It drives only the pads, compares every
word on ``ro_data``, frames every event with a board model and reads the
counters over SPI. Its twelve runs are listed below.

+----------------+--------------------------------------------------------------+
| Run            | Covers                                                       |
+================+==============================================================+
| workload       | all eight links at line rate, hit rate from the status       |
|                | counters, events of spread triggers, activity for power      |
+----------------+--------------------------------------------------------------+
| window         | age and fine windows, wrapped fine range, anode masks, span  |
|                | clamp at line rate                                           |
+----------------+--------------------------------------------------------------+
| crosstalk      | pairs in both orders, three adjacent anodes in every order,  |
|                | equal ToT, a pair across bunch zero                          |
+----------------+--------------------------------------------------------------+
| calib          | calibration load over SPI, correction with and without       |
|                | ``cal_enable``, wrap at bunch zero                           |
+----------------+--------------------------------------------------------------+
| overflow       | four to six hits of one slot from up to three tubes, the     |
|                | fifth and sixth dropped, ``DROP_OVERFLOW``                   |
+----------------+--------------------------------------------------------------+
| latency        | accept rules of ``LATENCY``, triggers at ``LAT_MIN`` and at  |
|                | 1,000 with hits at the window's upper bound, 478 events at   |
|                | ``LAT_MIN`` with all four filters writing each event's slots |
|                | while earlier fetches read the same banks, 134 events in     |
|                | which two fetches read the bank of R - 1 eight times in a    |
|                | row, and piles of 16 to 30 words into one bank from tubes    |
|                | whose ``hi_eff`` lie eight apart (section 4.5)               |
+----------------+--------------------------------------------------------------+
| busy           | ``ro_busy`` held long, truncated headers, full trigger       |
|                | queue, lost triggers and their count in the next header,     |
|                | framing after release                                        |
+----------------+--------------------------------------------------------------+
| orbit          | bunch-zero, orbit wrap, orbit length at its limits, tags of  |
|                | the bunches that share a slot                                |
+----------------+--------------------------------------------------------------+
| link_reset     | ``link_reset`` alone in mid-traffic, bunch time unchanged,   |
|                | ``ro_busy`` held across a reset with events waiting          |
+----------------+--------------------------------------------------------------+
| core_reset     | ``core_reset`` alone in mid-traffic, unsynchronized events   |
|                | until latency + 1 bunches after the next bunch-zero, shift   |
|                | mode and back, chain ends after a load of zeros              |
+----------------+--------------------------------------------------------------+
| resets         | each reset at the shortest length that the ports allow,      |
|                | together, from a random start state, at each word of an      |
|                | event, and an access in the first cycle after each;          |
|                | ``reset_n`` stepped across the bunch event, readout and      |
|                | register crossings, ``core_reset`` across the bunch events   |
+----------------+--------------------------------------------------------------+
| spi            | frames, accept rules, ``STATUS.rejected`` held through       |
|                | accepted writes until a read of ``STATUS`` returns it, set   |
|                | again in the frame after that read and cleared by            |
|                | ``reset_n`` between writes, ``VERSION``, counter snapshots,  |
|                | a short frame, a frame right after ``reset_n``               |
+----------------+--------------------------------------------------------------+

The testbench starts the chip with two pulses on ``reset_n``, each at least
100 ns long, so that a start state with a reset synchronizer low still gives
every asynchronous clear a falling edge. All twelve runs pass on the RTL from
random start states 1 to 3, in the simulator and in four states. The workload
run takes all eight links at line rate with no hit lost and measures 40.08 M
hits/s (commit "Add the reference model, generated top cases and the top
testbench"). In runs m5, m7, m9 and m11 the sign-off command's gate-level step passed all
twelve runs (workload, window, crosstalk, calib, overflow, latency, busy, orbit,
link_reset, core_reset, resets and spi) on the top's synthesized netlist and on
its routed netlist, 24 runs in all, each from random start states 1 to 3 and
from all ones, with both ``walk_pipe`` copies simulated from their RTL. In runs
m9 and m11 these included the shift mode spells of the core_reset run, the tag check of
the orbit run and the held ``ro_busy`` of the link_reset run.

Three runs carry checks beyond their events. The orbit run first checks that the
tags (bits 11:3) of every bunch R and of (R + 1,024) modulo the orbit differ,
for every orbit length from 1,040 to 4,095. The link_reset run holds ``ro_busy``
high from 60 bunch clocks before its shortest reset until 40 after it, and the
seven events that wait in the output FIFO must then come whole. The core_reset
run ends with two spells in shift mode, each left with ``reset_n`` high. The
first lasts 64 core cycles without shifting. Shift mode takes every asynchronous
reset from ``reset_n`` (section 6.3), so no register is cleared, no word may
follow and a register written before the spell must read back unchanged. The
second shifts zeros into every chain for 2,048 core cycles, more than the
longest chain, and ``ro_data[7:0]`` must read 0 in the last 64 of them. The last
word sent before it was a header with bits 5:1 set, so an output select stuck in
functional mode shows. ``reset_n`` then restarts the chip. All three runs pass
on the RTL. Each check failed on a bad input (``make checks-selftest``): a tag
of bits 9:1, a copy of the RTL whose link reset waits for ``ro_busy`` to fall,
one whose chain outputs are never selected and one that clears the reset
synchronizers' stages in shift mode.

The store monitor (``tb/store_monitor.sv``) binds into the event store and
follows its read and write handshakes. Because it reaches inside the design,
the sign-off command runs the testbench without it, and the testbench then
prints a note in place of the store figures. The project's simulator runs it
with every run (``make bench-sim``, ``make bench-run-NAME``). A read is timed
from the edge that registers the readout's request (edge 0 in section 4.3) to
the edge at which the readout registers the store's answer, both edges
counted, as in the store testbench. A read is contended when a write of its
bank stands in the crossbar's grant, the bank's grant register or its write
register in the cycle in which the read takes the SRAM or in the next, in
which it looks up the count. Contended reads are counted apart, and reads met
by the store's reset are left out. The monitor fails a run on a read over 5
cycles, contended or not, on a read that gets no answer and on a write that
lands after a read of its slot. It also gives the worst write wait from the
port request to the SRAM and the smallest margin from a landing to a read of
the same slot. The figures of the twelve runs (``make bench-sim``, commit
"Latency case: line-rate words follow every pile while its entries are held,
and DROP_FULL is read") are listed below.

+----------------+--------------+--------------+--------------+--------------+--------------+
| Run            | Reads        | Contended    | Reads met by | Worst read   | Worst write  |
|                | without      | reads        | the store's  | (core        | wait (core   |
|                | contention   |              | reset        | cycles)      | cycles)      |
+================+==============+==============+==============+==============+==============+
| workload       | 21,540       | 0            | 0            | 5            | 6            |
+----------------+--------------+--------------+--------------+--------------+--------------+
| window         | 738          | 30           | 0            | 5            | 5            |
+----------------+--------------+--------------+--------------+--------------+--------------+
| crosstalk      | 756          | 0            | 0            | 5            | 6            |
+----------------+--------------+--------------+--------------+--------------+--------------+
| calib          | 360          | 0            | 0            | 5            | 3            |
+----------------+--------------+--------------+--------------+--------------+--------------+
| overflow       | 48           | 0            | 0            | 5            | 3            |
+----------------+--------------+--------------+--------------+--------------+--------------+
| latency        | 13,009       | 71           | 0            | 5            | 10           |
+----------------+--------------+--------------+--------------+--------------+--------------+
| busy           | 612          | 0            | 0            | 5            | 6            |
+----------------+--------------+--------------+--------------+--------------+--------------+
| orbit          | 394          | 26           | 0            | 5            | 7            |
+----------------+--------------+--------------+--------------+--------------+--------------+
| link_reset     | 784          | 164          | 0            | 5            | 7            |
+----------------+--------------+--------------+--------------+--------------+--------------+
| core_reset     | 812          | 17           | 35           | 5            | 6            |
+----------------+--------------+--------------+--------------+--------------+--------------+
| resets         | 1,048        | 0            | 128          | 5            | 6            |
+----------------+--------------+--------------+--------------+--------------+--------------+
| spi            | 260          | 148          | 0            | 5            | 8            |
+----------------+--------------+--------------+--------------+--------------+--------------+

Every one of the 40,361 reads without contention and of the 456 contended reads
took 5 core cycles. CI checks the figure of the workload run with
``scripts/read_bound.py`` (``make read-bound-top``) and runs the latency run
with the monitor (``make bench-run-latency``). The monitor was seen to fail
the workload run on a copy of the RTL whose store answers a cycle late
(``make checks-selftest``).

The resets run steps each reset by a third of a core cycle across the
crossings that it reaches, as listed below. ``reset_n`` lasts its minimum of
100 ns. After each ``reset_n``, a bunch-zero and trigger at the third
``clk_bx`` edge after the release and a trigger two bunches later must give
flagged headers whose R shows the bunches counted from that zero, the first
of them must be the first word on ``ro_data``, and a write in the frame that
starts 1 ns after the release is read back.

+-----------------------------+---------------------+-------+-----------------------------------+
| Crossing                    | Reset, placed       | Steps | Checked after the reset           |
+=============================+=====================+=======+===================================+
| bunch events, ``clk_bx`` to | ``reset_n``, from   | 27    | the bunch-zero and trigger met by |
| ``clk_core``                | the falling edge    |       | the reset never give an event     |
|                             | before a bunch-zero |       |                                   |
|                             | and trigger are     |       |                                   |
|                             | captured, over      |       |                                   |
|                             | three bunch clocks  |       |                                   |
+-----------------------------+---------------------+-------+-----------------------------------+
| readout words, ``clk_core`` | ``reset_n``, at     | 18    | the cut event is dropped whole,   |
| to ``clk_bx``               | nine phases about   |       | and no stale word follows         |
|                             | the eighth and      |       |                                   |
|                             | ninth word of a     |       |                                   |
|                             | full event          |       |                                   |
+-----------------------------+---------------------+-------+-----------------------------------+
| register request and        | ``reset_n``, from   | 22    | the register written by the frame |
| acknowledge of a write      | 1 ns after the 40th |       | met by the reset holds its reset  |
| frame                       | ``spi_sclk`` edge   |       | value                             |
+-----------------------------+---------------------+-------+-----------------------------------+
| register request and        | ``reset_n``, from   | 22    | the next frame's write is read    |
| acknowledge of a read frame | 1 ns after the 16th |       | back                              |
|                             | edge, and about the |       |                                   |
|                             | 17th and 18th       |       |                                   |
+-----------------------------+---------------------+-------+-----------------------------------+
| bunch events into the       | ``core_reset``, set | 54    | a trigger at the set gives a full |
| bunch counters              | and cleared by the  |       | event or a flagged header; a      |
|                             | shortest pair of    |       | bunch-zero from the fifth         |
|                             | frames, moved over  |       | ``clk_bx`` edge after the         |
|                             | two bunch clocks    |       | clearing frame's 40th edge        |
|                             |                     |       | synchronizes the core             |
+-----------------------------+---------------------+-------+-----------------------------------+

All steps pass (``make bench-run-resets``, commit "Resets run: reset_n and
core_reset stepped across the bunch event, readout and register crossings"),
and the run passes from random start states 1 to 3 with the whole chip in two
states (``make bench-random``). Every trigger at the set of ``core_reset``
gave a flagged header. Three edges before the 40th ``spi_sclk`` edge, its
fetch met the reset; one edge before, 8 of 18 triggers came in the reset;
two edges after, all did. A bunch-zero at the first ``clk_bx`` edge after the
clearing frame's 40th edge synchronized the core in 10 of 18 phases, and one
at the third or the fifth edge in all 18.

The items below are open.

- The Interface gives no ``clk_bx`` edge after the write that clears
  ``core_reset`` from which a bunch-zero acts. The run requires it from the
  fifth edge on, one before the sixth edge from which link words are taken,
  and found it acting from the third.
- ``core_reset`` and ``link_reset`` last at least 1 µs, but two SPI frames
  make no pulse shorter than about 4.1 µs. The top testbench gives each the
  shortest pulse that SPI makes, and only the unit testbenches give shorter
  ones.
- Neither domain reset reaches the three crossings above, because their
  FIFOs and the register handshake are cleared by ``reset_n`` alone.
  ``core_reset`` is stepped across the bunch events where they reach the
  bunch counters, and ``link_reset`` is stepped across no crossing but the
  link words.
- The register request of a write crosses within 50 ns of the 40th
  ``spi_sclk`` edge, while ``spi_cs_n`` is still low, and a read's
  acknowledge crosses inside its frame. The ``reset_n`` steps across them
  therefore start with ``spi_cs_n`` low, which the Interface, section 11.2,
  does not allow for the minimum length.
- The reference model counts the output FIFO's room without the 25 words that
  an earlier fetch holds until its header is written. With three fetches
  ahead carrying hits, it expected full events where the chip, as the
  Interface, section 8.3, states, sent 3 truncated headers. The directed
  cases of section 4.5 keep the earlier events empty to stay clear of this.
- The random start states of ``make bench-random`` cover the resets run
  only.
- Two mutants of the top (``cal_req`` inverted as the load condition of
  ``cal_wdata_held`` in each ``walk_pipe``) survive the testbench. Between a
  request and the memory write that follows it, the register interface holds
  the access data and the staging register still, so the mutant writes the
  same word and no test at the pins can tell it apart. The sign-off command's
  proof of that ran out of time, so both stay survivors. The partition
  testbench, which drives the calibration port in every cycle, catches the
  same change (section 8.4).

8.2  Protocol models
--------------------

The fill table, the write pipeline and the readout fetch are model-checked in
Murphi (``model/murphi``) at the smallest size at which requests collide. The
message model covers the messages between filters, crossbar, fill table and
readout, in which a message that a state does not expect is an error. The
pipeline model steps one bank's write and read pipeline edge by edge, with the
grant and write registers, the shared count-table port, the read's priority over
writes, the clear before a write on the same entry and the count given with a
read. Both check ownership, data, order and deadlock, and the pipeline model
checks the wait bound of a write. Each check is also run once on a broken
variant, on which it must fail. The runs are listed below.

+---------------------------+---------------+-----------------------------------------------+
| Run                       | States        | Result                                        |
+===========================+===============+===============================================+
| message model             | 3,587,310     | no error                                      |
+---------------------------+---------------+-----------------------------------------------+
| pipeline, two ports       | 853,932       | no error, wait at most 9 cycles               |
+---------------------------+---------------+-----------------------------------------------+
| pipeline, four ports      | 118,352       | no error, wait at most 19 cycles              |
+---------------------------+---------------+-----------------------------------------------+
| eight broken variants     | 301 to        | error in each, as expected                    |
|                           | 548,532       |                                               |
+---------------------------+---------------+-----------------------------------------------+

The models gave three rules of the design. The count given with a read leaves
out a write that waits beside the bank, but only while the count is not zero
(section 4.3). The newer neighbour R + 1 is read no earlier than the bunch after
the trigger's tick, which the read order of the fetch gives (section 4.6). The
tag differs between two bunches that share a slot, which the store testbench
checks for every requested bunch at orbit lengths of 1,040, 3,564 and 4,095.
Neither model covers resets, and the return across the eight banks is left to
the store testbench.

8.3  Unit and store testbenches
-------------------------------

The unit testbenches (``tb/unit/``) cover ``link_rx``, ``walk_pipe`` (section
8.4), ``tube_filter``, ``bx_events``, ``clk_rst``, ``readout`` and
``spi_regs``, including reset pulses shorter than SPI can make. The filter's testbench passes
at depths 8, 12 and 16. The store testbench (``tb/store_tb.sv``) drives the
event store at its ports, repeats each Murphi counterexample cycle by cycle and
measures the read bound at 5 cycles at every bank. A failed assertion in the RTL
fails a unit or store testbench. The fetch start bound of the readout and the
read bound of the store are among the assertions checked in this way.

8.4  Partition testbench
------------------------

The sign-off of ``walk_pipe`` runs the partition testbench
(``tb/unit/walk_pipe_tb.sv``) as its design bench. It drives the partition's
own ports and judges every output in every cycle. The top testbench tests both
copies where they stand in the chip, and it counts at the top's sign-off only,
because the sign-off command gives an extra bench no instance in which to find
the partition. The two testbenches divide the work as listed below.

+----------------------+------------------------+----------------------------------------------------+
| Testbench            | Counts at              | Covers                                             |
+======================+========================+====================================================+
| partition testbench  | ``walk_pipe`` sign-off | every output port in every cycle, valid or not,    |
|                      | (design bench), unit   | from the first cycle after a reset and between     |
|                      | testbenches in CI      | hits, resets with the clock stopped, the grant for |
|                      |                        | every set of valid links, the calibration port,    |
|                      |                        | activity for the partition's power                 |
+----------------------+------------------------+----------------------------------------------------+
| top testbench        | ``rcc_top`` sign-off   | both copies in the chip, fed by the link receivers |
|                      |                        | and the SPI registers, their hits through filters  |
|                      |                        | and store to ``ro_data``                           |
+----------------------+------------------------+----------------------------------------------------+

The testbench holds the partition to the port rules below. A cycle is one
period of ``clk``, and cycle c is the one in which a word is popped or
``cal_req`` is high.

+------------------------+------------------------------------------------------------------+
| Port                   | Rule                                                             |
+========================+==================================================================+
| ``link_pop``           | At most one bit, only on a valid link. The first valid link      |
|                        | after the one served last is popped, and link 0 first after a    |
|                        | reset. A valid link is popped in every cycle except one in which |
|                        | a hit waits in the merge stage for a calibration access.         |
+------------------------+------------------------------------------------------------------+
| ``hit_taken``          | High in the cycle after each pop, low otherwise.                 |
+------------------------+------------------------------------------------------------------+
| ``hit0_valid``,        | The hit of a word popped in cycle c leaves in cycle c + 7, or c  |
| ``hit1_valid``         | + 8 when ``cal_req`` is high in cycle c, in pop order, on the    |
|                        | output of its tube.                                              |
+------------------------+------------------------------------------------------------------+
| ``hit0_data``,         | Equal in every cycle. Between hits they show the output stage's  |
| ``hit1_data``          | register, which holds while the stages hold.                     |
+------------------------+------------------------------------------------------------------+
| ``cal_write``,         | Taken in cycle c only, and free in every other cycle. The        |
| ``cal_addr``,          | testbench drives random values there and leaves at least 4       |
| ``cal_wdata``          | cycles between requests.                                         |
+------------------------+------------------------------------------------------------------+
| ``cal_ack``            | High in cycle c + 3 only.                                        |
+------------------------+------------------------------------------------------------------+
| ``cal_rdata``          | 0 after a reset until the stages first advance, then the word of |
|                        | the memory's last read, a calibration read or a lookup with      |
|                        | ``cal_enable`` set. A write leaves it alone.                     |
+------------------------+------------------------------------------------------------------+
| all outputs in reset   | ``link_pop``, ``hit_taken``, both valids and ``cal_ack`` low     |
|                        | while ``rst_n`` is low, with the clock running or stopped.       |
+------------------------+------------------------------------------------------------------+

The stage registers share one gated clock. They advance together in a cycle
in which a link is valid, a stage holds a hit or a calibration access is one
cycle past the memory, and hold in every other cycle. The testbench predicts
``hit0_data``, ``hit1_data`` and ``cal_rdata`` in every cycle from a cycle
model of the six stages and of the memory output, which keeps its last read
through every reset and is unknown from power-up to the first read. The runs
are listed below, and every run also checks the rules above in every cycle.

+-------------+------------------------------------------------------------------+
| Run         | Checks                                                           |
+=============+==================================================================+
| workload    | four links at line rate (a word on each every 23 to 25 cycles,   |
|             | 24 on average, at drifting phases), calibration on, a            |
|             | calibration read about every 500 cycles, no word waiting over 4  |
|             | cycles for its pop and no hit lost; gives the partition's power  |
+-------------+------------------------------------------------------------------+
| grant       | link 0 first after a reset for each of the 15 sets of valid      |
|             | links, then each of the 15 sets after each link served last      |
+-------------+------------------------------------------------------------------+
| reset       | a reset in calibrated traffic with the clock stopped just after  |
|             | a pop, and one with the clock running; outputs in reset and from |
|             | the first cycle after it                                         |
+-------------+------------------------------------------------------------------+
| idle        | ``cal_enable``, ``orbit_length`` and calibration words changed   |
|             | with the pipe idle, reads with calibration on, a wrap below      |
|             | bunch 0                                                          |
+-------------+------------------------------------------------------------------+
| rotation    | round robin with the links filled at different rates and with    |
|             | all four full                                                    |
+-------------+------------------------------------------------------------------+
| arithmetic  | hits without calibration, correction at six orbit lengths, the   |
|             | example of the Interface, section 5.2, and the generated cases   |
|             | of ``tests/cases/walk_pipe``                                     |
+-------------+------------------------------------------------------------------+
| calibration | calibration reads and writes among hits, with ``cal_enable`` set |
|             | and clear, hits held back for an access                          |
+-------------+------------------------------------------------------------------+

In the release run on the build of run m7, the partition was judged by the top
testbench alone, and the mutant check caught 23 of 30 drawn mutants and 17 of
20 in control logic. The surviving classes and the runs that now catch them
are listed below, with the mutants' numbers in that draw.

+----------------------------------------+--------------+--------------------------------------+
| Class                                  | Mutants      | Caught by                            |
+========================================+==============+======================================+
| stage registers loaded while their     | 2, 32, 110   | every run: ``cal_rdata`` or hit data |
| clock gate should be closed            |              | change with the stages held          |
+----------------------------------------+--------------+--------------------------------------+
| a register without its reset           | 8, 17, 27,   | reset; 8 and 17 also every run from  |
| (``product_value``, ``time_tot``,      | 90, 106      | a random start                       |
| ``hit_taken``, ``cal_enable_held``,    |              |                                      |
| ``lookup_valid``)                      |              |                                      |
+----------------------------------------+--------------+--------------------------------------+
| the memory enabled while the pipe is   | 29           | workload, reset, idle, arithmetic    |
| idle                                   |              | and calibration: ``cal_rdata`` when  |
|                                        |              | the stages next advance              |
+----------------------------------------+--------------+--------------------------------------+
| last link served                       | 30           | every run but idle                   |
+----------------------------------------+--------------+--------------------------------------+
| calibration data taken outside the     | top draw     | every run that reads back a written  |
| request's cycle (``cal_req`` inverted  | only         | word                                 |
| for ``cal_wdata_held``)                |              |                                      |
+----------------------------------------+--------------+--------------------------------------+

With the partition testbench as the design bench, the grant mutants 13 and 109
survived until the grant run was added, because the other runs keep several
links valid at once. The sign-off command's design, bench, coverage and
mutant checks then gave 30 of 30 drawn mutants and 20 of 20 in control logic,
with 100% of lines and of branches covered. The release runs r3 and r6 on the
builds of runs m9 and m11 gave the same figures.

The sign-off run of ``walk_pipe`` in runs m9 and m11 passed the gate-level step for all
seven runs on the synthesized and on the routed netlist, each from random
starts 1 to 3 and from all ones. Its workload gave 20.04 M hits/s, the pipe's
share of line rate (section 3.1), and a power of 4.09 mW. The run wrote these
figures into the record, whose earlier figures came from the top testbench
(40.08 M hits/s and 3.35 mW). The RTL ties ``scan_out`` low, but the layout stitches the scan chain
to it, so the testbench does not judge ``scan_out``.

8.5  Project checks
-------------------

Besides the sign-off command, the project runs the checks below. Each has been
seen to fail on a bad input kept with it.

+------------------------------------+---------------------------------+------------------------------------+
| Check                              | Script or testbench             | State                              |
+------------------------------------+---------------------------------+------------------------------------+
| No control output unknown after    | ``tb/xcheck/``, four-state      | passes on the RTL in CI            |
| reset                              | simulation                      |                                    |
+------------------------------------+---------------------------------+------------------------------------+
| Scan shift through all chains with | ``tb/scan/``                    | passes on the placed top in CI     |
| walking zeros and ones             |                                 |                                    |
+------------------------------------+---------------------------------+------------------------------------+
| Timing across the hierarchy, both  | ``scripts/flat_timing.tcl``     | passes (run m22): setup +0.277 ns  |
| modes, slow and fast corners       |                                 | slow, hold +0.082 ns fast          |
|                                    |                                 |                                    |
+------------------------------------+---------------------------------+------------------------------------+
| Electromigration of the supply     | ``scripts/em_check.py``         | passes on both levels (run m22)    |
| grid                               |                                 |                                    |
+------------------------------------+---------------------------------+------------------------------------+
| Clock insertion at the 40 link     | ``scripts/link_insertion.tcl``  | passes in both modes at every      |
| capture registers, both modes,     |                                 | corner, 1.717 ns at most against   |
| each corner's budget               |                                 | 1.84 ns at the slow corner (run    |
|                                    |                                 | m11, section 6.2); 1.674 ns at     |
|                                    |                                 | most in run m22                    |
+------------------------------------+---------------------------------+------------------------------------+
| Skew and insertion of every clock, | ``scripts/clock_tree.tcl``      | ``clk_core`` skew and insertion    |
| both modes, all three corners      |                                 | and ``clk_bx`` insertion over      |
|                                    |                                 | their targets (runs m11 and m22),  |
|                                    |                                 | open                               |
+------------------------------------+---------------------------------+------------------------------------+
| Read bound of 5 cycles at every    | ``scripts/read_bound.py`` on    | 5 cycles                           |
| bank                               | the store testbench             |                                    |
+------------------------------------+---------------------------------+------------------------------------+
| Read bound of 5 cycles in the top  | ``scripts/read_bound.py`` on    | 5 cycles over 21,540 reads without |
| testbench                          | the store monitor's workload    | contention                         |
|                                    | run                             |                                    |
+------------------------------------+---------------------------------+------------------------------------+
| Utilization, pad sides, macro      | ``scripts/check_floorplan.py``  | passes on the placed top in CI;    |
| orientation, chains and layers,    |                                 | the routed top's wiring on Metal1  |
| routed signal layers               |                                 | to Metal5 (run m22)                |
+------------------------------------+---------------------------------+------------------------------------+
| Spare groups (count, cells, ties,  | ``scripts/check_floorplan.py``  | passes on both placed levels in    |
| open outputs, every register       |                                 | CI and on both finished levels of  |
| within 250 µm), section 5.6        |                                 | run m22: 60 and 2 groups, farthest |
|                                    |                                 | register 202.3 and 196.7 µm        |
|                                    |                                 |                                    |
+------------------------------------+---------------------------------+------------------------------------+
| Final overflow of every global     | ``scripts/check_floorplan.py``  | passes on both placed levels in    |
| placement at or under the level's  | on the overflows that the       | CI: 0.0957 at the top and 0.0991   |
| target (0.10)                      | placement stage records         | in walk_pipe                       |
+------------------------------------+---------------------------------+------------------------------------+
| Pad list against the Emerson-RCC   | ``scripts/gen_pads.py``, which  | matches                            |
| Interface, section 1.1             | generates the list from the RTL |                                    |
+------------------------------------+---------------------------------+------------------------------------+
| TopMetal2 space of 5 µm beside     | ``wide_space.drc`` in           | passes on both levels (run m24);   |
| lines wider than 5 µm over runs of | ``signoff/rules/``, run by the  | two markers on the core ring of    |
| more than 50 µm (kit rule TM2.bR)  | sign-off command's drc check;   | commit 7f337d6 (run w1)            |
|                                    | self-test in CI                 |                                    |
+------------------------------------+---------------------------------+------------------------------------+

The electromigration check reads the current table that the sign-off IR
analysis writes for each supply net, with one item for each wire segment or
via and its static current. Each item is held to the DC current density limit
of the technology LEF, given per um of width on a metal layer and per um² of
cut area on a via layer. A wire item takes the width of the narrowest metal
under it among the net's wires, pins, macro pins and via enclosures. A via
item belongs to the via array whose cuts its span meets. The analysis keeps a
short via array whole but splits a long one into groups of cuts, one item
each, with nodes at the cuts rather than at the via's origin. In run m5 it
kept the 4 um arrays of the grid whole and split the 10 um stacks from Metal1
to TopMetal1 under the core ring and the ring's TopVia2 arrays. The table
does not give the share of cuts in each group, so a split array is judged as
a whole, with the sum of its items held to the limit on all its cuts, as for
an array kept whole. The spread of current over the cuts of one array is
therefore not judged. The check fails on an item over its limit, on an item
that matches no metal or via of the layout, and on an input that it cannot
read.

The table below gives the worst item of each layer in run m5, on either
supply net, as a share of its limit. No item is over its limit. On the top,
29,710 via items fall in 5,505 split arrays. With an even share of its
array's cuts the heaviest of them would be at 60.3% (Via4 of the ring stack
at x = 371.12 um, y = 1387.26 um), which is reported but not judged.

+------------+-------------+---------------+
| Layer      | ``rcc_top`` | ``walk_pipe`` |
+============+=============+===============+
| Metal1     | 43.4%       | 4.4%          |
+------------+-------------+---------------+
| Via1       | 35.3%       | 15.9%         |
+------------+-------------+---------------+
| Metal2     | 2.0%        | no item       |
+------------+-------------+---------------+
| Via2       | 35.3%       | 15.9%         |
+------------+-------------+---------------+
| Metal3     | 9.5%        | no item       |
+------------+-------------+---------------+
| Via3       | 35.3%       | 15.9%         |
+------------+-------------+---------------+
| Metal4     | 9.5%        | 0.2%          |
+------------+-------------+---------------+
| Via4       | 35.3%       | 15.9%         |
+------------+-------------+---------------+
| Metal5     | 9.5%        | 0.2%          |
+------------+-------------+---------------+
| TopVia1    | 6.6%        | 2.3%          |
+------------+-------------+---------------+
| TopMetal1  | 18.8%       | 0.0%          |
+------------+-------------+---------------+
| TopVia2    | 2.6%        | no item       |
+------------+-------------+---------------+
| TopMetal2  | 3.3%        | no item       |
+------------+-------------+---------------+

The skew of the port registers against their mean is not a project check. It is
left to the clocks check of the sign-off command.

8.6  Sign-off runs
------------------

Run m24 (``make signoff`` from a clean checkout of commit 39a783e, release
1.4) gave SIGNOFF PASS for ``walk_pipe`` (28 checks). The top passed every
check but the item below, which stays open (28 checks passed). Among the checks
that passed are slack in both modes at every corner, LVS, DRC without a
waiver and with the project's TM2.bR deck, equivalence, the gate-level runs
and the mutants. No release run was made on releases 1.3 and 1.4, since a
release run cannot leave the item open and release runs r9 and r14 of earlier
releases failed on it alone.

+---------------------+------------------------------------------------------------+
| Item                | Result                                                     |
+=====================+============================================================+
| routing             | the layer rule counts the ports' shapes on the bond pads   |
|                     | as nets above Metal5, a listed fault of the check          |
+---------------------+------------------------------------------------------------+

9  Sources of figures
=====================

The figures of this specification come from the sources below.

+--------------------------------------------+------------------------------------------+
| Figure                                     | Source                                   |
+============================================+==========================================+
| Clock rates, port budgets, 52%             | requirements                             |
| utilization, 3% IR drop, 5-cycle bound     |                                          |
+--------------------------------------------+------------------------------------------+
| Macro sizes, pad sizes, SRAM               | kit LEF and Liberty views                |
| clock-to-output, pad delays, register      |                                          |
| setup, track pitches                       |                                          |
+--------------------------------------------+------------------------------------------+
| Planned core and die, ring and channel     | derived here from the figures above and  |
| sizes, read path budget, hold budget,      | the estimates below                      |
| clock tree targets,                        |                                          |
| latency range, span clamp, fetch start     |                                          |
| bound of 38 cycles                         |                                          |
+--------------------------------------------+------------------------------------------+
| Cell estimates, 0.9 mm², 0.37 mm² inside   | estimates                                |
| the ring, region utilization, planned      |                                          |
| partition outline, seal ring allowance     |                                          |
+--------------------------------------------+------------------------------------------+
| Cells of each unit alone at depth 12,      | first synthesis, runs s1 to s3           |
| registers at depth 12, window depth sweep  |                                          |
+--------------------------------------------+------------------------------------------+
| Cells and registers of each unit at depth  | top netlist of run m5, gates counted by  |
| 8                                          | the fan-out rule of the placement        |
|                                            | regions                                  |
+--------------------------------------------+------------------------------------------+
| Core and die fixed at RTL freeze           | commit 62b01be                           |
+--------------------------------------------+------------------------------------------+
| Placed core, die, ring, partition outline, | first placement, runs p1 to p7           |
| slice area, chain length                   |                                          |
+--------------------------------------------+------------------------------------------+
| ``walk_pipe`` slack, IR drop and failed    | commit "Add the first whole sign-off run |
| items                                      | of walk_pipe, as an excerpt"             |
+--------------------------------------------+------------------------------------------+
| Write wait bounds of 9 and 19 cycles       | Murphi pipeline model                    |
+--------------------------------------------+------------------------------------------+
| Read bound of 5 cycles, 40.08 M hits/s     | store testbench, workload run of the top |
|                                            | testbench                                |
+--------------------------------------------+------------------------------------------+
| Reads and write waits of the top runs,     | store monitor of the top testbench,      |
| write wait of 10 cycles, margins of 18 and | ``make bench-sim``; at depths 12 and 16  |
| 20 cycles, reset outcomes                  | ``scripts/latency_depths.sh`` (runs l1   |
|                                            | to l7)                                   |
+--------------------------------------------+------------------------------------------+
| Age delay of a hit, guard of ``LAT_MIN``   | derived here from the register steps of  |
|                                            | the RTL                                  |
+--------------------------------------------+------------------------------------------+
| Routed timing, IR drop and power of the    | run m5 (``make signoff``)                |
| top, cell counts                           |                                          |
+--------------------------------------------+------------------------------------------+
| Clock skew and insertion of run m5         | ``make clock-tree`` and ``make           |
|                                            | link-insertion`` on run m5's build       |
+--------------------------------------------+------------------------------------------+
