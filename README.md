# Chafer-CLD

Chafer-CLD is the compressed-code line decompressor at the core of a code-memory bridge for automotive VLIW engine
controllers. A host fetches 32-byte lines of a 4 MB code image by word address at 100 MHz, and the chip returns the
eight words of each line, critical word first. Lines come from a 16 KB two-way line cache, or on a miss from an octal
xSPI flash in which each line is compressed on its own against a 4 KB preset dictionary, decoded at one token a core
cycle. The chip is one flat layout, `cld_chip`, in IHP SG13G2 at a 117.5 MHz core clock: an 89-pad ring, about 30,000
cells and nine SRAMs. The same design is also laid out as a 133 MHz speed grade, `cld_chip_133`, with every other
clock, port and pad unchanged.

The chip has three revisions. The base waits 8 dummy `flash_sck` cycles in every flash read. ECO 1 waits 10, for octal
flashes whose read latency is set higher at 50 MHz, and is otherwise the same chip: it is made with metal and vias
alone on the spare cells that the base layout carries, and the flash's own dummy-cycle setting must match the
revision ([doc/interface.rst](doc/interface.rst), "Flash port"). ECO 2 is ECO 1 with the dictionary reload after the
memory BIST mended, made with metal and vias alone on ECO 1's layout: in the base and ECO 1 a host reset at the fall of
`bist_en` loses that reload, and a core reset during the BIST doubles it, and good lines then come back wrong
([doc/integration.rst](doc/integration.rst), "Revisions").

![cld_chip, routed, filled and sealed (run signoff-08)](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst) (the design, its floorplan and clocking) and
[doc/interface.rst](doc/interface.rst) (everything seen at the pins). The plan's review is in
[doc/design_review.rst](doc/design_review.rst), and the ordering rules' model checks in
[doc/protocol_models.rst](doc/protocol_models.rst). Chip integration takes the hand-off views, the pinout and the power
figures from [doc/integration.rst](doc/integration.rst), [doc/pinout.rst](doc/pinout.rst) and
[doc/power_integrity.rst](doc/power_integrity.rst).

## Release 1.4, in progress

Release 1.4 puts spare cells into both grades' base layouts and makes ECO 1 on them, and ECO 2 on ECO 1. **It is not
signed off**: the 117.5 MHz grade gives SIGNOFF PASS at all three revisions in one whole `make signoff` with
`--release`, on 39940c6, with every own check passed, and the 133 MHz grade is open. The signed-off release is still
1.3 (9e64d8f, below). The figures in this section come from the runs named in each row; the records are
[runs/release-1.4.rst](runs/release-1.4.rst), for ECO 2 [runs/eco2-01.rst](runs/eco2-01.rst), and for the core ring
[runs/flow-21.rst](runs/flow-21.rst).

- Spares: 35 groups of 29 cells in each grade (1,015 cells, 2.4% of the logic), of a mix taken from the cells that
  synthesis gives control logic, spread over the detailed placement with more for the control units, every input tied
  low, fixed and kept from repair; 60 to 61 spare flops on the core clock's tree, 6 to 8 on the host clock's and 2 to
  3 on the strobe's. `make check-spares` holds them to the plan at placement and at the end of the flow, and sign-off's
  structure and equivalence checks pass with them.
- The flash port's output registers stand beside their pads. With the spares in, the output enable's port path, 1.4 mm
  from the sequencer, had missed by 0.42 ns at 117.5 MHz. At 133 MHz the strobe registers stand 1.40 ns late in
  `shift` (1.30 ns before), since sign-off found the falling-edge capture of `flash_dq[7]` 0.006 ns short.
