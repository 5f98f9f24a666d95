flow-08: port budgets from the clock's edge at its pad
=====================================================

Sign-off's ``sdc`` check failed flow-07 on every input and on the ``shift`` outputs: the constraints counted each port
budget from the registers' mean clock arrival, while the specification's port limits count from each clock's edge at
its pad. Before the tree both are the same, which is why the early runs passed.

.. code-block:: text

   fail input_delay/func: flash_dq[0], ... and 5 more: [2.142, 6.642] ns against the pin edge at slow_1p08V_125C
        (min at most 0, max at least 4.5); host_addr[0], ... and 18 more: [1.436, 5.936] ns against the pin edge
   fail input_delay/shift: bist_en, core_rst_n, flash_dq[0] and 32 more: [2.663, 18.66] ns against the pin edge
   fail output_delay/shift: flash_cs_n, flash_dq[0], flash_dq[1] and 42 more: [-2.663, 13.34] ns against the pin edge

``constraints/host_port.sdc``, ``flash_port.sdc`` and ``test.sdc`` now give each delay against the clock alone. Timed
so on flow-07's layout, without a new repair, hold failed by 1.45 ns on the ``flash_dq`` inputs (8 ends) and by 1.86 ns
in ``shift`` (457 ends at the slow corner, 643 at the fast one, mostly the scan inputs into the chain heads and
``scan_en``). Setup gained as much on the inputs.

This run rebuilt the layout from synthesis with these constraints (flow of 9be40f1, ECO with ``repair_design`` for the
routed loads). The repairs took the new hold misses in every stage:

.. list-table::
   :header-rows: 1

   * - stage
     - hold ends repaired
     - hold buffers
   * - clock tree
     - 1,408
     - 1,351
   * - global routing
     - 176
     - 192
   * - ECO (slow and fast corners, extracted)
     - 135
     - 461

.. list-table:: Routed timing on the slow corner's maximum RC and the fast corner's minimum (ns)
   :header-rows: 1

   * - mode
     - setup, slow
     - hold, slow
     - hold, fast
   * - func and bist
     - -0.005
     - 0.112
     - 0.142
   * - shift
     - 0.283
     - 0.308
     - 0.136

.. code-block:: text

   host_clk -> host_clk
       -0.005     1   16 ( 15)  host_addr[6] -> u_core.u_host_if.address_captured[6]$_DFF_P_/D
   flash_dqs -> flash_dqs
        0.005     0    9 (  8)  flash_dq[3] -> u_core.u_flash_capture.odd_byte[3]$_DFF_P_/D

The inputs now carry their hold buffers between the pad and the capture register, and the ECO's hold repair took the
last of their setup slack: the miss shows only once the new cells are routed and extracted. The core clock kept
2.683 ns of insertion and 0.407 ns of skew; cell area grew from 719,179 to 729,779 um\ :sup:`2`.

The ECO stage now runs two rounds, the second on the first one's extraction, and aims setup repair 0.05 ns above zero,
since sign-off's setup slack came out 0.04 ns below our own on flow-07 (run flow-09).

Not run: sign-off on this layout.
