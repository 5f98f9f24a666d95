Chafer-CLD plan
===============

Chafer-CLD is the core of a code-memory bridge for engine controllers. A host fetches 32-byte lines of a 4 MB code image by
word address, and the chip returns each line as eight 32-bit words, critical word first. Lines come from a 16 KB two-way line
cache, or on a miss from an octal xSPI flash, in which each line is compressed on its own against a 4 KB preset dictionary.
The chip is one flat layout, ``cld_chip``, in IHP SG13G2: an 89-pad ring, about 30,000 cells and nine SRAMs, with the core
clock at 117.5 MHz. What is seen at the pins is specified in `interface.rst <interface.rst>`_, and this page covers how the
chip does it, with its floorplan and clocking.

Data flow
---------

A request is captured at the south pads on ``host_clk`` and crosses to the core in an 8-entry asynchronous FIFO. The core
looks it up in a six-stage pipeline, one request a core cycle. A hit takes a ticket naming its (set, way) in the order queue.
A miss takes a miss slot and a ticket naming the slot, and at C5 it writes a flash command into the command crossing. The
sequencer on ``host_clk`` reads the compressed line from flash, and the captured bytes cross back into the slot. The decoder
takes the oldest slot, parses one token a cycle and builds the line in one of two assembly buffers. The line is then written
into the data banks with its tag. The response sequencer serves tickets in order, from the data banks or, for a line still
being decoded, from its assembly buffer, and the words cross to ``host_clk`` in a 16-word asynchronous FIFO.

.. list-table:: Units
   :header-rows: 1
   :widths: 28 12 60

   * - module
     - clock
     - contents
   * - ``cld_host_if``
     - host
     - request capture, ``host_ready``, response output registers, ``host_rclk``
   * - ``cld_lookup``
     - core
     - stages C0 to C5, replay buffer, hazard checks, victim choice, invalidation
   * - ``cld_order_queue``, ``cld_resp``
     - core
     - tickets and pins, response sequencer
   * - ``cld_miss_slots``
     - core
     - ``MISS_SLOTS`` slots with their 64-byte buffers
   * - ``cld_flash_seq``, ``cld_flash_capture``
     - host, strobe
     - xSPI read sequencer, DDR capture
   * - ``cld_token_align``
     - core
     - token window and parse, one a cycle
   * - ``cld_copy_engine``, ``cld_line_buf``
     - core
     - copies, line assembly, critical word
   * - ``cld_fill``
     - core
     - data bank and tag writes
   * - ``cld_dict_load``
     - core
     - dictionary load after reset and BIST
   * - ``cld_bist``, ``cld_bist_collar``
     - core
     - March controller, one collar per SRAM
   * - ``cld_clk_rst``
     - all
     - test clock muxes, reset synchronizers, flush handshakes
   * - ``cld_async_fifo``, ``cld_sync``
     -
     - Gray-pointer FIFOs and two-flop synchronizers

Lookup pipeline
---------------

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - stage
     - work
   * - C0
     - The request leaves the replay buffer or the crossing. Its set addresses the tag array, and its index entry both index
       arrays.
   * - C1
     - SRAM read. Every SRAM output lands in a register beside its macro.
   * - C2
     - Tag compare, index compare, hazard checks against the miss slots, recent tag writes and the order queue, victim
       choice by the LRU bit. The request takes its one ticket here, or waits.
   * - C3
     - First cycle of the add: the lengths of the lines ahead of this one in its group, up to 15 six-bit terms, carry-save.
   * - C4
     - Second cycle: the 24-bit base plus that sum gives the line's flash address.
   * - C5
     - The command (start with bit 0 cleared, count) is written into the flash command crossing.

A miss with an index hit so reaches its queued flash command 6 core cycles after it left C0. A request waits at C2 when its
line is in a slot or is a slot's victim, when both ways of its set are pinned or being filled, or when no slot or ticket is
free. The wait flushes C0 and C1, and it and the younger requests are reissued in order from the replay buffer, so each reads
the tag array again and none overtakes it. A request takes exactly one ticket, on the pass that resolves it. A fetch whose
index entry gives its line length 0 takes an error ticket at C2 and needs no slot and no way. It waits only when no ticket
is free, or while an index-miss slot still holds its line.