- ECO 1: the RTL and bench patches in `eco/`, applied by make to a copy; the patched bench fails on the base's RTL and
  netlist with the dummy-count message, and the base's bench on ECO 1's. The patch is computed from the changed cones
  (58 cells for `u_flash_seq.remaining[2..12]`), proven equal to the patched RTL in the flow, mapped within the base's
  timing budget onto spare gates, placed by trades on the constraints' slack, kept within the fanout limit by spare
  gates used as buffers, and only its nets are routed, on Metal2 to Metal4 ([runs/eco1-03.rst](runs/eco1-03.rst)). The
  fill keeps back from every patch net ([runs/eco1-04.rst](runs/eco1-04.rst)).
- ECO 2: the patches in `eco/eco2/`, applied after ECO 1's. The dictionary reload after the BIST only clears the
  loaded flag, even under a host flush, a queued dictionary read always runs to its end, and the BIST does not start
  during one. The bench's new test `bist_resets` (run after `reset_core`) fails on ECO 1's sources and passes on ECO
  2's, and ECO 2's sign-off plants the unmended sources as a fault that the bench catches. The patch (9 registers, 31
  cells on 45 spare gates, 9 pins moved) is made on ECO 1's routed database with the spares that ECO 1 left free,
  proven equal to ECO 2's RTL, and keeps Metal5 and the top metals: a net with wires there is rebuilt from its fan-in,
  not rerouted ([runs/eco2-01.rst](runs/eco2-01.rst)).
- The core ring's 10 um TopMetal2 lines stand 5 um apart, as the kit's TM2.bR asks beside lines over 5 um wide; they
  stood 3 um apart in every earlier layout, which sign-off's DRC does not report. Our own rule deck for TM2.bR
  (`signoff/rules/topmetal2.drc`) runs inside sign-off's DRC. Only the TopMetal1, TopVia2 and TopMetal2 masks change:
  placement and routing of all three revisions are those of the earlier 1.4 runs ([runs/flow-21.rst](runs/flow-21.rst)).

| grade, revision | sign-off | setup (sign-off, worst mode; `func`) | hold (sign-off) | with fill (own bound: `func`, `shift`, fast hold) | ECO |
|---|---|---|---|---|---|
| 117.5 MHz, base | **SIGNOFF PASS** 30 passed (signoff-16, `--release`) | +0.017 ns `shift`; +0.179 ns | +0.144 ns | +0.224, +0.126, +0.141 ns | |
| 117.5 MHz, ECO 1 | **SIGNOFF PASS** 31 passed (signoff-17, `--release`) | +0.017 ns `shift`; +0.179 ns | +0.147 ns | +0.224, +0.126, +0.147 ns | 0 cells added, 177 nets rerouted (plan 200), masks of Metal1 to Metal4 and Via1 to Via3 |
| 117.5 MHz, ECO 2 | **SIGNOFF PASS** 32 passed (signoff-18, `--release`, faults included) | +0.017 ns `shift`; +0.179 ns | +0.147 ns | +0.224, +0.126, +0.147 ns | on ECO 1: 0 cells added, 128 nets rerouted, masks of Metal1 to Metal4 and Via1 to Via3 |
| 133 MHz, base | open: no run of this release; signoff-11 failed on the layout before the `shift` fix, and on the fixed one `parasitics` fails on a fault of the command (`tool:` row) | +0.071 ns (`--only slack`, e2d422b); own +0.162 ns | +0.140 ns | not run | |
| 133 MHz, ECO 1 | open after three attempts | -0.736 ns own, best attempt | | not run | |
| 133 MHz, ECO 2 | open after one attempt: the flow stops at the fill, no sign-off run | -1.567 ns own, unfilled | | not run | |

The 117.5 MHz runs (signoff-16 to signoff-18) were one `make signoff SIGNOFF_FLAGS=--release` on the build folder of
39940c6, which this machine began empty: the three layouts, the sign-off command on each with the lock, the recorded
figures and ECO 2's planted fault compared, the storm's power and drop, and every own check, the hand-off views and
the bad-input cases of all three revisions among them. The three final DEFs equal, outside their SPECIALNETS, those of a
clone of b6a45da built on the same machine, whose base DEF and ECO routed databases are the ones signed off before the
ring's change (signoff-13 to signoff-15: sha256 df2c9822..., 1d734b35... and 79927c7f...). Sign-off's recorded figures
are unchanged to the digits of `runs/signoff.csv`, and so is every figure of the table above. Every figure of the
117.5 MHz tables further down that comes from signoff-08 has a 1.4 counterpart in the record's before-and-after table.

