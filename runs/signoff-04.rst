signoff-04: SIGNOFF PASS from an empty build
============================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_RUN=signoff-04`` ran on a fresh clone of ebd0e20 with an empty ``build/``.
It took 61 minutes on 8 threads: 11 for the flow to the filled GDS, 44 for the sign-off command (DRC 42 of them, in
parallel with the rest), and 6 for our own checks, the hand-off views, the fill timing, the pinout and the power page.
The command's verdict:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 146 s
   PASS  clocks       21 of 21 items passed, 205 s
   PASS  electrical   28 of 28 items passed, 143 s
   PASS  mutants      2 of 2 items passed, 714 s
   PASS  lvs          26 of 26 items passed, 1310 s
   PASS  drc          3 of 3 items passed, 2529 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: ... die_area_um2=7.5076e+06 ... power_mw=134.09 ...
   SIGNOFF PASS cld_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` is not applicable in the clone, which has no lock folder beside it. ``signoff run --only lock`` passed on the
repository at the same commit, and the release run below compared the lock in full. ``make signoff`` then exited 0, with
every own check passing:

.. code-block:: text

   SCAN PASS 8 chains, 1141 shifts at 40 ns
   FOURSTATE PASS control outputs known from 4 host cycles after the reset release to 43.8 us (RTL and netlist)
   random1: BIST STATUS PASS 96 status words c0000000: done, pass, failing SRAMs: none of 9   (also random2, random3, ones)
   pass  VDD drop 0.406% (4.87 mV) at the workload's power, 0.508% (6.09 mV) at x 1.25, at most 2.0% of the 1.20 V supply
   pass  VSS drop 0.311% (3.73 mV) at the workload's power, 0.389% (4.66 mV) at x 1.25
   worst item 48.1% of its limit, Metal1: 0.125 mA over 0.26 um, VDD (378.56, 1005.48) to (378.66, 1006.22)
   pass  utilization 41.7% (cells and SRAMs over the core), at most 55.1%
   [INFO FLW-0103] Clock core_clk: insertion 2.563 ns, skew 0.583 ns over 5324 sinks.
   [INFO FLW-0122] Pad inputs: worst transition 0.124 ns at u_pad_flash_dq_0/c2p, limit 0.250 ns.
   pinout: PASS: 89 pads (south 26, east 22, north 21, west 20), each with its bond pad, written to doc/pinout.rst
   tb_lookup: PASS (and the other core unit benches); decoder unit bench: BENCH PASS, critical latency max 4

``make check-cases`` and ``make check-views-cases`` showed each own check and each view's read-back refusing its bad
inputs.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - signoff-03
     - signoff-04
   * - verdict
     - OPEN, 29 passed, electrical open
     - PASS, 28 passed (``lock`` not applicable in the clone)
   * - ``flash_dq`` pad load
     - 10.29 pF, past the 10 pF tables
     - 9.77 pF, inside them
   * - setup / hold, worst
     - +0.051 / +0.134 ns
     - +0.103 (``shift``) / +0.123 ns (fast)
   * - ``func`` setup at the slow corner
     - not recorded
     - +0.176 ns (``flash_dq[5]`` output)
   * - worst pad input transition (own check)
     - 1.461 ns
     - 0.124 ns
   * - placed ``shift`` timing (CI)
     - -0.433 ns, listed miss
     - -0.058 ns, pass
   * - port skew ``flash_dqs`` / ``shift``
     - 0.144 / 1.062 ns
     - 0.138 / 1.061 ns
   * - core clock insertion / skew
     - 2.351 / 0.397 ns
     - 2.563 / 0.583 ns
   * - IR at 1.25 times, VDD / VSS
     - 0.476 / 0.372%
     - 0.508 / 0.389%
   * - current density, worst item
     - 37.3%
     - 48.1% (a cell's Metal1 pin at the west edge)
   * - power (typical corner)
     - 134.6 mW
     - 134.1 mW
   * - mutants, all / control
     - 27 of 30 / 17 of 20
     - 27 of 30 / 17 of 20
   * - coverage, lines / branches
     - 100 / 99.6%
     - 100 / 99.6%
   * - DRC, LVS
     - 0 violations, 26 of 26
     - 0 violations, 26 of 26

Metal fill: ``make fill-timing`` on this layout gave the same figures as flow-14 (``runs/flow-13.rst``): with the fill as
a grounded net, ``func`` setup at the slow corner went from +0.151 to +0.079 ns and ``shift`` from +0.060 to +0.107 ns in
our own timer, hold from +0.395 to +0.408 ns. These are estimates.

Mutants that survive the top-level bench, the same six as in signoff-02's draw:

- 16 (``cld_fill.v:150``) and 106 (``cld_token_align.v:191``) lose the overlap of the two line assembly buffers. The plan
  now states when a line's buffer is freed and when the next line's first token may be parsed, and the lookup and
  decoder unit benches check both; each fails on a copy of the RTL with the mutant applied. At the pins only some
  responses come later, which the interface allows, so the draw still counts them.
- 97 (``cld_lookup.v:313``) lets a length-0 fetch wait at C2. The plan now says such a fetch takes an error ticket at C2
  without a slot or a way, and the lookup unit bench fails on the mutant. At the pins what it waits for is freed before
  its turn, so nothing changes there.
- 8, 13 and 109 cannot be told apart at the pins or at a unit's ports, for the reasons in ``runs/signoff-02.rst``.

Not run in this record: the release bars, which ``runs/release-1.0.rst`` covers.
