flow-04: clock tree, global and detailed routing
================================================

The first run past placement, on the RTL of 6c551f1 with the flow of d5b3cd7: our core clock trunk and the tree builder
below it, repair behind the tree, global routing, detailed routing with antenna repair, fill cells and the final report
with extracted parasitics. It decided the tree's balance steps and the floorplan change that global routing needed.

Clock tree
----------

``flow/clock_trunk.tcl`` runs ahead of the tree builder. It finds the three channels from the SRAM rows (each MX macro
and the R0 macro next above it), puts a tap in each channel's middle at its sinks' mean x and one at the west column's
centroid, and gives every core clock sink to its tap: west of the macros to the west column, else to the channel nearest
in y. A trunk of ``sg13g2_buf_16`` climbs the west column from the pad and runs east to the sinks' centroid, a stage
every 400 um or less, and four branches of three stages each run from there to the taps. The tree builder then works
on the four tap nets and on the outputs of the two test clock muxes. The core clock has no mux of its own: in
``shift`` the host and strobe domains reach it through theirs.

.. code-block:: text

   trunk: 5 stages over 1794 um from (314, 388) to the centroid (1259, 1237)
   branch lookup: 3 stages over 830 um to (1387, 772), 1232 sinks
   branch copy: 3 stages over 359 um to (1475, 1320), 2396 sinks
   branch bank: 3 stages over 1019 um to (1439, 1944), 507 sinks
   branch west: 3 stages over 805 um to (520, 1171), 1764 sinks

With equal stage counts the branches matched within a few tens of picoseconds, but the trees below the taps did not.
On the first floorplan the west column's 363 sinks took one level fewer than the channels, and the SRAMs' own trees were
shallower still, so skew was 0.939 ns against the 0.6 ns target (insertion 2.622 ns). ``flow/clock_balance.tcl`` now
puts delay cells ahead of the last stage of each early branch until the branches' register means agree within half a
cell, and delay cells or buffers on each SRAM clock pin that leads the latest register by more than 0.4 ns. That gave
2.710 ns and 0.594 ns, and on the final floorplan 2.856 ns and 0.343 ns at placement.

Global routing
--------------

The first global route overflowed by 5,280 tracks, almost all upright on Metal2 and Metal4. The SRAMs block Metal1 to
Metal4, so every upright wire of the bank channel passes the west column, the 40 um gap between the banks or, for the
east pads beside the banks, the strip between the core and the pad ring.

.. list-table::
   :header-rows: 1

   * - change
     - overflow
   * - first run: density 0.60, layer adjustments at the floorplan (Metal2 0.65, Metal3 0.5, above 0.15)
     - 5,280
   * - density 0.45
     - 4,355
   * - adjustments set at global routing only (Metal2 0.4, Metal3 0.4), so the placer keeps the platform's
     - 2,352
   * - gap between the banks 100 um and a 40 um east corridor (west column 290 um)
     - 7,527: cells filled the wider gap
   * - gap 40 um, east corridor 40 um (west column 350 um)
     - 1,037
   * - gap 80 um in the lower bank row only
     - 1,450
   * - gap 40 um, corridor 40 um, Metal2 0.25, Metal4 0.05
     - 170
   * - Metal2 0.1, Metal3 0.25, Metal4 0
     - none beyond the tracks: 63 gcell edges over the adjusted capacity, all with free tracks

We kept the last. The floorplan check now asks for a west column of 340 um or more, where the plan's first layout
had 390.

Detailed routing and extraction
-------------------------------

Detailed routing ended with no violation in its fifth iteration (678, 92, 71, 34, 33, 0), and antenna repair then
left none (173 found, three diodes, one more round). Fill cells are the kit's plain ones, without decap cells. The final
report's extraction stopped at first on the 75 nets between the ports and the pads, which join only through the pad
pin's own shape; the tool hook in ``tools/`` keeps the other nets' parasitics.

.. list-table::
   :header-rows: 1

   * - stage
     - func WNS (ns)
     - shift WNS (ns)
     - func hold (ns)
     - shift hold (ns)
     - insertion / skew (ns)
   * - clock tree, placement estimates, max RC
     - 0.039
     - 0.190
     - -3.493
     - 0.146
     - 2.856 / 0.343
   * - routed, extracted (nominal RC)
     - 0.143
     - 0.617
     - -3.418
     - -0.130
     - 2.778 / 0.591

.. code-block:: text

   Hold below 0 (func, routed)
     host_clk -> flash_sck      8   -3.418  u_core.u_flash_seq.flash_dq_oe$_DFFE_PN0P_/Q -> flash_dq[4]
     core_clk -> core_clk       5   -0.130  u_core.u_data_bank3_collar.bist_address[6]$_DFF_PN0_/Q -> u_core.u_data_bank3.u_macro/A_BIST_ADDR[6]

What failed or was not run
--------------------------

- Hold on ``flash_dq`` against the forwarded ``flash_sck``, -3.4 ns: the output enable and data leave on the same host
  clock edge that toggles ``flash_sck``, and the forwarded clock's divider, buffer and pad put its edge 3 ns after the
  data at the pins. Repair behind the tree did not add the delay; the fix proposed is in the RTL.
- Hold into bank 3's BIST address, -0.13 ns: that SRAM's BIST clock pin came out as the latest sink after routing
  (2.778 ns), past the registers. There is no repair after routing yet.
- The routed figures rest on the platform's nominal extraction; sign-off's slow corner adds 12% of capacitance.
- No decap cells, metal fill or seal ring, and no GDS in this run.
