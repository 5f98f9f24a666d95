release-1.0: the release bars on signoff-04's build
==================================================

Release 1.0 is ebd0e20 with the records that followed it, which change no input of the build. Two runs on one fresh
clone with an empty ``build/``:

.. list-table::
   :header-rows: 1

   * - run
     - command
     - time
     - verdict
   * - signoff-04
     - ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_RUN=signoff-04``
     - 61 min
     - ``SIGNOFF PASS cld_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record``, own checks
       pass, exit 0
   * - release
     - ``signoff run signoff/cld_chip.toml --release --out build/signoff_release -j 8``
     - 25 min
     - ``SIGNOFF PASS cld_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults``

The release run had the lock folder beside the clone, so ``lock`` compared the limits (2 of 2), and ``record`` held the
figures to ``runs/signoff.csv`` from signoff-04 (19 of 19). As a release of over 10,000 cells it leaves out the kit's
extra DRC rules, which signoff-04 ran and passed.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        63 of 63 items passed, 162 s
   PASS  mutants      2 of 2 items passed, 811 s
   PASS  lvs          26 of 26 items passed, 1368 s
   PASS  drc          3 of 3 items passed, 1498 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cld_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Main figures (signoff-04, same build):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup / hold, worst
     - +0.103 ns (``shift``) / +0.123 ns (fast corner)
   * - core clock insertion / skew (own check)
     - 2.563 / 0.583 ns
   * - IR drop at 1.25 times, VDD / VSS (own check)
     - 0.508 / 0.389%
   * - current density, worst item (own check)
     - 48.1% of the LEF DC limit
   * - power, typical corner, miss storm
     - 134.1 mW (56.9 mW in the core)
   * - die, utilization
     - 2740 um square, 42.6% routed
   * - cells (synthesis), placed cells
     - 34,554, 44,013
   * - DRC, LVS
     - 0 violations, 26 of 26

The hand-off views were built and read back in signoff-04's ``make signoff`` (``doc/integration.rst``). Nothing is
pending in ``signoff/pending``.