An index miss takes a slot and its ticket on its first pass. The slot reads the group's 16-byte record, writes it into the
index arrays and then runs its own line through C3 to C5 with no new ticket, so hits behind it keep flowing. Lookup issue is
blocked in any cycle that writes the tag array or the index arrays, since both are single-port and a lookup in that cycle
would read stale outputs.

Tag writes use the bit masks. A fill writes its own way's tag and valid bit and the LRU bit, and a hit writes only the LRU
bit, and only when the word it read names the hit way as the next to evict. A slot keeps matching its line and its victim
through the C2 check in the cycle after its tag-write cycle, which covers every lookup that read the tag word before the
write. A hit ticket pins its (set, way) until it is served, so no victim choice can take that line. The victim is an invalid
way (way 0 first), else the LRU way, else the other way, and a way is unusable while it is pinned or is a slot's victim.

A slot is released once its line is in the data banks and the order queue has rewritten its ticket: an unserved ticket then
takes over (set, way) as a pin, and a corrupt line's ticket becomes an error ticket. Freeing the slot any earlier would let
a reused slot be named by two tickets. A line's assembly buffer is freed in the same cycle as its slot. By then a good line
is in the data banks and the response sequencer has taken its copy.

The ordering rules were model-checked before the lookup, order-queue and response RTL was written; see
`protocol_models.rst <protocol_models.rst>`_.

Flash port and miss slots
-------------------------

The sequencer runs the xSPI 8D-8D-8D read on ``host_clk``, one byte a host cycle, with ``flash_sck`` the host clock halved.
Reads start at an even address, so the command carries the line's start with bit 0 cleared and an offset bit, and the slot
drops the leading byte when the bit is set. Each byte is captured on the strobe edge after the one that launched it, because
the data may change up to 4.5 ns after its own edge, and every read runs one ``flash_sck`` cycle longer than its data so that
the last byte has an edge. Captured pairs cross to the core in an asynchronous FIFO that is never back-pressured, because a
command is issued only into a slot with room for its whole count.

Each of the ``MISS_SLOTS`` slots (2 to 6, set to 3) holds one line's state and up to 64 bytes. Slots fill in command order
while the decoder works on the oldest slot by ticket, so misses overlap. Ticket order and command order can differ, because
an index miss queues its line read only after its record has arrived, behind younger misses; a decoder that followed command
or arrival order would hold a younger line at its critical token forever.

Decode path
-----------

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - cycle
     - work
   * - T0
     - token parsed, dictionary address presented
   * - T1
     - dictionary SRAM read (both banks, 128 bits)
   * - T2
     - align and merge
   * - T3
     - bytes written into the line assembly buffer; the critical word is complete
   * - T4
     - critical word written into the response crossing (the target allows up to T5)

The decoder parses one token a cycle from the oldest slot and writes up to 8 bytes a cycle into one of two 32-byte line
assembly buffers, so one line can be sent and filled while the next is decoded. A dictionary copy reads both interleaved
banks in one cycle and shifts out its bytes. Line copies read bytes made by earlier tokens, those still in T1 to T3 included.
The decoder holds before the token that completes a line's critical word until that line's ticket is at the head of the order
queue and the response crossing has room, so the word leaves at T4 and never waits. An all-match line is complete at T3 of
its last token, 4 cycles after it, and is then written into the data banks over a 64-bit fill bus, one doubleword a cycle,
with its tag. The token format and the corrupt cases are in the interface specification. A corrupt line frees its slot
without a tag write, and the rest of its response carries ``host_rerr``.

Lines take the two buffers in turn. A line waits for the line two before it to free its buffer, but never for the line just
before it, which can still be sent and filled while the line is decoded. The first token of a line is parsed two cycles
after the last token of the line before, or in the cycle after its buffer is freed, whichever is later, if its first bytes
are in the slot and that token does not wait for the hold before the critical word.

Responses
---------

Responses leave in request order. The head ticket is served from the data banks, or, for a miss whose line is being decoded,
from its assembly buffer as soon as the critical word is whole. A bank read fetches the whole line (all four banks, 256 bits)
into a register, and the words are pushed one a core cycle. The bank read for the next hit ticket starts while the head's
last words are pushed, so resident lines stream at one word a host cycle.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - instances
     - macro
     - contents
   * - ``u_data_bank0..3``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - doubleword n of each line in bank n, address {way, set}
   * - ``u_tag``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - per set: two 9-bit tags, two valid bits, LRU
   * - ``u_index0..1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - per entry: base, sixteen lengths, 5-bit group tag, valid
   * - ``u_dict_even``, ``u_dict_odd``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - dictionary doublewords 2k and 2k+1

