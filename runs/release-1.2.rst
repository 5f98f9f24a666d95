release-1.2: the 133 MHz grade beside the 117.5 MHz one
=======================================================

Release 1.2 is 53acc3a. Its two layouts were built from an empty ``build/`` on one fresh clone of c1dc11c, and 53acc3a
changes no input of the flow from c1dc11c, only the SPEF view's read-back and records. The RTL is still the frozen
9705b7e, for both grades. Against release 1.1 (d2fd44b) it changes:

- a second speed grade, ``cld_chip_133``, at a 7.5 ns core period. The constraints take the period from
  ``CORE_PERIOD`` and the crossings' bound follows it (7.0 ns; 8.0 ns at 8.51). ``make GRADE=133`` builds the grade
  under its own folders, ``design_133.json`` is ``design.json`` with the core clock at 7.5 ns, and
  ``signoff/cld_chip_133.toml`` and ``cld_chip_133_storm.toml`` judge it. The settings that all four configurations
  share stand in ``signoff/cld_chip.common.toml`` (runs flow-16 and flow-17);
- the SRAM clock pins lead the latest register by 0.30 to 0.45 ns (was 0.05 to 0.25), and each also stands 0.15 ns ahead
  of its own read registers. This is useful skew for the data banks' reads, which bind at 7.5 ns;
- the extraction hook takes the bond pads off their nets, so our own port timing and the ECO see the pad edges that
  sign-off times, and the cut resistances go in the timer's unit, which also mends the fill estimate and the hand-off
  SPEF (run flow-18);
- a designed core reset tree, with recovery, removal and latency in every mode's timing report;
- clock nets over the fanout limit get a twin driver, which the balance pads alike;
- the ECO trims a ``flash_dq`` hold chain where its capture misses setup, and the strobe registers stand 1.30 ns after
  the core registers in ``shift`` (was 1.55);
- the latency bench (``make latency``), the worst-path report (``make worst-paths``), and CI with the 133 MHz grade's
  bench, its flow through placement and its early run.

Runs
----

On one fresh clone with an empty ``HOME`` and the lock folder beside it:

.. list-table::
   :header-rows: 1

   * - run
     - command
     - verdict
   * - first pair
     - ``make signoff SIGNOFF_FLAGS=--record`` and ``make signoff GRADE=133 SIGNOFF_FLAGS=--record``, side by side, at
       c1dc11c from an empty build
     - the 117.5 MHz sign-off was killed by the kernel for memory, during DRC and LVS of both grades at once (47 GB);
       its storm configuration and own checks then failed for want of its report
   * - signoff-07
     - the 133 MHz run of that pair
     - ``SIGNOFF PASS cld_chip_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``; storm
       ``power`` and ``ir`` passed; every own check passed but the SPEF view's read-back (below)
   * - signoff-06
     - ``make signoff SIGNOFF_FLAGS=--record`` at 09fda28 on the same build, every stage current, alone
     - ``SIGNOFF PASS cld_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``; storm ``power``
       and ``ir`` passed; every own check passed, exit 0
   * - release
     - ``signoff run signoff/cld_chip.toml --release --out build/signoff_release -j 8`` on that build
     - ``SIGNOFF PASS cld_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults``; ``lock`` 3 of 3 and
       ``record`` 21 of 21 passed, DRC in 1696 s
   * - release
     - ``signoff run signoff/cld_chip_133.toml --release --out build/signoff_release_133 -j 8`` on signoff-07's build,
       at 53acc3a, alone
     - ``SIGNOFF PASS cld_chip_133: 30 passed; not applicable: frozen, rebuilt, levels, faults``

The SPEF view's read-back failed twice in these runs, both times for a fault of the read-back, not of the view. With the
bond pads off their nets during extraction, the 83 drivers of the port nets lack their bond pad's pin (09fda28 takes
them as annotated), and the 133 MHz layout has one strobe-tree leaf buffer that drives nothing (53acc3a takes a driver
with no load as annotated). ``make views GRADE=133`` and ``make check-views-cases GRADE=133`` then passed at 53acc3a on
signoff-07's build, the SDC view with ``create_clock -name core_clk -period 7.5000``. signoff-06's own checks ran the
read-back of 53acc3a.

