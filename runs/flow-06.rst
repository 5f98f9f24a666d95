flow-06: SRAM clock pins early, and the flash clock's estimate before the tree
=============================================================================

The first routed run on the RTL of f71dea5, where ``flash_sck`` toggles on the falling host clock edge, with the flow
of b00068d, failed the routed timing check in ``func`` and ``bist`` (extracted at nominal RC):

.. code-block:: text

   host_clk -> host_clk   -0.859  host_addr[6] -> u_core.u_flash_seq.sck$_DFFE_NN0P_/SCD
   core_clk -> core_clk   -0.532  u_core.u_data_bank3.u_macro/A_DOUT[15] -> u_core.u_data_bank3.read_data[15]$_DFF_P_/D
   Hold below 0
     core_clk -> core_clk   3   -0.073  u_core.u_index0_collar.bist_address[2]$_DFF_PN0_/Q -> u_core.u_index0.u_macro/A_BIST_ADDR[2]
   Clock core_clk: insertion 2.769 ns, skew 0.522 ns; latest u_core.u_data_bank3.u_macro/A_BIST_CLK

Placement timing, which CI runs, failed ``func`` at -0.612 ns on ``u_core.u_flash_seq.flash_dq_oe`` to ``flash_dq[0]``
(``host_clk`` to ``flash_sck``), a path that the routed run met. This run (97808ae and the clock balance of b438759)
decided the three changes below. Its routed figures are on the slow corner's maximum RC, as sign-off extracts.

SRAM clock pins
---------------

The balance put each SRAM's delay cells at the macro's origin, about 400 um from its clock pins, so each cell drove
that wire, and the estimate before routing missed it. Bank 3's ``A_BIST_CLK`` came out 0.32 ns after the registers'
mean, and its ``A_CLK`` only 0.2 ns before its own read register. The cells now go to the pin itself, and each SRAM
clock pin is held 0.1 to 0.4 ns ahead of the latest register (``CLOCK_SRAM_LEAD_MIN`` and ``CLOCK_SRAM_LEAD``).

.. list-table::
   :header-rows: 1

   * - sinks (routed, ns)
     - before: min / mean / max
     - flow-06: min / mean / max
   * - bank registers
     - 2.368 / 2.435 / 2.480
     - 2.517 / 2.618 / 2.719
   * - bank SRAM pins
     - 2.254 / 2.406 / 2.769
     - 2.305 / 2.361 / 2.394
   * - lookup SRAM pins
     - 2.301 / 2.404 / 2.617
     - 2.222 / 2.306 / 2.359
   * - copy SRAM pins
     - 2.247 / 2.285 / 2.331
     - 2.244 / 2.257 / 2.268
   * - insertion / skew
     - 2.769 / 0.522
     - 2.719 / 0.497

Every SRAM clock pin now leads its registers, and the bank 3 read gained 0.2 ns of clock. It still missed by 0.326 ns:

.. code-block:: text

   -0.326     3    2 (  2)  u_core.u_data_bank3.u_macro/A_DOUT[22] -> u_core.u_data_bank3.read_data[22]$_DFF_P_/D
   u_core.u_data_bank3.u_macro/A_DOUT[22] (RM_IHPSG13_1P_512x64_c2_bm_bist)   6.783    9.092
   rebuffer11372/X (sg13g2_buf_1)                                             0.251    9.342
   rebuffer11373/X (sg13g2_buf_1)   0.223 pF  slew 1.401                      1.145   10.488

The output pin is on the macro's north edge (y = 1885 um) and its register stood south of the macro (y = 1663 um), so
the wire ran round it. Repair after routing found no move that paid. This led to the read registers' placement of
flow-07.

Flash clock before the tree
---------------------------

Before the tree every clock is ideal, and the report gives each forwarded clock the delay of its forwarding cells as
source latency. That left out the host clock's input pad, which passes a falling edge 1.11 ns later than a rising one
at the slow corner (1.213 against 0.103 ns). The launching registers see the rising edge and the divider the falling
one, so placement judged ``flash_sck`` about 1 ns early. ``flow/report_timing.tcl`` now adds the pad's difference for a
divider that samples the falling edge, found by the inverting arcs between its clock pin and the pad.

.. list-table::
   :header-rows: 1

   * - ``flash_dq_oe`` to ``flash_dq[0]`` (ns)
     - placement
     - routed
   * - before
     - -0.612
     - met (above 0.14)
   * - flow-06
     - 0.499
     - 0.673

Placement timing then passed in every mode (func and bist 0.064 ns, shift -0.140 ns).

Scan inputs
-----------

With ``constraints/scan_in.sdc`` of b00068d, ``host_addr[6]`` to the host chain's falling-edge head is bounded at the
tester's 16 ns and no longer appears among the failing paths; the routed ``host_clk`` group's worst path is
``host_addr[1]`` to its capture register at 0.094 ns.

What failed or was not run
--------------------------

- The bank 3 read, -0.326 ns (3 bits), and ``u_core.u_copy_engine.write_lanes[2]`` at -0.093 ns, both in ``func`` and
  ``bist``.
- No repair after routing, no GDS (the run was stopped in metal fill for flow-07), no sign-off.
