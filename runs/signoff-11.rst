signoff-11: the 133 MHz base with spares
========================================

The 7.5 ns grade's base layout with spare cells (flow-20) went through ``make signoff-revision GRADE=133
FLOW_VARIANT=base SIGNOFF_FLAGS=--record`` at e478209's scripts on a fresh build. It did not sign off:

::

    FAIL  parasitics   0 of 3 items passed, 309 s
            fail slow_1p08V_125C: 1 of 45603 loaded nets have no or partial parasitics (unrouted or open?): spare_021_low2
    FAIL  slack        62 of 63 items passed, 327 s
            fail setup/shift/slow_1p08V_125C: -0.006242 ns (at least 0), flash_dq[7] to u_core.u_flash_capture.even_byte[7]$_DFF_N_/D
    PASS  lvs          26 of 26 items passed, 2374 s
    SIGNOFF FAIL cld_chip_133 (not signed off): 27 passed; failed: parasitics, slack

Every other check passed, DRC and LVS included. ``--record`` renewed the grade's rows of ``runs/signoff.csv`` from this
run. The run was stopped in its storm power run, so the own checks did not run on this layout.

Shift setup on flash_dq
-----------------------

The miss is the falling-edge capture of ``flash_dq[7]`` in ``shift``, where the port's budget of 16 ns leaves 4 ns
before the falling edge and the data path carries the hold chain that ``func`` needs at the fast corner (own timing had
+0.007 ns). The strobe registers' shift clock stood 1.30 ns behind the core registers (``CLOCK_STROBE_SHIFT_LATE``), a
figure set in flow-18 under the 1.2 ns port skew bar. The 7.5 ns grade now takes 1.40 ns, the 8.51 ns grade keeps 1.30
(e2d422b). Rebuilt from the floorplan:

.. list-table::
   :header-rows: 1

   * - 7.5 ns base
     - own ``func``
     - own ``shift``
     - own hold
     - insertion, skew
     - sign-off setup, hold
   * - e478209 (signoff-11)
     - +0.126
     - +0.007
     - 0.402
     - 2.873, 0.516
     - -0.006, 0.143
   * - e2d422b
     - +0.162
     - +0.080
     - 0.319
     - 2.822, 0.483
     - +0.071, 0.140

The sign-off figures of the second row come from ``signoff run signoff/cld_chip_133.toml --only
parasitics,slack,clocks,electrical``: slack 63 of 63, clocks 21 of 21 (port registers within their bar), electrical 28
of 28. The whole sign-off has not been run on it.

The tie net that sign-off reads as open
---------------------------------------

``spare_021_low2`` ties the inputs of three spare gates low. Its tie cell's pin reaches a Metal2 wire by a via at
(1034.88, 533.61); that wire runs down to a junction at y = 531.30 that the DEF names only in a later path of the same
net. The flow's extraction joins them (the tie's pin and all eight loads on one tree in ``6_final.spef``), and LVS
passes, so the net is connected in the layout. Sign-off's SPEF of the same DEF keeps the tie's pin on a node of its own:

::

    *RES
    1 *243572:L_LO *39760:6 21.1044
    2 *243550:A1 *39760:12 20
    ...            (no resistor joins node 6 to the rest)

The net is routed the same way in both 7.5 ns layouts, so the rebuild kept the fault. The likely cause, not confirmed,
is that sign-off's extraction joins a DEF path only to points named before it. The item stands in ``signoff/pending``
as a ``tool:`` row.
The smallest own checks stand in: LVS of the same layout passes (signoff-11), and the flow's SPEF has the net whole.
At 8.51 ns no net is read as open (signoff-10).
