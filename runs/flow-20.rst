flow-20: spare cells in the base layout, and the flash port's output registers beside their pads
=================================================================================================

Release 1.4 puts spare cells into both grades' layouts, so that a logic fix after the masks are made needs metal and
vias only (plan, "Spare cells"). This record gives the runs that decided where and when the spares go in, and the fix
that the first of them made necessary. Every figure is our own timing at the slow corner on extracted wires
(``make final``), unless named otherwise.

First insertion, after global placement
----------------------------------------

The first script put the groups at the centre of each tile's logic right after global placement, as cells of their own,
and let the later placement, repair and tree steps take them in. Both grades then missed:

.. list-table::
   :header-rows: 1

   * - grade
     - ``func`` WNS
     - worst path
     - core clock skew
   * - 8.51 ns
     - -1.029 ns
     - ``u_flash_seq.flash_dq_oe`` to ``flash_dq[7]``
     - 0.634 ns, over the 0.6 ns target
   * - 7.5 ns
     - -0.350 ns
     - ``u_token_align.read_pointer[5]`` to ``window[33]``
     - 0.562 ns

The 8.51 ns path is the flash data output enable, whose register stands with the flash sequencer about 1.4 mm from the
west pads and drives all eight ``flash_dq`` pads' drivers::

    u_core.u_flash_seq.flash_dq_oe$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)    0.606   12.281
    load_slew8565/X (sg13g2_buf_1)                                     0.956   13.237
    load_slew8566/X (sg13g2_buf_1)                                     0.971   14.208
    u_pad_flash_dq_7_c2p_en_driver/X (sg13g2_buf_8)                    0.380   14.588
    u_pad_flash_dq_7/pad (sg13g2_IOPadInOut16mA)                       4.537   19.125
                                                                                -1.029   slack (VIOLATED)

In release 1.3 the placement repair had rebuilt this net as a chain of inverters (slack +0.195 ns). With some 900 more
cells in the global placement, the repairs took other turns and left two single-strength buffers on the 1.4 mm wire,
which the routed ECO rounds did not mend. The spares had moved the logic around them, so that the whole flow after
global placement saw a different design.

Insertion after detailed placement
----------------------------------

The groups now go in after the first detailed placement, into the free sites nearest each tile's centre with every other
cell locked (``flow/place_repair.tcl``), and are fixed from then on. Placement up to that point is that of release 1.3,
and the spares' flops still join their clock nets before the tree is built. At 7.5 ns this closed (``func`` +0.142,
``shift`` +0.170 ns, skew 0.398 ns), and at 8.51 ns ``func`` was still -0.421 ns on the same output enable path, with
buffers of size 2 on the long wire this time. The path is sensitive to small changes because its register is far from
its pads, not because of the spares.

Flash output registers beside their pads
----------------------------------------

The fix takes the long wire out of the port path: after global placement, each register that drives a flash pad's
driver stands 20 um inside the centre of its pads' drivers (``flow/flash_registers.tcl``, ten registers: the output
enable, the eight data bytes and ``flash_cs_n``). The long wire is now on the registers' data inputs, inside a
``host_clk`` cycle of 10 ns. The spare group mix was changed in the same rebuild (plan, "Spare cells"; run eco1-01).

.. list-table::
   :header-rows: 1

   * - grade, step
     - ``func`` WNS
     - ``shift`` WNS
     - hold
     - insertion, skew
   * - 8.51 ns, spares after global placement
     - -1.029
     - 0.026
     - 0.374
     - 2.822, 0.634
   * - 8.51 ns, spares after detailed placement
     - -0.421
     - 0.077
     - 0.380
     - 2.823, 0.513
   * - 8.51 ns, flash registers at their pads, new mix
     - +0.179
     - +0.022
     - 0.392
     - 2.827, 0.423
   * - 7.5 ns, spares after global placement
     - -0.350
     - 0.016
     - 0.353
     - 2.568, 0.562
   * - 7.5 ns, spares after detailed placement
     - +0.142
     - +0.170
     - 0.358
     - 2.967, 0.398
   * - 7.5 ns, flash registers at their pads, new mix
     - +0.126
     - +0.007
     - 0.402
     - 2.873, 0.516

The last rows are from the build in which the tie nets were still named after their tie cells, which the netlist reader
of sign-off refuses (a cell and a wire of one name); the nets were renamed and both grades rebuilt from the detailed
placement, so the signed-off figures are those of release 1.4's records.

Sign-off of the 117.5 MHz base
------------------------------

``make signoff-revision FLOW_VARIANT=base SIGNOFF_FLAGS=--record`` (run signoff-10), on the flow inputs of 6f91b5a. It
rebuilt every stage from synthesis first, since the synthesis stage's inputs had changed on a line that touches no
netlist, and came to the same figures as the runs above::

    SIGNOFF PASS cld_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    setup_slack_shift_slow_1p08V_125C_ns 0.016795    setup_slack_func_slow_1p08V_125C_ns 0.178712
    hold_slack_func_fast_1p32V_m40C_ns 0.144156      port_skew_ns 0.837    ir_drop_pct 0.521    drc_violations 0

The storm configuration passed its power and drop checks. Of our own checks every one passed (scan shift, four-state,
gate BIST from four starts, drop and current density, the spares against their places after placement, utilization
42.0%, timing with fill: setup +0.224 ns ``func`` and +0.126 ns ``shift``, hold +0.351 ns slow and +0.141 ns fast, the
pinout, the I/O supply estimate, every bad-input case and the latency benches) except the hand-off views: the SPEF
read-back counted the 875 spare outputs, which drive nothing, as unannotated drivers. The read-back now leaves out a
spare cell's output with no load (312a108), and ``make views`` and ``make check-views-cases`` passed on the same build.

What is left
------------

The ``shift`` window from the ``flash_dq`` pads into the strobe capture's falling-edge registers became thinner: +0.022 ns
at 8.51 ns and +0.007 ns at 7.5 ns in our timing, against +0.061 and +0.063 ns in release 1.3. That path does not pass the
moved registers, and its cause was not traced in this run. Sign-off read about 3 ps less than our timing on this path in
release 1.3; sign-off read +0.017 ns at 8.51 ns (signoff-10).
