Protocol models
===============

The line cache answers requests in order while misses overlap, so the lookup, the
order queue, the miss slots, the decoder, the fill and the response sequencer must
agree on who owns a way, which slot a ticket names and when a slot may go. We
checked these rules with two Murphi models before the lookup, order queue and
response RTL was written. Both run under ``make model`` (``model/protocol/run.sh``)
and not in CI. The script fails on any error, on a model that runs past five
minutes and on a missing tool.

Both models use one cache set of two ways, three line addresses that all map to
that set, one index entry that every line's group competes for, two miss slots, a
two-entry order queue and four requests. This is the smallest size at which every
collision below happens: two misses in one set, a hit against a fill, a pinned
way against a victim choice, a full order queue and an index miss ahead of a
younger miss. Lines are a symmetric type, and each start state picks the lines
of the four requests, the tag word and the index entry freely, so hits, misses
and index misses all occur from the first request. Data is modelled as the line
number, so a word of the wrong line shows up as a different number.

Message model
-------------

``model/protocol/messages.m`` has one state machine for each unit and a queue of
messages in front of each receiver. A message waits in its queue for any number
of steps, and a message that the receiver's state does not expect stops the
check. The lookup resolves a request in one step and reads the slot and pin
tables directly, as C2 does.

=================  =====================  ===========================================
message            from, to               meaning
=================  =====================  ===========================================
record data        flash, slot            index record received
line data          flash, slot            compressed line received
index record       slot, lookup           write the index entry, queue the line read
line arrived       slot, decoder          the slot's bytes are all there
grant request      decoder, order queue   the next token completes the critical word
grant              order queue, decoder   the slot's ticket is at the head
critical word      decoder, order queue   critical word written toward the host
line done          decoder, order queue   whole line in its assembly buffer
line corrupt       decoder, order queue   the line is corrupt
fill               decoder, fill          write the banks
tag write          fill, lookup           write the tag word through the masks
drained            lookup, slot           every older lookup has passed C2
release            slot, order queue      the line is in the banks
acknowledge        order queue, slot      the slot's ticket has been rewritten
buffer free        order queue, decoder   a line assembly buffer may be reused
=================  =====================  ===========================================

The model leaves out the pipeline timing (that is the pipeline model's job), the
flash timing and byte counts, the words within a response and the resets. It
uses one line assembly buffer instead of two, which makes the decoder wait for a
buffer more often than the design does.

Pipeline model
--------------

``model/protocol/pipeline.m`` fires one rule per core cycle. Each cycle picks
five inputs freely: a request arrives, the oldest flash read completes, the
decoder takes a step, the response crossing has room, and the decoder finds the
line corrupt. It holds:

* C1 and C2 with the tag word and index hit read in C0, and C3 to C5 with the
  hit's LRU write in C3 and the flash command written at C5
* the replay buffer (issue rewinds to the waiting request) and the flush of C0
  and C1 on a wait at C2
* the tag word with masked writes, the data banks, the index entry
* the slot table (line, victim, state), the decode order, the flash command
  queue and the order queue with its pins
* the stall of lookup issue in a cycle that writes the tag word or the index
  arrays, and no other stall or bypass

The model leaves out C3 and C4 work other than their delay, the decoder's token
count (tokens before and after the critical token are one step each), the
critical word's position within the line, the four fill cycles (one bank write
cycle) and the host clock. Every table that C2 reads is seen as it was at the
start of the cycle, so there is no bypass from a ticket pop, a slot release or a
pin hand-over in the same cycle.

Properties
----------

Both models check the same properties.

=========== ==========================================================================
property    check
=========== ==========================================================================
ownership   No two ways hold one line. A way that a ticket pins is never the victim
            of a slot that has not been released. A valid tag names the line in its
            bank, except in a way that a slot is about to refill.
data        Every word sent is of the requested line: from the bank under the ticket's
            pin, or from the slot's line assembly buffer.
order       Requests are resolved in request order, each takes exactly one ticket,
            responses leave in request order, and no two tickets name one slot.
deadlock    From every reachable state a state is reachable in which every request
            has been answered.
=========== ==========================================================================

The pipeline model also checks that the replay buffer needs no more than three
entries, that a flash read completes only for a slot that waits for it, and
that a pin hand-over applies only to the head ticket after its critical word
has gone. A cover property shows that the hand-over happens.

Runs
----

The figures are from ``model/protocol/run.sh`` with four threads, at the commit
that adds this page.