At the slow corner a 512x64 read takes 6.42 ns and a 256x64 read 5.15 ns of the 8.511 ns period. Inputs need 0.85 to 1.4 ns
of hold at the slow corner and 0.34 to 0.64 ns at the fast one, against about 0.4 ns of clock-to-output, so reads land straight
in a register beside the macro, and the channels keep room for hold buffers on about 1,400 SRAM input pins. Every SRAM sits
behind a wrapper that ties ``A_DLY`` high and brings out the BIST port.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - mode
     - case analysis
     - clocks
   * - ``func``
     - ``test_mode`` 0, ``scan_en`` 0; ``bist_en`` asynchronous behind a synchronizer
     - ``core_clk`` 8.51 ns, ``host_clk`` 10 ns, ``flash_dqs`` 20 ns, ``host_rclk``, ``flash_sck``
   * - ``bist``
     - ``test_mode`` 0, ``scan_en`` 0, ``bist_en`` 1
     - as ``func``; the BIST runs on ``core_clk``
   * - ``shift``
     - ``test_mode`` 1, ``scan_en`` free so that capture is timed too
     - ``core_clk`` at 40 ns only

The three clocks are mutually asynchronous. ``host_rclk`` is ``host_clk`` forwarded on its output pad and ``flash_sck`` is
``host_clk`` divided by 2, each a generated clock on its output port. The core clock is timed at 8.51 ns, the
specification's longest period, which is slightly faster than 117.5 MHz (8.5106 ns). Setup uncertainty is 3% of each period
(0.256, 0.30, 0.60 and 1.20 ns) and hold uncertainty 0.05 ns. Every crossing is a Gray-pointer FIFO or a two-flop synchronizer with a
bounded maximum delay, half a nanosecond inside the core period (8.0 ns).

Speed grades
~~~~~~~~~~~~

The same RTL, constraints and layout scripts also build a faster grade, ``cld_chip_133``, with the core clock at 7.5 ns
(133 MHz) in ``func`` and ``bist``. Every other clock, port budget, mode, pad and the outline stay as they are, and so do
the latencies in core cycles. The constraints take the core period from ``CORE_PERIOD`` (``make GRADE=133`` sets 7.5),
the crossings' bound follows it to 7.0 ns, and the core clock keeps the 0.256 ns of setup uncertainty of the slower grade
(3.4% of 7.5 ns). Each grade builds in its own folder and has its own sign-off configuration.

At 7.5 ns the data banks' reads bind. A 512x64 read takes 6.79 ns at the slow corner with the late derate, and with the
read register's setup and the uncertainty it leaves nothing for the clock (run flow-16). So the SRAM clock pins lead the
latest register by 0.30 to 0.45 ns in both grades, and the SRAM inputs, which had more than 0.8 ns to spare, pay for it
(run flow-17). The faster grade saves about 23 ns of a miss's latency on an idle chip, about 2.3 host cycles of the 90 or
so that a miss takes, since most of a miss is the flash read on the 50 MHz strobe (``make latency``).

Each reset clears its own domain, and the other domain sees it through a synchronizer as a flush. The domain in reset raises
its flush first and clears its crossing pointers only after the other domain acknowledges that it ignores the crossing, since
the pointer and the flush cross through separate synchronizers and could otherwise arrive a cycle apart. A host reset keeps
the tags, index entries and dictionary, and a fill that has started finishes before the flush drops its slot. A core reset
loses them, so the arrays are invalidated and the dictionary reloads. On a core reset the sequencer aborts its read and
reports idle, and the core holds its side of the data crossing in reset until it sees that report. The strobe-domain capture
takes an asynchronous reset from the host domain that is released only while ``flash_cs_n`` is high, so no strobe edge meets
the release.

Each reset's minimum length is 32 host and 32 core cycles. The slowest chain it must clear is a one-sided reset's handshake:
2 cycles into the reset synchronizer, 3 to carry the flush across, 3 to carry the acknowledge back, 2 for the sequencer to
finish its beat and 3 to report idle, about 13 cycles of the slower clock. 32 leaves more than twice that.

