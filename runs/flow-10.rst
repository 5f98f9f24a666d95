flow-10: port registers' clocks, and ports on the pad cells
===========================================================

Six runs of ``make final`` (flow folders ``flow_a`` to ``flow_f``, flow_e with the flow of c5e33d5) on the RTL of 7e65038, each judged with
``signoff run --only clocks,slack,routing,electrical`` on its DEF. They take the port skew and routing misses of
signoff-01 in turn. The whole flow to GDS takes about 13 minutes on 8 threads.

Ports on Metal5
---------------

The ports were drawn on the bond pads, on TopMetal2, which put 75 signal nets above the Metal5 limit, and ``bist_en`` kept
a second shape on its pad cell, on which the router's checker stopped (DRT-0302). Each port is now one shape on its pad
cell's pad pin, on Metal5 (``flow/port_pins.tcl``). The re-pinned flow-09 database passed ``routing`` alone, and so did
flow_e.

Strobe capture
--------------

The strobe pad passes a falling edge about 1.1 ns after a rising one at the slow corner, because of the 1 ns board
transition, so on one tree the rising-edge capture registers (``odd_byte``) stood 1.1 ns before the mean arrival of the
strobe's registers, nearly all falling-edge ones. ``flow/clock_ports.tcl`` now puts them on a driver of their own behind
delay cells until they reach the falling-edge capture registers. A first aim of 0.4 ns past them (flow_a) came to
0.558 ns against the 0.6 ns bar and gave the flash_dq data paths more hold delay; level with them (flow_c) it is 0.163 ns.

Shift
-----

In ``shift`` the host and strobe trees hung from the test clock muxes, whose core clock input sat on the west tap, below
the core trunk, so those registers stood up to 2.4 ns after the core registers. The muxes now take the core clock from a
buffer at the pad, ahead of the trunk. The host registers then come 0.3 to 0.4 ns before the core registers and the
falling-edge ``sck`` divider 0.7 ns after them. The strobe registers' falling-edge capture of ``flash_dq`` in ``shift``
has only 4 ns after the port's 16 ns budget, and with the mux at the pad it missed setup by 0.020 to 0.026 ns (flow_b,
flow_c). One delay cell ahead of the strobe mux's core clock input (flow_e) puts that group at the late end of the
window and leaves the path at +0.002 ns, which is too thin to keep. A sixth run (flow_f) with the aim at 1.2 ns took two
cells and gave +0.049 ns setup and +0.129 ns hold at sign-off, with the strobe registers 0.897 ns after the mean in
``shift`` (``odd_byte[3]``, bar 1.2 ns).

An antenna diode that the router put on the pad's net in flow_a counted as a clock sink in the own insertion and skew
check (skew 2.313 ns); diodes are no longer sinks there.

.. code-block:: text

   flow_e, signoff run --only clocks,slack,routing,electrical
   PASS  slack        63 of 63 items passed
   PASS  clocks       21 of 21 items passed
   PASS  routing      6 of 6 items passed
   FAIL  electrical   (the eight flash_dq pads' 10.29 pF, signoff/pending)
   port_skew/func/slow_1p08V_125C/flash_dqs 0.16251 ns (at most 0.6)
   port_skew/shift/slow_1p08V_125C/core_clk 0.7359 ns (at most 1.2), u_core.u_flash_seq.sck$_DFFE_NN0P_/CLK at 2.991, mean 2.255
   setup/shift/slow_1p08V_125C 0.002283 ns, flash_dq[1] to u_core.u_flash_capture.even_byte[1]$_DFF_N_/D
   hold/func/fast_1p32V_m40C 0.053852 ns, flash_dq[2] to u_core.u_flash_capture.even_byte[2]$_DFF_N_/D

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - flow-09
     - flow_e
   * - port skew, flash_dqs, slow (bar 0.6 ns)
     - 1.118
     - 0.163
   * - port skew, shift, slow (bar 1.2 ns)
     - 2.396
     - 0.736
   * - worst setup / hold, sign-off (ns)
     - 0.030 / 0.001
     - 0.002 / 0.054
   * - core clock insertion / skew, own check (ns)
     - 2.684 / 0.407
     - 2.432 / 0.407
   * - signal nets above Metal5
     - 75
     - 0
   * - utilization, final (own check)
     - 43.0%
     - 42.7%

Not run on these layouts: DRC, LVS, IR and the source checks; the whole run follows on the frozen RTL.
