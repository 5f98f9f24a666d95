release-1.3: both grades closed with the metal fill in their timing
===================================================================

Release 1.3 is 9e64d8f, whose flow inputs are those of bd9faad (9e64d8f adds only documents). Both layouts were
built on one fresh clone of it, with an empty ``HOME``, each grade from its own empty build folder. The RTL is still the frozen 9705b7e, for both grades. Against release 1.2 (53acc3a) it changes:

- the metal fill stays 2 um beside and 1 um above and below every net of a setup path with less than 0.6 ns at the slow
  corner, found by query on the unfilled extraction, for the kit's fill and our own (run flow-19);
- timing with the fill as a grounded net is a bound of ``make signoff``: setup at the slow corner and hold at the slow
  and the fast corner, in every mode, must be at least 0 (``make fill-timing``), and ``make check-cases`` sees it fail
  at four times the capacitance;
- the fill list fails where a fill shape touches a wire on its own layer, and ``make fill-paths`` compares the worst
  paths of a mode with and without fill, stage by stage, with the fill beside each net;
- the slow corner's SPEF and timing model describe the filled layout;
- the strobe capture's move takes out a tree buffer that it leaves without a load, so the SPEF read-back no longer
  allows a driver with no load; every FLW message ID stands in one file for one message (``make check-message-ids``,
  in CI); the sign-off command runs of ``make signoff`` take turns under a lock.

Runs
----

On one fresh clone with an empty ``HOME``. ``make signoff GRADE=133`` started 90 s after the 117.5 MHz one, so the two
flows overlapped, but every sign-off command run held the lock of ``make signoff``, so no two of them ran at once.

.. list-table::
   :header-rows: 1

   * - run
     - command
     - verdict
   * - signoff-08
     - ``make signoff SIGNOFF_FLAGS=--record``, empty ``build/flow``
     - ``SIGNOFF PASS cld_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``; storm ``power``
       and ``ir`` passed; every own check passed, the timing with fill included, exit 0. DRC 3202 s, LVS 1775 s
   * - signoff-09
     - ``make signoff GRADE=133 SIGNOFF_FLAGS=--record``, empty ``build/flow_133``
     - ``SIGNOFF PASS cld_chip_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``; storm
       ``power`` and ``ir`` passed; every own check passed, the timing with fill included, exit 0. DRC 3203 s, LVS
       1690 s
   * - release-1.3
     - ``signoff run signoff/cld_chip.toml --release --out build/signoff_release -j 8`` on signoff-08's build
     - ``SIGNOFF PASS cld_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults``; ``lock`` 3 of 3 and
       ``record`` 21 of 21 passed, DRC in 1528 s
   * - release-1.3-133
     - ``signoff run signoff/cld_chip_133.toml --release --out build/signoff_release_133 -j 8`` on signoff-09's build
     - ``SIGNOFF PASS cld_chip_133: 30 passed; not applicable: frozen, rebuilt, levels, faults``; ``lock`` 2 of 2 and
       ``record`` 21 of 21 passed, DRC in 1535 s

