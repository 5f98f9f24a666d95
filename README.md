# Chafer-CLD

Chafer-CLD is the compressed-code line decompressor at the core of a code-memory bridge for automotive VLIW engine
controllers. A host fetches 32-byte lines of a 4 MB code image by word address at 100 MHz, and the chip returns the eight
words of each line, critical word first. Lines come from a 16 KB two-way line cache, or on a miss from an octal xSPI flash
in which each line is compressed on its own against a 4 KB preset dictionary, decoded at one token a core cycle. The chip
is one flat layout, `cld_chip`, in IHP SG13G2 at a 117.5 MHz core clock: an 89-pad ring, about 30,000 cells and nine
SRAMs.

![cld_chip, routed, filled and sealed (run signoff-04)](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst) (the design, its floorplan and clocking) and
[doc/interface.rst](doc/interface.rst) (everything seen at the pins). The plan's review is in
[doc/design_review.rst](doc/design_review.rst), and the ordering rules' model checks in
[doc/protocol_models.rst](doc/protocol_models.rst). Chip integration takes the hand-off views, the pinout and the power
figures from [doc/integration.rst](doc/integration.rst), [doc/pinout.rst](doc/pinout.rst) and
[doc/power_integrity.rst](doc/power_integrity.rst).

## Release 1.0

Release 1.0 is **signed off**. `make signoff` rebuilt every stage from an empty build on a fresh checkout of ebd0e20
and gave **SIGNOFF PASS** (run signoff-04, 28 checks passed) with every one of our own checks passing, and
`signoff run signoff/cld_chip.toml --release` on that build gave **SIGNOFF PASS** (30 passed, the lock and the recorded
figures compared). `signoff/pending` is empty. The records are [runs/signoff-04.rst](runs/signoff-04.rst) and
[runs/release-1.0.rst](runs/release-1.0.rst), and every figure below comes from that build unless named otherwise. CI (`make ci`) on c8434b8 passed 16 checks,
with no failure and no listed miss.

