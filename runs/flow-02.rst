flow-02: placement timing before setup repair
=============================================

The first run of the placement timing check, ``make place-timing``: the stock buffering and sizing for slew, load and
fanout, detailed placement, then each mode timed at the slow corner (``slow_1p08V_125C``, wire capacitance 12% over the
platform's values for the maximum RC) on placement estimates, with scan flops, clock gates, 5% derates and the limits'
uncertainties in. The check fails a mode whose WNS is below -0.43 ns, 5% of the core clock's period. It failed in all
three, and the reports sorted the misses into four causes.

We first ran it on the RTL of 49240e0, before the placement repair and the two constraint changes below existed.

.. list-table::
   :header-rows: 1

   * - launch -> capture (func)
     - endpoints below 0
     - worst (ns)
     - cause
   * - core_clk -> core_clk
     - 1,408
     - -3.625
     - logic of 22 to 25 cells on the weakest drivers: an ``a22oi_1`` drives 0.12 pF in 1.5 ns
   * - core_clk -> host_clk, host_clk -> core_clk, and the strobe domain
     - 120
     - -2.555
     - scan chains cross clock domains, and a scan data pin's setup check is timed while ``scan_en`` is held low
   * - host_clk -> host_rclk, host_clk -> flash_sck
     - 36
     - -1.542
     - ideal clocks: the forwarded clock reaches its port with none of its output pad's 4.4 to 5.5 ns, the data beside
       it with all of it
   * - core_rst_n -> core_clk
     - 98
     - -1.402
     - the raw reset through the synchronizer's scan bypass to every core register, on 30 cells
   * - shift: scan_en -> falling-edge flops
     - 145
     - -1.993
     - a chain of nine ``buf_1`` that buffering built for load, into the chain heads' falling edge 4 ns after the input

.. code-block:: text

   core_clk -> core_clk
       -3.625   25 (  8)  u_core.u_lookup.c2_address[5]$_DFF_P_/Q -> u_core.u_lookup.c3_base[11]$_DFF_P_/D
       -3.367   23 (  8)  u_core.u_miss_slots.decode[1]$_DFFE_PP0P_/Q -> u_core.u_token_align.window[42]$_DFF_PP0_/D
   core_clk -> host_clk
       -2.555    0 (  0)  u_core.u_flash_capture.u_write_gray_sync.stage2[0]$_DFF_P_/Q -> u_core.u_flash_seq.address[2]$_DFFE_PP_/SCD

Fixes
-----

- Constraints: ``constraints/scan_data.sdc`` makes every scan data pin a false path in ``func`` and ``bist``, where
  ``scan_en`` is 0 by case analysis and no scan data is captured. The chains stay timed in ``shift``.
- Timing check: before the clock tree, each generated clock gets a source latency equal to the delay of its
  forwarding cells, measured on the placed design (``host_rclk`` 5.43 ns, ``flash_sck`` 5.60 ns). The output paths
  then met.
- Flow: setup repair after detailed placement, in all three modes at once (run flow-03).
- The reset bypass is now a kit mux in the RTL (494ecb8), so the raw reset reaches the synchronizers alone.

Run on 6c551f1's RTL
--------------------

We then ran the flow of c360568 again on the newer RTL, with the repair hook left out
(``make place-timing POST_DETAIL_PLACE_TCL=``). The two constraint causes are gone, and only logic remains. It fails:

.. code-block:: text

   [ERROR FLW-0060] Mode func misses the limit: WNS -7.308 ns, below -0.430 ns.
   [ERROR FLW-0060] Mode bist misses the limit: WNS -7.308 ns, below -0.430 ns.
   [ERROR FLW-0060] Mode shift misses the limit: WNS -2.883 ns, below -0.430 ns.

       -7.308    72   26 ( 11)  u_core.u_miss_slots.decode[0]$_DFFE_PN0P_/Q -> u_core.u_token_align.window[57]$_DFF_PN0_/D
       -4.452    90   24 (  5)  u_core.u_lookup.c2_address[3]$_DFF_P_/Q -> u_core.u_lookup.c3_terms[75]$_DFF_P_/D
       -4.209  1810   16 (  4)  u_core.u_miss_slots.queue_read[1]$_DFFE_PN0P_/Q -> u_core.u_miss_slots.buffer[3][321]$_DFFE_PP_/D

Its 2,321 failing core-clock endpoints, at 4.2 to 7.3 ns, came on the same weak drivers, so setup repair at placement was
the next step.
