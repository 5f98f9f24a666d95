# Chafer-CLD

Chafer-CLD is the compressed-code line decompressor at the core of a code-memory bridge for automotive VLIW engine
controllers. A host fetches 32-byte lines of a 4 MB code image by word address at 100 MHz, and the chip returns the eight
words of each line, critical word first. Lines come from a 16 KB two-way line cache, or on a miss from an octal xSPI flash
in which each line is compressed on its own against a 4 KB preset dictionary, decoded at one token a core cycle. The chip
is one flat layout, `cld_chip`, in IHP SG13G2 at a 117.5 MHz core clock: an 89-pad ring, about 30,000 cells and nine
SRAMs. The same design is also laid out as a 133 MHz speed grade, `cld_chip_133`, with every other clock, port and pad
unchanged.

![cld_chip, routed, filled and sealed (run signoff-06)](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst) (the design, its floorplan and clocking) and
[doc/interface.rst](doc/interface.rst) (everything seen at the pins). The plan's review is in
[doc/design_review.rst](doc/design_review.rst), and the ordering rules' model checks in
[doc/protocol_models.rst](doc/protocol_models.rst). Chip integration takes the hand-off views, the pinout and the power
figures from [doc/integration.rst](doc/integration.rst), [doc/pinout.rst](doc/pinout.rst) and
[doc/power_integrity.rst](doc/power_integrity.rst).

## Release 1.2

Release 1.2 is **signed off at both speed grades**: the sign-off command gave SIGNOFF PASS for each, also with
`--release`, and every one of our own checks passed. Both layouts were built from an
empty `build/` on one fresh checkout of c1dc11c with an empty `HOME`. Release 1.2 is 53acc3a, which changes no input of
the flow from c1dc11c, only the SPEF view's read-back and records.

- 133 MHz: `make signoff GRADE=133 SIGNOFF_FLAGS=--record` gave **SIGNOFF PASS** `cld_chip_133` (run signoff-07, 29
  passed), and the storm configuration passed its power and drop checks. Every own check passed except the SPEF view's
  read-back, which then passed at 53acc3a with the rest of `make views GRADE=133` and `make check-views-cases`.
  `signoff run signoff/cld_chip_133.toml --release` on that build gave **SIGNOFF PASS** (30 passed).
- 117.5 MHz: the first `make signoff` on that build was stopped by the machine's memory, with both grades' sign-offs
  running at once. `make signoff SIGNOFF_FLAGS=--record` then ran again at 09fda28 on the same build, whose stages were
  all current, and gave **SIGNOFF PASS** `cld_chip` (run signoff-06, 29 passed), with every own check passing.
  `signoff run signoff/cld_chip.toml --release` on that build gave **SIGNOFF PASS** (30 passed, the lock and the
  recorded figures compared).

The records are [runs/release-1.2.rst](runs/release-1.2.rst), [runs/flow-16.rst](runs/flow-16.rst) (the 133 MHz
baseline), [runs/flow-17.rst](runs/flow-17.rst) and [runs/flow-18.rst](runs/flow-18.rst), and every figure below comes
from signoff-06 or signoff-07 unless named otherwise. `signoff/pending` is empty. CI (`make ci`) on 53acc3a passed
21 checks, with no failure and no listed miss (626 s of checks).

| release | build inputs | what changed |
|---|---|---|
| 1.0 | ebd0e20 (records to a74b0ef) | first sign-off: [runs/release-1.0.rst](runs/release-1.0.rst) |
| 1.1 | d2fd44b | the flow takes the LEF's cut resistances and balances the core clock again on the global routes (skew 0.583 to 0.253 ns); the miss storm runs at the ports' bound and the memory BIST, the higher core power, is judged by `[power]`, with the storm in a second configuration; the I/O supply estimate; `make signoff` passes with no variables |
| 1.2 | 53acc3a (layouts from c1dc11c) | the 133 MHz grade beside the 117.5 MHz one; port nets extracted as sign-off sees them; a designed core reset tree; the SRAM clock pins lead their reads by 0.30 to 0.45 ns; the ECO trims the `flash_dq` hold chains; the latency bench |

Release 1.0 rebuilds from ebd0e20 with `make signoff SIGNOFF_RUN=signoff-04`, release 1.1 from d2fd44b with a plain
`make signoff`, and release 1.2 from 53acc3a with `make signoff` and `make signoff GRADE=133`.

### 117.5 MHz grade, `cld_chip` (signoff-06)

