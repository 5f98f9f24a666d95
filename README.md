# Chafer-CLD

Chafer-CLD is the compressed-code line decompressor at the core of a code-memory bridge for automotive VLIW engine
controllers. A host fetches 32-byte lines of a 4 MB code image by word address at 100 MHz, and the chip returns the eight
words of each line, critical word first. Lines come from a 16 KB two-way line cache, or on a miss from an octal xSPI flash
in which each line is compressed on its own against a 4 KB preset dictionary, decoded at one token a core cycle. The chip
is one flat layout, `cld_chip`, in IHP SG13G2 at a 117.5 MHz core clock: an 89-pad ring, about 30,000 cells and nine
SRAMs.

![cld_chip, routed and filled (run signoff-02)](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst) (the design, its floorplan and clocking) and
[doc/interface.rst](doc/interface.rst) (everything seen at the pins). The plan's review is in
[doc/design_review.rst](doc/design_review.rst), and the ordering rules' model checks in
[doc/protocol_models.rst](doc/protocol_models.rst).

## Status

The RTL is frozen at 9705b7e, with the outline fixed from it (the plan's [RTL freeze](doc/plan.rst) section). The
layout is routed to a filled GDS with seal ring. `make signoff` rebuilt it from an empty build at a68bdcb and ran the
whole sign-off on it (run signoff-02), and the command ran again on that build once two stale rows of `signoff/pending`
were gone (run signoff-03, at 581aae2): **SIGNOFF OPEN**, 29 checks passed and one open. The design is **not signed
off**, because the `flash_dq` pads' board load stays open: the locked 10 pF load puts them past the kit's pad tables.
The flow on main builds that same layout (runs/flow-12.rst says why a later change was backed out). The records are
[runs/signoff-02.rst](runs/signoff-02.rst) and [runs/flow-11.rst](runs/flow-11.rst), and each figure below names its run.

| target | specification | measured | from |
|---|---|---|---|
| setup, slow corner, 5% OCV, all modes | closed | +0.051 ns worst (`shift`, `flash_dq` to its falling-edge capture) | signoff-03 slack |
| hold, slow and fast corners, all modes | closed | +0.134 ns worst | signoff-03 slack |
| static IR drop per rail at 1.25 x peak power | 2% | 0.48% VDD, 0.37% VSS (0.38% and 0.30% at 56.8 mW in the core) | signoff-03 ir, own check-power on signoff-02 |
| current density in straps and vias at 1.25 x peak | 70% of the LEF DC limit | 37.3% worst item (a cell's Metal1 rail), 9.5% worst in the grid (TopMetal1) | own check-power on signoff-02 |
| core clock insertion from the pad | 3.5 ns | 2.351 ns | the layout of signoff-02 and -03, own check |
| core clock skew, SRAM clock pins included | 0.6 ns | 0.397 ns | same |
| port skew (sign-off) | 0.6 ns func, 1.2 ns shift | 0.144 ns at `flash_dqs`, 1.062 ns in `shift` | signoff-03 clocks |
| board load on `flash_dq` pads | inside the pads' tables | 10.29 pF against tables to 10 pF (open) | signoff-03 electrical |
| miss path: request to queued flash command | 6 core cycles | 6 | lookup unit bench, assertion |
| decode path: critical token to the word toward the host | 6 core cycles | 4 | decoder unit bench, assertion |
| resident throughput, host words per 1000 host cycles | 950 | 1000 | signoff-03 bench `test=workload` |
| cells without buffers, pads and macros | about 30,000; 60,000 at most | 32,185 (34,577 with buffers) | frozen RTL's synthesis |
| utilization of the core, cells and SRAMs | 52% at the start, enlarged for the pads | 38.3% at the start, 42.6% routed | own check-utilization, signoff-03 placement |
| DRC, LVS | clean | 0 violations, main, extra and density rules; LVS 26 of 26 | signoff-03 drc, lvs |

Closed: the specification and its review table, the protocol models, the reference model and test images, the RTL of
every unit and its freeze, the top-level bench (12 runs) and unit benches, coverage, mutants, equivalence (sign-off's and
our own on the placed netlist), crossings, gate-level simulation and BIST on the final netlist, the constraints of all
three modes, the layout through routing, fill and GDS with the clock trunk, the port clocks and the ECO stage, setup and
hold at every corner, port skew, routing rules at the ports, antennas, the grid, IR and current density, DRC and LVS.

Open, with their rows in `signoff/pending`: the eight `flash_dq` pads drive the 10 pF board load plus their own 0.27 pF,
and no bidirectional pad of the kit is characterized past 10 pF, so only a lighter board load would close it. And one of
our own checks is a listed miss in CI: placed timing in `shift` is 3 ps past its bar (-0.433 against -0.43 ns), on
ideal clocks, at the reset recovery of the flash clock's divider register, which sits at its pad. After the clock tree
that path meets its check.

Known weaknesses, measured in signoff-02 and flow-12:
- The `shift` window on `flash_dq` is narrow. Its falling-edge capture keeps 0.051 ns of setup, and the strobe
  registers stand 1.062 ns after the mean clock arrival of the 1.2 ns allowed. Both come from the pads' slow falling
  edges under the 1 ns board transition.
- The metal fill is not in the extracted parasitics, since extraction reads the DEF before the fill is drawn.
- The output pads' delay into the 10 pF load rises by about 3 ns from a sharp input to a 0.5 ns transition, and nothing
  yet bounds that transition. flow-11's layout has no such pad, but a layout that moved one register (flow-12) lost an
  output budget this way.
- Mutants that survive with no test to catch them: a redundant term of the record-read offset, the strobe clock mux's
  test input (covered by the scan-shift check on the netlist), two that only delay a line's decode, and two whose
  change never reaches the pins. Each is described in [runs/signoff-02.rst](runs/signoff-02.rst).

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
netlist, IR at 1.25 times the power with current density, utilization, and the unit benches with the two latency
assertions); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`:

    make signoff

Other targets: `make synth`, `make floorplan`, `make place`, `make place-timing`, `make equivalence`, `make early`,
`make check-floorplan`, `make cts`, `make grt`, `make route`, `make final` (GDS), `make picture`, `make netlist-checks`,
`make check-power`, `make check-utilization`, `make check-cases` (each own check on its bad inputs) and `make model`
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
| `tests/` | unit benches (`tests/unit/`), test images made by the reference model (`tests/cases/`) |
| `model/` | reference model in Tcl (compressor, decompressor, image builder) and the protocol models |
| `constraints/` | SDC by clock and interface, one entry file per mode |
| `flow/` | the layout flow's settings and hooks |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, review, protocol models |
| `tools/` | tool bindings |
