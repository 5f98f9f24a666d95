flow-16: the 133 MHz grade's baseline
=====================================

The released flow (release 1.1's scripts and settings) run at a 7.5 ns core period with no other change:
``make final GRADE=133 THREADS=8`` on a clean clone of d38c98c, whose only change to the flow is that the core period
and the crossings' bound come from the grade. The same commit at the default grade rebuilt release 1.1's layout
exactly (insertion 2.871 ns, skew 0.253 ns, the same slacks), so every figure below is the period's own effect.

Synthesis at 7.5 ns gave 34,516 cells (34,577 at 8.51 ns). Placement met every mode on ideal clocks with little to
spare, and the routed layout missed setup in ``func`` and ``bist`` on the data banks' read paths alone. The sign-off
command (``--only slack,clocks,electrical`` on the routed layout) agreed with our own extraction:

.. code-block:: text

   FAIL  slack        61 of 63 items passed
         fail setup/func/slow_1p08V_125C: -0.095772 ns (at least 0), u_core.u_data_bank0.u_macro/A_DOUT[22] to
              u_core.u_data_bank0.read_data[22]$_DFF_P_/D; 168 of 12871 endpoints miss, by 8.248 ns in all
   PASS  clocks       21 of 21 items passed
   PASS  electrical   28 of 28 items passed
   figures: period_ns=7.5 setup_slack_ns=-0.095772 hold_slack_ns=0.14492

======================================  ================  ================
slow corner, our own checks             placement         routed
======================================  ================  ================
func WNS, TNS                           +0.018, 0         -0.095, -8.298
bist WNS, TNS                           +0.018, 0         -0.095, -8.298
shift WNS                               -0.016 (port)     +0.018
hold (slow corner)                      before repair     +0.317
core clock insertion, skew              ideal             3.075, 0.209
======================================  ================  ================

The 20 worst core-internal paths
--------------------------------

``make worst-paths GRADE=133 WORST_STAGE=route`` lists the worst ``core_clk`` to ``core_clk`` paths of a mode, one per
endpoint, with the unit of each end and every cause that applies: SRAM access (the path starts at an SRAM output or ends
at an input), reset recovery, clock (the capture clock arrives more than 0.15 ns before the launch clock, with OCV),
wire (wires take more than 35% of the data path) and, where none applies, logic depth. ``func`` and ``bist`` give the
same table. Launch and capture are the clock arrivals at the two ends, late and early by 5%.

.. code-block:: text

   rank  slack   unit           cause               launch capture endpoint
    1   -0.095  u_data_bank0  SRAM access, clock  2.980  2.674  u_data_bank0.read_data[22]
    2   -0.091  u_data_bank0  SRAM access, clock  2.980  2.674  u_data_bank0.read_data[20]
    3   -0.091  u_data_bank0  SRAM access, clock  2.980  2.674  u_data_bank0.read_data[23]
    4   -0.090  u_data_bank0  SRAM access, clock  2.980  2.674  u_data_bank0.read_data[21]
    5   -0.089  u_data_bank2  SRAM access, clock  2.981  2.674  u_data_bank2.read_data[23]
    6   -0.089  u_data_bank2  SRAM access, clock  2.981  2.674  u_data_bank2.read_data[22]
    7   -0.087  u_data_bank0  SRAM access, clock  2.980  2.674  u_data_bank0.read_data[24]
    8   -0.086  u_data_bank0  SRAM access, clock  2.980  2.674  u_data_bank0.read_data[19]
    9   -0.080  u_data_bank2  SRAM access, clock  2.981  2.682  u_data_bank2.read_data[0]
   10   -0.071  u_data_bank0  SRAM access, clock  2.980  2.698  u_data_bank0.read_data[18]
   11   -0.071  u_data_bank0  SRAM access, clock  2.980  2.702  u_data_bank0.read_data[52]
   12   -0.069  u_data_bank2  SRAM access, clock  2.981  2.705  u_data_bank2.read_data[5]
   13   -0.069  u_data_bank2  SRAM access, clock  2.981  2.702  u_data_bank2.read_data[12]
   14   -0.069  u_data_bank2  SRAM access, clock  2.981  2.701  u_data_bank2.read_data[24]
   15   -0.069  u_data_bank0  SRAM access, clock  2.980  2.710  u_data_bank0.read_data[40]
   16   -0.067  u_data_bank0  SRAM access, clock  2.980  2.698  u_data_bank0.read_data[16]
   17   -0.067  u_data_bank0  SRAM access, clock  2.980  2.710  u_data_bank0.read_data[47]
   18   -0.067  u_data_bank2  SRAM access, clock  2.981  2.704  u_data_bank2.read_data[46]
   19   -0.065  u_data_bank2  SRAM access, clock  2.981  2.703  u_data_bank2.read_data[48]
   20   -0.065  u_data_bank2  SRAM access, clock  2.981  2.702  u_data_bank2.read_data[18]

Every one is a data bank's read into the register beside its output pin, and so is every path below 0 (168 endpoints,
all four banks). At placement the same paths led the table at +0.018 to +0.033 ns on ideal clocks. The worst path of
each other unit, routed: token aligner +0.156 ns (the token window, logic depth), lookup +0.210 ns (C3 lengths), copy
engine +0.259 ns, miss slots +0.416 ns, response +0.670 ns. Reset recovery was +1.707 ns at placement, the worst
recovery in the design, and is not among the 20.

Diagnosis
---------

The read itself leaves no room: the 512x64 macro's access is 6.79 ns at the slow corner with the late derate, then a
``buf_1`` of 0.115 ns, the scan flop's 0.320 ns of setup and 0.256 ns of uncertainty, 7.48 ns in all on a 7.5 ns period.
The clock then takes the rest. The balance holds every SRAM clock pin 0.05 to 0.25 ns ahead of the latest register
(``CLOCK_SRAM_LEAD``), which on this tree took three delay cells (0.645 ns) in front of data bank 0's pin and put it at
2.980 ns late, while the bank's own read registers, on the bank channel's leaves, arrive at 2.674 ns early. The SRAM
and its registers part after the bank branch's first tree stage, so besides the window's missing lead, 5% OCV on about
1 ns of separate clock path counts against the read (0.191 ns of reconvergence credit on a 0.306 ns gap).

So the one class is SRAM access, made worse by the clock. There is no logic to take out of the read path, and the
register is already beside the pin. The fix is a wider lead of the SRAM clock pins (flow-17).