=========== ========= ======== ===========================================
model       states    time     result
=========== ========= ======== ===========================================
messages    327,944   3 s      no error, every request answered
pipeline    443,861   72 s     no error, hand-over covered 261,968 times
=========== ========= ======== ===========================================

With three requests the pipeline model has 66,671 states and takes 9 s.

Rules decided while modelling
-----------------------------

Each rule below is part of the specification.

1. The decoder takes slots in ticket order, which is the order in which C2
   allocated them. It never takes them in command order or in the order in
   which their data arrives.
2. A slot is freed only after the order queue has rewritten its ticket: a pin
   on (set, way) after a fill, or an error ticket after a corrupt line. Every
   message that names the slot is consumed before the slot is freed, so no
   two tickets ever name one slot.
3. Because of the decoder's hold, a good line's ticket is at the head, with its
   critical word sent, whenever its slot is released. The hand-over to a pin is
   therefore needed only for that head ticket, whose remaining words then come
   from the banks.
4. A slot keeps matching its line and its victim up to and including the C2
   check in the cycle after its tag write cycle. With lookup issue stalled in
   the tag write cycle, that is the shortest window that holds.
5. C2 waits when the order queue is full (counted before this cycle's pop),
   when the line is in an active slot, when the hit way is an active slot's
   victim, and on a miss with no free slot or no usable way. A wait flushes C0
   and C1 and reissues from the waiting request.
6. The victim is an invalid way (way 0 first), else the way named by the LRU
   bit, else the other way. A way is unusable while a ticket pins it or while
   it is the victim of a slot, from the slot's allocation to its release.
7. A hit writes the LRU bit only when the word it read names the hit way as
   next to evict. A fill's tag write in the same cycle wins and the hit's LRU
   write is dropped, since the bit only steers the victim choice.
8. An index miss takes its slot and ticket on its first pass. Its record read
   is queued at C5 like a line read. The index entry is written in the cycle
   after the record arrives, and the slot's line enters C3 in the first cycle
   in which C2 passes nothing on. The index write's own issue stall puts a
   bubble in C2 two cycles later, so the wait is short.
9. The fill writes the banks before the tag word, and one line is filled at a
   time.
10. The decoder's critical token waits until the head ticket names its slot,
    no critical word has been sent for it, and the response crossing has room.
    A corrupt line turns its ticket into an error ticket, and every word still
    to be sent then carries ``host_rerr``.
11. Three replay buffer entries are enough, one for each of C0, C1 and C2.

Counterexamples
---------------

Each row is a fault that a model found, in the rules as first written or in a
rule deliberately broken to show that the check catches it. The broken rules
were applied to a copy of the model and are not kept.

+----+-----------+-------------------------------------------+------------------------------------------+
| #  | model     | rule as written or broken                 | what failed, and the rule now            |
+====+===========+===========================================+==========================================+
| 1  | messages  | A corrupt line freed its slot at once     | The order queue read the slot of a       |
|    |           | (as the plan says), while the critical    | critical word after the slot was freed,  |
|    |           | word and the corrupt mark were still on   | and a reused slot could be named by two  |
|    |           | their way to the order queue.             | tickets. Rule 2.                         |
+----+-----------+-------------------------------------------+------------------------------------------+
| 2  | both      | The decoder took slots in command order   | Deadlock: an index miss queues its line  |
|    |           | (pipeline) or in data arrival order       | read after a younger miss, the decoder   |
|    |           | (messages).                               | holds the younger line at its critical   |
|    |           |                                           | token, and the older ticket at the head  |
|    |           |                                           | never gets decoded. Rule 1.              |
+----+-----------+-------------------------------------------+------------------------------------------+
| 3  | pipeline  | Whole-word tag writes: the fill and the   | The valid-tag check failed: the stale    |
|    |           | hit's LRU write wrote back the word read  | word brought the evicted line back over  |
|    |           | at C0.                                    | the new line's data. Masked writes.      |
+----+-----------+-------------------------------------------+------------------------------------------+
| 4  | pipeline  | The slot was released in its tag write    | A second fetch of the same line that had |
|    |           | cycle.                                    | read the tag word a cycle before the     |
|    |           |                                           | write missed and was filled into the     |
|    |           |                                           | other way as well. Rule 4.               |
+----+-----------+-------------------------------------------+------------------------------------------+
| 5  | pipeline  | A wait at C2 held the request in C2 with  | A hit answered with another line.        |
|    |           | its tag word instead of replaying.        | Replay from C0.                          |
+----+-----------+-------------------------------------------+------------------------------------------+
| 6  | pipeline  | A wait at C2 did not flush C1.            | The younger request took its ticket      |
|    |           |                                           | first. Rule 5.                           |
+----+-----------+-------------------------------------------+------------------------------------------+
| 7  | pipeline  | No pin hand-over at release.              | Deadlock: the head ticket named a freed  |
|    |           |                                           | slot. Rules 2 and 3.                     |
+----+-----------+-------------------------------------------+------------------------------------------+
| 8  | messages  | The slot was freed when it sent its       | The order queue read the freed slot's    |
|    |           | release, before the acknowledge.          | table entry. Rule 2.                     |
+----+-----------+-------------------------------------------+------------------------------------------+
| 9  | pipeline  | C2 did not wait for a hit on a slot's     | A pinned way became a victim. Rule 5.    |
|    |           | victim way.                               |                                          |
+----+-----------+-------------------------------------------+------------------------------------------+
| 10 | pipeline  | The victim choice ignored pins.           | A pinned way became a victim. Rule 6.    |
+----+-----------+-------------------------------------------+------------------------------------------+
| 11 | pipeline  | C2 did not wait for a line in a slot.     | One line in both ways. Rule 5.           |
+----+-----------+-------------------------------------------+------------------------------------------+
| 12 | both      | The critical token went ahead without     | A critical word left in the middle of    |
|    |           | waiting for the head (pipeline), or the   | another response. Rule 10.               |
|    |           | order queue granted any request.          |                                          |
+----+-----------+-------------------------------------------+------------------------------------------+

Rows 1 and 2 changed the plan. The plan frees a corrupt line's slot at once,
and it says that slots fill in command order while the decoder works on the
oldest. The oldest slot must be the oldest by ticket, because an index miss
puts its line read behind younger misses.

Testbench scenarios
-------------------

X, Y, Z, V and W are line addresses with the same set (``host_addr[10:3]``)
and different tags. "Missing" means not in the line cache, and "index miss"
means the line's group is not in the index cache. Every scenario ends with
each response checked word by word against the image, responses in request
order, and the design's assertion that the two ways of a set never hold one
tag. Where a cycle matters, the scenario is swept over every gap from 0 to 20
core cycles.

1. Index miss ahead of a miss (counterexample 2). X is missing with an index
   miss, Y is missing with an index hit. Fetch X, then Y in the next host
   cycle, then a hit. Y's compressed bytes come from the flash before X's. X,
   Y and the hit must be answered in that order, without a hang. Repeat with
   ``MISS_SLOTS`` at 2.
2. Corrupt line with its slot reused (counterexample 1). X is missing and
   corrupt (length 0, and in a second run a token past byte 32 after the
   critical word). Fetch X, then Y and Z, both missing, with ``MISS_SLOTS``
   at 2. X returns eight words with ``host_rerr`` on the eighth, and Y and Z
   return good data with no ``host_rerr``.
3. Hit around a fill (counterexample 3). The set holds V in way 0 and W in
   way 1, and X is missing. Fetch W, X, W and sweep the gap before the second
   W. Then fetch V, which must come from the flash, and X, which must hit.
   Repeat with two misses X and Y to the set.
4. Second fetch of a filling line (counterexample 4). X is missing. Fetch X,
   then X again after each gap. Both return X, and the flash sees one read
   of X.
5. Hit on a victim (counterexamples 5, 9). The set holds V in way 0 and W in
   way 1, with V next to evict. Fetch X (missing), then V after each gap. V
   must return V's data, from the cache or from the flash.
6. Two fetches of one missing line (counterexample 11). Fetch X twice back to
   back, and three times. Only one flash read of X may be seen.
7. Pinned way and the victim choice (counterexample 10). Y is missing with an
   index miss, so its response comes late. The set holds V and W, V next to
   evict. Fetch Y, V, X (X missing). X must not evict V before V's response
   is sent.
8. Pin hand-over (counterexample 7). Fill the response crossing with hits
   (four back-to-back fetches of resident lines), then fetch X (missing,
   short line), then two more missing lines to the same set. X's last words
   leave after its fill, from the banks, and must still be X's.
9. Replay order (counterexample 6). X is an index miss, then fetch Y (hit),
   Z (hit) back to back. Responses X, Y, Z.
10. Critical word hold (counterexample 12). X (critical word 7) and Y
    (critical word 0), both missing, back to back. Y's first word leaves only
    after X's eight.
11. Full order queue. More fetches than order queue entries, mixing hits and
    misses to one set. Every fetch is answered once, in order.
