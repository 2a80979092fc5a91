===========================
Emerson-RCC Design Review
===========================

The architecture of Emerson-RCC was reviewed against the requirements before any
design work began. The review worked concrete cases through the plan step by
step, recomputed its area, pin, timing, clock and power budgets, and reported
only faults that it could show with a failing case. The plan was then fixed, and
the fixes stand in the Emerson-RCC Specification and the Emerson-RCC Interface.
A second reading of the fixed plan found five further cases, which are entered
in section 2. The floorplan changed after the first routing attempt, and the
review of that change is in section 3.

Each row gives the failing case, its severity, the fix or the reason for none,
and the test or run that covers it. Runs of the top testbench are named by their
run name (for example the ``busy`` run), and every run named here exists and
passes on the RTL and on the synthesized and routed netlists of the top (run
m22, the closing run of release 1.3, Emerson-RCC Specification, section 8.1). A
test marked open does not exist yet or has not run.


1  Review findings
==================

The findings of the review are listed below, serious ones first.

+-----+------------------------------------+----------+----------------------------------+----------------------------------+
| No. | Failing case                       | Severity | Fix or reason for none           | Test or run                      |
+=====+====================================+==========+==================================+==================================+
| 1   | **Crosstalk could not drop the     | serious  | Every passing hit is held until  | ``crosstalk`` run with the pair  |
|     | older hit.** Anodes 9 and 10 fire  |          | the bunch counter passes its     | in both orders.                  |
|     | in one bunch, and the hit with ToT |          | bunch plus the window's upper    |                                  |
|     | 20 arrives 24 core cycles before   |          | bound plus one, and a newer,     | ``latency`` run with an isolated |
|     | the hit with ToT 90. A hit         |          | larger neighbour marks a held    | hit on a quiet tube read out at  |
|     | released after its own comparison  |          | entry as dropped. The window     | ``LAT_MIN``, the upper bound     |
|     | is already stored when its partner |          | span is clamped to 4 x           | plus 14.                         |
|     | arrives. A hit held until it is    |          | (WINDOW_DEPTH - 1) - 2 bunches,  |                                  |
|     | pushed out can stay for thousands  |          | so the hold window never         | ``window`` run at line rate with |
|     | of bunches on a quiet tube, past   |          | overflows at line rate           | the widest span and no           |
|     | any trigger.                       |          | (Specification, section 3.2,     | DROP_FULL.                       |
|     |                                    |          | Interface, sections 6.2 and      |                                  |
|     |                                    |          | 6.3).                            | ``tb/unit/tube_filter_tb.sv``.   |
+-----+------------------------------------+----------+----------------------------------+----------------------------------+
| 2   | **A queued trigger was fetched     | serious  | The fetch starts within a fixed  | ``busy`` run at latency 1,000    |
|     | after its slot reopened.** At      |          | number of core cycles and never  | with 12 hits over the three      |
|     | latency 1,000 a trigger waits      |          | waits for ro_busy. Room for a    | bunches, a trigger and ro_busy   |
|     | while ro_busy is high for 30       |          | whole event is reserved in the   | high for 30 bunches, expecting   |
|     | bunches. The fetch waited for      |          | output FIFO first, or else the   | all hits or the truncated flag.  |
|     | output room, found the next lap's  |          | event becomes a truncated        |                                  |
|     | count, dropped the words by tag    |          | header. The latency range is     | ``latency`` run with triggers at |
|     | and sent an empty event with no    |          | derived from the window, the     | LAT_MIN and at 1,000, and 478    |
|     | flag.                              |          | fetch start bound and the 1,024  | events at LAT_MIN with all four  |
|     |                                    |          | slots. LAT_MIN is the largest    | filters writing each event's     |
|     |                                    |          | hi_eff plus a guard from the     | slots while earlier fetches read |
|     |                                    |          | window depth, so that the hits   | the same banks (finding 26).     |
|     |                                    |          | of an event reach their bank     |                                  |
|     |                                    |          | under full write load            |                                  |
|     |                                    |          | (Specification, sections 4.5 and |                                  |
|     |                                    |          | 4.6, Interface, sections 8.3 and |                                  |
|     |                                    |          | 10.2).                           | An assertion in the readout that |
|     |                                    |          |                                  | every fetch starts within 38     |
|     |                                    |          |                                  | core cycles.                     |
+-----+------------------------------------+----------+----------------------------------+----------------------------------+
| 3   | **The bunch tag aliased.** The tag | serious  | The tag is bits 11:3 of the      | ``tb/store_tb.sv`` with          |
|     | was the low nine bits of the       |          | corrected bunch. Bunches that    | requested bunch 1,999 and its    |
|     | bunch. At latency 1,022 the older  |          | share a slot differ by 1,024, or | older neighbour's slot reopened, |
|     | neighbour, bunch 1,998, meets its  |          | by the orbit length less 1,024   | driven at the store's ports      |
|     | slot reopened for bunch 3,022.     |          | across a wrap, and the orbit     | because latency 1,022 is outside |
|     | Both are 462 modulo 512, so the    |          | length register accepts 1,040 to | the register's range, and the    |
|     | newer hits were sent as bunch      |          | 4,095, so they always differ in  | tag check over every bunch for   |
|     | 1,998.                             |          | those bits (Specification,       | orbits 1,040, 3,564 and 4,095.   |
|     |                                    |          | section 4.2).                    |                                  |
|     |                                    |          |                                  | Message model in                 |
|     |                                    |          |                                  | ``model/murphi``, which fails on |
|     |                                    |          |                                  | a tag of the slot's width.       |
|     |                                    |          |                                  |                                  |
|     |                                    |          |                                  | The ``orbit`` run checks that    |
|     |                                    |          |                                  | the tags of R and of (R + 1,024) |
|     |                                    |          |                                  | modulo the orbit differ for      |
|     |                                    |          |                                  | every orbit length from 1,040 to |
|     |                                    |          |                                  | 4,095 and every R. It passes on  |
|     |                                    |          |                                  | the RTL, and                     |
|     |                                    |          |                                  | ``make checks-selftest`` shows   |
|     |                                    |          |                                  | it failing on a tag of bits 9:1. |
+-----+------------------------------------+----------+----------------------------------+----------------------------------+
| 4   | **A domain reset shifted the       | serious  | link_reset leaves bunch-zero,    | ``link_reset`` and               |
|     | core's bunch time.** link_reset    |          | the trigger capture and the      | ``core_reset`` runs in           |
|     | for 8 bunch clocks dropped bunch   |          | bunch event FIFO alone. After    | mid-traffic, with triggers       |
|     | events, so the core counters ran   |          | reset_n or core_reset the core   | before and after the next        |
|     | about 10 bunches late until the    |          | is unsynchronized until the next | bunch-zero, against the          |
|     | next bunch-zero, and triggers      |          | bunch-zero, the filters drop     | reference model, at the shortest |
|     | returned another bunch's hits      |          | every hit and triggers give      | pulse that SPI can make (one     |
|     | without a flag. core_reset did the |          | flagged empty events (Interface, | frame, about 4 µs) and a long    |
|     | same.                              |          | sections 4.1, 8.5 and 11).       | one.                             |
|     |                                    |          |                                  |                                  |
|     |                                    |          |                                  | Pulses of 1, 8 and 100 bunch     |
|     |                                    |          |                                  | clocks, shorter than SPI can     |
|     |                                    |          |                                  | make, in                         |
|     |                                    |          |                                  | ``tb/unit/link_rx_tb.sv`` and    |
|     |                                    |          |                                  | ``tb/unit/bx_events_tb.sv``.     |
+-----+------------------------------------+----------+----------------------------------+----------------------------------+
| 5   | **A domain reset cut an event on   | serious  | The domain resets do not reach   | ``resets`` run with each reset   |
|     | ro_data.** core_reset after the    |          | the readout, which only reset_n  | at each word position of an      |
|     | header and two words of a          |          | clears, so they never cut an     | event and a board model in the   |
|     | three-hit event emptied the rest.  |          | event. Bit 15 of every output    | testbench that must frame every  |
|     | The board then read a hit word as  |          | word tells a header from a hit   | later event.                     |
|     | a header and misframed every later |          | word (Interface, sections 8.2    |                                  |
|     | event.                             |          | and 11.1).                       |                                  |
+-----+------------------------------------+----------+----------------------------------+----------------------------------+
| 6   | **The SPI reset release waited for | serious  | The SPI shift register and bit   | ``spi`` run with a write in the  |
|     | sclk edges.** sclk is idle after   |          | counter are cleared              | first frame after reset_n, read  |
|     | reset_n rises, so a synchronized   |          | asynchronously while reset_n is  | back, and spi_cs_n released      |
|     | release came two sclk edges into   |          | low or spi_cs_n is high, with no | mid-frame followed by a full     |
|     | the first frame. The first two     |          | synchronizer on sclk. Only the   | frame.                           |
|     | bits were lost and the write went  |          | clk_core side of the handshake   |                                  |
|     | to another register.               |          | has a synchronized reset         |                                  |
|     |                                    |          | (Specification, section 6.3).    |                                  |
+-----+------------------------------------+----------+----------------------------------+----------------------------------+
| 7   | **Scan shift was cleared by resets | serious  | In shift mode every asynchronous | Scan shift simulation through    |
|     | from scan registers.** Shifting    |          | reset comes straight from the    | all chains with walking zeros    |
|     | 0101 through the chain that holds  |          | reset_n pad, after the           | and ones while reset_n is high,  |
|     | the clk_core reset synchronizer    |          | synchronizers and the domain     | in ``tb/scan/``.                 |
|     | cleared every clk_core register    |          | reset bits, and the tester holds |                                  |
|     | whenever a 0 passed its output     |          | reset_n high (Specification,     | Passes on the stitched chains of |
|     | stage.                             |          | section 6.3).                    | the placed top in CI, and        |
|     |                                    |          |                                  | through the routed netlists of   |
|     |                                    |          |                                  | both levels in run m5.           |
+-----+------------------------------------+----------+----------------------------------+----------------------------------+
| 8   | **The turned bank strips faced the | serious  | West pair R90, east pair R270,   | ``scripts/check_floorplan.py``   |
|     | pads.** The SRAM pins are on the   |          | north pair R0, south pair MX     | in CI asserts that each strip's  |
|     | bottom edge. R90 moves that edge   |          | (Specification, section 5.3).    | pin edge is the one nearest the  |
|     | to the east, so giving the east    |          |                                  | ring's centre and fails on a     |
|     | and west pairs R90 and R270 in     |          |                                  | turned bank. Passed in run p7.   |
|     | that order turns both pairs' pins  |          |                                  |                                  |
|     | outward.                           |          |                                  |                                  |
+-----+------------------------------------+----------+----------------------------------+----------------------------------+
| 9   | **Cell area and core size were     | serious  | The store is re-estimated at     | Cell counts of the first         |
|     | underestimated.** About 10,000     |          | 10,000 cells with the fill table | synthesis, runs s1 to s3. The    |
|     | scan registers at 63.5 µm² take    |          | split over the bank slices. The  | store came to 24,446 cells alone |
|     | 0.64 mm² alone, so the cells come  |          | cells are taken as 0.9 mm²,      | at depth 12.                     |
|     | to about 0.9 mm², not 0.7, and a   |          | giving a core of 1.88 mm and a   |                                  |
|     | 1.78 mm core would run at 55 to    |          | die of 2.45 mm, and WINDOW_DEPTH | Run m5: 58,214 cells over the    |
|     | 58%. The 1,024-slot fill table     |          | is expected to move toward 8     | chip after synthesis, 21,662 of  |
|     | alone is 8,000 to 9,000 cells,     |          | (Specification, sections 1.2 and | them in the store.               |
|     | against 6,000 planned for the      |          | 5.1).                            |                                  |
|     | whole store.                       |          |                                  | Utilization in                   |
|     |                                    |          | The planned size is now the      | ``scripts/check_floorplan.py``.  |
|     |                                    |          | synthesized size at WINDOW_DEPTH | The core was fixed at RTL freeze |
|     |                                    |          | 8, about 58,000 cells over the   | at 1,956.48 x 1,958.04 µm,       |
|     |                                    |          | chip, and the core was fixed at  | 51.94% as the plan counts it,    |
|     |                                    |          | RTL freeze (Specification,       | with a die of 2,719 µm, and run  |
|     |                                    |          | sections 1.2 and 5.1).           | m5 routed in it.                 |
+-----+------------------------------------+----------+----------------------------------+----------------------------------+
| 10  | **The south band could not hold    | serious  | A pinwheel ring about 1,143 µm   | Placement runs p4 to p7, with    |
|     | its units beside a large ring.** A |          | across, with the bank slices     | 0.097 overflow in the density    |
|     | ring 1,336 µm tall left 444 µm for |          | along the pin rows inside it.    | map. Slices along the pin rows   |
|     | two 330 µm pipes, four filters and |          | The filters sit in the south     | were 100 to 122% full in run p6. |
|     | four link receivers, 96% raw,      |          | band between the pipes and the   |                                  |
|     | while the inside of the ring was   |          | ring, and the utilization of     | Run p10: the store alone fills   |
|     | 24% used.                          |          | each region is stated            | the ring's inside to 53.5%       |
|     |                                    |          | (Specification, sections 5.3 and | within the halos before repair,  |
|     |                                    |          | 5.4).                            | and each region's utilization    |
|     |                                    |          |                                  | stands in Specification section  |
|     |                                    |          | After run t1 the ring was        | 5.4. Runs t2 and m5 route with   |
|     |                                    |          | widened to 1,300.1 µm and holds  | no overflow.                     |
|     |                                    |          | the store alone (section 3).     |                                  |
|     |                                    |          |                                  | The floorplan check in CI fails  |
|     |                                    |          |                                  | when a global placement of       |
|     |                                    |          |                                  | either level ends above the      |
|     |                                    |          |                                  | overflow target of the level's   |
|     |                                    |          |                                  | settings (0.10), as its case     |
|     |                                    |          |                                  | with a stalled placement shows.  |
+-----+------------------------------------+----------+----------------------------------+----------------------------------+
| 11  | **Differences across the orbit     | minor    | Every time difference, for the   | ``crosstalk`` run with a pair    |
|     | wrap.** Hits at bunch L - 1 and    |          | window and for crosstalk, is     | across bunch zero.               |
|     | bunch 0 read as almost a whole     |          | taken modulo the orbit           |                                  |
|     | orbit apart when the difference is |          | (Interface, section 4.2).        | ``orbit`` run.                   |
|     | taken as a plain 20-bit number.    |          |                                  |                                  |
|     |                                    |          |                                  | ``tb/unit/tube_filter_tb.sv``.   |
+-----+------------------------------------+----------+----------------------------------+----------------------------------+
| 12  | **The longest crossing was         | minor    | Derived again as about 940 µm of | Routed timing of run t2: the     |
|     | understated.** The far data pin of |          | wire. One 8.316 ns cycle still   | return step, up to about 940 µm  |
|     | a strip lies about 900 µm from the |          | covers it, with about 7.3 ns for | of wire and the 8-to-1 mux,      |
|     | ring's centre, not 600 µm.         |          | the wire and the mux             | meets setup with 2.64 ns in hand |
|     |                                    |          | (Specification, sections 4.3 and | (Specification, section 4.3).    |
|     |                                    |          | 5.3).                            | Sign-off slack of run m5 passes  |
|     |                                    |          |                                  | at every corner.                 |
|     |                                    |          |                                  |                                  |
|     |                                    |          |                                  | ``tb/store_tb.sv`` for the cycle |
|     |                                    |          |                                  | count, 5 cycles at every bank,   |
|     |                                    |          |                                  | read by                          |
|     |                                    |          |                                  | ``scripts/read_bound.py``.       |
+-----+------------------------------------+----------+----------------------------------+----------------------------------+
| 13  | **The clk_bx tree was called       | minor    | The tree spans the die, with its | Hold at the link pads at every   |
|     | short.** It must reach the west,   |          | longest branch about 3 mm. The   | corner in sign-off, and          |
|     | south and east edges from the      |          | link capture registers take a    | ``scripts/link_insertion.tcl``   |
|     | north pad.                         |          | trunk of their own, within the   | in both modes at every corner.   |
|     |                                    |          | budgets of 1.84, 1.85 and 1.00   |                                  |
|     |                                    |          | ns at the slow, typical and fast | Run m5: 18 of 40 registers over  |
|     |                                    |          | corners (Specification, section  | the fast budget, worst 1.028 ns. |
|     |                                    |          | 6.2).                            | Run m7: 0.67 to 0.72 ns fast,    |
|     |                                    |          |                                  | 1.49 to 1.57 ns slow, every      |
|     |                                    |          |                                  | budget met. Run m9: 0.83 to 0.89 |
|     |                                    |          |                                  | ns fast, but 1.83 to 1.95 ns     |
|     |                                    |          |                                  | slow, over. Run m11, with the    |
|     |                                    |          |                                  | receivers on the trunk: 0.68 to  |
|     |                                    |          |                                  | 0.75 ns fast, 1.54 to 1.64 ns    |
|     |                                    |          |                                  | slow (1.72 ns in shift mode),    |
|     |                                    |          |                                  | every budget met.                |
+-----+------------------------------------+----------+----------------------------------+----------------------------------+
| 14  | **The locked cell ceilings are     | minor    | No change. The ceilings are      | Size check of run m5: 51,607     |
|     | twice the estimates.** Ceilings of |          | deliberate, because synthesis    | cells at the top without buffers |
|     | 52,000 cells at the top and 6,000  |          | settings alone move the count by | and ties against the 52,000      |
|     | in each partition allow about      |          | half. The size is held by the    | planned (at most 78,000), and    |
|     | twice the 32,000 cells planned.    |          | count of the first synthesis and | 1,591 in walk_pipe against 6,000 |
|     |                                    |          | by WINDOW_DEPTH.                 | (at most 9,000).                 |
|     |                                    |          |                                  |                                  |
|     |                                    |          | With the planned size corrected  |                                  |
|     |                                    |          | to about 58,000 cells            |                                  |
|     |                                    |          | (Specification, section 1.2),    |                                  |
|     |                                    |          | the top's 52,000 planned cells   |                                  |
|     |                                    |          | lie near its synthesized count.  |                                  |
+-----+------------------------------------+----------+----------------------------------+----------------------------------+

