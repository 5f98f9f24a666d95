flow-01: first synthesis and placement of the whole chip
========================================================

The first run of the flow on the complete RTL and the committed functional constraints (flow at 51120c5), from
synthesis through global placement, with the equivalence check and the floorplan check. It decided the floorplan's
first figures and found three unconstrained endpoints, which stop the placement stage.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 37,197, of which 34,616 without buffers, pads and macros; 6,357 registers
   * - scan
     - 6,357 flops swapped for scan flops; 8 chains of 794 and 795 flops, 141 falling-edge flops at their heads
   * - die and core
     - 2740 um square; core 2019.84 by 2018.52 um
   * - utilization
     - 42.7% (cells 717,842 um2, SRAMs 1,022,620 um2)
   * - global placement
     - overflow 0.0997, wire length 2.996 m
   * - setup and hold at placement estimates
     - WNS -8.274 ns, TNS -7522 ns, worst hold -0.418 ns
   * - equivalence with the RTL
     - equivalent, scan enable held low
   * - floorplan check
     - all targets pass
   * - run times
     - synthesis 5 s, floorplan 7 s, placement and its checks 6 s, equivalence 8 s, floorplan check 19 s

The timing figures come before the flow's repair, on placement estimates. The worst paths start at ``core_rst_n``
under its 8 ns bound: one reaches a miss-slot buffer bit through ten gates at 10.87 ns, another a BIST collar's
reset pin at 7.16 ns against 6.96 ns.

What failed
-----------

The placement check stops the stage on three endpoints that no constraint times:

.. code-block:: text

   FAIL unconstrained endpoints:
   Warning: There are 3 unconstrained endpoints.
     flash_sck
     host_rclk
     u_core.u_clk_rst.u_bist_sync.stage1$_DFF_PP0_/D

The two forwarded clocks leave on output ports that carry their generated clocks but no output delay, and
``bist_en`` has a ``set_max_delay`` but no input delay, so nothing arrives at its synchronizer. The fix belongs to
the constraints: an output delay on each forwarded clock port, and an input delay on ``bist_en`` under its bound.

Not run
-------

The early sign-off run did not start: the sign-off command stops on two lists of open items (``tb/pending`` and
``signoff/pending``) before it reads the layout.
