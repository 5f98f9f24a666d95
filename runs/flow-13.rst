flow-13 and flow-14: drivers beside the output pads, the flash clock register back by its logic
===============================================================================================

Two changes came together. The limits now give ``flash_dq`` a 9.5 pF board load, so the bidirectional pads stay inside
their 10 pF tables (signoff-03 had 10.29 pF on each). And nothing bounded the transition at an output pad's core-side
input. On signoff-03's layout our own check found 50 of 54 pad inputs above 0.3 ns at the slow corner:

.. code-block:: text

   Pad inputs: 54 pins, limit 0.300 ns
   FAIL   1.461  u_pad_flash_dq_5/c2p             sg13g2_IOPadInOut16mA
   FAIL   1.112  u_pad_flash_dq_6/c2p             sg13g2_IOPadInOut16mA
   FAIL   0.760  u_pad_host_rdata_0/c2p           sg13g2_IOPadOut16mA

The pad tables give the bar. At the slow corner ``sg13g2_IOPadOut16mA`` rising into 10 pF takes 4.24 ns from a 0.02 ns
input, 4.33 ns from 0.25 ns, 4.84 ns from 1.26 ns and 5.50 ns from 2.5 ns, the end of its table. The bidirectional pad
into 9.77 pF moves less, from 4.31 to 4.55 ns. So 0.25 ns keeps every pad within 0.09 ns of its sharp-input delay (the
5% derate comes on top; the timer showed 4.60 ns at 0.26 ns and 4.72 ns at 1.46 ns on ``flash_dq``). flow-12's record
put the slow-input penalty at about 3 ns. The tables do not support that figure, and its setup miss on ``flash_dq[5]``
came with the 10.29 pF load past the table's end.

flow-13 (folder ``flow_p``) put a ``buf_8`` at the core edge next to each output and bidirectional pad input (53, since
``flash_sck`` has its buffer at the pad already), placed but free to move. The drivers on the west edge were moved up to
609 um away by repair and legalization, and hold repair after the tree put a ``dlygate4sd3_1`` between each host output
driver and its pad:

.. code-block:: text

   [ERROR FLW-0121] 35 pad inputs are above 0.250 ns, worst 0.405 ns at u_pad_host_rdata_12/c2p.
   u_pad_host_rdata_12 c2p net net15492: hold16102/X(sg13g2_dlygate4sd3_1) u_pad_host_rdata_12/c2p

flow-14 (folder ``flow_q``) places each driver on the free row site nearest the pad's pin, outside the SRAMs and their
halos, as FIRM, and keeps the driver and its short net from repair, so hold delay goes ahead of the driver. The flash
clock's divider register went back by its logic with a kept buffer beside it (flow-12's second layout), since its reset
recovery in ``shift`` had missed placed timing at the pad.

.. list-table:: Before and after (sign-off figures from ``--only slack,clocks,electrical`` on the side layout)
   :header-rows: 1

   * - figure
     - signoff-03
     - flow-14
   * - worst pad input transition, routed (bar 0.25 ns)
     - 1.461 ns
     - 0.124 ns
   * - placed ``shift`` WNS, ideal clocks (bar -0.43 ns)
     - -0.433 ns
     - -0.058 ns (``host_addr[7]`` to a scan input)
   * - setup, worst mode and corner
     - +0.051 ns (``shift``)
     - +0.103 ns (``shift``, ``flash_dq[3]`` to ``even_byte[3]``)
   * - ``func`` setup / output setup
     - not recorded
     - +0.214 / +0.176 ns (``flash_dq[5]``)
   * - hold, fast corner
     - +0.134 ns
     - +0.123 ns
   * - output hold at the fast corner
     - not recorded
     - +0.379 ns (``host_rdata[17]``), every ``flash_dq`` pin above it
   * - electrical
     - open (``flash_dq`` at 10.29 pF)
     - pass, 28 of 28
   * - port skew ``flash_dqs`` / ``shift``
     - 0.144 / 1.062 ns
     - 0.138 / 1.061 ns (bar 0.6 / 1.2)
   * - core clock insertion / skew (own check)
     - 2.351 / 0.397 ns
     - 2.563 / 0.583 ns (bar 3.5 / 0.6)

The placed ``shift`` miss is closed at its cause, and its row leaves ``signoff/pending``. The core clock's skew grew to
0.583 ns, within its 0.6 ns bar but with little room. The latest sink is a copy engine register in the bank branch
(2.563 ns against a branch mean of 2.348 ns); we did not change the tree for it.

Metal fill in the parasitics
----------------------------

The extractor reads no fill objects. With 803,912 squares added as fill on Metal2 and Metal3, it wrote the same SPEF,
byte for byte apart from the date, and the same count:

.. code-block:: text

   [INFO RCX-0045] Extract 44690 nets, 315110 rsegs, 315110 caps, 456823 ccs

So ``make fill-timing`` reads the metal fill of the final GDS (1,693,086 shapes, Metal1 to TopMetal2), adds it to a
copy of the database as wires of one grounded net, extracts with and without it, and times every mode at the slow
corner on both. Grounded fill overstates the coupling of the floating fill that is drawn, so these are estimates, on
the slow side. The GDS keeps the fill alone, which sign-off's decks allow, and equals the database otherwise.

.. list-table:: flow-14, slow corner, own timer (estimates)
   :header-rows: 1

   * - mode
     - setup without fill
     - setup with fill
     - hold (slow) without / with
   * - ``func``, ``bist``
     - +0.151 ns
     - +0.079 ns
     - +0.395 / +0.408 ns
   * - ``shift``
     - +0.060 ns
     - +0.107 ns
     - +0.395 / +0.408 ns

Net capacitance rose from 616.3 to 678.2 pF (10%). ``shift`` gains, because its capture clocks cross more fill than
its data paths do.

The shift window on ``flash_dq``
--------------------------------

The path starts at 16 ns, the port's budget, passes the pad (1.375 ns) and about 4.1 ns of delay cells, which
functional hold on the strobe capture needs at the fast corner, and is captured on the falling edge at 20 ns plus
3.07 ns of clock latency, less 1.2 ns of uncertainty. The strobe registers already take the late end of the shift
clock window (1.061 ns of port skew against 1.2 ns), so a later capture would break the port skew bar, and less data
delay would break functional hold. The window is set by these two bars and the 16 ns budget, not by placement, and we
left it at +0.103 ns.

Not checked in these runs: DRC, LVS and the rest of sign-off, which signoff-04 runs on this layout.