2  Second reading
=================

Five more cases came from a second reading of the fixed plan against the
requirements. Each held for the plan as it then stood. The rule that settles
each one is now in the specification, and each has its test.

+-----+------------------------------------+----------+----------------------------------+----------------------------------+
| No. | Failing case                       | Severity | Fix now in the specification     | Test or run                      |
+=====+====================================+==========+==================================+==================================+
| 15  | **The window tested link delay,    | serious  | Each tube has a fine-time window | ``window`` run with this case    |
|     | not hit time.** A photon at        |          | on the corrected fine time,      | and a wrapped range.             |
|     | corrected fine time 115 and a dark |          | which may wrap. The age window   |                                  |
|     | hit at 220 occur in bunch 500 and  |          | stays, to protect the slots      | ``tb/unit/tube_filter_tb.sv``.   |
|     | both reach the filter at bunch     |          | (Interface, sections 6.1 and     |                                  |
|     | 520. Both have age 20, so no age   |          | 10.1).                           | Reference model.                 |
|     | window separates them, and the     |          |                                  |                                  |
|     | dark hit is stored.                |          |                                  |                                  |
+-----+------------------------------------+----------+----------------------------------+----------------------------------+
| 16  | **Events after resynchronization   | serious  | Events stay flagged as           | ``core_reset`` run with this     |
|     | were sent as valid and empty.**    |          | unsynchronized until the trigger | case.                            |
|     | With an orbit of 3,564 and latency |          | comes at least latency + 1 ticks |                                  |
|     | 1,000, core_reset ends at bunch    |          | after the bunch-zero that        | ``resets`` run.                  |
|     | 2,000. After the next bunch-zero a |          | synchronized the core, so that   |                                  |
|     | trigger at bunch 100 requests      |          | the older neighbour lies after   | ``tb/unit/readout_tb.sv``.       |
|     | bunch 2,664, whose hits were       |          | it (Interface, section 8.5).     |                                  |
|     | dropped before the bunch-zero. The |          |                                  |                                  |
|     | board receives an empty event      |          |                                  |                                  |
|     | without a flag, for about 1,000    |          |                                  |                                  |
|     | bunches after every reset.         |          |                                  |                                  |
+-----+------------------------------------+----------+----------------------------------+----------------------------------+
| 17  | **A domain reset could wait        | serious  | Only reset_n clears the trigger  | ``core_reset`` run with ro_busy  |
|     | forever on ro_busy.** Ten words of |          | queue, fetch, output FIFO and    | held high across the reset.      |
|     | a 25-word event have been sent     |          | sender. The domain resets never  |                                  |
|     | when the board raises ro_busy and  |          | wait on ro_busy, and a trigger   | ``link_reset`` run with ro_busy  |
|     | holds it. A domain reset that must |          | during core_reset gives an       | held across the shortest reset   |
|     | empty the output FIFO, but may act |          | unsynchronized header            | and seven events waiting in the  |
|     | only between events, either leaves |          | (Interface, section 11.1,        | output FIFO. It passes on the    |
|     | old readout state beside a cleared |          | Specification, section 6.3).     | RTL, and                         |
|     | store or never ends, so no minimum |          |                                  | ``make checks-selftest`` shows   |
|     | length would suffice.              |          |                                  | it failing on a copy of the RTL  |
|     |                                    |          |                                  | whose link reset waits for       |
|     |                                    |          |                                  | ro_busy to fall.                 |
|     |                                    |          |                                  |                                  |
|     |                                    |          |                                  | ``resets`` run.                  |
+-----+------------------------------------+----------+----------------------------------+----------------------------------+
| 18  | **Truncated headers also need      | serious  | A trigger that gets no header    | ``busy`` run with this case, and |
|     | room, so triggers vanished.** With |          | adds to a saturating 3-bit lost  | with back-to-back triggers that  |
|     | ro_busy held, two full events take |          | count, which goes into the next  | fill the trigger queue.          |
|     | 50 of the 64 FIFO words and 14     |          | header written, and to           |                                  |
|     | truncated headers take the rest.   |          | TRIGGERS_LOST (Interface,        |                                  |
|     | The next trigger has no room for a |          | section 8.3).                    |                                  |
|     | header and is lost without trace,  |          |                                  |                                  |
|     | as is a trigger that finds the     |          |                                  |                                  |
|     | queue full. Later events then      |          |                                  |                                  |
|     | match the wrong triggers.          |          |                                  |                                  |
+-----+------------------------------------+----------+----------------------------------+----------------------------------+
| 19  | **The crosstalk result depended on | serious  | A hit marked as dropped stays in | ``crosstalk`` run with all six   |
|     | arrival order.** Anodes A, B and C |          | the hold window for comparison   | orders of A, B and C and a pair  |
|     | lie in a row with ToT 50, 30 and   |          | until its time ends and is never | of equal ToT.                    |
|     | 10. In the order A, C, B only A is |          | released. Hits with equal ToT    |                                  |
|     | stored. In the order A, B, C, B is |          | are both kept (Interface,        | ``tb/unit/tube_filter_tb.sv``.   |
|     | dropped on arrival, and if a       |          | section 6.2).                    |                                  |
|     | dropped hit leaves the window, C   |          |                                  | Reference model.                 |
|     | is stored. The result for equal    |          |                                  |                                  |
|     | ToT was not stated.                |          |                                  |                                  |
+-----+------------------------------------+----------+----------------------------------+----------------------------------+