Open in release 1.4 (`signoff/pending`): ECO 2 at 133 MHz, made on ECO 1's 133 MHz layout, misses by 1.567 ns on the
loader's state register, which the patch now also loads, and its fill cannot keep back from that many nets, so its flow
stops before the final DEF (one attempt, [runs/eco2-01.rst](runs/eco2-01.rst)); ECO 1 at 133 MHz misses setup after three attempts, because its proven patch
takes 80 to 84 single-strength spare gates from about six groups against a 7.0 ns crossing bound, and the base's
core-active control reaches it at about 9 ns of 10 ([runs/eco1-03.rst](runs/eco1-03.rst)); sign-off's extraction reads
one spare tie net of the 133 MHz base as open, while LVS passes and our extraction has it whole
([runs/signoff-11.rst](runs/signoff-11.rst); tried again with sign-off 1.6d on the layout of 39940c6, the same); the 133 MHz grade has had no
whole sign-off run since its fix. Also noted: the
`shift` window on `flash_dq` at 117.5 MHz is thinner than in release 1.3 (+0.017 ns against +0.058 ns); the patch
computation cannot add a register, so the spare flops serve only a patch written by hand, and it finds a change only
where random vectors show it, so ECO 2 names one register group as changed by hand. CI (`make ci`) on 874e0e0 passed
29 checks, with no failure and no listed miss, in 14 minutes from a fresh clone with an empty `HOME`.

Hand-off: the views and the pinout that integration takes are release 1.3's, of the base revision, until release 1.4
is signed off. `make signoff` builds the views of every 117.5 MHz revision (`build/views`, `build/views_eco1` and
`build/views_eco2`), since integration needs the one that matches its flash and its use of the BIST
([doc/integration.rst](doc/integration.rst), "Revisions"). The pinout is the same at every revision: the tables read
from the final DEFs of signoff-16 to signoff-18 equal the committed one of release 1.3 line for line, but for the line
that names the DEF.

## Release 1.3

Release 1.3 is **signed off at both speed grades**: the sign-off command gave SIGNOFF PASS for each, also with
`--release`, and every one of our own checks passed, the timing with metal fill included. Release 1.3 is 9e64d8f.
Both layouts were built on one fresh clone of it with an empty `HOME`, each grade from its own empty build folder, and
the sign-off command runs took turns under the lock of `make signoff`. The commits after it add only records.

- 117.5 MHz: `make signoff SIGNOFF_FLAGS=--record` gave **SIGNOFF PASS** `cld_chip` (run signoff-08, 29 passed), the
  storm configuration passed its power and drop checks, and every own check passed. `signoff run
  signoff/cld_chip.toml --release` on that build gave **SIGNOFF PASS** (30 passed, the lock and the recorded figures
  compared).
- 133 MHz: `make signoff GRADE=133 SIGNOFF_FLAGS=--record`, started after the 117.5 MHz one, gave **SIGNOFF PASS**
  `cld_chip_133` (run signoff-09, 29 passed), the storm configuration passed its power and drop checks, and every own
  check passed. `signoff run signoff/cld_chip_133.toml --release` on that build gave **SIGNOFF PASS** (30 passed, the lock
  and the recorded figures compared).

