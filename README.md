# Chafer-CLD

Chafer-CLD is the compressed-code line decompressor at the core of a code-memory bridge for automotive VLIW engine
controllers. A host fetches 32-byte lines of a 4 MB code image by word address at 100 MHz, and the chip returns the eight
words of each line, critical word first. Lines come from a 16 KB two-way line cache, or on a miss from an octal xSPI flash
in which each line is compressed on its own against a 4 KB preset dictionary, decoded at one token a core cycle. The chip
is one flat layout, `cld_chip`, in IHP SG13G2 at a 117.5 MHz core clock: an 89-pad ring, about 30,000 cells and nine
SRAMs.

![cld_chip, routed, filled and sealed (run signoff-05)](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst) (the design, its floorplan and clocking) and
[doc/interface.rst](doc/interface.rst) (everything seen at the pins). The plan's review is in
[doc/design_review.rst](doc/design_review.rst), and the ordering rules' model checks in
[doc/protocol_models.rst](doc/protocol_models.rst). Chip integration takes the hand-off views, the pinout and the power
figures from [doc/integration.rst](doc/integration.rst), [doc/pinout.rst](doc/pinout.rst) and
[doc/power_integrity.rst](doc/power_integrity.rst).

## Release 1.1

Release 1.1 is **signed off**. A plain `make signoff SIGNOFF_FLAGS=--record` rebuilt every stage from an empty build on
a fresh checkout of d2fd44b and gave **SIGNOFF PASS** (run signoff-05, 29 checks passed, the lock compared), the miss
storm's second configuration passed its power and drop checks, and every one of our own checks passed.
`signoff run signoff/cld_chip.toml --release` on that build gave **SIGNOFF PASS** (30 passed, the lock and the recorded
figures compared). `signoff/pending` is empty. The records are [runs/release-1.1.rst](runs/release-1.1.rst) and
[runs/flow-15.rst](runs/flow-15.rst), and every figure below comes from that build unless named otherwise. CI
(`make ci`) on 515b486 passed 16 checks, with no failure and no listed miss.

| release | build inputs | what changed |
|---|---|---|
| 1.0 | ebd0e20 (records to a74b0ef) | first sign-off: [runs/release-1.0.rst](runs/release-1.0.rst) |
| 1.1 | d2fd44b | the flow takes the LEF's cut resistances and balances the core clock again on the global routes (skew 0.583 to 0.253 ns); the miss storm runs at the ports' bound and the memory BIST, the higher core power, is judged by `[power]`, with the storm in a second configuration; the I/O supply estimate; `make signoff` passes with no variables |

Release 1.0 rebuilds from ebd0e20 with `make signoff SIGNOFF_RUN=signoff-04`, and release 1.1 from d2fd44b with a plain
`make signoff`.

| target | specification | measured | from |
|---|---|---|---|
| setup, slow corner, 5% OCV, all modes | closed | +0.083 ns worst (`shift`, `flash_dq` to its falling-edge capture); `func` +0.239 ns | signoff-05 slack |
| hold, slow and fast corners, all modes | closed | +0.128 ns worst (fast corner) | signoff-05 slack |
| static IR drop per rail at 1.25 x peak power | 2% | 0.63% VDD, 0.52% VSS in the memory BIST (86.6 mW core); 0.51% and 0.39% in the miss storm (61.6 mW core) | signoff-05 ir, own check-power |
| current density in straps and vias at 1.25 x peak | 70% of the LEF DC limit | 57.9% worst item (a cell's Metal1 pin, BIST), 14.0% in the Metal5 straps | own check-power on signoff-05 |
| core clock insertion from the pad | 3.5 ns | 2.871 ns | own check on the layout of signoff-05 |
| core clock skew, SRAM clock pins included | 0.6 ns | 0.253 ns | same |
| port skew (sign-off) | 0.6 ns func, 1.2 ns shift | 0.143 ns at `flash_dqs`, 1.028 ns in `shift` | signoff-05 clocks |
| board load (10 pF, 9.5 pF on `flash_dq`) inside the pads' tables | pass | pass, 28 of 28 items | signoff-05 electrical |
| transition at the output pads' inputs | 0.25 ns (derived in the plan) | 0.107 ns | own check in `make final`, signoff-05's layout |
| miss path: request to queued flash command | 6 core cycles | 6 | lookup unit bench, assertion |
| decode path: critical token to the word toward the host | 6 core cycles | 4 | decoder unit bench, assertion |
| resident throughput, host words per 1000 host cycles | 950 | 1000 | signoff-05 bench `test=workload` |
| cells without buffers, pads and macros | about 30,000; 60,000 at most | 32,191 (34,554 with buffers) | signoff-05 size |
| die area | 7,507,600 um2 at most (2740 um square) | 7,507,600 um2 | signoff-05 goals |
| utilization of the core, cells and SRAMs | 52% at the start, enlarged for the pads | 38.3% at the start, 42.8% routed | own check-utilization, signoff-05 placement |
| DRC, LVS | clean | 0 violations, main, extra and density rules; LVS 26 of 26 | signoff-05 drc, lvs |

Closed: the specification and its review table, the protocol models, the reference model and test images, the frozen RTL
(9705b7e), the top-level bench and unit benches, coverage (100% of lines, 99.6% of branches), mutants (27 of 30, 17 of
20), equivalence, crossings, gate-level simulation and BIST on the final netlist, the constraints of all three modes, the
layout through routing, fill, seal ring and GDS, setup and hold at every corner, port skew, the board loads, routing,
antennas, the grid, IR and current density for both power scenarios, DRC and LVS, the hand-off views, the pinout, the
power page and the I/O supply estimate. Nothing is open.

Known weaknesses:
- The `shift` window on `flash_dq` is narrow: 0.083 ns of setup at its falling-edge capture, and 1.028 ns of the 1.2 ns
  port skew. A later capture breaks the port skew bar and less data delay breaks functional hold
  ([runs/flow-13.rst](runs/flow-13.rst), [runs/flow-15.rst](runs/flow-15.rst)).
- The extractor reads no fill objects, so sign-off's parasitics leave the metal fill out. With the fill as a grounded
  net, the slow corner's setup moved by -0.01 ns in `func` and +0.07 ns in `shift`, an estimate
  ([runs/release-1.1.rst](runs/release-1.1.rst)).
- Power is known at the typical corner only, for the miss storm and the memory BIST; the resident loop and scan shift
  are not measured. The sign-off command's SRAM power is 6.6 to 6.8 mW below what the enables' own duty gives; the
  drop would still be at most about 0.70% at 1.25 times ([doc/power_integrity.rst](doc/power_integrity.rst)).
- Two I/O supply pairs serve the 46 output pads. Ground bounce stays within 10% of 3.3 V only with 0.26 to 1.0 nH per
  pair in the package, an estimate ([runs/io-supply-01.rst](runs/io-supply-01.rst)).
- The flow's own extraction gives each port net 1.64 pF and 62 ohm between its bond pad and pad cell, so our own final
  timing of port paths reads up to 0.2 ns worse than sign-off's, and the ECO's hold repair sees slow pad edges
  ([runs/flow-15.rst](runs/flow-15.rst)).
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
`make signoff GRADE=133` the 133 MHz one under `build/flow_133`; both can run side by side. The sign-off, outside CI,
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
