flow-05: first GDS of the whole chip, and sign-off's slack and electrical checks
================================================================================

The whole flow, ``make final``, on the RTL and flow of 579326a (a clean copy of that commit, built into
``build/flow``), then ``signoff run signoff/cld_chip.toml --only slack,electrical`` on its routed DEF. Synthesis to
the final report took 152 s of tool time on 8 threads; the GDS merge, seal ring and metal fill about 5 minutes more.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - placement
     - overflow 0.0988; setup repaired in all three modes
   * - clock tree
     - trunk of 5 stages over 1,789 um, four branches of 3 stages; 15 delay cells balance the branches and SRAMs
   * - global routing
     - 4 gcell edges over the adjusted capacity, all with free tracks
   * - detailed routing
     - 691, 136, 93, 68, 43, 12, 4, 1, then 0 violations; no antenna violation
   * - core clock, routed
     - insertion 2.631 ns, skew 0.538 ns over 5,324 sinks, SRAM clock pins from 2.093 ns
   * - own timing, routed, nominal extraction
     - func and bist WNS 0.031 ns, shift 0.404 ns; hold -3.042 ns on ``flash_dq`` only
   * - cell area
     - 721,966 um\ :sup:`2`
   * - GDS
     - merged with the kit's seal ring (2740 um) and its metal fill on Metal1 to TopMetal2; no Activ or poly fill

Sign-off, slack and electrical
------------------------------

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.14273 ns (at least 0), u_core.u_data_bank3.u_macro/A_DOUT[16] to
        u_core.u_data_bank3.read_data[16]$_DFF_P_/D; 1 of 7085 endpoints miss, by 0.1427 ns in all
   fail output_hold/func/slow_1p08V_125C: -2.7768 ns (at least 0), u_core.u_flash_seq.flash_dq_oe$_DFFE_PN0P_/Q
        to flash_dq[3]; 8 of 44 endpoints miss, by 20.52 ns in all
   fail output_hold/func/fast_1p32V_m40C: -1.2729 ns (at least 0), ... to flash_dq[3]; 8 of 44 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 8 pins over; worst u_pad_flash_dq_0/pad 1.029e+04 fF (at most 1e+04)
   figures: period_ns=8.51 setup_slack_ns=-0.14273 hold_slack_ns=-2.7768

Every other slack item passed: setup in ``shift`` at all corners and in ``func`` and ``bist`` at the typical and
fast corners, hold at every register and SRAM pin in all three modes and corners, recovery and removal.

- One data bank read misses setup by 0.14 ns at the slow corner with sign-off's extraction. The bank's clock pin
  arrives 0.5 ns before the latest register, as the balance allows, and its read register sits beyond a buffer on the
  output pin. A later balance can clock the banks earlier still, within the skew target.
- ``flash_dq`` output hold misses by 2.78 ns at the slow corner and 1.27 ns at the fast one: the output enable changes
  on the same host clock edge that toggles ``flash_sck``, and the forwarded edge reaches the pins 3 ns after it.
- The bidirectional flash pads' tables end at 10 pF, and the 10 pF board load plus the pad's own 0.27 pF lies
  beyond them.

A first sign-off run on the same DEF read the constraints of the working tree, in which the scan data exception was
being replaced, and failed on 170 scan data paths across clocks (-4.59 ns). Its figures are not kept.

Not run: the rest of sign-off, DRC and LVS of the GDS, decap cells, and a repair after routing.
