scan-01: scan chains kept to one clock domain
=============================================

CI's early sign-off run on the placed DEF failed its ``constrained`` check in ``func`` and ``bist``:

.. code-block:: text

   FAIL  constrained  24 of 26 items passed
     fail crossings/func: core_clk to host_clk: no bound on the paths to
       u_core.u_clk_rst.u_core_active_sync.stage1$_DFF_P_/SCD, ... and 106 more; core_clk to flash_dqs: ...
       host_clk to core_clk: no bound on the paths to u_core.core_ready$_DFF_PN0_/SCD, ... and 106 more;
       host_clk to flash_dqs: no bound on the paths to u_core.u_flash_capture.even_byte[3]$_DFF_N_/SCD, ...
   PASS  exceptions   3 of 3 items passed
     note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false
       paths inside one clock, at constraints/scan_data.sdc:5

The chains were stitched by location over all 5,786 flops at once, so every chain ran through core, host and strobe
flops. In the functional modes each change of domain along a chain is a crossing, and ``constraints/scan_data.sdc``
made every ``SCD`` pin a false path. Sign-off does not take a false path as the bound that a crossing needs, and a false
path inside one clock needs a proof that we don't have.

Fix
---

The stitching now groups the flops by the clock pad that reaches each clock pin with ``test_mode`` at 0, through
buffers, inverters and the functional input of the test clock muxes. Each domain gets one chain, and every further
chain goes to the domain whose chains are longest. Inside a domain the flops keep the serpentine order over 16 bands,
the falling-edge flops lead, and no chain ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - flops per chain
     - falling-edge flops
   * - 0 to 5
     - ``core_clk``
     - 884, 884, 885, 884, 884, 885
     - 0
   * - 6
     - ``host_clk``
     - 331
     - 0
   * - 7
     - ``flash_dqs``
     - 149
     - 141

``scan_data.sdc`` is gone, so a scan path in ``func`` and ``bist`` is an ordinary path of its own clock. All 5,786
``SCD`` pins now have setup and hold checks in every mode. The longest chain grows from 724 to 885 flops, which makes
a scan load 35 us at 25 MHz.

One exception is still needed. ``host_addr[i]`` is the scan input of chain ``i`` and carries the host port's input
delay on ``host_clk``, so the path into the head of a core or strobe chain is a crossing. Without a bound the timer
relates the two clocks' edges, and ``host_addr[5]`` into ``u_core.u_flash_seq.u_command_fifo.memory[0][10]`` missed by
7.23 ns at placement. ``constraints/scan_in.sdc`` gives these seven paths the crossings' 8.0 ns bound and no hold check,
since the head ignores its scan input while ``scan_en`` is low.

Deleting the false path without restitching is not enough. On the old stitching with the new constraints the early
run passes, because it accepts a crossing that is timed against the other clock, but ``func`` at global placement then
fails on 161 scan data pins fed from a flop of another clock, timed as if the clocks were related.

The check for a synchronizer's first stage at a chain's end looked for a flop whose output had one load. Once stitched,
that output also feeds the scan-out mux, so the check could not fail. It now leaves scan inputs and the scan-out muxes'
test inputs out of the count. A placed DEF with ``u_core.u_clk_rst.u_host_active_sync.stage1`` moved to the end of
chain 1 fails it, and passed before.

Results
-------

RTL of 579326a, flow of 9b487afb, ``make BUILD=build/scan/flow place-timing``, and ``signoff run --early`` on the placed
DEF. Timing is at the slow corner on placement estimates.

.. list-table::
   :header-rows: 1

   * -
     - old stitching, ``scan_data.sdc``
     - old stitching, no false path
     - chains by domain
   * - early ``constrained``
     - FAIL, 24 of 26
     - PASS
     - PASS, 26 of 26
   * - early ``exceptions``
     - PASS, 17, with a proof asked for
     - PASS
     - PASS, 18, no note
   * - ``func`` scan data pins failing from a flop of another clock, at global placement
     - hidden by the false path
     - 161
     - 0
   * - ``func`` and ``bist`` WNS after placement repair (ns)
     -
     -
     - 0.054
   * - ``shift`` WNS after placement repair (ns)
     -
     -
     - -0.089

.. code-block:: text

   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          31 of 31 items passed
   figures: timed_endpoints=48842 exceptions=18 excepted_endpoints=912 max_delays_ns=8

   shift: -0.089  host_addr[7] -> u_core.u_flash_capture.even_byte[3]$_DFF_N_/SCD

The worst ``shift`` path is the scan input into the falling-edge head of the strobe chain, which the tester's 16 ns input
delay leaves 4 ns before the falling edge.

Not run: equivalence, the clock tree and routing, and a whole sign-off. The floorplan check still asks all eight chains
to be balanced against each other, so it fails on the split above until it judges the chains of each domain apart.
