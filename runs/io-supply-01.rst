io-supply-01: simultaneous switching at the I/O supplies
========================================================

The 46 output and bidirectional pads (``sg13g2_IOPadOut16mA`` and ``sg13g2_IOPadInOut16mA``) drive 10 pF on the board
(9.5 pF on ``flash_dq``) from two I/O supply pairs, one on the east edge and one at the north end of the west edge.
The north edge holds 17 of those drivers (``host_rdata[31:18]``, ``host_rclk``, ``host_rvalid``, ``host_rerr``) and no
I/O supply pad. This run estimates the current that the drivers draw when they switch together, the drop along the pad
ring's ``iovdd`` and ``iovss`` rails, and the package inductance that keeps the bounce within 10% of 3.3 V (0.33 V),
for the present ring and with one pair moved to the north edge. Every figure here is an estimate.

The run was ``make io-supply`` (``scripts/io_supply.py``) on the final DEF of signoff-04, with the kit's pad Liberty at
the slow, typical and fast corners, the pad and technology LEFs of the platform and ``constraints/board.sdc``. A layout
with the same pad ring, made earlier, gave the same output byte for byte. ``make signoff`` runs it on every final
layout and writes ``build/io_supply/io_supply.txt``.

Before it models another pad order, the script places the DEF's own order by the flow's rule (5 um of filler beside
each supply pad, the rest spread evenly) and fails unless every pad lands where the DEF has it. It did.

Pad currents
------------

Each pad's current is I = C dV/dt over its output transition, with dV the 10 to 90% swing that the Liberty's slew
thresholds give, plus the pad's internal energy on ``iovdd`` spread over the same edge. C is the board load and, on
``flash_dq``, the pad's own 0.26 pF pin. The input transition at ``c2p`` is the table's fastest (0.02 ns), which gives
the fastest edge. A rising output draws from IOVDD and a falling one returns into IOVSS.

.. list-table::
   :header-rows: 1

   * - corner
     - rail
     - IOVDD
     - slew at 10 pF
     - per pad, load + internal
     - host_rdata
     - all 46
     - all 46, di/dt
   * - slow
     - IOVDD
     - 3.0 V
     - 3.75 ns
     - 6.4 + 0.4 mA
     - 0.216 A
     - 0.310 A
     - 0.08 to 0.40 A/ns
   * - slow
     - IOVSS
     - 3.0 V
     - 3.55 ns
     - 6.8 + 0.5 mA
     - 0.233 A
     - 0.335 A
     - 0.10 to 0.37 A/ns
   * - typ
     - IOVDD
     - 3.3 V
     - 2.45 ns
     - 10.8 + 0.6 mA
     - 0.364 A
     - 0.524 A
     - 0.22 to 1.02 A/ns
   * - typ
     - IOVSS
     - 3.3 V
     - 2.26 ns
     - 11.7 + 0.9 mA
     - 0.403 A
     - 0.579 A
     - 0.26 to 0.95 A/ns
   * - fast
     - IOVDD
     - 3.6 V
     - 1.73 ns
     - 16.6 + 0.9 mA
     - 0.563 A
     - 0.809 A
     - 0.47 to 2.16 A/ns
   * - fast
     - IOVSS
     - 3.6 V
     - 1.61 ns
     - 17.8 + 1.6 mA
     - 0.621 A
     - 0.892 A
     - 0.56 to 1.97 A/ns

The fast corner is the worst, with 0.45 A through each IOVSS pad when all 46 fall together (0.31 A for the 32 read
data lines alone). The fast corner's 19.4 mA a pad stays below the 24.5 mA sink and 25.5 mA source current that the
kit's drive strength notes (Drive strength simulation of the output drivers, sink and source current tables) give for
the 16 mA driver at its fast corner, so the edge rate estimate is physically possible.

How fast the current rises is not in the Liberty. The di/dt range brackets it. The fast end takes the current to its
peak within the pad's own transition at the smallest table load (1 pF, 0.37 ns rising and 0.46 ns falling at the fast
corner), which is mostly the driver's turn-on. The slow end spreads the rise over the whole 10 pF transition.

Ring resistance
---------------

Every I/O cell, filler and corner carries ``iovdd`` and ``iovss`` as bands on Metal3, Metal4, Metal5 and TopMetal1
(iovdd 2 x 25.5 um, iovss 2 x 25.5 um + 8 um) and on TopMetal2 (iovdd 2 x 22.5 um, iovss 2 x 22.5 um + 5 um), tied by
via arrays in every cell. With the technology LEF's sheet resistances (0.103 ohm/sq on Metal3 to Metal5, 0.021 on
TopMetal1, 0.0145 on TopMetal2) the layers in parallel give:

.. list-table::
   :header-rows: 1

   * - item
     - iovdd
     - iovss
   * - ring, per um (pad cells and fillers)
     - 0.143 mohm/um
     - 0.125 mohm/um
   * - one corner (each band as an L)
     - 24.3 mohm
     - 29.6 mohm
   * - across an ``IOPadVdd`` (TopMetal2 cut)
     - 19.6 mohm
     - 16.9 mohm

The supply pads cut the ring's TopMetal2 bands where their bond pad connection crosses, and the script takes that from
each cell's LEF shapes.

Drop and bounce
---------------

