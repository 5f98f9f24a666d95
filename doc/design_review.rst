Design review
=============

The plan was reviewed against the requirements before design work began, by reading concrete cases through it and
recomputing its budgets. A second review added the cases from 14 on, and a third, of ECO 1 and the spare cells, those from
19 to 25; row 26 came from the ECO's own runs, and row 27 from a simulation at the pins of resets around the BIST. Each row gives the failing case, its severity, the fix
now in the specification, and the test or run that covers it. A cover marked *planned* does not exist yet. The bench
runs are those of ``tb/``, and the unit benches are under ``tests/unit/``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Whole-word tag writes undo a fill: a hit on way 1 reads the tag word, a fill writes way 0, and the hit's LRU write
       restores the old word, so the old tag hits on the new line's data.
     - serious
     - Tag writes use the bit masks (a fill writes its way's tag and valid bit and the LRU bit, a hit only the LRU bit). A
       slot keeps matching its line and victim until every lookup that read the tag word before its write has passed C2.
     - pipeline model; bench ``test=hazards`` (a hit to the other way in each cycle around a fill, two fills to one
       set) and ``test=protocol``; lookup unit bench
   * - 2
     - Replay breaks order or gives one request two tickets: a hit behind an index miss takes its ticket first, or a
       replayed request takes a second one.
     - serious
     - One ticket per request, on the pass that resolves it. A wait at C2 flushes C0 and C1, and the request and those behind
       it are reissued in order from a replay buffer. An index miss takes its slot and ticket on its first pass.
     - message and pipeline models; bench ``test=protocol`` (index miss ahead of a younger miss, then a hit) and
       ``test=hazards`` (index miss then hits, two fetches of one missing line)
   * - 3
     - An odd flash address: octal DDR reads start at even addresses, so the previous line's last byte is parsed as a token.
     - serious
     - Reads start at the even address below, with an offset bit; the slot drops the leading byte (63 + 1 bytes fit 64).
     - bench ``test=lengths`` (every length at odd and even starts; the flash model rejects an odd start); miss-slot
       unit bench
   * - 4
     - The last byte of a read has no capture edge when each byte is captured on the next strobe edge.
     - serious
     - Next-edge capture, and every read runs one ``flash_sck`` cycle longer than its data.
     - bench ``test=lengths`` at 0 and 4.5 ns of data skew; flash unit bench ``skew0`` and ``skew45``; sign-off timing
       on ``flash_dq`` in signoff-08 and signoff-09 (worst setup +0.058 and +0.060 ns, the falling-edge capture in
       ``shift``)
   * - 5
     - A host reset alone leaves the core waiting for data that never comes, or stops the dictionary load for good.
     - serious
     - The core sees a host reset as a flush of requests, tickets, slots and crossings, keeps cache, index and dictionary,
       and restarts an unfinished load. ``host_ready`` stays low until both domains are ready.
     - bench ``test=reset_host`` (in each slot state and in the dictionary load) and ``test=reset_sweep``; the reset,
       random and hazard runs again at ``MISS_SLOTS`` 2 and 6 (``tests/slots/run.sh``)
   * - 6
     - A core reset alone leaves the flash read running, and its data become dictionary bytes.
     - serious
     - The sequencer aborts on a synchronized core reset and reports idle; the core holds its side of the data crossing until
       then. The strobe-domain reset is released only while ``flash_cs_n`` is high. Reset lengths are given in host and core
       cycles (32 of each).
     - bench ``test=reset_core`` (each phase of a line read and of the dictionary load) and ``test=reset_sweep`` (both
       resets from random traffic); flash unit bench ``resets``
   * - 7
     - A corrupt or short line stops every later fetch, or a copy past byte 32 changes words already sent.
     - serious
     - Per-token checks in the decoder, length 0 rejected at the lookup; a corrupt line frees its slot without a tag write
       and its response carries ``host_rerr``.
     - bench ``test=corrupt``; decoder unit bench (every corrupt case)
   * - 8
     - In-order responses break the decode latency, and one assembly buffer is overwritten while it is sent.
     - serious
     - Two line assembly buffers; the decoder holds before the token that completes the critical word until its ticket is at
       the head and the crossing has room.
     - decoder unit bench (latency assertion, at most 6 cycles); pipeline model with the hold; bench ``test=protocol``
       and ``test=hazards`` (back-to-back misses with critical words 7 and 0)
   * - 9
     - The 10 pF board load exceeds the output pads' Liberty limits (2.1 pF, 1.2 ns at the slow corner).
     - serious
     - The 10 pF load stands on the output pads, whose characterized tables reach 15 pF, so each output pad's outside pin
       is listed as a macro pin with that reason. The bidirectional pads' tables end at 10 pF with their own 0.27 pF pin,
       and the 10 pF board load put every ``flash_dq`` pad at 10.29 pF (signoff-01 to signoff-03), so the flash data
       lines take 9.5 pF from the board.
     - sign-off sdc and electrical at every corner in signoff-08 and signoff-09
   * - 10
     - Clock trunk taps from 0.2 to 3.5 mm from the pad spread arrivals by about 1.6 ns.
     - minor
     - Trunk to the sink centroid, matched branches with delay padding, the tree builder below the taps, and the
       balance made again on the global routes (run flow-15).
     - own insertion and skew check (``flow/clock_report.tcl``): 2.701 ns and 0.462 ns on the layout of signoff-08, 2.483 ns and
       0.483 ns on that of signoff-09
   * - 11
     - SRAM input hold was understated (up to 1.38 ns at the slow corner).
     - minor
     - Per-pin values in the plan, early macro clocks within the skew target, room for hold buffers in the channels.
     - sign-off hold at every corner in signoff-08 and signoff-09: +0.132 and +0.147 ns worst
   * - 12
     - Resident throughput falls to 940 words per 1000 cycles if bank reads wait for the head.
     - minor
     - The next hit's bank read starts while the head's last words are sent.
     - bench ``test=workload``: ``hit_words_per_kcycle`` 1000
   * - 13
     - The die was larger than the pads need (2720 um, not 2760).
     - minor
     - 2740 um with the fillers beside the supply pads, fixed at RTL freeze; 52% utilization alone would give 2454 um.
     - floorplan check in CI (``scripts/check_floorplan.tcl``); ``make check-utilization`` (outline arithmetic in the plan)
   * - 14
     - A host reset during a line fill leaves a valid tag on a half-written line, so the victim or the new line hits on mixed
       data.
     - serious
     - A fill that has started finishes its four doublewords and its tag write before the flush drops its slot;
       ``host_ready`` stays low until then.
     - bench ``test=reset_host`` (a host reset in each slot state, then the lines fetched again; a host reset at the
       minimum length in each core cycle of a fill whose victim is a valid line, then the victim and the new line
       fetched again); lookup unit bench (the flush lands on a started fill)
   * - 15
     - The host sees ``host_ready`` fall one round trip late, so requests sent meanwhile are lost or overflow the crossing.
     - serious
     - Credit rule: the chip lowers ``host_ready`` with room for four more requests and accepts them.
     - host port unit bench (credit rule with a 4-cycle host loop); bench host model with the round trip
       (``test=random``)
   * - 16
     - ``host_rerr`` cannot mark all eight words, because the critical word may leave before a later token shows the line
       corrupt.
     - serious
     - ``host_rerr`` marks every word sent after the error is found, always the eighth; the host checks all eight.
     - bench ``test=corrupt``; decoder unit bench
   * - 17
     - A one-sided reset clears crossing pointers before the other domain knows, so a stale word is read as new.
     - serious
     - The side in reset raises its flush first and clears its pointers only after the other side acknowledges.
     - host port unit bench ``races`` (200 one-sided resets timed against the other clock) and flash unit bench
       ``resets``
   * - 18
     - A lookup in a cycle that writes the index arrays reads stale outputs and can hit on another group's entry.
     - serious
     - Lookup issue is blocked in any cycle that writes the index arrays, as for a tag write.
     - pipeline model; lookup unit bench; bench ``test=protocol`` (the record write of an index miss on group 5
       meets lookups of groups 6 and 7, swept over 0 to 20 host cycles)
   * - 19
     - ECO 1's patch, mapped onto the spares' cells, misses setup by far: the 58 gates of the patched netlist's cones
       become 73 spare gates (16 ``o21ai``, 13 ``a21oi``, 9 ``and2``, ...), and since a group holds one of each of the
       first three, they take 16 groups up to 674 um from the counter. The path from the command FIFO's word through
       14 spare gates in 9 groups to ``remaining[12]`` arrives at 14.72 ns against 7.36 ns required at 8.51 ns.
     - serious
     - The spare mix now follows synthesized control logic (three ``a21oi``, ``o21ai``, ``nand2`` and ``inv`` a group),
       each gate takes the spare nearest its inputs' drivers and the counter, and the mapping keeps within the base's
       timing budget, and gates then trade spares of their cell to shorten the patch's wires: the patch fits 7 groups
       within 400 um and closes in our timing at 8.51 ns (+0.44 ns on its own paths); at 7.5 ns it misses by 0.568 ns
       (run eco1-01). Still open and listed, also because sign-off's equivalence proof finds 5 of its 11 bits wrong.
     - the ECO's timing in every mode and corner (``make signoff``, revision ``eco1``); ``signoff/pending``
   * - 20
     - The spare gates and their tie nets are kept from repair, so the ECO's wiring stopped at the first spare
       (``ODB-0369``).
     - serious
     - The ECO lifts the mark on the spares that it uses and on their tie nets, wires and routes them, and sets it again.
     - the ECO step of ``make signoff``; ``make check-spares`` on the base
   * - 21
     - The patch computation could not read the netlist's SRAMs and pads, and looked up the layout's bracketed names with
       their escapes, so it stopped before any patch.
     - serious
     - The SRAM and pad Liberty files are given as black boxes, and the layout's names are written as the netlist writes
       them.
     - the ECO step of ``make signoff``; ECO patch unit bench (bracketed names *planned*)
   * - 22
     - The spares change the base layout, so release 1.3's sign-off does not describe the database that ECO 1 starts
       from.
     - serious
     - The base with spares is signed off as release 1.4's base before the ECO, and the ECO's ``[frozen]`` start is that
       database.
     - ``make signoff``, which signs off the base and then the ECO
   * - 23
     - The plan offered a tie-high for a patch's constant 1, which the ECO refused, and a spare flop for a new state bit,
       which the patch computation refuses.
     - minor
     - A constant 1 now takes the nearest free spare tie-high. A new register still stops the patch computation, so the
       spare flops serve only a patch written by hand.
     - *planned*: an ECO unit case with a constant 1
   * - 24
     - At 10 dummy cycles a 10-byte line's read and gap take 43 host cycles, more than the 40 of one miss and four hits in
       the miss storm, so in ECO 1 the flash sets the storm's pace and its power can differ.
     - minor
     - The storm's power and drop are measured again on ECO 1's layout.
     - ``signoff/cld_chip_eco1_storm.toml`` (power and drop of the ECO's storm)
   * - 25
     - No bench run resets both domains together in one of the four new dummy edges (23 to 26).
     - minor
     - None needed for the design: a reset ends a read at once in any edge, as in the other dummy edges. A run at edge 24
       would show it.
     - bench ``test=reset_core`` and ``test=reset_sweep`` on ECO 1 (edges around the dummy phase); both together at edge
       24 *planned*
   * - 26
     - The patch computation takes a base net as equal to the patched netlist's net where they agree on random vectors,
       and random counts almost never have their low 12 bits 0: at 8.51 ns the ECO's netlist loads the dictionary's read
       (count 4096) as 4,096 edges, and 5 of the counter's 11 bits differ in sign-off's proof.
     - serious
     - Open: directed vectors (counts of 0, powers of two, all ones) and a proof of each reused net before the patch is
       mapped.
     - sign-off's ``equiv`` on the ECO; own gate-level BIST and four-state runs on the ECO's netlist (run eco1-01)
   * - 27
     - The dictionary reload at the fall of ``bist_en`` is lost when a host reset's flush meets it, so ``host_ready``
       rises with the March pattern in the dictionary banks; after a core reset during the BIST the loader queues its
       read as ``bist_en`` falls, the reload sends it back to its start, and it queues a second read, whose bytes
       reach the miss slots.
     - serious
     - ECO 2: the reload only clears the loaded flag, a queued or running read always runs to its end, and the BIST
       does not start during a dictionary read.
     - bench ``test=reset_core +then=bist_resets`` on ECO 2, and the unmended sources planted as a fault in ECO 2's
       sign-off (run eco2-01)

The third review also worked through these cases without a fault. The longest read, the dictionary's 4,096 bytes, takes
4,124 edges, within the 13-bit counter, and the shortest 30. The strobe capture's clear is still released one host cycle
before ``flash_cs_n`` falls, and its first strobe edge now comes about 263 ns later in place of 223 ns. The gap stays four
host cycles. A host reset, a core reset or both in the dummy phase end the read at once and leave the capture unarmed, and
the next read loads the counter afresh. No core-side counter depends on flash cycles, so the latencies in core cycles hold,
and a miss and the dictionary load each take 40 ns longer. The patch changes only the data inputs of the ``remaining``
scan flops, so the chains stay as they are, and the spare flops are held in reset with their data tied low, so they are
known in the four-state check. The ECO bench passes every run on the ECO's RTL and netlist, and fails on the base's
with the dummy-count error.

