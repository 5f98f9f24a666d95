# Chafer-CLD

Chafer-CLD is the compressed-code line decompressor at the core of a code-memory bridge for automotive VLIW engine
controllers. A host fetches 32-byte lines of a 4 MB code image by word address at 100 MHz, and the chip returns the eight
words of each line, critical word first. Lines come from a 16 KB two-way line cache, or on a miss from an octal xSPI flash
in which each line is compressed on its own against a 4 KB preset dictionary, decoded at one token a core cycle. The chip
is one flat layout, `cld_chip`, in IHP SG13G2 at a 117.5 MHz core clock: an 89-pad ring, about 30,000 cells and nine
SRAMs.

![cld_chip, routed (run flow-09)](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst) (the design, its floorplan and clocking) and
[doc/interface.rst](doc/interface.rst) (everything seen at the pins). The plan's review is in
[doc/design_review.rst](doc/design_review.rst), and the ordering rules' model checks in
[doc/protocol_models.rst](doc/protocol_models.rst).

## Status

The design is **not signed off**. The RTL is complete but not frozen. The layout has been taken to a routed GDS with seal
ring and metal fill (run flow-09), and the first whole sign-off run on it (run signoff-01: the flow of 6ed35fe on the RTL
of f71dea5) ended SIGNOFF FAIL, with the results in [runs/signoff-01.rst](runs/signoff-01.rst). Each figure below names the run that made it.

| target | specification | measured | from |
|---|---|---|---|
| setup, slow corner, 5% OCV, all modes | closed | +0.030 ns worst, all modes and corners | signoff-01 slack |
| hold, slow and fast corners, all modes | closed | +0.001 ns worst (shift, fast) | signoff-01 slack |
| static IR drop | 2% at 1.25 x peak power, 1.6% at peak | 0.38% VDD, 0.30% VSS at 57.5 mW (miss storm) | signoff-01 ir |
| current density in straps and vias | 70% of the LEF DC limit at 1.25 x peak | not measured | |
| core clock insertion from the pad | 3.5 ns | 2.684 ns | flow-09, own check |
| core clock skew, SRAM clock pins included | 0.6 ns | 0.407 ns | flow-09, own check |
| port skew (sign-off) | 0.6 ns func, 1.2 ns shift | 1.118 ns at flash_dqs, 2.396 ns in shift | signoff-01 clocks |
| board load on flash_dq pads | 10 pF inside the pads' tables | 10.29 pF against tables to 10 pF | signoff-01 electrical |
| miss path: request to queued flash command | 6 core cycles | 6 | lookup unit bench, assertion |
| decode path: critical token to the word toward the host | 6 core cycles | 4 | decoder unit bench, assertion |
| resident throughput, host words per 1000 host cycles | 950 | 1000 | bench `test=workload` |
| cells without buffers, pads and macros | about 30,000; 60,000 at most | 31,716 at `MISS_SLOTS` 3 | run synth-slots |
| placed timing, every mode | within 5% (-0.43 ns) | func +0.054, shift -0.089 ns | run scan-01 |

Closed: the specification and its review table, the protocol models, the reference model and test images, the RTL of
every unit, the top-level bench (12 runs) and unit benches, coverage (100% of lines and branches after five listed
exclusions), mutants (28 of 30 and 17 of 20), sign-off's equivalence and RTL checks, LVS, the constraints of all three modes,
and the layout through routing and GDS with the clock trunk, the ECO stage and setup and hold closed at every corner.

Open, with their rows in `signoff/pending`: port skew at the strobe and in shift (a clock-structure change), the
`flash_dq` pads' load (no bidirectional pad of the kit is characterized past 10 pF), the port pins on TopMetal2 and the
router checker's stop on them, Activ and poly fill density, and the own equivalence check of the placed netlist
(inconclusive: three-entry arrays read with 2-bit pointers at `MISS_SLOTS` 3; sign-off's own equivalence passes).
Fixed since signoff-01: the `host_addr` crossing entry (crossings then passed, 15 of 15) and the bench's checks before
reset (gate-level simulation then passed, 24 of 24). Not yet done: current density against the LEF limits and the IR drop at 1.25 times the measured power (own
checks), and RTL freeze with its outline.

## Using it

The test command, which CI runs (`.ci/run` installs what it needs first):

    make ci

It runs the reference model's self-check, the image check, the unit benches, sign-off's source checks
(`signoff run signoff/cld_chip.toml --only lock,design,bench,coverage,mutants`), the bench at `MISS_SLOTS` 2 and 6, the flow through placement with its checks,
placed timing in every mode, equivalence of the placed netlist, sign-off's early run on the placed layout, the floorplan
check and the scan-shift and four-state checks on the placed netlist, and ends with a count of passed and failed checks.
An own check that is known to fail is a listed miss when `signoff/pending` names it under a key without a colon. Other targets: `make synth`, `make floorplan`, `make place`, `make place-timing`,
`make equivalence`, `make early`, `make check-floorplan`, `make cts`, `make grt`, `make route`, `make final` (GDS),
`make picture`, `make netlist-checks` (scan shift, four-state reset and BIST on the final netlist) and `make model` (the
protocol models, outside CI). `signoff run signoff/cld_chip.toml` on the final layout is the sign-off.

`build/` holds every result; it may be a link to a cache folder.

## Tools

The machine's `signoff` command is the sign-off; only its SIGNOFF PASS signs the design off. The flow runs on
OpenROAD-flow-scripts with the IHP SG13G2 kit, Verilator 5 runs the benches, Tcl 8.6 runs the reference model, and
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
| `doc/` | specification, interface, review, protocol models |
| `tools/` | tool bindings |