.. code-block:: text

   SIGNOFF PASS cld_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cld_chip_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 3129 s         (signoff-06)
   PASS  drc          3 of 3 items passed, 3258 s         (signoff-07)
   goals period_ns 7.5 (at most 7.5)                      (signoff-07)
   gate BIST: PASS on build/flow_133/results/ihp-sg13g2/cld_chip/base/6_final.v at a 7.5 ns core period
   SCAN PASS 8 chains, 1141 shifts at 40 ns               (both)
   check-power: build/signoff/cld_chip_133
   pass  VDD drop 0.580% (6.96 mV) at the workload's power, 0.725% (8.70 mV) at x 1.25, at most 2.0% of the 1.20 V supply
   pass  VSS drop 0.471% (5.66 mV) at the workload's power, 0.589% (7.08 mV) at x 1.25, at most 2.0% of the 1.20 V supply
   worst item 60.0% of its limit, Metal1: 0.156 mA over 0.26 um

Before and after
----------------

.. list-table:: Release 1.1 (signoff-05) against release 1.2 (signoff-06 at 8.51 ns, signoff-07 at 7.5 ns)
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - 1.1, 8.51 ns
     - 1.2, 8.51 ns
     - 1.2, 7.5 ns
   * - setup, worst mode (sign-off)
     - +0.083 (shift)
     - +0.058 (shift)
     - +0.065 (shift)
   * - setup, ``func`` (sign-off)
     - +0.239
     - +0.202
     - +0.127
   * - hold, fast corner (sign-off)
     - +0.128
     - +0.132
     - +0.143
   * - core reset recovery, ``func`` (sign-off's worst recovery)
     - +2.11 (signoff-04)
     - +2.200
     - +1.444 (the raw reset; the tree's +2.527 own)
   * - port skew, ``shift`` (at most 1.2)
     - 1.028
     - 0.826
     - 1.046
   * - core clock insertion, skew (own)
     - 2.871, 0.253
     - 2.701, 0.462
     - 2.486, 0.470
   * - whole chip power, BIST and storm (typical, estimates)
     - 99.1, 160.5 mW
     - 99.2, 160.6 mW
     - 110.9, 169.0 mW
   * - core power, BIST and storm
     - 86.6, 61.6 mW
     - 86.7, 61.7 mW
     - 98.5, 70.0 mW
   * - drop at 1.25 times, BIST VDD and VSS
     - 0.632%, 0.521%
     - 0.634%, 0.520%
     - 0.725%, 0.589%
   * - current density, worst item
     - 57.9%
     - 56.3%
     - 60.0%
   * - pad input transition
     - 0.107
     - 0.104
     - 0.095
   * - cells without buffers (with)
     - 32,191 (34,554)
     - 32,191 (34,554)
     - 32,560 (34,493)
   * - a miss's critical word, mean of 20 (RTL)
     - 913.9 ns
     - 913.9 ns
     - 891.2 ns

The 133 MHz grade's worst core-internal paths after closure (``make worst-paths GRADE=133``, routed, ``func``): the
data bank 0 reads at +0.127 ns (SRAM access), then the token aligner's window at +0.144 ns (clock). Its baseline was
-0.095 ns on the same reads (run flow-16).

What failed or went unchecked
-----------------------------

- The first 117.5 MHz sign-off, killed for memory with both grades' DRC and LVS at once. One whole sign-off must run at a
  time on this machine.
- With the fill as a grounded net, the 133 MHz grade misses ``func`` setup by 0.267 ns on ten token-aligner window
  endpoints, an estimate; at 117.5 MHz the same estimate gives +0.135 ns in ``func`` and +0.009 ns in ``shift``.
- Power at the slow corner, dynamic drop, the resident loop and scan shift, as in release 1.1.
