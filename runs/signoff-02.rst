signoff-02: the whole sign-off on the frozen RTL
================================================

``make signoff SIGNOFF_FLAGS=--record`` at commit a68bdcb, from an empty ``build/flow``: the flow of flow-11
to the filled GDS in about 13 minutes, ``signoff run signoff/cld_chip.toml`` in every mode at every corner in 58 minutes
on 8 cores, then the own checks. The routed database came out the same as flow-11's (flow folder ``flow_g``), figure for figure, and the GDS
now takes the own fill.

.. code-block:: text

   PASS  lock design size structure bench placement crossings equiv antenna grid parasitics slack corners
         constrained clocks exceptions sdc coverage gatesim power macros routing ir rtl mutants lvs goals
   OPEN  electrical   19 of 28 items passed (the eight flash_dq pads, signoff/pending)
   FAIL  drc          3 of 4 items passed
     fail pending/*: nothing fails under the pending row cld_chip:drc:*: remove the row
   FAIL  record       0 of 1 items passed
     fail pending/*: nothing fails under the pending row cld_chip:record: remove the row
     note: 17 figures were written to runs/signoff.csv, not compared
   figures: setup_slack_ns=0.050941 hold_slack_ns=0.13404 power_mw=134.62 synth_cells=34554 cell_area_um2=7.1569e+05
   SIGNOFF FAIL cld_chip (not signed off): 27 passed; failed: drc, record; open: electrical

Both failures are rows of ``signoff/pending`` that nothing failed under any more: the fill of 22e9e62 closed the density
rules, and this run wrote ``runs/signoff.csv``. The rows are removed. The whole command again on the same build at
581aae2 (run signoff-03, 46 minutes) then gave:

.. code-block:: text

   PASS  drc          ran 863 KLayout rules, density
   PASS  record       19 of 19 items passed
   SIGNOFF OPEN cld_chip (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults The own checks that ``make signoff`` runs after the
command all passed.

.. code-block:: text

   SCAN PASS 8 chains, 1141 shifts at 40 ns
   FOURSTATE PASS control outputs known from 4 host cycles after the reset release to 43.8 us (RTL and netlist)
   gate BIST: PASS on 6_final.v from random1, random2, random3 and ones (96 status words: done, pass, none of 9 failing)
   pass  VDD drop 0.381% at the workload's power, 0.476% at x 1.25, at most 2.0% of the 1.20 V supply
   pass  VSS drop 0.298% at the workload's power, 0.372% at x 1.25
   worst item 37.3% of its limit, Metal1: 0.097 mA over 0.26 um (bar 70%)
   pass  utilization 41.7% (placed), at most 55.1%
   tb_lookup: PASS (miss latency 6 core cycles), decoder unit bench: PASS (decode latency assertion)

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - signoff-01
     - signoff-02
   * - verdict
     - FAIL, 23 passed
     - FAIL on two stale pending rows, 27 passed, electrical open
   * - worst setup / hold (ns)
     - +0.030 / +0.001
     - +0.051 / +0.134
   * - port skew, flash_dqs / shift (ns, bars 0.6 / 1.2)
     - 1.118 / 2.396
     - 0.144 / 1.062
   * - signal nets above Metal5, router checker
     - 75, stopped on DRT-0302
     - 0, no violation
   * - Activ / GatPoly density (at least 35% / 15%)
     - 29.6% / 13.9%
     - 36.8% / 16.5%
   * - 800 um metal windows under 25%
     - 39
     - 0
   * - power, workload (typical corner)
     - 135.3 mW
     - 134.6 mW (56.8 mW without the pads)
   * - mutants, all / control
     - 28 of 30 / 17 of 20
     - 27 of 30 / 17 of 20 (another draw on the frozen RTL)
   * - own equivalence of the placed netlist
     - INCONCLUSIVE
     - EQUIVALENT

Mutants that survive, with what the bench found for each. The draw follows the RTL, so these are not signoff-01's.

- 8, ``cld_miss_slots.v:304``: the term ``~command_record`` of the queued read's offset bit is redundant, because the
  lookup sets the bit only for line reads and index records are 16-byte aligned. Every response word and its cycle
  were the same over all 12 runs.
- 13, ``cld_clock_mux.v:9``: the strobe clock mux's test input, which only acts in ``shift``, where the bench runs no
  strobe traffic. The scan-shift check on the final netlist shifts the strobe chain through it.
- 16, ``cld_fill.v:150``, and 106, ``cld_token_align.v:191``: both only delay a line's decode, which loses the overlap
  of the two line assembly buffers. The data are the same, and some responses come 8 to 26 host cycles later, which the
  interface allows.
- 97, ``cld_lookup.v:313``: a length-0 fetch may then wait at C2 for a slot or a way, but what it waits for is freed
  before its turn at the response port, so nothing changes at the pins.
- 109, ``cld_lookup.v:196``: no request can arrive during a flush, so the one extra tag and index read is never used.

Not run: the release bars (``--release``), since one item is open.