Scan
----

In ``shift`` every flop reaches ``core_clk`` through the test clock muxes, the reset synchronizers are bypassed and the clock
gates are held open. Eight chains are stitched by location after the first global placement, with ``host_addr[7:0]`` as scan
inputs and ``host_rdata[7:0]`` as scan outputs, the falling-edge flops at the head of their chains and no chain ending on a
synchronizer's first stage. Each chain keeps to one clock domain of the functional modes, so that no scan-data path
crosses clocks there: six core chains of 884 or 885 flops, one host chain of 331 and one strobe chain of 149, whose
falling-edge flops lead it (run scan-01).

Floorplan
---------

The south edge sets the die. Its 26 pads of 80 um, two 180 um corners, the 70 um bond pads on each side and the 70 um seal
ring offset on each side make 2720 um, and the I/O fillers beside the supply pads 2740 um square. The synthesized cells
(0.54 mm\ :sup:`2` with their buffers) and the SRAMs (1.02 mm\ :sup:`2`) would fill a 1734 um core at 52% utilization, a
2454 um die with the 720 um that the pad ring, bond pads and seal ring take across. The pads therefore set the outline,
and the core of 2019.84 by 2018.52 um starts at 38.3% (``make check-utilization``). The outline is fixed at RTL freeze.

No vertical signal layer crosses an SRAM, because the macros block Metal1 to Metal4 and Metal5 runs horizontally. The macros
therefore sit in rows, in R0 (pins down) or MX (pins up) only, in pairs that face a shared channel, with a macro-free west
column as the vertical corridor.

.. code-block:: text

              north pads: read data, VDD/VSS x2
      +------------------------------------------------------+
      |          north band: read-data output stage           |
      | west   | data bank 0   data bank 1   (R0, pins down)   |
      | column |   bank channel: read registers, fill,        |  east pads:
      | ~390um |   response sequencer, east output stage      |  read data
      |        | data bank 2   data bank 3   (MX, pins up)     |
      | flash  |                                               |
      | port,  | dict even (R0)      token aligner,            |
      | miss   |   copy channel      copy engine,              |
      | slots  | dict odd (MX)       line assembly             |
      |        |                                               |
      | test,  | index 0 (R0)                                  |
      | clock  |   lookup channel: C0-C5, order queue          |
      | entry  | index 1  tag (MX)                             |
      |   SW   |   south band: request stage, crossing         |
      +------------------------------------------------------+
              south pads: host request, VDD/VSS

The cache rows (two 784 um banks and a 40 um gap) sit 40 um from the east edge of the core and leave a west column of
about 350 um. The east corridor carries the upright wires of the east pads and the bank channel, which the banks would
otherwise force through the west column or the gap: with the rows flush east, global routing overflowed by 2,352 tracks,
and with the corridor by none (run flow-04). Channels start at
100 to 120 um between facing rows, with 20 um halos and soft blockages at the channel mouths, and about 200 um between pairs.
The pads follow the previous part's pinout: host request on the south edge, read data on the north and east edges, flash and
test pins on the west edge and the core clock in the south-west corner slot.

Spare cells
-----------

The layout carries spare cells, so that a logic fix after the masks are made needs new metal and vias only. They stand in
groups of the same mix, each enough for a small cone of control logic with a register or two. The mix follows the cells
that synthesis gives this design's control logic, in which ``a21oi``, ``o21ai``, ``nand2`` and ``inv`` make up most of a
cone: ECO 1's patch, mapped onto the spare cells, took 15 ``a21oi``, 15 ``o21ai``, 13 ``nand2``, 10 ``inv``, 9 ``nor2``,
8 ``and2`` and one or two of the rest (run eco1-01), and the first mix, with one ``a21oi`` and one ``o21ai`` a group, spread
that patch over 16 groups.

