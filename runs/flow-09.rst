flow-09: two ECO rounds, and sign-off's timing checks
=====================================================

``make final`` with the flow of 6ed35fe and the constraints of flow-08, then ``signoff run signoff/cld_chip.toml --only
slack,electrical,clocks,constrained,sdc,exceptions``. The ECO's second round found 14 setup ends under its 0.05 ns aim
and 66 hold ends, and routed 150 nets again.

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          31 of 31 items passed
   PASS  exceptions   3 of 3 items passed
   OPEN  electrical   19 of 28 items passed (8 flash_dq pad pins, signoff/pending)
   FAIL  clocks       12 of 21 items passed
     fail port_skew/func/slow_1p08V_125C/flash_dqs: 1.118 ns (at most 0.6), u_core.u_flash_capture.odd_byte[4]$_DFF_P_/CLK
          at 1.026, mean 2.144; 8 of 16 port registers over
     fail port_skew/shift/slow_1p08V_125C/core_clk: 2.396 ns (at most 1.2), u_core.u_flash_seq.sck$_DFFE_NN0P_/CLK at 5.057,
          mean 2.661; 153 of 5786 port registers over
   figures: setup_slack_ns=0.029859 hold_slack_ns=0.000958

.. list-table:: Routed timing (ns)
   :header-rows: 1

   * - figure
     - flow-08
     - flow-09
   * - func setup, own check, slow max RC
     - -0.005
     - 0.019
   * - func setup, sign-off
     - not run
     - 0.030 (``flash_dq[3]`` to ``odd_byte[3]``)
   * - worst hold, sign-off
     - not run
     - 0.001 (``shift``, fast, ``host_addr[18]`` to ``address_captured[18]``)
   * - core clock insertion / skew
     - 2.683 / 0.407
     - 2.684 / 0.407

The three further capacitance pins of flow-07 (``u_core.u_fill.bank_data[27]`` and ``[4]``, one repair buffer) are gone
after the ECO's ``repair_design``.

Port skew stays open. The flash strobe's pad passes a falling edge 1.1 ns after a rising one, and the DDR capture
registers of both edges hang on one tree behind one test clock mux, so delaying the rising-edge registers in ``func``
would move them in ``shift`` too. In ``shift`` the falling-edge registers and the host and strobe trees behind their
test clock muxes stand up to 2.4 ns after the core registers. Both need a change of the clock structure (a tap of the
core trunk ahead of the taps for the test clock muxes, and a separate strobe branch for each edge).

Not run: the rest of sign-off, DRC and LVS of the GDS.
