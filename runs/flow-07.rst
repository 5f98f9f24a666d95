flow-07: read registers beside their SRAMs, the ECO stage, and sign-off's timing checks
=====================================================================================

``make final`` on the RTL of f71dea5 with the flow of 9be40f1: the SRAM read registers placed beside their macros'
output pins after global placement, and repair after routing as a stage of its own. Sign-off then ran
``--only slack,electrical,clocks,constrained,sdc,exceptions`` on its routed DEF and GDS.

Read registers
--------------

``flow/sram_registers.tcl`` runs after global placement. It moves each register that an SRAM output pin drives to the
row just outside the macro's halo at that pin (544 registers: four banks, four 256x64 arrays and the tag array), and
detailed placement takes each to a free site. The bank 3 read of flow-06 had run round its macro through two
``sg13g2_buf_1``; every SRAM read is now the worst path of none of the groups.

ECO stage
---------

``flow/eco.tcl`` reads the routed database (``5_3_fillcell.odb``), extracts it at nominal RC and reads the extraction
twice, with the capacitance 12% up for the slow corner and 12% down for the fast one, as sign-off does. Each mode gets a
scene at both corners, and setup and then hold are repaired on all six. Only new and resized cells are legalized (every
other cell is locked meanwhile); every net whose pins changed, or that reaches a new, resized or moved cell, loses its
wires and is routed again through incremental global routing and detailed routing; antenna repair and fill cells follow,
and the result is ``5_4_eco.odb``, from which the final database, DEF and GDS are made.

.. code-block:: text

   [INFO RSZ-0046] Found 170 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 514 hold buffers.
   [INFO FLW-0111] ECO: 992 nets touched.
   detailed routing: 189, 14, 14, 9, 5, 0 violations; no antenna violation

No setup endpoint failed at either corner, so setup repair changed nothing.

.. list-table:: Routed timing, flow's own check (ns)
   :header-rows: 1

   * - figure
     - flow-06
     - flow-07 before ECO
     - flow-07 after ECO
   * - func WNS, slow, max RC
     - -0.326
     - 0.142
     - 0.081
   * - shift WNS, slow, max RC
     - 0.572
     - 0.022
     - 0.023
   * - worst hold, slow, max RC
     - 0.014
     - 0.016
     - 0.219
   * - worst hold, fast, min RC
     - not run
     - -0.050 (4 ends, ``u_core.u_fill.bank_data[50]`` to bank 1's ``A_DIN[50]``)
     - 0.143
   * - core clock insertion / skew
     - 2.719 / 0.497
     - 
     - 2.695 / 0.419
   * - cell area (um\ :sup:`2`)
     - 712,477
     - 714,910
     - 719,179

Global routing left 53 gcell edges over the adjusted capacity, all with free tracks; detailed routing ended clean after
12 iterations (832 violations in the first). Placement timing passed with func at -0.082 ns
(``u_core.u_flash_seq.remaining[0]`` to the falling-edge ``sck`` register, a half-cycle path that meets after routing).
The ECO and final stages took about 3 minutes, the GDS's metal fill about 5.

Sign-off
--------

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  constrained  26 of 26 items passed
   PASS  exceptions   3 of 3 items passed
   OPEN  electrical   19 of 28 items passed
     fail capacitance/func/slow_1p08V_125C: 11 pins over; worst u_pad_flash_dq_0/pad 1.029e+04 fF (at most 1e+04)
   FAIL  clocks       12 of 21 items passed
     fail port_skew/func/slow_1p08V_125C/flash_dqs: 1.1185 ns (at most 0.6), u_core.u_flash_capture.odd_byte[4]$_DFF_P_/CLK
          at 1.024, mean 2.142; 8 of 16 port registers over
     fail port_skew/shift/slow_1p08V_125C/core_clk: 2.3971 ns (at most 1.2), u_core.u_flash_seq.sck$_DFFE_NN0P_/CLK at 5.06,
          mean 2.663; 166 of 5786 port registers over
   FAIL  sdc          27 of 31 items passed
     fail input_delay/func: flash_dq[0], ... and 5 more: [2.142, 6.642] ns against the pin edge at slow_1p08V_125C
          (min at most 0, max at least 4.5); host_addr[0], ... and 18 more: [1.436, 5.936] ns against the pin edge
     fail input_delay/shift: bist_en, core_rst_n, flash_dq[0] and 32 more: [2.663, 18.66] ns against the pin edge
     fail output_delay/shift: flash_cs_n, flash_dq[0], flash_dq[1] and 42 more: [-2.663, 13.34] ns against the pin edge
   figures: setup_slack_ns=0.03919 hold_slack_ns=0.1183

Setup and hold pass in every mode at the slow, typical and fast corners, with sign-off's extraction: the first time for
this chip.

- ``sdc``: the port constraints counted their budgets from the registers' mean clock arrival, while the
  specification's port limits count from each clock's edge at its pad. Before the tree both are the same, so the early
  runs passed. Measured at the pads, the inputs then kept 1.4 ns (host) and 2.1 ns (flash) of hold unchecked, and the
  shift ports 2.7 ns. The constraints now name the clocks alone; run flow-08 repairs the hold that this shows.
- ``clocks``: the flash strobe's pad passes a falling edge about 1.1 ns later than a rising one at the slow corner,
  so the registers that capture on the falling edge (``even_byte``) stand about 2.2 ns after those that capture on the
  rising edge (``odd_byte``), against a port skew limit of 0.6 ns. In ``shift`` every register is a port register
  through ``scan_en``; the 141 falling-edge strobe registers and the flash clock's divider reach 4.85 to 5.15 ns, and
  the host registers behind their test clock mux up to 3.89 ns, against a mean of 2.66 ns and a limit of 1.2 ns.
- ``electrical``: the flash pads' board load lies past the bidirectional pads' tables (signoff/pending). The three
  further pins at the slow and typical corners are covered by the same row and were not examined.

Not run: the rest of sign-off, DRC and LVS of the GDS.