.. list-table:: Spare group
   :header-rows: 1
   :widths: 40 20 40

   * - cells
     - count
     - use
   * - ``nand2_1``, ``inv_1``, ``a21oi_1``, ``o21ai_1``
     - 3 each
     - most of a cone of control logic
   * - ``nor2_1``, ``and2_1``
     - 2 each
     - enables, set and clear terms
   * - ``or2_1``, ``xor2_1``, ``xnor2_1``, ``mux2_1``
     - 1 each
     - counters, compares and selects
   * - ``dfrbp_1``
     - 2
     - a new state bit, with its reset
   * - ``tiehi``
     - 1
     - a constant 1 for a patch
   * - ``tielo``
     - 6
     - hold every spare input low, at most 8 inputs each

A group is 29 cells and about 340 um\ :sup:`2`. Every input but a flop's clock is tied low, so a gate's output is constant and
a flop is held in reset, and no spare draws more than leakage and its clock pin's load. The number of groups follows from a
share of 2.5% of the logic cells, about 1,000 cells: a typical late fix of a state machine or a counter takes 10 to 80
gates, and the groups within 400 um of one unit should hold one such fix. About 34 groups take 0.012 mm\ :sup:`2`, a small
part of the free area of a core at 45% density.

The groups are spread by a query on the detailed placement (``flow/spares.tcl``). The core is cut into tiles of 250 um, and
each tile gets groups in proportion to its logic cells, with each flop of a control unit (lookup, order queue, response
sequencer, flash sequencer, dictionary load, fill, BIST, resets and the core's own registers) counting as ten cells, since
a fix is most likely there. A group goes into the free sites nearest the centre of its tile's logic, with every other cell
held in place, so the placement around it stays as it was. Its first flop takes the clock of the domain that has the most
flops in the tile and its second flop the next domain, where that domain has 8 flops or more there, and a domain left
with fewer than two spare flops gets one more group at its densest tile. The flops join their domain's clock net before
the tree is built, so each is a sink of that tree, counts in its insertion and skew, and reaches ``core_clk`` in ``shift``
through the same test clock mux as the other flops of its domain. The spares are then fixed, the gates and ties are kept
from every repair (the flops are not, because the tree builder must connect them), and ``make check-spares`` holds the
result to this plan at placement and at the end of the flow.

The spare flops stay out of the scan chains, which are stitched before them, and the four-state check sees no spare,
since it judges the control outputs. Equivalence in CI runs on the globally placed netlist, which has no spares yet, and
sign-off's equivalence check proves the final netlist with them, as cells that drive nothing.

Revisions
---------

The base chip and ECO 1 differ only in the dummy phase of a flash read, 8 ``flash_sck`` cycles in the base and 10 in
ECO 1, for octal flashes whose read latency is set higher at 50 MHz. The change is one constant of the flash sequencer, the
header of each read (from 24 to 28 ``flash_sck`` edges), and it is made as a metal-only ECO on the base's routed
database with the spare cells. Every other figure in this plan holds for every revision.

ECO 2 mends the dictionary reload after the BIST in the loader, as a metal-only ECO on ECO 1's routed database with the
spares that ECO 1 left free. In the base and ECO 1 the reload pulse sends the loader back to its start. A host flush in
the same cycle took precedence and dropped the reload, and a reload just after the loader had queued its read made it
queue a second one, whose bytes then reached the miss slots. In ECO 2 the reload only clears the loaded flag, even under a
flush, and a read that is queued or under way always runs to its end. The BIST does not start while a dictionary read is
under way, so no read that the March test overwrites can mark the dictionary loaded. The patch needs no register, and
the loader's output that keeps flash bytes out of the miss slots keeps its function.

A read's time in ``host_clk`` cycles of 10 ns, from the cycle in which the sequencer takes the command, to within a cycle
of the sequencer's own steps:

.. list-table:: Flash read timing
   :header-rows: 1
   :widths: 44 28 28

   * - phase
     - base
     - ECO 1
   * - command and address, 3 ``flash_sck`` cycles
     - 6
     - 6
   * - dummy
     - 16
     - 20
   * - data and the extra cycle, count / 2 + 1 ``flash_sck`` cycles
     - count + 2
     - count + 2
   * - ``flash_cs_n`` low half a cycle before the first edge and half a cycle past the last edge's cycle
     - 1
     - 1
   * - gap with ``flash_cs_n`` high
     - 4
     - 4
   * - a 16-byte line's read, gap included
     - 45
     - 49

So each read takes 4 host cycles (40 ns) longer in ECO 1, and the flash serves reads 9% slower for 16-byte lines (4% for
63-byte lines, 97 against 93 host cycles). A miss on an index hit makes one read and a miss on an index miss two, the record's and the line's. The
latencies in core cycles, the miss and decode paths and the two-cycle add do not change. The latency bench measures the
critical word's latency at the host pins on an idle chip, over 80 fetches of the test image (``make latency`` and
``make latency-eco``, on the RTL):

