flow-11: the frozen RTL, and the flash clock at its pad
=======================================================

``make final`` on the frozen RTL (9705b7e) with the flow of 951478b, then ``signoff run --only
slack,clocks,electrical,routing``. The netlist is 34,577 cells, 54 fewer than flow-10's, and two paths that had passed
there now missed.

.. code-block:: text

   fail output_hold/func/slow_1p08V_125C: -0.079714 ns, u_core.u_flash_seq.flash_dq_oe$_DFFE_PN0P_/Q to flash_dq[0]; 2 of 44 endpoints miss
   fail setup/shift/slow_1p08V_125C: -0.088308 ns, flash_dq[5] to u_core.u_flash_capture.even_byte[5]$_DFF_N_/D; 7 of 18650 endpoints miss

The flash pins change on the host clock's rising edge, half a flash clock phase after each ``flash_sck`` edge, which comes
from the falling edge through the divider's register, a buffer and the pad. The placer had put the divider by its logic,
so a ``buf_2`` drove a long wire to the pad and gave it a 0.59 ns transition. Into the 10 pF board load the pad then took
4.92 ns, against 1.98 ns for the ``flash_dq`` pads from a sharp input, and ``flash_sck`` reached its pin after the data.
The ECO's hold repair could not mend it (RSZ-0064 in both rounds, -0.389 ns at the flow's own slow corner). The divider's
register and its buffer now go to the core edge at the pad after global placement (``flow/flash_clock.tcl``), and the
buffer takes ``sg13g2_buf_8``.

The shift miss is the strobe's falling-edge capture, which has 4 ns after the port's 16 ns budget. The shift delay ahead
of the strobe mux had stopped at one delay cell, because a second one would have passed its 1.2 ns aim. The last step is
now taken in buffers, and the aim is 1.3 ns.

.. list-table:: Frozen RTL, before and after (flow folders flow and flow_g)
   :header-rows: 1

   * - figure
     - before (951478b)
     - after (f5b7192)
   * - output hold, func slow, ``flash_dq[0]``
     - -0.080
     - +1.152
   * - setup, shift slow, ``flash_dq`` to ``even_byte``
     - -0.088
     - +0.051
   * - worst setup / hold, sign-off
     - -0.088 / -0.080
     - +0.051 / +0.134
   * - port skew, shift slow (bar 1.2 ns)
     - 0.731
     - 1.062
   * - port skew, flash_dqs slow (bar 0.6 ns)
     - 0.163
     - 0.144
   * - core clock insertion / skew, own check
     - 2.509 / 0.394
     - 2.351 / 0.397

The shift window is narrow: the strobe registers stand 1.062 ns after the mean of 1.2 allowed, and the falling-edge
capture keeps 0.051 ns of setup. Both come from the pads' slow falling edges under the 1 ns board transition.

Not run on these layouts: DRC, LVS, IR and the source checks.
