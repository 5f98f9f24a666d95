flow-17: the SRAM clock lead at 7.5 ns
======================================

flow-16 missed setup at 7.5 ns only on the data banks' reads into their registers (-0.096 ns at sign-off, 168
endpoints). The read takes 7.48 ns of the period before any clock, and the balance had put each data bank's clock pin at
the same time as its own read registers, with 0.645 ns of delay cells in front of it, to hold it 0.05 to 0.25 ns ahead
of the latest register in the whole design.

Change
------

The window of the SRAM clock pins moves to 0.30 to 0.45 ns ahead of the latest register (``CLOCK_SRAM_LEAD`` and
``CLOCK_SRAM_LEAD_MIN`` in flow/config.mk), for both grades. This is useful skew for the reads. The SRAMs' input paths
pay for it, and at 7.5 ns their worst had 0.855 ns to spare (an index array's address, flow-16), so it could give up
0.2 ns. The upper end stays inside the 0.6 ns skew target, since the SRAM pins become the earliest sinks. The balance
scripts say so in their logs (FLW-0096 at the tree, FLW-0104 on global routes). Nothing else changed:
``make final GRADE=133 THREADS=8`` from the same netlist.

.. code-block:: text

   [INFO FLW-0092] Core clock balance: 44 delay cells, latest register 3.104 ns, SRAM clock pins from 2.654 to 2.804 ns.
   [INFO FLW-0095] Core clock on global routes: 62 leaf drivers resized, 16 delay cells added or removed (net),
                   registers from 2.980 to 3.258 ns, SRAM clock pins from 2.817 to 2.960 ns, skew 0.441 ns.
   [INFO FLW-0103] Clock core_clk: insertion 3.093 ns, skew 0.381 ns over 5324 sinks.

Sign-off (``--only slack,clocks,electrical``) passed on the routed layout:

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  electrical   28 of 28 items passed
   PASS  clocks       21 of 21 items passed
   figures: period_ns=7.5 setup_slack_ns=0.081162 hold_slack_ns=0.14487
   setup/func/slow_1p08V_125C: 0.11969 ns, u_core.u_token_align.read_pointer[4]$_DFFE_PN0P_/Q to
                               u_core.u_token_align.window[35]$_DFF_PN0_/D
   setup/shift/slow_1p08V_125C: 0.081162 ns, flash_dq[0] to u_core.u_flash_capture.even_byte[0]$_DFF_N_/D
   port_skew/shift/slow_1p08V_125C/core_clk 0.84942 ns (at most 1.2)

==========================================  ==============  ==============
7.5 ns, slow corner                         flow-16         flow-17
==========================================  ==============  ==============
sign-off setup, func and bist (ns)          -0.096          +0.120
sign-off setup, shift (ns)                  +0.083          +0.081
sign-off hold (ns)                          +0.145          +0.145
sign-off recovery, func (ns)                +1.740          +0.961
worst data bank read, own (ns)              -0.095          +0.135
worst core-internal path, own (ns)          -0.095          +0.067
core clock insertion, skew (ns)             3.075, 0.209    3.093, 0.381
==========================================  ==============  ==============

The data bank reads now stand at +0.135 ns in our own extraction. The worst core-internal path is the token aligner's
window (its read pointer through the 16-byte window's shifter, 22 cells), +0.067 ns ours and +0.120 ns at sign-off, with
the clock against it: it launches at 3.025 ns late and captures at 2.698 ns early. The skew rose from 0.209 to 0.381 ns,
as it should with the SRAM pins earlier, and stays within 0.6 ns. Recovery in ``func`` fell from 1.740 ns (the raw reset
into its synchronizer) to 0.961 ns (the synchronized core reset into a BIST collar in the bank channel), since the
flow's repair buffers the reset net differently in each layout.

Nothing missed, so the other classes of flow-16 (logic depth in the token aligner, the lookup's C3 lengths and the copy
engine, each with more than 0.15 ns left) needed no change to synthesis, placement or the RTL. The 133 MHz grade then
went on to the reset tree and port-net extraction that both grades share.