Sign-off's extraction reads no metal fill, so its timing is that of the unfilled layout. Our own bound, `make
fill-timing`, takes the drawn fill as one grounded net, which overstates floating fill, and `make signoff` now fails
where that bound's setup at the slow corner, or its hold at the slow or the fast corner, is below 0 in any mode. On
release 1.2 it gave -0.267 ns at 133 MHz. The cause was our own fill squares beside single-strength gates' long Metal4
and Metal5 nets in the token aligner ([runs/flow-19.rst](runs/flow-19.rst)); the fill now stays 2 um beside and 1 um
above and below every net of a setup path with less than 0.6 ns, found by query on the unfilled extraction, and the
bound is positive at both grades (rows "setup and hold with metal fill" below).

The records are [runs/release-1.3.rst](runs/release-1.3.rst) and [runs/flow-19.rst](runs/flow-19.rst), and every
figure below comes from signoff-08 or signoff-09 unless named otherwise. `signoff/pending` was empty at release 1.3.
CI (`make ci`) on b0274ac passed 22 checks, with no failure and no listed miss, in 9 minutes from a fresh clone with
an empty `HOME`.

| release | build inputs | what changed |
|---|---|---|
| 1.0 | ebd0e20 (records to a74b0ef) | first sign-off: [runs/release-1.0.rst](runs/release-1.0.rst) |
| 1.1 | d2fd44b | the flow takes the LEF's cut resistances and balances the core clock again on the global routes (skew 0.583 to 0.253 ns); the miss storm runs at the ports' bound and the memory BIST, the higher core power, is judged by `[power]`, with the storm in a second configuration; the I/O supply estimate; `make signoff` passes with no variables |
| 1.2 | 53acc3a (layouts from c1dc11c) | the 133 MHz grade beside the 117.5 MHz one; port nets extracted as sign-off sees them; a designed core reset tree; the SRAM clock pins lead their reads by 0.30 to 0.45 ns; the ECO trims the `flash_dq` hold chains; the latency bench: [runs/release-1.2.rst](runs/release-1.2.rst) |
| 1.3 | 9e64d8f | metal fill kept back from the nets of thin setup paths; timing with fill a bar of `make signoff`; the slow corner's SPEF and timing model with fill; no loadless strobe-tree buffer; unique flow message IDs; the sign-off command runs take turns under a lock: [runs/release-1.3.rst](runs/release-1.3.rst) |

Release 1.0 rebuilds from ebd0e20 with `make signoff SIGNOFF_RUN=signoff-04`, release 1.1 from d2fd44b with a plain
`make signoff`, and releases 1.2 and 1.3 from their commits with `make signoff` and then `make signoff GRADE=133`.

### 117.5 MHz grade, `cld_chip` (signoff-08)

| target | specification | measured | from |
|---|---|---|---|
| setup, slow corner, 5% OCV, all modes | closed | +0.058 ns worst (`shift`, `flash_dq[4]` to its falling-edge capture); `func` +0.202 ns | signoff-08 slack |
| hold, slow and fast corners, all modes | closed | +0.132 ns worst (fast corner) | signoff-08 slack |
| setup and hold with metal fill, every mode (own estimate: the drawn fill as a grounded net, on the slow side; sign-off's extraction reads no fill) | setup at the slow corner and hold at the slow and fast corners at least 0 | setup +0.299 ns `func`, +0.183 ns `shift`; hold +0.393 ns slow, +0.121 ns fast | own `make fill-timing` on the layout of signoff-08 |
| static IR drop per rail at 1.25 x peak power | 2% | 0.63% VDD, 0.52% VSS in the memory BIST (86.7 mW core); 0.51% and 0.40% in the miss storm (61.7 mW core) | signoff-08 ir, own check-power |
| current density in straps and vias at 1.25 x peak | 70% of the LEF DC limit | 56.3% worst item (a cell's Metal1 pin, BIST) | own check-power on signoff-08 |
| core clock insertion from the pad | 3.5 ns | 2.701 ns | own check on the layout of signoff-08 |
| core clock skew, SRAM clock pins included | 0.6 ns | 0.462 ns | same |
| port skew (sign-off) | 0.6 ns func, 1.2 ns shift | 0.148 ns at `flash_dqs`, 0.826 ns in `shift` | signoff-08 clocks |
| board load (10 pF, 9.5 pF on `flash_dq`) inside the pads' tables | pass | pass, 28 of 28 items | signoff-08 electrical |
| transition at the output pads' inputs | 0.25 ns (derived in the plan) | 0.104 ns | own check in `make final` |
| core reset recovery and removal, slow corner | closed | recovery +2.200 ns in `func` (synchronizer to a BIST collar), removal +1.763 ns (own); in `shift` the raw `core_rst_n` into the flash sequencer's `sck` register has +0.087 ns | signoff-08 slack, own timing |
| miss path: request to queued flash command | 6 core cycles | 6 | lookup unit bench, assertion |
| decode path: critical token to the word toward the host | 6 core cycles | 4 | decoder unit bench, assertion |
| resident throughput, host words per 1000 host cycles | 950 | 1000 | signoff-08 bench `test=workload` |
| cells without buffers, pads and macros | about 30,000; 60,000 at most | 32,191 (34,554 with buffers) | signoff-08 size |
| die area | 7,507,600 um2 at most (2740 um square) | 7,507,600 um2 | signoff-08 goals |
| utilization of the core, cells and SRAMs | 52% at the start, enlarged for the pads | 42.8% routed | signoff-08 placement |
| DRC, LVS | clean | 0 violations of sign-off's deck, main, extra and density rules; LVS 26 of 26. The kit's TM2.bR is broken in 2 places (known weaknesses, below) | signoff-08 drc, lvs |

### 133 MHz grade, `cld_chip_133` (signoff-09)

The same bars, with the core clock at 7.5 ns in `func` and `bist` (goal `period_ns` at most 7.5) and the locked
0.256 ns of setup uncertainty, 3.4% of the period.

| target | specification | measured | from |
|---|---|---|---|
| setup, slow corner, 5% OCV, all modes | closed | +0.060 ns worst (`shift`, `flash_dq[3]` to its falling-edge capture); `func` +0.130 ns (a data bank's read) | signoff-09 slack |
| hold, slow and fast corners, all modes | closed | +0.147 ns worst (fast corner) | signoff-09 slack |
| setup and hold with metal fill, every mode (own estimate: the drawn fill as a grounded net, on the slow side; sign-off's extraction reads no fill) | as above | setup +0.147 ns `func`, +0.197 ns `shift`; hold +0.409 ns slow, +0.151 ns fast | own `make fill-timing` on the layout of signoff-09 |
| static IR drop per rail at 1.25 x peak power | 2% | 0.72% VDD, 0.59% VSS in the memory BIST (98.2 mW core); 0.59% and 0.49% in the miss storm (69.7 mW core) | signoff-09 ir, own check-power |
| current density in straps and vias at 1.25 x peak | 70% of the LEF DC limit | 63.0% worst item (a cell's Metal1 pin, BIST) | own check-power on signoff-09 |
| core clock insertion from the pad | 3.5 ns | 2.483 ns | own check on the layout of signoff-09 |
| core clock skew, SRAM clock pins included | 0.6 ns | 0.483 ns | same |
| port skew (sign-off) | 0.6 ns func, 1.2 ns shift | 0.168 ns at `flash_dqs`, 1.039 ns in `shift` | signoff-09 clocks |
| board load inside the pads' tables | pass | pass, 28 of 28 items | signoff-09 electrical |
| transition at the output pads' inputs | 0.25 ns | 0.095 ns | own check in `make final` |
| core reset recovery and removal, slow corner | closed | recovery +1.300 ns, removal +1.587 ns in `func` (own); sign-off's `func` recovery +1.337 ns; in `shift` the raw `core_rst_n` into the flash sequencer's `sck` register has +0.188 ns | own timing, signoff-09 slack |
| BIST on the final netlist at 7.5 ns, scan shift, four-state | pass | gate BIST pass from four starts, SCAN PASS 8 chains, FOURSTATE PASS | own netlist checks, signoff-09 gatesim |
| miss path, decode path | 6, 6 core cycles | 6, 4 (same RTL) | unit benches |
| resident throughput | 950 | 1000 at 7.5 ns | signoff-09 bench |
| cells without buffers, pads and macros | 60,000 at most | 32,560 (34,493 with buffers) | signoff-09 size |
| utilization | as above | 42.9% routed | signoff-09 placement |
| DRC, LVS | clean | 0 violations of sign-off's deck; LVS 26 of 26. The kit's TM2.bR is broken in 2 places (known weaknesses, below) | signoff-09 drc, lvs |

What the faster grade gains: a miss's critical word reaches the host 22.6 ns sooner on an idle chip, 891.2 against
913.9 ns on average (89.1 against 91.4 host cycles) over 20 misses of the test image, index hits and misses, words 0 and
7, lines of 5 to 63 bytes (`make latency`, on the RTL). Most of a miss is the flash read on the 50 MHz strobe, which the
grade does not change. Resident hits already stream at one word a host cycle in both grades.

Closed: the specification and its review table, the protocol models, the reference model and test images, the frozen RTL
(9705b7e, one RTL for both grades), the top-level bench and unit benches, coverage (100% of lines, 99.6% of branches),
mutants (27 of 30, 17 of 20), equivalence, crossings, gate-level simulation and BIST on the final netlists, the
constraints of all three modes at both periods, both layouts through routing, fill, seal ring and GDS, setup and hold at
every corner, setup and hold with the metal fill (own bound), port skew, the board loads, routing, antennas, the grid,
IR and current density for both power scenarios of both grades, DRC and LVS, the hand-off views of both grades, the
pinout, the power page and the I/O supply estimate.

Nothing was open in release 1.3.

Known weaknesses of release 1.3:
- `cld_chip:drc:rule/TM2.bR`: 2 places where the space beside a TopMetal2 line wider than 5.0 um, over a run of more
  than 50.0 um, is under 5.0 um, at (1369.92, 341.60) and (1369.92, 2395.12). They are the 3 um gaps between the core
  ring's 10 um VDD and VSS lines on the south and north sides, which the ring script has drawn since release 1.0, so
  `cld_chip_133` has the same two. The kit counts the rule among its recommended ones, sign-off's DRC does not report
  it, and our own deck found it on release 1.4's base (not run on the release 1.3 layouts themselves). Release 1.4
  sets those lines 5 um apart ([runs/flow-21.rst](runs/flow-21.rst)).
- The `shift` window on `flash_dq` is narrow at both grades: +0.058 and +0.060 ns of setup at the falling-edge capture,
  with the strobe registers 0.826 and 1.039 ns from the mean clock arrival against 1.2 ns allowed. The ECO's trim of
  the hold chains keeps it positive ([runs/flow-18.rst](runs/flow-18.rst)). Also in `shift`, the raw `core_rst_n` has
  +0.087 and +0.188 ns of recovery at the flash sequencer's `sck` register in sign-off's timing.
- Timing with metal fill is our own estimate: the drawn fill as one grounded net, which overstates floating fill's
  coupling, extracted by the router's extractor with the kit's rules. Sign-off's extraction reads no fill. The fill's
  keep-out follows the unfilled layout's slack (below 0.6 ns); a path that lost more than that to fill would not be
  kept out, and `make signoff` would then fail on the bound ([runs/flow-19.rst](runs/flow-19.rst)).
- The core reset tree's nets take about 230 repair buffers after routing, so its latency is about 4.9 ns, not the
  lean tree's 2.5 ns. Recovery has +2.167 ns at 117.5 MHz but +1.300 ns at 133 MHz in `func` (own timing,
  [runs/flow-18.rst](runs/flow-18.rst)).
- Power is known at the typical corner only, for the miss storm and the memory BIST; the resident loop and scan shift
  are not measured. The sign-off command's SRAM power is 6 to 7 mW below what the enables' own duty gives
  ([doc/power_integrity.rst](doc/power_integrity.rst)).
- Two I/O supply pairs serve the 46 output pads. Ground bounce stays within 10% of 3.3 V only with 0.26 to 1.0 nH per
  pair in the package, an estimate ([runs/io-supply-01.rst](runs/io-supply-01.rst)).
- Mutants 16, 97 and 106 of the draw survive the top-level bench and are caught by unit benches, and 8, 13 and 109 cannot
  be seen at the pins ([runs/signoff-04.rst](runs/signoff-04.rst)).

## Using it

The test command, which CI runs (`.ci/run` installs what it needs first):

    make ci

It runs the reference model's self-check, the image check, the unit benches, sign-off's source checks (`signoff run
signoff/cld_chip.toml --only lock,design,bench,coverage,mutants`), the 133 MHz grade's description and bench (`signoff
run signoff/cld_chip_133.toml --only lock,design,bench`, every run at a 7.5 ns core period), the bench at `MISS_SLOTS`
2 and 6, the flow through placement with its checks, placed timing in every mode, equivalence of the placed netlist,
sign-off's early run on the placed layout, the floorplan check and the scan-shift and four-state checks on the placed
netlist, then the 133 MHz grade's flow through placement, its placed timing and its early run, and ends with a count
of passed and failed checks. For ECO 1 it checks that the patches apply to the frozen sources and that a stale one is
refused, runs the patched bench on the patched RTL (`signoff run signoff/cld_chip_eco1.toml --only lock,design,bench`,
and the same for ECO 2) and the patch computation's unit cases, and at both grades it holds the placed spares to the plan. An own check that
is known to fail is a listed miss when `signoff/pending` names it under a key without a colon.

Each speed grade signs off on its own, the base, ECO 1 on it and ECO 2 on ECO 1. `make signoff` builds the 117.5 MHz
chip under `build/flow`, its ECO 1 under `build/eco1` and its ECO 2 under `build/eco2`, and `make signoff GRADE=133` the
133 MHz one under `build/flow_133`, `build/eco1_133` and `build/eco2_133`; each revision is signed off under its own
configuration (`signoff/cld_chip.toml`, `cld_chip_eco1.toml`, `cld_chip_eco2.toml`) with every own check, and `make
signoff-revision FLOW_VARIANT=base` (or `eco1`, `eco2`) runs one of them. `make signoff` makes the base's layout first
and then ECO 1's, since each ECO starts from the routed database before it, and then runs the three revisions side by
side, each with its output in `build/signoff_logs/`. `make final FLOW_VARIANT=eco1` builds ECO 1's final database
alone, from the base's, and `FLOW_VARIANT=eco2` ECO 2's from ECO 1's. Two grades
may also be started together. Sign-off command runs always take turns under one lock, since two at once need more
memory than the machine has. The sign-off, outside CI,
rebuilds every stage from the committed files to the filled GDS, runs `signoff run signoff/cld_chip.toml` (or
`cld_chip_133.toml`) on it, whose `[power]` judges the memory BIST, and the same configuration's miss storm
(`signoff/cld_chip_storm.toml` or `cld_chip_133_storm.toml`, `--only power,ir`), and then our own checks (scan shift,
four-state reset and BIST on the final netlist at the grade's period, IR at 1.25 times each scenario's power with
current density, utilization, the unit benches with the two latency assertions and each check's bad inputs), the
hand-off views with their read-backs, the timing with metal fill (which fails `make signoff` where setup at the slow
corner, or hold at the slow or the fast corner, is below 0 in any mode), the pinout and the I/O supply estimate, all
written under `build/`. `SIGNOFF_FLAGS=--record` renews the grade's rows of `runs/signoff.csv`. The committed pinout
and the power page's tables are renewed from a finished run by name:

    make signoff SIGNOFF_FLAGS=--record
    signoff run signoff/cld_chip.toml --release --out build/signoff_release/cld_chip
    signoff run signoff/cld_chip_eco1.toml --release --out build/signoff_release/cld_chip_eco1
    signoff run signoff/cld_chip_eco2.toml --release --out build/signoff_release/cld_chip_eco2
    make signoff GRADE=133 SIGNOFF_FLAGS=--record
    signoff run signoff/cld_chip_133.toml --release --out build/signoff_release/cld_chip_133
    signoff run signoff/cld_chip_133_eco1.toml --release --out build/signoff_release/cld_chip_133_eco1
    signoff run signoff/cld_chip_133_eco2.toml --release --out build/signoff_release/cld_chip_133_eco2
    make power-report CHECK_SIGNOFF=build/signoff/cld_chip POWER_RUN=signoff-08
    make power-report GRADE=133 CHECK_SIGNOFF=build/signoff/cld_chip_133 POWER_RUN=signoff-09
    make pinout

Other targets (each takes `GRADE=133`): `make synth`, `make floorplan`, `make place`, `make place-timing`, `make
equivalence`, `make early`, `make check-floorplan`, `make cts`, `make grt`, `make route`, `make final` (GDS), `make
views` (GDS, netlists, LEF, Liberty, SPEF and SDC at the grade's period in `build/views` or `build/views_133`), `make
worst-paths` (the worst core-internal paths of a mode by unit and cause), `make pinout`, `make power-report`, `make
fill-timing`, `make picture`, `make io-supply`, `make netlist-checks`, `make check-power`, `make check-utilization`,
`make check-pad-inputs`, `make check-cases` (each own check on its bad inputs), `make latency` (a miss's critical-word
latency at both core periods, on the RTL; `make latency-eco` on ECO 1's patched copy, with `FLOW_VARIANT=eco2` on
ECO 2's), `make check-spares`, `make mask-changes FLOW_VARIANT=eco1` (each mask layer of an ECO's GDS against the
revision before it; also `eco2`), `make eco-sources` (ECO 1's patched copy of the RTL and bench; `FLOW_VARIANT=eco2`
for ECO 2's), `make design-grade` (writes `design_133.json` from `design.json`) and `make model`
(the protocol models, outside CI).

`build/` holds every result; it may be a link to a cache folder.

## Tools

The machine's `signoff` command is the sign-off; only its SIGNOFF PASS signs the design off. The flow runs on
OpenROAD-flow-scripts with the IHP SG13G2 kit, KLayout merges the GDS and its Python module draws our fill, Verilator 5
runs the benches, Tcl 8.6 runs the reference model, and
`rumur` (Debian package) checks the protocol models. The synthesis, place-and-route, simulation and equivalence tools that
the flow binds, with their versions and the steps each runs, are described in [tools/README.rst](tools/README.rst).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the Verilog, one module per file; `cld_chip` is the top |
| `tb/` | the top-level testbench: host and flash models, scoreboard, twelve runs |
| `tests/` | unit benches (`tests/unit/`), the latency bench (`tests/latency/`), test images made by the reference model and bad inputs of our own checks (`tests/cases/`) |
| `model/` | reference model in Tcl (compressor, decompressor, image builder) and the protocol models |
| `constraints/` | SDC by clock and interface, one entry file per mode |
| `flow/` | the layout flow's settings and hooks |
| `signoff/` | sign-off configurations of both grades and their shared part, our own rule deck that sign-off's DRC runs beside the kit's (`signoff/rules/`), the specification's limits, open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, review, protocol models, integration notes, pinout, power integrity |
| `eco/` | ECO 1's patches of the frozen RTL and bench; ECO 2's in `eco/eco2/` |
| `tools/` | tool bindings |
