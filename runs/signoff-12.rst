signoff-12: ECO 1 at 117.5 MHz signs off
========================================

ECO 1 at 8.51 ns (eco1-03) went through ``make signoff-revision FLOW_VARIANT=eco1 SIGNOFF_FLAGS=--record`` at
a13617a, on the base database that signoff-10 signed off (its final DEF rebuilt the same from an empty folder):

::

    PASS  equiv        6 of 6 items passed, 233 s
    PASS  electrical   28 of 28 items passed, 279 s
    PASS  slack        63 of 63 items passed, 293 s
    PASS  frozen       12 of 12 items passed, 427 s
    PASS  lvs          26 of 26 items passed, 2134 s
    PASS  drc          3 of 3 items passed, 5261 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS cld_chip_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The ``[frozen]`` check found 0 changes to the ports, the base layers, the clock tree, the pins, the pin order, the
outline and every frozen layer (Metal5, Via4 and the top metals and their vias, fill included), with 0 cells added,
removed, resized or moved and 177 nets rerouted against the plan's 200 (goals ``cells_added`` 0, ``nets_rerouted``
177). The figures that ``--record`` wrote to ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - figure
     - base (signoff-10)
     - ECO 1 (signoff-12)
   * - setup slack, worst mode
     - +0.017 ns (``shift``)
     - +0.017 ns (``shift``)
   * - hold slack, worst
     - +0.144 ns
     - +0.147 ns
   * - power of the memory BIST (``[power]``)
     - 100.085 mW
     - 100.095 mW
   * - cell area (spares counted in both)
     - 735,042 um2
     - 735,042 um2
   * - wire length
     - 3,891,270 um
     - 3,921,090 um (+29.8 mm)

Two earlier sign-off runs of the ECO were stopped once they had shown a fault, which the next commit fixed: at b5aebcf,
``equiv`` and ``frozen`` passed and ``electrical`` failed on base drivers with 15 and 10 loads; at c1a0737, on three at
9 loads (eco1-03).

Own checks on a13617a's ECO build, run beside the sign-off: scan shift through 8 chains, the four-state run and BIST on
the final netlist from four start states pass (``make netlist-checks FLOW_VARIANT=eco1``); the timing with fill
misses by 0.078 ns in ``func`` and ``bist`` (``make fill-timing FLOW_VARIANT=eco1``, listed in ``signoff/pending``).
In the same ``make signoff-revision`` run, the storm configuration passed its power and drop checks, and our own
drop and current-density check passed: 0.651% VDD and 0.522% VSS at 1.25 times the memory BIST's power, 0.521% and
0.399% at 1.25 times the miss storm's, TopMetal1 the densest top layer at 17.4% of its limit. The rest of its own checks
(utilization, views, pinout, I/O supply, bad-input cases, latency benches) had not finished when this record was
written, and are not claimed.