| target | specification | measured | from |
|---|---|---|---|
| setup, slow corner, 5% OCV, all modes | closed | +0.058 ns worst (`shift`, `flash_dq[4]` to its falling-edge capture); `func` +0.202 ns | signoff-06 slack |
| hold, slow and fast corners, all modes | closed | +0.132 ns worst (fast corner) | signoff-06 slack |
| static IR drop per rail at 1.25 x peak power | 2% | 0.63% VDD, 0.52% VSS in the memory BIST (86.7 mW core); 0.51% and 0.40% in the miss storm (61.7 mW core) | signoff-06 ir, own check-power |
| current density in straps and vias at 1.25 x peak | 70% of the LEF DC limit | 56.3% worst item (a cell's Metal1 pin, BIST) | own check-power on signoff-06 |
| core clock insertion from the pad | 3.5 ns | 2.701 ns | own check on the layout of signoff-06 |
| core clock skew, SRAM clock pins included | 0.6 ns | 0.462 ns | same |
| port skew (sign-off) | 0.6 ns func, 1.2 ns shift | 0.148 ns at `flash_dqs`, 0.826 ns in `shift` | signoff-06 clocks |
| board load (10 pF, 9.5 pF on `flash_dq`) inside the pads' tables | pass | pass, 28 of 28 items | signoff-06 electrical |
| transition at the output pads' inputs | 0.25 ns (derived in the plan) | 0.104 ns | own check in `make final` |
| core reset recovery and removal, slow corner | closed | recovery +2.200 ns in `func` (synchronizer to a BIST collar), removal +1.763 ns (own) | signoff-06 slack, own timing |
| miss path: request to queued flash command | 6 core cycles | 6 | lookup unit bench, assertion |
| decode path: critical token to the word toward the host | 6 core cycles | 4 | decoder unit bench, assertion |
| resident throughput, host words per 1000 host cycles | 950 | 1000 | signoff-06 bench `test=workload` |
| cells without buffers, pads and macros | about 30,000; 60,000 at most | 32,191 (34,554 with buffers) | signoff-06 size |
| die area | 7,507,600 um2 at most (2740 um square) | 7,507,600 um2 | signoff-06 goals |
| utilization of the core, cells and SRAMs | 52% at the start, enlarged for the pads | 42.8% routed | signoff-06 placement |
| DRC, LVS | clean | 0 violations, main, extra and density rules; LVS 26 of 26 | signoff-06 drc, lvs |

### 133 MHz grade, `cld_chip_133` (signoff-07)

The same bars, with the core clock at 7.5 ns in `func` and `bist` (goal `period_ns` at most 7.5) and the locked
0.256 ns of setup uncertainty, 3.4% of the period.

| target | specification | measured | from |
|---|---|---|---|
| setup, slow corner, 5% OCV, all modes | closed | +0.065 ns worst (`shift`, `flash_dq[3]` to its falling-edge capture); `func` +0.127 ns (a data bank's read) | signoff-07 slack |
| hold, slow and fast corners, all modes | closed | +0.143 ns worst (fast corner) | signoff-07 slack |
| static IR drop per rail at 1.25 x peak power | 2% | 0.73% VDD, 0.59% VSS in the memory BIST (98.5 mW core); 0.57% and 0.49% in the miss storm (70.0 mW core) | signoff-07 ir, own check-power |
| current density in straps and vias at 1.25 x peak | 70% of the LEF DC limit | 60.0% worst item (a cell's Metal1 pin, BIST) | own check-power on signoff-07 |
| core clock insertion from the pad | 3.5 ns | 2.486 ns | own check on the layout of signoff-07 |
| core clock skew, SRAM clock pins included | 0.6 ns | 0.470 ns | same |
| port skew (sign-off) | 0.6 ns func, 1.2 ns shift | 0.174 ns at `flash_dqs`, 1.046 ns in `shift` | signoff-07 clocks |
| board load inside the pads' tables | pass | pass, 28 of 28 items | signoff-07 electrical |
| transition at the output pads' inputs | 0.25 ns | 0.095 ns | own check in `make final` |
| core reset recovery and removal, slow corner | closed | recovery +2.527 ns, removal +1.818 ns in `func` (own); sign-off's worst recovery +1.444 ns is the raw reset into its synchronizer | own timing, signoff-07 slack |
| BIST on the final netlist at 7.5 ns, scan shift, four-state | pass | gate BIST pass from four starts, SCAN PASS 8 chains, FOURSTATE PASS | own netlist checks, signoff-07 gatesim |
| miss path, decode path | 6, 6 core cycles | 6, 4 (same RTL) | unit benches |
| resident throughput | 950 | 1000 at 7.5 ns | signoff-07 bench |
| cells without buffers, pads and macros | 60,000 at most | 32,560 (34,493 with buffers) | signoff-07 size |
| utilization | as above | 42.9% routed | signoff-07 placement |
| DRC, LVS | clean | 0 violations; LVS 26 of 26 | signoff-07 drc, lvs |

What the faster grade gains: a miss's critical word reaches the host 22.6 ns sooner on an idle chip, 891.2 against
913.9 ns on average (89.1 against 91.4 host cycles) over 20 misses of the test image, index hits and misses, words 0 and
7, lines of 5 to 63 bytes (`make latency`, on the RTL). Most of a miss is the flash read on the 50 MHz strobe, which the
grade does not change. Resident hits already stream at one word a host cycle in both grades.

Closed: the specification and its review table, the protocol models, the reference model and test images, the frozen RTL
(9705b7e, one RTL for both grades), the top-level bench and unit benches, coverage (100% of lines, 99.6% of branches),
mutants (27 of 30, 17 of 20), equivalence, crossings, gate-level simulation and BIST on the final netlists, the
constraints of all three modes at both periods, both layouts through routing, fill, seal ring and GDS, setup and hold at
every corner, port skew, the board loads, routing, antennas, the grid, IR and current density for both power scenarios
of both grades, DRC and LVS, the hand-off views of both grades, the pinout, the power page and the I/O supply estimate.

Nothing is open.

Known weaknesses:
- The `shift` window on `flash_dq` is narrow at both grades: +0.058 and +0.065 ns of setup at the falling-edge capture,
  with the strobe registers 0.826 and 1.046 ns from the mean clock arrival against 1.2 ns allowed. The ECO's trim of
  the hold chains keeps it positive ([runs/flow-18.rst](runs/flow-18.rst)).
- With the metal fill as a grounded net, the 133 MHz grade misses setup in `func` by 0.267 ns on ten token-aligner
  window endpoints (from the miss slots' decode position, 25 cells), where the extraction without fill gives +0.127 ns.
  Grounded fill overstates floating fill's coupling, so this is an estimate, but the token aligner is the grade's
  thinnest logic path. At 117.5 MHz the same estimate gives +0.135 ns in `func` and +0.009 ns in `shift`.
- The core reset tree's nets take about 250 repair buffers after routing, so its latency is 3.5 to 4.9 ns, not the
  lean tree's 2.5 ns; recovery still has more than 2 ns to spare ([runs/flow-18.rst](runs/flow-18.rst)).
- The 133 MHz layout keeps one strobe-tree leaf buffer (`clkbuf_leaf_2__00561_`) that drives nothing.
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

It runs the reference model's self-check, the image check, the unit benches, sign-off's source checks
(`signoff run signoff/cld_chip.toml --only lock,design,bench,coverage,mutants`), the 133 MHz grade's description and
bench (`signoff run signoff/cld_chip_133.toml --only lock,design,bench`, every run at a 7.5 ns core period), the bench
at `MISS_SLOTS` 2 and 6, the flow through placement with its checks, placed timing in every mode, equivalence of the
placed netlist, sign-off's early run on the placed layout, the floorplan check and the scan-shift and four-state checks
on the placed netlist, then the 133 MHz grade's flow through placement, its placed timing and its early run, and ends
with a count of passed and failed checks. An own check that is known to fail is a listed miss when `signoff/pending`
names it under a key without a colon.

Each speed grade signs off on its own. `make signoff` builds the 117.5 MHz chip under `build/flow` and
`make signoff GRADE=133` the 133 MHz one under `build/flow_133`. Both may be started together, and their sign-off
command runs then take turns, since two at once need more memory than the machine has. The sign-off, outside CI,
rebuilds every stage from the committed files to the filled GDS, runs `signoff run signoff/cld_chip.toml` (or
`cld_chip_133.toml`) on it, whose `[power]` judges the memory BIST, and the same configuration's miss storm
(`signoff/cld_chip_storm.toml` or `cld_chip_133_storm.toml`, `--only power,ir`), and then our own checks (scan shift,
four-state reset and BIST on the final netlist at the grade's period, IR at 1.25 times each scenario's power with
current density, utilization, the unit benches with the two latency assertions and each check's bad inputs), the
hand-off views with their read-backs, the timing with metal fill, the pinout and the I/O supply estimate, all written
under `build/`. `SIGNOFF_FLAGS=--record` renews the grade's rows of `runs/signoff.csv`. The committed pinout and the
power page's tables are renewed from a finished run by name:

    make signoff SIGNOFF_FLAGS=--record
    make signoff GRADE=133 SIGNOFF_FLAGS=--record
    signoff run signoff/cld_chip.toml --release --out build/signoff_release
    signoff run signoff/cld_chip_133.toml --release --out build/signoff_release_133
    make power-report CHECK_SIGNOFF=build/signoff/cld_chip POWER_RUN=signoff-06
    make power-report GRADE=133 CHECK_SIGNOFF=build/signoff/cld_chip_133 POWER_RUN=signoff-07
    make pinout

Other targets (each takes `GRADE=133`): `make synth`, `make floorplan`, `make place`, `make place-timing`,
`make equivalence`, `make early`, `make check-floorplan`, `make cts`, `make grt`, `make route`, `make final` (GDS),
`make views` (GDS, netlists, LEF, Liberty, SPEF and SDC at the grade's period in `build/views` or `build/views_133`),
`make worst-paths` (the worst core-internal paths of a mode by unit and cause), `make pinout`, `make power-report`,
`make fill-timing`, `make picture`, `make io-supply`, `make netlist-checks`, `make check-power`,
`make check-utilization`, `make check-pad-inputs`, `make check-cases` (each own check on its bad inputs),
`make latency` (a miss's critical-word latency at both core periods, on the RTL), `make design-grade` (writes
`design_133.json` from `design.json`) and `make model` (the protocol models, outside CI).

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
| `signoff/` | sign-off configurations of both grades and their shared part, the specification's limits, open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, review, protocol models, integration notes, pinout, power integrity |
| `tools/` | tool bindings |