signoff-08 recorded the same 19 figures as signoff-06 in ``runs/signoff.csv``. At 117.5 MHz the flow's inputs up to
routing are those of release 1.2 in effect (the strobe capture's move found no emptied buffer there), and only the fill
differs, which sign-off's extraction does not read. The 133 MHz layout changed from the
strobe capture's move on, where the emptied tree buffer is now taken out, so signoff-09 renewed five figures.

.. code-block:: text

   SIGNOFF PASS cld_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cld_chip_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cld_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults            (--release)
   SIGNOFF PASS cld_chip_133: 30 passed; not applicable: frozen, rebuilt, levels, faults        (--release)
   [INFO FLW-0171] Strobe capture: 6 delay cells, 1 emptied tree buffers removed, ...           (signoff-09)
   build/flow/timing/fill/unfilled.spef: 620.8 pF of net capacitance                            (signoff-08)
   build/flow/timing/fill/filled.spef: 681.6 pF of net capacitance
   [INFO FLW-0061] Mode func: WNS 0.299 ns, TNS 0.000 ns, worst hold 0.393 ns.                  (with fill, slow)
   [INFO FLW-0061] Mode shift: WNS 0.183 ns, TNS 0.000 ns, worst hold 0.393 ns.
   [INFO FLW-0061] Mode func: WNS 0.533 ns, TNS 0.000 ns, worst hold 0.121 ns.                  (with fill, fast)
   build/flow_133/timing/fill/unfilled.spef: 622.3 pF of net capacitance                        (signoff-09)
   build/flow_133/timing/fill/filled.spef: 680.6 pF of net capacitance
   [INFO FLW-0061] Mode func: WNS 0.147 ns, TNS 0.000 ns, worst hold 0.409 ns.                  (with fill, slow)
   [INFO FLW-0061] Mode shift: WNS 0.197 ns, TNS 0.000 ns, worst hold 0.409 ns.
   [INFO FLW-0061] Mode func: WNS 0.726 ns, TNS 0.000 ns, worst hold 0.151 ns.                  (with fill, fast)
   fails as it should: fill-bound-case
   fails as it should: fill-touch-case

The fill's keep-out took 168 nets at 117.5 MHz and 1,345 at 133 MHz. Density of the 800 um windows after all fill,
lowest to highest, from ``flow/fill.py`` (both passed sign-off's density rules in ``drc``):

==========  ====================  ====================
layer       117.5 MHz             133 MHz
==========  ====================  ====================
Metal1      42.2 to 58.4%         41.8 to 58.1%
Metal2      28.3 to 47.8%         28.2 to 48.1%
Metal3      28.9 to 59.5%         29.4 to 59.1%
Metal4      32.9 to 59.0%         32.7 to 59.4%
Metal5      29.0 to 59.7%         27.1 to 59.7%
TopMetal1   30.7 to 55.6%         29.0 to 55.6%
TopMetal2   23.5 to 46.4%         23.5 to 46.4%
==========  ====================  ====================


Before and after
----------------

.. list-table:: Release 1.2 (signoff-06 at 8.51 ns, signoff-07 at 7.5 ns) against release 1.3 (signoff-08, signoff-09)
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - figure
     - 1.2, 8.51 ns
     - 1.3, 8.51 ns
     - 1.2, 7.5 ns
     - 1.3, 7.5 ns
   * - setup, worst mode (sign-off)
     - +0.058 (shift)
     - +0.058 (shift)
     - +0.065 (shift)
     - +0.060 (shift)
   * - setup, ``func`` (sign-off)
     - +0.202
     - +0.202
     - +0.127
     - +0.130
   * - hold, fast corner (sign-off)
     - +0.132
     - +0.132
     - +0.143
     - +0.147
   * - setup with fill, slow corner, ``func`` (own, grounded fill)
     - +0.135
     - +0.299
     - -0.267
     - +0.147
   * - setup with fill, slow corner, ``shift`` (own)
     - +0.009
     - +0.183
     - +0.166
     - +0.197
   * - hold with fill, fast corner (own)
     - +0.132 (flow-19)
     - +0.121
     - +0.142 (flow-19)
     - +0.151
   * - hold with fill, slow corner (own)
     - not recorded
     - +0.393
     - not recorded
     - +0.409
   * - net capacitance, unfilled and filled (own, slow scale)
     - not recorded
     - 620.8, 681.6 pF
     - not recorded
     - 622.3, 680.6 pF
   * - core reset recovery, ``func``: sign-off's worst (own, the tree's)
     - +2.200
     - +2.200 (+2.167)
     - +1.444, the raw reset into its synchronizer (+2.527)
     - +1.337 (+1.300)
   * - recovery of ``core_rst_n`` at the flash sequencer's ``sck`` register, ``shift`` (sign-off)
     - not recorded
     - +0.087
     - not recorded
     - +0.188
   * - port skew, ``shift`` (at most 1.2)
     - 0.826
     - 0.826
     - 1.046
     - 1.039
   * - core clock insertion, skew (own)
     - 2.701, 0.462
     - 2.701, 0.462
     - 2.486, 0.470
     - 2.483, 0.483
   * - core power, BIST and storm (typical, estimates)
     - 86.7, 61.7 mW
     - 86.7, 61.7 mW
     - 98.5, 70.0 mW
     - 98.2, 69.7 mW
   * - drop at 1.25 times, BIST VDD and VSS
     - 0.634%, 0.520%
     - 0.634%, 0.520%
     - 0.725%, 0.589%
     - 0.719%, 0.587%
   * - current density, worst item
     - 56.3%
     - 56.3%
     - 60.0%
     - 63.0%
   * - cells without buffers (with)
     - 32,191 (34,554)
     - 32,191 (34,554)
     - 32,560 (34,493)
     - 32,560 (34,493)


What failed or went unchecked
-----------------------------

- Nothing failed in these runs.
- Timing with fill is our own estimate, made by the router's extractor with the drawn fill as one grounded net; no
  extraction of floating fill was run, and sign-off's extraction reads no fill.
- The fill's keep-out follows the unfilled layout's slack below 0.6 ns. Paths with more slack keep their fill, and the
  bound is what shows whether that is enough.
- The other fixes that the diagnosis allowed were not tried on these layouts: a repair that reads the filled
  parasitics, layer assignment or wider spacing for the token aligner's long nets, and placement or RTL changes in the
  token aligner (runs/flow-19.rst says why).
- ``fill.py`` checks the minimum density of Metal1 to Metal5 only. TopMetal1 and TopMetal2 take the kit's fill alone;
  TopMetal2's lowest 800 um window is 23.5% before and after the keep-out, and sign-off's density rules passed on both
  layouts.
- Power at the slow corner, dynamic drop, the resident loop and scan shift, as in release 1.2.

