# Chafer-CLD

Chafer-CLD is the compressed-code line decompressor at the core of a code-memory bridge for automotive VLIW engine
controllers. A host fetches 32-byte lines of a 4 MB code image by word address at 100 MHz, and the chip returns the eight
words of each line, critical word first. Lines come from a 16 KB two-way line cache, or on a miss from an octal xSPI flash
in which each line is compressed on its own against a 4 KB preset dictionary, decoded at one token a core cycle. The chip
is one flat layout, `cld_chip`, in IHP SG13G2 at a 117.5 MHz core clock: an 89-pad ring, about 30,000 cells and nine
SRAMs.

![cld_chip after placement](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst) (the design, its floorplan and clocking) and
[doc/interface.rst](doc/interface.rst) (everything seen at the pins). The plan's review is in
[doc/design_review.rst](doc/design_review.rst), and the ordering rules' model checks in
[doc/protocol_models.rst](doc/protocol_models.rst).

## Status

The design is **not signed off**. The RTL is complete and not frozen, the bench passes, and the layout has been taken
through placement; clock tree, routing, GDS and the full sign-off run are still open. Each figure below names the run that
made it; the bench, mutant and unit-bench figures are from commit 818e821.

| target | specification | measured | from |
|---|---|---|---|
| setup, slow corner with OCV, all modes | closed | at placement: func and bist -0.092 ns, shift -0.075 ns (5% bar -0.43 ns) | run flow-03 |
| hold, slow and fast corners, all modes | closed | not measured (no clock tree) | |
| static IR drop at 1.25 x peak power | 2% (1.6% at peak) | not measured | |
| current density in straps and vias | 70% of the LEF DC limit | not measured | |
| core clock insertion from the pad | 3.5 ns | not measured | |
| core clock skew | 0.6 ns | not measured | |
| miss path: request to queued flash command | 6 core cycles | 6 | lookup unit bench, assertion |
| decode path: critical token to the word toward the host | 6 core cycles | 4 | decoder unit bench, assertion |
| resident throughput, host words per 1000 host cycles | 950 | 1000 | bench `test=workload` |
| cells (without buffers, pads and macros) | about 30,000; 60,000 at most | 31,716 at `MISS_SLOTS` 3 | run synth-slots |
| bench, every run | pass | 12 of 12 pass | sign-off bench check |
| mutants caught | 26 of 30, 14 of 20 | 26 of 30, 16 of 20 | sign-off mutants check |

Closed: the specification and its review table, the protocol models, the reference model and test images, the RTL of
every unit, the top-level bench and unit benches, the constraints of all three modes, synthesis, floorplan, pad ring,
macro rows, power grid and scan chains through placement, equivalence of the placed netlist with the RTL.

Open: the clock tree and its insertion and skew, routing, GDS with seal ring and fill, the full sign-off run in every
mode, IR drop and current density, gate-level simulation and BIST on the final netlist, scan shift simulation, coverage
(from RTL freeze), and RTL freeze with its outline. Open sign-off items are listed in `signoff/pending`.

## Using it

The test command, which CI runs (`.ci/run` installs what it needs first):

    make ci

It runs the reference model's self-check, the image check, the unit benches, sign-off's source checks
(`signoff run signoff/cld_chip.toml --only lock,design,bench,mutants`), the flow through placement with its checks,
equivalence of the placed netlist, sign-off's early run on the placed layout and the floorplan check, and ends with a
count of passed and failed checks. Other targets: `make synth`, `make floorplan`, `make place`, `make place-timing`,
`make eqcheck`, `make early`, `make check-floorplan`, and `make model` (the protocol models, outside CI).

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