| target | specification | measured | from |
|---|---|---|---|
| setup, slow corner, 5% OCV, all modes | closed | +0.103 ns worst (`shift`, `flash_dq` to its falling-edge capture); `func` +0.176 ns | signoff-04 slack |
| hold, slow and fast corners, all modes | closed | +0.123 ns worst (fast corner) | signoff-04 slack |
| static IR drop per rail at 1.25 x peak power | 2% | 0.51% VDD, 0.39% VSS (0.41% and 0.31% at 56.9 mW in the core) | signoff-04 ir, own check-power |
| current density in straps and vias at 1.25 x peak | 70% of the LEF DC limit | 48.1% worst item (a cell's Metal1 pin), 9.1% in the Metal5 straps | own check-power on signoff-04 |
| core clock insertion from the pad | 3.5 ns | 2.563 ns | own check on the layout of signoff-04 |
| core clock skew, SRAM clock pins included | 0.6 ns | 0.583 ns | same |
| port skew (sign-off) | 0.6 ns func, 1.2 ns shift | 0.138 ns at `flash_dqs`, 1.061 ns in `shift` | signoff-04 clocks |
| board load (10 pF, 9.5 pF on `flash_dq`) inside the pads' tables | pass | pass, 28 of 28 items | signoff-04 electrical |
| transition at the output pads' inputs | 0.25 ns (derived in the plan) | 0.124 ns | own check in `make final`, signoff-04's layout |
| miss path: request to queued flash command | 6 core cycles | 6 | lookup unit bench, assertion |
| decode path: critical token to the word toward the host | 6 core cycles | 4 | decoder unit bench, assertion |
| resident throughput, host words per 1000 host cycles | 950 | 1000 | signoff-04 bench `test=workload` |
| cells without buffers, pads and macros | about 30,000; 60,000 at most | 32,191 (34,554 with buffers) | signoff-04 size |
| die area | 7,507,600 um2 at most (2740 um square) | 7,507,600 um2 | signoff-04 goals |
| utilization of the core, cells and SRAMs | 52% at the start, enlarged for the pads | 38.3% at the start, 42.6% routed | own check-utilization |
| DRC, LVS | clean | 0 violations, main, extra and density rules; LVS 26 of 26 | signoff-04 drc, lvs |

Closed: the specification and its review table, the protocol models, the reference model and test images, the frozen RTL
(9705b7e), the top-level bench and unit benches, coverage (100% of lines, 99.6% of branches), mutants (27 of 30, 17 of
20), equivalence, crossings, gate-level simulation and BIST on the final netlist, the constraints of all three modes, the
layout through routing, fill, seal ring and GDS, setup and hold at every corner, port skew, the board loads, routing,
antennas, the grid, IR and current density, DRC and LVS, the hand-off views, the pinout and the power page. Nothing is
open.

Known weaknesses:
- The `shift` window on `flash_dq` is narrow: 0.103 ns of setup at its falling-edge capture, and 1.061 ns of the 1.2 ns
  port skew. A later capture breaks the port skew bar and less data delay breaks functional hold
  ([runs/flow-13.rst](runs/flow-13.rst)).
- The core clock's skew, 0.583 ns, is close to its 0.6 ns target.
- The extractor reads no fill objects, so sign-off's parasitics leave the metal fill out. With the fill as a grounded
  net, the slow corner's setup moved by -0.07 ns in `func` and +0.05 ns in `shift`, an estimate
  ([runs/flow-13.rst](runs/flow-13.rst), [runs/signoff-04.rst](runs/signoff-04.rst)).
- Power is known at the typical corner and for the miss storm only. The storm is bounded by the flash, so the data banks
  run in about 6% of core cycles, not every cycle, and the sign-off command's SRAM power (12.55 mW) is below what the
  enables' own duty gives (about 16.31 mW). The drop would still be at most about 0.67% at 1.25 times
  ([doc/power_integrity.rst](doc/power_integrity.rst)).
- The flow's own extraction keeps the platform's 2 ohm cut resistance on Via1 to Via4, where the LEF and sign-off take
  20 ohm. The sign-off timing uses the LEF's values.
- Mutants 16, 97 and 106 of the draw survive the top-level bench and are caught by unit benches, and 8, 13 and 109 cannot
  be seen at the pins ([runs/signoff-04.rst](runs/signoff-04.rst)).

## Using it

The test command, which CI runs (`.ci/run` installs what it needs first):

    make ci

It runs the reference model's self-check, the image check, the unit benches, sign-off's source checks
(`signoff run signoff/cld_chip.toml --only lock,design,bench,coverage,mutants`), the bench at `MISS_SLOTS` 2 and 6, the
flow through placement with its checks, placed timing in every mode, equivalence of the placed netlist, sign-off's early
run on the placed layout, the floorplan check and the scan-shift and four-state checks on the placed netlist, and ends
with a count of passed and failed checks. An own check that is known to fail is a listed miss when `signoff/pending`
names it under a key without a colon.

The sign-off, outside CI, rebuilds every stage from the committed files to the filled GDS, runs
`signoff run signoff/cld_chip.toml` on it and then our own checks (scan shift, four-state reset and BIST on the final
netlist, IR at 1.25 times the power with current density, utilization, the unit benches with the two latency
assertions and each check's bad inputs), the hand-off views with their read-backs, the timing with metal fill, the
pinout and the power page's tables. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and `SIGNOFF_RUN` names the run:

    make signoff SIGNOFF_FLAGS=--record SIGNOFF_RUN=signoff-04
    signoff run signoff/cld_chip.toml --release --out build/signoff_release

Other targets: `make synth`, `make floorplan`, `make place`, `make place-timing`, `make equivalence`, `make early`,
`make check-floorplan`, `make cts`, `make grt`, `make route`, `make final` (GDS), `make views` (GDS, netlists, LEF,
Liberty, SPEF and SDC in `build/views`), `make pinout`, `make power-report`, `make fill-timing`, `make picture`,
`make netlist-checks`, `make check-power`, `make check-utilization`, `make check-pad-inputs`, `make check-cases` (each
own check on its bad inputs) and `make model` (the protocol models, outside CI).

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
| `tests/` | unit benches (`tests/unit/`), test images made by the reference model (`tests/cases/`) |
| `model/` | reference model in Tcl (compressor, decompressor, image builder) and the protocol models |
| `constraints/` | SDC by clock and interface, one entry file per mode |
| `flow/` | the layout flow's settings and hooks |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, review, protocol models, integration notes, pinout, power integrity |
| `tools/` | tool bindings |