3  Review of the changed floorplan
==================================

The floorplan changed after run t1: the bank ring was widened to 235.2 µm
channels, the inside holds the event store alone, the readout stands by the
east pads, a one-word buffer sits beside each filter, each partition heads a
scan chain, and ``LAT_MIN`` rose by one. The change was reviewed against the
requirements and the plan in the same way, on the routed top of run t2 and the
timing of both levels. Its findings are listed below.

+-----+------------------------------------+----------+----------------------------------+----------------------------------+
| No. | Failing case                       | Severity | Fix or reason for none           | Test or run                      |
+=====+====================================+==========+==================================+==================================+
| 20  | **The partitions' scan inputs made | serious  | The functional constraints cut   | Sign-off slack and crossings of  |
|     | a functional path.** With          |          | the path from the two pads to    | runs m4 and m5.                  |
|     | ``scan_in`` wired to               |          | the scan inputs, since           |                                  |
|     | ``link5_frame`` and                |          | ``scan_en`` is held low, and     |                                  |
|     | ``link8_frame``, the pad's 16.2 ns |          | the crossing is listed with its  |                                  |
|     | input delay met the partition's    |          | reason. The shift mode times it. |                                  |
|     | setup arc on ``scan_in``: -12.2 ns |          |                                  |                                  |
|     | in functional mode.                |          |                                  |                                  |
+-----+------------------------------------+----------+----------------------------------+----------------------------------+
| 21  | **Read pipeline places were out of | minor    | Specification section 4.3 gives  | Routed timing of run t2: 3.37,   |
|     | date.** The request starts in the  |          | the places and lengths of run    | 0.55, 2.64 and 6.22 ns in hand.  |
|     | east strip, about 1,880 µm of wire |          | t2. The bound holds with four    | Store testbench.                 |
|     | from bank 6.                       |          | register steps.                  |                                  |
+-----+------------------------------------+----------+----------------------------------+----------------------------------+
| 22  | **Read-data registers stand past   | minor    | The figure was wrong: the wire   | ``make read-path`` on run m7:    |
|     | 60 µm.** 124 of 256 stand further, |          | is buffered, so the read path is | registers up to 405 µm away,     |
|     | up to 394 µm at bank 0, because    |          | bounded by its slack, not by a   | worst slack 0.351 ns at the slow |
|     | the store's region does not cover  |          | length (section 4.4).            | corner (bank 6).                 |
|     | every pin row.                     |          |                                  |                                  |
+-----+------------------------------------+----------+----------------------------------+----------------------------------+
| 23  | **The filter buffer was not        | minor    | Specification section 4.3 now    | All twelve runs of the top       |
|     | specified.**                       |          | describes ``release_skid``.      | testbench.                       |
+-----+------------------------------------+----------+----------------------------------+----------------------------------+
| 24  | **Chains 5 and 8 change domain     | minor    | Kept, and stated in section 6.4: | Scan shift of the placed top in  |
|     | three times.** They begin with the |          | a third lockup latch in each of  | CI and of the routed top in run  |
|     | partition in ``clk_core``.         |          | those chains.                    | m5, and the floorplan check.     |
+-----+------------------------------------+----------+----------------------------------+----------------------------------+
| 25  | **Back-to-back fetches read one    | minor    | None found lost: at ``LAT_MIN``  | ``latency`` run at ``LAT_MIN``   |
|     | bank eight times.** The store      | (open)   | the last landing comes 20 cycles | with fetches for R - 2 and R     |
|     | model allows runs of four.         |          | or more before such a run, and   | back to back, 134 events, no hit |
|     |                                    |          | the model takes no queue at a    | lost. No proof (section 4.5).    |
|     |                                    |          | port. Section 4.5 states the     |                                  |
|     |                                    |          | gap.                             |                                  |
+-----+------------------------------------+----------+----------------------------------+----------------------------------+

