release-1.1: power at the true peak, the I/O supplies and the core clock skew
============================================================================

Release 1.1 is d2fd44b with the records that followed it, which change no input of the build. The RTL is still the
frozen 9705b7e. Against release 1.0 (ebd0e20) it changes:

- the flow's parasitics, which now take the technology LEF's cut resistances, and the core clock, which is balanced
  again on the global routes (``runs/flow-15.rst``);
- the bench's miss storm, which now runs at the activity bound of the ports, and the BIST run, which prints its March
  window;
- sign-off's ``[power]`` table, which now judges the memory BIST, with the miss storm in ``signoff/cld_chip_storm.toml``;
- our power check and power page, for both scenarios, and an estimate of simultaneous switching at the I/O supplies
  (``runs/io-supply-01.rst``), which left the pad ring as it was;
- ``make signoff``, which passes with no variables and no longer rewrites committed files. The pinout and the power
  page are renewed by name (``make pinout``, ``make power-report POWER_RUN=...``).

Runs
----

Two runs on one fresh clone with an empty ``build/`` and an empty ``HOME``, with the lock folder beside the clone:

.. list-table::
   :header-rows: 1

   * - run
     - command
     - time
     - verdict
   * - signoff-05
     - ``make signoff SIGNOFF_FLAGS=--record``
     - 80 min
     - ``SIGNOFF PASS cld_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``, and for the storm
       ``SIGNOFF PARTIAL cld_chip_storm`` with ``power`` and ``ir`` passed; every own check passed, exit 0
   * - release
     - ``signoff run signoff/cld_chip.toml --release --out build/signoff_release -j 8``
     - 31 min
     - ``SIGNOFF PASS cld_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults``

The plain target is the one asked for: ``make signoff`` gives no run name, and ``--record`` renews
``runs/signoff.csv``, which the release run then compared.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        63 of 63 items passed, 223 s
   PASS  power        5 of 5 items passed, 614 s
   PASS  ir           2 of 2 items passed, 737 s
   PASS  lvs          26 of 26 items passed, 1586 s
   PASS  drc          3 of 3 items passed, 1832 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cld_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Our own checks in signoff-05:

.. code-block:: text

   [INFO FLW-0103] Clock core_clk: insertion 2.871 ns, skew 0.253 ns over 5324 sinks.
   [INFO FLW-0122] Pad inputs: worst transition 0.107 ns at u_pad_flash_dq_1/c2p, limit 0.250 ns.
   check-power: build/signoff/cld_chip
   pass  VDD drop 0.505% (6.06 mV) at the workload's power, 0.632% (7.57 mV) at x 1.25, at most 2.0% of the 1.20 V supply
   pass  VSS drop 0.417% (5.00 mV) at the workload's power, 0.521% (6.25 mV) at x 1.25, at most 2.0% of the 1.20 V supply
   worst item 57.9% of its limit, Metal1: 0.150 mA over 0.26 um, VDD (382.37, 1005.48) to (382.50, 1006.22)
   check-power: build/signoff/cld_chip_storm
   pass  VDD drop 0.404% (4.84 mV) at the workload's power, 0.505% (6.05 mV) at x 1.25, at most 2.0% of the 1.20 V supply
   pass  VSS drop 0.314% (3.77 mV) at the workload's power, 0.393% (4.71 mV) at x 1.25, at most 2.0% of the 1.20 V supply
   worst item 49.4% of its limit, Metal1: 0.129 mA over 0.26 um, VDD (382.37, 1005.48) to (382.50, 1006.22)
   SCAN PASS 8 chains, 1141 shifts at 40 ns
   gate BIST: PASS on build/flow/results/ihp-sg13g2/cld_chip/base/6_final.v (123 s to build, 154 s in all)
   pass  utilization 41.7% (cells and SRAMs over the core), at most 55.1% (PLACE_DENSITY 0.45 over the free core)
   pinout: PASS: 89 pads (south 26, east 22, north 21, west 20), each with its bond pad, written to build/pinout/pinout.rst

Before and after
----------------

.. list-table:: Release 1.0 (signoff-04) against release 1.1 (signoff-05)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0
     - release 1.1
   * - setup, worst mode and corner (slow)
     - +0.103 ns (``shift``, ``flash_dq[3]``)
     - +0.083 ns (``shift``, ``flash_dq[6]``)
   * - setup ``func`` / ``bist``, slow corner
     - +0.176 ns
     - +0.239 ns (``flash_dq[2]``)
   * - hold, worst (fast corner)
     - +0.123 ns
     - +0.128 ns
   * - output hold at the fast corner
     - +0.379 ns (``host_rdata[17]``)
     - +0.408 ns (``host_rdata[18]``)
   * - setup with the fill as a grounded net, ``func`` / ``shift`` (estimate)
     - +0.151 to +0.079 / +0.060 to +0.107 ns
     - +0.240 to +0.231 / +0.057 to +0.125 ns
   * - hold with the fill as a grounded net (estimate)
     - +0.395 to +0.408 ns
     - +0.324 to +0.407 ns
   * - port skew ``flash_dqs`` / ``shift`` (bars 0.6 / 1.2 ns)
     - 0.138 / 1.061 ns
     - 0.143 / 1.028 ns
   * - core clock insertion / skew (own check, bars 3.5 / 0.6 ns)
     - 2.563 / 0.583 ns
     - 2.871 / 0.253 ns
   * - power judged by ``[power]`` (typical corner, estimate)
     - 134.1 mW, miss storm (56.9 mW core)
     - 99.1 mW, memory BIST (86.6 mW core)
   * - miss storm, whole chip / core (estimate)
     - 134.1 / 56.9 mW, data banks enabled in 6.4% of core cycles
     - 160.5 / 61.6 mW, data banks enabled in 10.4% (bound 10.6%)
   * - static drop at 1.25 times, VDD / VSS, at the higher core power (bar 2%)
     - 0.508% / 0.389% (storm)
     - 0.632% / 0.521% (BIST); storm 0.505% / 0.393%
   * - current density, worst item at 1.25 times (bar 70%)
     - 48.1% (Metal1 cell pin), Metal5 straps 9.1%
     - 57.9% (same pin, BIST), Metal5 straps 14.0%
   * - pad input transition, worst (bar 0.25 ns)
     - 0.124 ns
     - 0.107 ns
   * - cells placed, of which hold delay cells
     - 44,089, 844
     - 44,400, 1,133
   * - utilization, routed (sign-off)
     - 42.6%
     - 42.8%
   * - DRC, LVS
     - 0, 26 of 26
     - 0, 26 of 26
   * - coverage, mutants
     - 100% / 99.6%; 27 of 30, 17 of 20
     - 100% / 99.6%; 27 of 30, 17 of 20

Power figures rest on the typical corner and the SRAMs' typical-only models, so they are estimates. Release 1.0's
power came from the old storm, which was bounded by the flash.

What failed or went unchecked
-----------------------------

- The first layout of flow-15 missed ``shift`` setup by 0.121 ns at sign-off before the strobe capture moved
  (``runs/flow-15.rst``).
- The power page's figures were first made from our own runs on signoff-04's layout and were renewed from signoff-05
  with ``make power-report POWER_RUN=signoff-05``. The pinout is the one that ``make signoff`` wrote under ``build/pinout``, and differs from release
  1.0's only in the DEF's checksum.
- Not run: power at the slow corner, dynamic drop, the resident loop's power, scan shift power, and any package or
  transient simulation for the I/O supplies.