.. list-table:: Miss latency, host cycles of 10 ns, at 117.5 MHz (133 MHz)
   :header-rows: 1
   :widths: 40 30 30

   * - fetch
     - base
     - ECO 1
   * - mean over all 80
     - 91.4 (89.1)
     - 97.5 (95.0)
   * - mean on an index hit
     - 66.2 (64.3)
     - 70.2 (68.2)
   * - mean on an index miss
     - 116.6 (114.0)
     - 124.9 (121.9)
   * - worst, the last word of a 63-byte line behind an index miss
     - 161 (159)
     - 170 (167)

Power and clock
---------------

The core ring sits inside the pad ring and takes the five VDD and five VSS pads, two pairs on the north edge and one on each
other edge. TopMetal1 (vertical) and TopMetal2 (horizontal) form the core mesh, and Metal5 straps cross each SRAM's Metal4
supply pins. Signals use Metal1 to Metal5. The static drop may be 2% at 1.25 times the miss-storm power, so sign-off holds
it to 1.6% at that power itself, and each strap and via carries at most 70% of its LEF DC limit at 1.25 times that power.

The core clock enters at the south-west pad and runs on a trunk of placed buffers to the centroid of its sinks, then on
matched branches to taps in the three channels and the west column, with the tree builder below the taps. Insertion must
stay within 3.5 ns from the pad and skew within 0.6 ns over every sink, SRAM clock pins included. The branch to the east
end of the bank channel is the longest, about 3.5 mm from the pad, and at about 0.5 ns/mm for a repeated trunk at the slow
corner we expected 3.1 to 3.2 ns of insertion. Delay cells behind the tree bring each branch's mean to the latest one,
and the SRAM clock pins stand 0.30 to 0.45 ns ahead of the latest register, which starts their reads early and stays
inside the skew bar. Estimates behind the tree take every clock wire at one resistance per um, and routed, the long
wires on the upper layers came out faster than that (run flow-15). So the balance is made again on the global routes:
a leaf whose registers come late gets a larger driver, and the SRAM pins return to their window. The routed tree has
2.701 ns of insertion and 0.462 ns of skew at 8.51 ns (run signoff-08), and 2.483 ns and 0.483 ns at 7.5 ns
(signoff-09). The core reset has a tree of its own from its synchronizer, a trunk to a tap in each channel, band and the
west column and a tree of eight loads a net below each, built before the first repair (run flow-18).