The review found no fault in the buffer's order, latency, overflow count or
reset, in the area and density inside and outside
the ring, in the ``clk_bx`` insertion at the link registers (0.873 to 0.972 ns
at the fast corner against the 1.00 ns budget on run t2), or in shift timing at
25 MHz (hold 0.02 ns in hand at the fast corner). Run m5 later exceeded the
insertion budget, run m7 met it with the link trunk, run m9 exceeded it again
at the slow corner, and run m11 met it, as finding 13 gives.


4  Finding after release 1.2
============================

The guard of ``LAT_MIN`` was found short by a directed case after release 1.2.
The finding is listed below.

+-----+------------------------------------+----------+----------------------------------+----------------------------------+
| No. | Failing case                       | Severity | Fix or reason for none           | Test or run                      |
+=====+====================================+==========+==================================+==================================+
| 26  | **Piles into one bank lost hits of | serious  | The guard of ``LAT_MIN`` is      | ``latency`` run: piles of 16, 22 |
|     | R - 1 at LAT_MIN.** With hi_eff    |          | (4 x WINDOW_DEPTH + 12) / 3      | and 30 words into one bank at    |
|     | 48, 40, 32 and 24 the four tubes   |          | ticks, 14 at the built depth, so | ``LAT_MIN``, 0 writes after a    |
|     | release bunches of one bank at     |          | that every word that four full   | read of their slot, margin 18    |
|     | each tick. Four words each at one  |          | hold windows release into one    | cycles. With a guard of 5 it     |
|     | tick, the last of tube 0 written   |          | bank lands before the fetch      | fails: 20 writes after a read.   |
|     | last: at hi_eff plus 5 the fourth  |          | reads its slot (Specification,   |                                  |
|     | word of R - 1 lands after the read |          | section 4.5, Interface, section  | ``scripts/latency_depths.sh`` at |
|     | of its slot, silently.             |          | 10.2).                           | depths 12 and 16.                |
+-----+------------------------------------+----------+----------------------------------+----------------------------------+


5  Checked and found sound
==========================

The review also checked the following and found them sound: the pad counts (22
per side, five VDD, five VSS, four IOVDD, five IOVSS, two I/O pairs beside the
outputs), the macro sizes and pin edges, the SRAM read path at the slow corner
(about 7.4 ns of 8.316 ns with 5% OCV and 0.25 ns uncertainty), the five-cycle
read bound with four register steps, the link and stored word widths, the
calibration address, the line-rate arithmetic, the 12.95 ns output delay, the
output pads into 10 pF (about 4.1 to 4.3 ns at the slow corner, above the pads'
capacitance limit and therefore listed as an exception in the sign-off
configuration), SPI at 10 MHz, the IR split and the orientation of the walk_pipe
partition.
