flow-12: the flash clock's register by its logic, tried and backed out
======================================================================

CI on e08a5f7 failed placed timing in ``shift`` by 3 ps, on the layout that signoff-02 and signoff-03 signed at
routing:

.. code-block:: text

   [ERROR FLW-0060] Mode shift misses the limit: WNS -0.433 ns, below -0.430 ns.
   Startpoint: core_rst_n (input port clocked by core_clk)
   Endpoint: u_core.u_flash_seq.sck$_DFFE_NN0P_ (recovery check against rising-edge clock core_clk')
   ... 10 load_slew buffers, the reset bypass mux, the host reset's and2, 7 load_slew buffers ...
   -0.433 slack (VIOLATED)

flow-11 had moved the flash clock's divider register to the flash_sck pad with its buffer. In ``shift`` that register
captures on the falling edge, so its reset's recovery has only the 4 ns after the port's 16 ns budget, and from the pad
the reset tree's far end took 3 ns on ideal clocks. After the tree the path meets its check.

Two layouts kept the register by its logic, 1.5 mm from the pad, and only the buffer at the pad:

.. list-table:: Placed and routed timing (ns)
   :header-rows: 1

   * - layout
     - placed shift WNS (bar -0.43)
     - routed, sign-off's slack
   * - flow-11: register and buffer at the pad (signoff-03)
     - -0.433
     - +0.051 setup, +0.134 hold
   * - buffer at the pad only (flow folder ``flow_h``)
     - -0.080
     - own check: ``flash_dq`` output hold -0.792, since repair took the long wire as a clock and left it to the
       register's drive (``flash_sck`` 10.5 ns to its pin)
   * - and a kept buffer beside the register (``flow_i``)
     - -0.079
     - hold +0.120, but output setup -0.063 (``flash_dq[5]``, whose register now reached its pad through a ``buf_2`` and
       a 0.50 ns transition, 5.03 ns in the pad) and shift setup -0.137

The pads' delay into the 10 pF board load rises by about 3 ns between a sharp input and a 0.5 ns transition, so any
output pad that the placer leaves at the end of a long, weakly driven wire misses its budget. flow-11's layout, with no
such pad, is kept, and the 3 ps miss of the placed estimate is listed in ``signoff/pending`` under ``placement_timing``.
A fixed transition limit at the pads' inputs, so that repair gives each output pad a strong driver beside it, is the
next change to try.
