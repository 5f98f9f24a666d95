Chafer-CLD interface
====================

Chafer-CLD returns 32-byte lines of a 4 MB code image to a host. The host asks for a 32-bit word, and the chip answers with the
eight words of the line that holds it, critical word first. Lines come from a 16 KB line cache, or on a miss from an octal
xSPI flash in which every line is stored compressed on its own against a 4 KB preset dictionary. This page gives what is seen
at the pins, fully enough to verify the chip from. The chip has no programmable registers. The only status, that of the
memory BIST, is read in-band as a line.

Pins
----

All signal pins are 3.3 V pad cells of the IHP SG13G2 I/O library. Outputs drive a 10 pF board load, and the flash data
lines (``flash_dq[7:0]``) 9.5 pF, because the bidirectional pads are characterized only up to 10 pF with their own 0.27 pF
pin. Every input takes a 1 ns board transition.

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 64

   * - pin
     - dir
     - clock
     - function
   * - ``host_clk``
     - in
     -
     - host clock, 100 MHz, 50% duty cycle
   * - ``host_rst_n``
     - in
     - async
     - host-domain reset, active low
   * - ``host_req``
     - in
     - host_clk
     - one fetch in each cycle in which it is high
   * - ``host_addr[19:0]``
     - in
     - host_clk
     - word address of the fetch
   * - ``host_ready``
     - out
     - host_rclk
     - the chip can take requests (see the credit rule)
   * - ``host_rclk``
     - out
     -
     - ``host_clk`` forwarded with the response
   * - ``host_rvalid``
     - out
     - host_rclk
     - ``host_rdata`` holds a response word
   * - ``host_rerr``
     - out
     - host_rclk
     - the word belongs to a corrupt line
   * - ``host_rdata[31:0]``
     - out
     - host_rclk
     - response word
   * - ``core_clk``
     - in
     -
     - core clock, 117.5 MHz
   * - ``core_rst_n``
     - in
     - async
     - core-domain reset, active low
   * - ``bist_en``
     - in
     - async
     - memory BIST request
   * - ``test_mode``
     - in
     - static
     - 1 in scan shift and capture, 0 otherwise
   * - ``scan_en``
     - in
     - core_clk
     - scan shift enable, used with ``test_mode`` only
   * - ``flash_sck``
     - out
     -
     - flash clock, ``host_clk`` divided by 2
   * - ``flash_cs_n``
     - out
     - flash_sck
     - flash chip select, active low
   * - ``flash_dqs``
     - in
     -
     - flash data strobe, one byte per edge
   * - ``flash_dq[7:0]``
     - inout
     - flash_sck / flash_dqs
     - command and address out, data in

The three clocks are mutually asynchronous. ``flash_sck`` and ``host_rclk`` are derived from ``host_clk``.

Address map
-----------

A host word address ``host_addr`` selects bytes ``4*host_addr`` to ``4*host_addr+3`` of the image, little-endian. The line is
``host_addr[19:3]`` and the critical word is ``host_addr[2:0]``. Inside the chip the line cache uses ``host_addr[10:3]`` as its
set and ``host_addr[19:11]`` as its tag. Lines come in groups of 16 (``host_addr[19:7]``), and the index cache keeps the record
of group ``g`` in entry ``g[7:0]`` (``host_addr[14:7]``) under the group tag ``g[12:8]``. These fields matter to a test only
because requests that share a set or an index entry meet on one resource (see `Requests that meet`_).

Flash image
-----------

The flash holds three regions. Addresses are byte addresses of 24 bits.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - region
     - address
     - contents
   * - dictionary
     - 0x000000
     - 4096 bytes
   * - index records
     - 0x001000
     - record ``g`` (16 bytes) at 0x001000 + 16 * ``g``, for 8192 groups
   * - compressed lines
     - 0x021000 on
     - each line's tokens, at any byte address, odd ones included