The host and strobe clocks pass their test clock muxes, and the tree builder makes a tree behind each. Sign-off holds the
registers on a port's paths within 0.6 ns of their clock's mean arrival (1.2 ns in ``shift``). The strobe pad passes a
falling edge about 1.1 ns after a rising one at the slow corner, because of the 1 ns board transition, so on one tree the
rising-edge capture registers of ``flash_dq`` would stand that much before the falling-edge ones. They therefore take a
driver of their own behind delay cells, which bring them level with the falling-edge registers. In ``shift`` the muxes
take the core clock from a buffer at its pad, ahead of the trunk, because the host and strobe trees are shallower than
the core tree. Delay cells ahead of a mux then bring its registers toward the core registers. The strobe registers take
the late end of that window, since a falling-edge capture of ``flash_dq`` in ``shift`` has only the 4 ns after the
port's 16 ns budget, and its data path carries the delay that functional hold needs.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - item
     - derivation
   * - resident throughput
     - The core pushes one word a core cycle from the line register, 117.5 M words/s, against 100 M words/s at the host
       pins, so the response FIFO stays full and the host side sets the rate. Four outstanding requests hold 32 words, more
       than the 15 to 20 host cycles from request to first word.
   * - miss latency
     - About 4 host cycles across the request crossing, 6 core cycles to the command, 3 host cycles across the command
       crossing, 11 ``flash_sck`` cycles of command, address and dummy (220 ns), the data at two bytes a ``flash_sck`` cycle,
       and the decode: about 0.6 us for a 16-byte line.
   * - flash rate
     - One read at a time, about 260 ns of overhead each, so a 16-byte line takes about 440 ns of flash time; the decoder, at
       one token a cycle, is far faster.
   * - dictionary load
     - 4096 bytes at two a ``flash_sck`` cycle plus overhead: about 2,060 cycles of 20 ns, 41 us.
   * - miss slot size
     - 63 bytes of line plus one dropped leading byte: 64 bytes.
   * - output pad inputs
     - At the slow corner an ``sg13g2_IOPadOut16mA`` rising into the 10 pF board load takes 4.24 ns from a 0.02 ns input
       transition, 4.33 ns from 0.25 ns and 5.50 ns from 2.5 ns, the end of its table. The bidirectional pad into 9.77 pF
       moves less. Every output and bidirectional pad input is held to 0.25 ns, so no pad is more than 0.09 ns slower than
       with a sharp input. A ``buf_8`` on the row next to each pad's pin drives it, fixed in place and kept from repair
       with its short net, so that hold delay goes ahead of it.
   * - metal fill
     - The fill is drawn into the GDS after extraction, and sign-off's extractor reads no fill objects. Our own bound
       takes the drawn fill as a grounded net, which overstates floating fill. Grounded fill took up to 0.43 ns from the
       token aligner's paths at 7.5 ns, mostly through our 0.45 um squares beside single-strength gates' long Metal4 and
       Metal5 nets (run flow-19). So the fill stays 2 um beside and 1 um above and below every net of a setup path with
       less than 0.6 ns at the slow corner, and setup and hold with fill must meet in every mode. With that, setup with
       fill is +0.183 ns (``shift``) at 8.51 ns and +0.147 ns (``func``) at 7.5 ns (runs signoff-08 and signoff-09).
   * - cell count
     - Each miss slot costs about 3,900 cells, mostly its 64-byte buffer. At the first synthesis (run synth-slots) two to
       six slots gave 27,761, 31,716, 34,616, 38,734 and 41,926 cells without buffers, pads and macros, so
       ``MISS_SLOTS`` is 3, nearest the planned 30,000. Three slots still overlap two line reads with the decode of a
       third, and the flash serves one read at a time. The frozen RTL gives 32,185.

Verification
------------

The reference model in ``model/`` (compressor, decompressor and image builder, in Tcl) defines the format, and makes the test
images in ``tests/cases/``. The top-level testbench in ``tb/`` is written from this specification, drives the chip's pins
with a host model and a flash model, and checks every returned word against the uncompressed image. Unit benches in
``tests/`` check the crossings, the decoder and the lookup, and the two latency targets are asserted in the RTL. The
protocol models run with ``make model``.

RTL freeze
----------

The RTL is frozen at commit 9705b7e, with ``MISS_SLOTS`` at 3. Coverage runs in CI from there (``make ci``, sign-off's
coverage check with the exclusions and reasons in ``signoff/cld_chip.toml``). A later change of the RTL needs a reason
from a report, a review or a failing test, and is named with it in ``runs/``.

The outline is fixed with it. The rule is 52% starting utilization of the synthesized cells and SRAMs, enlarged only
where the 89 pads need it.

.. list-table:: Outline
   :header-rows: 1

   * - item
     - figure
   * - synthesized cells, buffers included, pads and SRAMs left out
     - 540,419 um\ :sup:`2`
   * - SRAMs (four 512x64, four 256x64, one 256x32)
     - 1,022,620 um\ :sup:`2`
   * - core side at 52%
     - sqrt(1,563,039 / 0.52) = 1734 um
   * - die side at 52%, with 360 um a side for pads, bond pads and seal ring
     - 1734 + 720 = 2454 um
   * - die side the south edge's 26 pads need
     - 26 x 80 + 20 + 2 x 180 + 2 x 70 + 2 x 70 = 2740 um
   * - die (``DIE_AREA``), set by the pads
     - 2740 by 2740 um
   * - core (``CORE_AREA``), on the site and row grid
     - 2019.84 by 2018.52 um, from (360, 359.10)
   * - starting utilization in that core
     - 38.3%

The figures come from ``make check-utilization`` on the frozen RTL's synthesized netlist (34,577 cells, 32,185 without
buffers, pads and SRAMs).
