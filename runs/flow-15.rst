flow-15: core clock skew, and the LEF's cut resistances in the flow
===================================================================

signoff-04 closed with 0.583 ns of core clock skew against the 0.6 ns bar, up from 0.397 ns in signoff-02. Our own
clock check on that layout gave:

.. code-block:: text

   Clock core_clk at the slow corner: insertion 2.563 ns (limit 3.50), skew 0.583 ns (limit 0.60), 5324 sinks
   latest   u_core.u_copy_engine.merge_dictionary_select\[20\]$_DFF_PN0_/CLK
   earliest u_core.u_data_bank3.u_macro/A_BIST_CLK

   branch            sinks   min ns  mean ns   max ns
   bank                427    2.260    2.348    2.563
   bank SRAM             8    1.980    2.095    2.173
   copy               2329    2.220    2.285    2.408

Both ends of the skew sit in the bank branch. The six latest sinks are copy engine registers (``merge_dictionary_select``)
on one leaf, whose ``buf_4`` stands 250 um south of its driver, between the bank rows and the dictionary rows. They
arrive at 2.563 ns, 0.085 ns after the next register. The earliest sinks are the clock pins of data bank 3 at 1.980 ns,
behind a delay cell that the balance had put there to hold them 0.1 to 0.4 ns ahead of the latest register. The balance
ran behind the tree on placement estimates, which take every clock wire at one resistance per um (2.5 ohm/um, about
four times Metal4's). At the tree it saw the latest register at 2.544 ns and the SRAM pins from 2.144 ns. Routed, the
long wires on the upper layers came out faster, so the bank 3 pins arrived 0.16 ns earlier than estimated, and the one
far leaf did not speed up with the rest.

We found no direct path from the pad drivers of flow-14 to the clock. The drivers sit at the core's edge, away from the
bank branch. They changed the placement, and with it where the tree's leaves fell, and a balance made on estimates alone
moved with it: 0.397 ns in signoff-02, 0.420 ns in flow-13 and 0.583 ns in flow-14, on the same tree scripts.

The flow also took the platform's 2 ohm per cut on Via1 to Via4 (and 0.4 and 0.22 ohm on TopVia1 and TopVia2), which
its RC script applies and every database keeps, where the technology LEF and sign-off take 20, 4 and 2.2 ohm. So the
repairs and our own timing saw cheaper vias than sign-off times.

Changes
-------

- Every stage now takes its parasitics from ``flow/layer_rc.tcl``: the platform's layer values with each cut layer at
  the LEF's resistance, read from the LEF. The repairs' estimates, the ECO's extraction, the fill extraction and the
  views' extraction all use it.
- After global routing, ``flow/clock_route_balance.tcl`` balances the core clock again on global-route parasitics. A
  leaf whose latest register is more than 0.1 ns after the median takes the next larger buffer, kept only where it
  helps. The SRAM clock pins are brought back into their window with delay cells, or lose cells that now hold them past
  it. The window is 0.05 to 0.25 ns ahead of the latest register (was 0.1 to 0.4 ns); the SRAM read paths had more
  than 1 ns of setup to spare.
- The strobe registers' ``shift`` clock stands 1.55 ns after the core registers at the tree (was 1.3 ns), see below.

The first layout with the first two changes (folder ``flow_r``) gave 0.241 ns of skew, but ``shift`` missed by
0.121 ns at sign-off on ``flash_dq[4]`` to its falling-edge capture. The data path carried 4.38 ns of hold cells
against 4.10 ns before, and the capture clock came 0.25 ns later, so setup lost 0.22 ns. With the core registers 0.25
ns later than before, the port skew in ``shift`` had fallen to 0.840 ns of its 1.2 ns, which left room to move the
strobe capture later. The second layout (folder ``flow_t``) did that.

.. code-block:: text

   [INFO FLW-0094] Core clock on global routes: registers from 2.681 to 3.059 ns, median 2.806 ns.
   [INFO FLW-0095] Core clock on global routes: 101 leaf drivers resized, 11 delay cells added or removed (net),
                   registers from 2.686 to 2.996 ns, SRAM clock pins from 2.746 to 2.943 ns, skew 0.310 ns.
   Clock core_clk at the slow corner: insertion 2.871 ns (limit 3.50), skew 0.253 ns (limit 0.60), 5324 sinks

.. list-table:: Before and after (sign-off figures from ``--only slack,clocks,electrical`` on the side layout)
   :header-rows: 1

   * - figure
     - signoff-04
     - flow-15
   * - core clock insertion / skew (own check)
     - 2.563 / 0.583 ns
     - 2.871 / 0.253 ns
   * - setup ``func``, slow corner
     - +0.176 ns
     - +0.239 ns (``flash_dq[2]``)
   * - setup ``shift``, slow corner
     - +0.103 ns
     - +0.083 ns (``flash_dq[6]``)
   * - hold, worst mode and corner
     - +0.123 ns (fast)
     - +0.128 ns (fast)
   * - port skew ``flash_dqs`` / ``shift``
     - 0.138 / 1.061 ns
     - 0.143 / 1.028 ns (bars 0.6 / 1.2)
   * - setup with the fill as a grounded net, ``func`` / ``shift`` (estimate)
     - +0.151 to +0.079 / +0.060 to +0.107 ns
     - +0.240 to +0.231 / +0.057 to +0.125 ns
   * - hold cells (``dlygate``) in the netlist
     - 844
     - 1,133

Insertion grew by 0.31 ns, within the 3.0 ns that we aim for and the 3.5 ns bar, mostly because the vias now cost
what sign-off charges. The latest sink is now an SRAM clock pin (data bank 1, 2.871 ns), 0.13 ns past its window's
ceiling after routing. The 289 more hold cells are the SRAM inputs' share of the smaller lead and the LEF's via
resistance.

What failed or was left
-----------------------

- The flow's own extraction, in the final report and in the ECO, gives each port net (bond pad to pad cell) 1.64 pF
  and, with the LEF's cut resistances, 62 ohm, where the fill extraction of the same database gives 0.02 pF and
  2.5 ohm. Sign-off's slack follows the latter (``func`` +0.239 ns against our final check's +0.032 ns). So our final
  timing is pessimistic on port paths, and the ECO's hold repair sees slower pad edges at the strobe than sign-off
  does, which is the likely source of the longer hold chain on ``flash_dq``. The extractor reports these nets as
  connection faults (the bond pad reaches the pad cell's pin only through the pin's own shape), and we did not change
  that.
- The ``shift`` window on ``flash_dq`` stays the narrowest margin in the design.