An index record is read as one 128-bit little-endian number. Bits [23:0] are the flash address of line 0 of the group, and
bits [24+6k+5:24+6k] are the compressed length of line ``k`` of the group, for ``k`` from 0 to 15. Bits [127:120] are
ignored. Line ``k`` starts at the base plus the lengths of lines 0 to ``k-1``, modulo 2\ :sup:`24`. In a valid image every
line lies in the compressed-line region, so the sum never wraps. A length is 1 to 63 bytes, and 0 marks the line corrupt.

Token format
~~~~~~~~~~~~

A compressed line is a sequence of tokens, the first at the line's first byte. Each token makes 1 to 8 bytes of the line in
order, starting at output position ``p`` (0 to 31).

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - first byte
     - bytes
     - meaning
   * - ``1LLL OOOO``
     - 2
     - dictionary copy: ``L+1`` bytes from dictionary offset ``{OOOO, second byte}``; offsets wrap at 4096
   * - ``01LL LDDD``
     - 1
     - short line copy: ``L+1`` bytes from distance ``D+1`` (1 to 8)
   * - ``001D DDDD``
     - 2
     - long line copy: distance ``D+1`` (1 to 32), length ``second byte[2:0] + 1``; ``second byte[7:3]`` is ignored
   * - ``000x xLLL``
     - ``L+2``
     - literal run: the next ``L+1`` bytes are copied; bits ``x`` are ignored

A line copy with distance ``d`` copies byte ``p-d+i`` of the line to ``p+i`` for ``i`` from 0 upward, one byte after the
other, so an overlapping copy repeats a pattern (distance 1 repeats the last byte ``L+1`` times). The compressor writes 0 in
ignored bits.

A line is corrupt when:

- its length in the index record is 0;
- a token would make a byte past byte 31 (``p`` plus the token's length exceeds 32);
- a token's bytes run past the line's compressed length;
- a line copy reaches before byte 0 (its distance exceeds ``p``), which distance 32 always does;
- the compressed bytes end before 32 bytes are made.

Bytes that follow the token which makes byte 31 are ignored. A corrupt line is never cached, so each later fetch of it reads
the flash again (a line of length 0 needs no line read) and is marked again.

Host port
---------

Requests
~~~~~~~~

The chip captures ``host_req`` and ``host_addr`` at each rising edge of ``host_clk``, and each capture with ``host_req`` high
is one fetch. There is no acknowledge. Acceptance follows a credit rule instead, since the host sees ``host_ready`` one round
trip late.

The chip drives ``host_ready`` from a register on ``host_clk``, and it leaves with ``host_rclk``. The chip accepts every
request that it captures while ``host_ready`` is high at its pin, and up to four more in the four ``host_clk`` cycles after
``host_ready`` falls. It lowers ``host_ready`` early enough to have room for those four. So a host that starts a request only
after sampling ``host_ready`` high on a rising edge of ``host_rclk``, and whose loop from that edge to a request captured by
the chip takes at most four ``host_clk`` cycles, never loses one. A request captured outside the rule may be dropped and then
gets no answer.

``host_ready`` is low:

- while either reset is asserted, and after either reset until the chip is ready again (the dictionary is loaded and the cache
  and index entries are invalid);
- while the request crossing is nearly full, as above;
- from the rise of ``bist_en`` until the BIST has run, and from its fall until the chip is ready again.

Responses
~~~~~~~~~

Every accepted request gets exactly one response of eight words, in the order in which the requests were accepted. A
response starts with the critical word ``host_addr[2:0]`` and wraps within the line: words ``w``, ``w+1``, ... modulo 8. Each
word is marked by ``host_rvalid``. Words of one response may have gaps between them, but responses never interleave. The host
cannot stall responses and must take a word in every cycle in which ``host_rvalid`` is high.

``host_rvalid``, ``host_rerr`` and ``host_rdata`` change after a rising edge of ``host_rclk`` and are valid at the next one,
with 0 to 4.0 ns of output delay. ``host_rerr`` is never high for a good line. For a corrupt line, every word sent after the
chip finds the error carries ``host_rerr``, and the eighth word always does. The critical word may have left before the error
was found, so a host must check every word of a response, or at least the eighth, before it uses any.

Throughput
~~~~~~~~~~

Back-to-back fetches of resident lines stream at one word per ``host_clk`` cycle, apart from the gap between responses; the
specification's goal is at least 950 words per 1000 ``host_clk`` cycles. The first word of a miss follows the flash read,
about 0.45 to 1.6 us after the request on an idle chip: the least for an early critical word of a line whose index entry is
held, the most for the last word of a 63-byte line behind an index miss (``make latency``, on the RTL). The longer
dummy phase of ECO 1 and ECO 2 adds 40 ns to each flash read, so 40 ns to a miss on an index hit and 80 ns behind an index
miss.

Flash port
----------

The flash is an octal xSPI device in octal DDR mode from power-up (8D-8D-8D). The chip issues only reads, one at a time, each
as follows. ``flash_sck`` idles low and toggles only while ``flash_cs_n`` is low; the chip moves one byte on each of its edges.
The revisions of the chip differ here only in the dummy phase: the base chip waits 8 ``flash_sck`` cycles, and ECO 1 and
ECO 2 wait 10, for flashes whose read latency is set higher at 50 MHz.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - phase
     - base, ``flash_sck`` cycles
     - ECO 1 and 2, ``flash_sck`` cycles
     - ``flash_dq``
   * - command
     - 1
     - 1
     - 0xEE on the rising edge, 0x11 on the falling edge, driven by the chip
   * - address
     - 2
     - 2
     - four bytes, most significant first (the first is 0x00), driven by the chip
   * - dummy
     - 8
     - 10
     - the last address byte stays driven until half a ``flash_sck`` phase after the first dummy edge, then not driven by
       the chip
   * - data
     - count / 2 + 1
     - count / 2 + 1
     - driven by the flash, one byte per ``flash_dqs`` edge
   * - whole read
     - count / 2 + 12
     - count / 2 + 14
     - ``flash_cs_n`` low for count + 25 ``host_clk`` cycles in the base and count + 29 in ECO 1 and ECO 2

The flash must give its first data byte on the first ``flash_sck`` edge after the dummy phase, so its dummy cycle setting must
equal the revision's count exactly. A flash set for fewer cycles gives its data early and the chip takes the wrong bytes, and one
set for more gives its data late and the chip ends the read before the last bytes. The gap between reads, the extra cycle, the
command and address phases and every latency in core cycles are the same in every revision.

The chip changes command and address bytes and ``flash_cs_n`` no earlier than 0 ns after a ``flash_sck`` edge at its pins,
and holds them stable from 4.0 ns before the next edge; they change about half an SCK phase after each edge. This relies on
a ``host_clk`` duty cycle of 50%.
During data, byte 0 is launched by the flash on the first rising edge of ``flash_dqs`` and byte ``n`` on edge ``n``. Each
``flash_dqs`` edge may follow its ``flash_sck`` edge by 0 to 10 ns at the pins. Data may change up to 4.5 ns after each
strobe edge, so the chip captures byte ``n`` on strobe edge ``n+1``. The chip runs one
``flash_sck`` cycle more than its data needs so that the last byte has an edge, then raises ``flash_cs_n`` for at least two
``flash_sck`` cycles.

Every read starts at an even address and has an even count. For a line at address ``a`` with length ``L``, the read starts at
``a`` with bit 0 cleared, and the chip drops the first byte when ``a`` is odd, so the count is ``L`` plus ``a[0]``, rounded up
to even (64 at most). An index record read is 16 bytes at 0x001000 + 16 * ``g``. The dictionary is read as 4096 bytes from 0.

Resets
------

Both resets are asynchronous and active low. Each must be held low for at least 32 ``host_clk`` cycles and 32 ``core_clk``
cycles, with both clocks running; ``flash_dqs`` need not run. The two may be asserted alone or together, in any order.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * -
     - ``host_rst_n`` alone
     - ``core_rst_n`` alone
   * - requests accepted before, or captured while it is asserted
     - dropped, no answer
     - dropped, no answer
   * - responses under way
     - stop at once
     - stop at once
   * - flash read in flight
     - ``flash_cs_n`` high at once, data dropped
     - ``flash_cs_n`` high at once, data dropped
   * - cached lines and index entries
     - kept
     - invalidated
   * - dictionary
     - kept; a load that was under way restarts
     - loaded again
   * - a line being written into the cache
     - finishes, so a cached line is whole
     - lost with the cache

No port accepts a transfer while the logic behind it is in reset. After either reset ends, ``host_ready`` rises only when both
domains are out of reset and the core is ready, and a request in the first cycle after it rises is served normally. After a
core reset, or after a host reset that broke into the dictionary load, the chip reads the dictionary again first, which takes
about 42 us.

Memory BIST
-----------

``bist_en`` is asynchronous. When it rises, the chip lowers ``host_ready``, finishes the responses already owed, and then runs
a March C- test on all nine SRAMs at once, at the core clock (about 5,200 core cycles). It then raises ``host_ready`` and
answers every fetch with a status line: eight words, each equal to the status word below, with ``host_rerr`` low. When
``bist_en`` falls, ``host_ready`` falls, the cache and index entries are invalidated and the dictionary is loaded again before
``host_ready`` rises.

A host reset while ``bist_en`` is high leaves the test and its status as they were. After a core reset, ``host_ready``
stays low until ``bist_en`` falls, and the chip then becomes ready as after a core reset.

The tester must keep ``bist_en`` high until ``host_ready`` has risen with the status lines, and lower it only once every
status fetch has been answered. A pulse that ends earlier, or a status line still owed when ``bist_en`` falls, gives no
defined result: the status words may show done low, and a pulse that ends before the March test starts leaves the cache
valid.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bit
     - status word
   * - 31
     - done
   * - 30
     - pass: every SRAM passed
   * - 29:9
     - 0
   * - 8:0
     - fail flags: 0 to 3 data banks 0 to 3, 4 tag array, 5 and 6 index arrays 0 and 1, 7 and 8 dictionary banks even and odd

Scan
----

With ``test_mode`` high every flip-flop runs on ``core_clk``, the reset synchronizers are bypassed (both resets must be held
high) and clock gates are open. Eight chains shift while ``scan_en`` is high, from ``host_addr[i]`` to ``host_rdata[i]`` for
``i`` from 0 to 7, at up to 25 MHz. Each chain begins with its falling-edge flip-flops. Chain lengths and order come from the
layout and are listed with the netlist.

Requests that meet
------------------

Requests can meet on one line, one cache set or one index entry. In every case each request gets its own line's data, and
responses keep request order. What differs is only when the data come and how often the flash is read.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - two fetches of one missing line
     - one flash read; the second fetch waits for the line to be cached and then hits
   * - a fetch of the line being evicted by a miss
     - if it was looked up before the miss chose its victim, it hits and the line stays until it is served; otherwise it waits
       until the new line is cached, misses, and the old line is read again
   * - a fetch that hits the other way of a set during a fill
     - it hits, and the fill is kept whole
   * - two misses to one set
     - both lines are read and returned; which of them stays cached depends on the order of the fills
   * - a fetch to a set whose two ways are both owed to earlier fetches
     - it waits until one of them is served
   * - two index misses to one entry with different group tags
     - each line is located with its own group's record; the entry ends with the record that arrives last, and how often a record is read is free
   * - a fetch after an index miss, to another line
     - it is looked up at once but answered after the index-miss line
   * - a fetch during the dictionary load, the BIST or a reset
     - not accepted: ``host_ready`` is low
   * - a fetch of a corrupt line
     - eight words marked as above; the line is not cached