Drop is from the supply pads to a driver's ring node with ideal pads, solved over the whole ring with every driver of
the case drawing its peak current at the fast corner. Static drop uses the average current at the typical corner, with
``host_rclk`` toggling at 100 MHz, ``flash_sck`` at 50 MHz and every other output at 50 MHz (alternate data). Bounce
per nH is the larger pair's share of the total di/dt, taken as at least half because the pads' inductance, once it
outweighs the ring, splits the current evenly. The inductance limit is what keeps the bounce plus the peak drop within
0.33 V, per pair, at the fast and the slow current edge. These are the IOVSS figures. IOVDD's differ by up to 20%, and
its limit at the fast edge is the lowest, 0.26 nH for all 46 in the present ring.

.. list-table::
   :header-rows: 1

   * - placement
     - farthest north driver
     - resistance to the supplies
     - static drop
     - peak drop
     - bounce, all 46
     - inductance limit, all 46 (host_rdata)
   * - now (east and west pairs)
     - ``host_rvalid``
     - 0.141 ohm
     - 4.2 mV
     - 47 mV
     - 1.01 to 0.29 V/nH
     - 0.28 to 1.00 nH (0.37 to 1.30 nH)
   * - west pair to north, beside ``host_rdata[27]``
     - ``host_rclk``
     - 0.093 ohm
     - 2.3 mV
     - 28 mV
     - 1.09 to 0.31 V/nH
     - 0.28 to 0.98 nH (0.45 to 1.60 nH)
   * - east pair to the north-east corner
     - ``host_rdata[24]``
     - 0.071 ohm
     - 1.2 mV
     - 41 mV
     - 1.09 to 0.31 V/nH
     - 0.26 to 0.94 nH (0.33 to 1.15 nH)

The peak drop is the worst over every driver of the case. With the east pair moved it falls on ``host_rdata[1]``, at the
south end of the east edge. The script tried both pairs in each north slot that does not split a core VDD and VSS pair.
The west pair does best between ``host_rdata[27]`` and the north-west core pair (28 mV), and stays within 10 mV of that
in every slot west of ``host_rdata[23]``. The east pair does best at the north-east corner (41 mV) and gets worse with
every slot further west, up to 106 mV, because the east edge's 18 drivers then reach their pads through a corner.

Decision
--------

The two pairs stay where they are. Moving the west pair onto the north edge, between ``host_rdata[27]`` and the
north-west core pair, would take the worst peak drop from 47 to 28 mV and the farthest north driver's resistance to its
supplies from 0.141 to 0.093 ohm. That is 19 mV of the 330 mV budget. The inductance that each pair may have stays at
0.26 to 1.0 nH either way, because the two pairs share the same total current wherever they stand, so the package and
not the ring sets the bounce. Only more I/O supply pads would lower it, and the 89 pads leave no room for them. The west
pair already stands at the north end of the west edge, next to the north-west corner. The east pair should stay in any
case, since its 18 read data drivers switch with the north edge, and it does worse in every north slot (41 to 106 mV).

Against that small gain, the move would place all 41 north and west pads again, with the north bond pads at an 88 um
pitch, and put the two pads whose instance names hold ``west`` on the north edge, since the pad instances are part of
the frozen RTL. It would also move every ``flash_dq`` pad and time again the ``shift`` window on ``flash_dq``, which
has the least setup margin in the design.

The order that the script found best for the move, in the pad table's own direction (north west to east, west south to
north), is kept here in case a later package calls for it:

.. code-block:: text

   north (23): host_rdata[31] host_rdata[30] host_rdata[29] host_rdata[28] VDD VSS IOVDD IOVSS
               host_rdata[27] host_rdata[26] host_rdata[25] host_rdata[24] host_rdata[23] host_rdata[22]
               VDD VSS host_rdata[21] host_rdata[20] host_rdata[19] host_rdata[18]
               host_rerr host_rvalid host_rclk
   west (18):  core_clk core_rst_n test_mode scan_en bist_en VDD VSS
               flash_cs_n flash_sck flash_dq[0] flash_dq[1] flash_dq[2] flash_dq[3]
               flash_dqs flash_dq[4] flash_dq[5] flash_dq[6] flash_dq[7]
   east (22):  unchanged
   south (26): unchanged

What was not checked
--------------------

- The ring's own inductance, and the RL response of ring and pads together. The split between pairs is bounded by the
  resistive solution and the even split, and no transient was run.
- The package. No inductance for it is known, so the limits above are what it must meet.
- The receivers. The kit's pad Liberty gives no input thresholds beyond the rails (vil 0, vih 3.3 V) and its I/O
  documentation none either, so the 10% limit is a stated figure, not a noise margin. Bounce on quiet inputs, among
  them ``host_clk`` on the south edge, was not simulated.
- Timing. ``host_rdata`` switches on the host clock and the flash outputs half a host cycle away, so the all-46 case
  is an upper bound that the design does not reach in normal operation.
- The kit's I/O documentation states no rule for the number or spacing of I/O supply pads.

``tests/cases/io_supply_no_fall_transition.lib`` is a pad library whose output pad has no ``fall_transition``. Given as
the fast corner, it stops the script with ``sg13g2_IOPadOut16mA: no fall_transition`` and exit status 1, before anything
is written. A truncated Liberty, a technology LEF without sheet resistances and a pad LEF without ``iovss`` rails
failed the same way.
