flow-03: setup repair at placement in every mode
================================================

``flow/place_repair.tcl`` runs after detailed placement. It reads the ``func``, ``bist`` and ``shift`` constraints as
three modes, gives each a scene at the slow corner, and runs one setup repair for all of them, then detailed placement
again. The flow's own constraints hold only ``func``, so without the other scenes the ``shift`` paths from ``scan_en``
would first be repaired after routing. On the RTL of 6c551f1 with the flow of c360568, ``make place-timing`` passes in
45 s.

.. list-table::
   :header-rows: 1

   * - mode
     - WNS before (ns)
     - TNS before (ns)
     - WNS after (ns)
     - TNS after (ns)
     - worst hold after (ns)
   * - func
     - -7.308
     - -4213.1
     - -0.092
     - -0.442
     - -2.557
   * - bist
     - -7.308
     - -4213.1
     - -0.092
     - -0.442
     - -2.557
   * - shift
     - -2.883
     - -243.9
     - -0.075
     - -0.075
     - -0.605

The repair took 18 s. It removed 3,193 buffers and inserted 3,458, and sized 2,968 cells up and 3,999 down, so cell area
fell from 746,027 to 739,733 um\ :sup:`2`.

.. code-block:: text

   core_clk -> core_clk
       -0.092     4    1 (  1)  u_core.u_data_bank1.u_macro/A_DOUT[63] -> u_core.u_data_bank1.read_data[63]$_DFF_P_/D
       -0.036     1   21 ( 13)  u_core.u_copy_engine.merge_line_shift[4]$_DFF_PN0_/Q -> u_core.u_copy_engine.write_lanes[24]$_DFF_PN0_/D
        0.582     0   29 ( 13)  u_core.u_miss_slots.decode[0]$_DFFE_PN0P_/Q -> u_core.u_token_align.window[32]$_DFF_PN0_/D
        0.789     0   31 ( 13)  u_core.u_lookup.c2_address[4]$_DFF_P_/Q -> u_core.u_lookup.c3_terms[55]$_DFF_P_/D
   shift
       -0.075     1    2 (  1)  host_addr[0] -> u_core.u_flash_capture.memory[6][9]$_DFFE_NP_/SCD

What is left
------------

- Data bank reads, -0.09 ns: a 512x64 read takes 6.4 ns of the 8.51 ns period, and a buffer stands between each
  ``A_DOUT`` pin and its read register because the pin's capacitance limit is small. The macros' clock pins are to be
  clocked early at the clock tree, within the skew target.
- Copy engine, -0.04 ns: the merge shift into the write lanes, through 21 cells.
- Shift, -0.08 ns: ``host_addr[0]`` into the falling-edge flop at the head of chain 0, which the tester's 16 ns input
  delay leaves 4 ns before the falling edge, 1.4 ns of it in the input pad.
- Hold at placement is -2.56 ns on ``flash_dq`` against ``flash_sck``: with the forwarding cells' delay in, the data
  leaves its pad before the forwarded clock edge that follows the same host clock edge. The setup side has over 2 ns to
  spare, so hold repair after the clock tree can add the delay. It is not judged at placement.

Not run: the fast corner, which only hold needs; the clock tree and routing.
