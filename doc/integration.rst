Chafer-CLD integration notes
============================

``cld_chip`` is a flat IHP SG13G2 die of 2740 by 2740 um with 89 pads. It returns 32-byte lines of a 4 MB code image to
a host over a 100 MHz port, from a line cache or from an octal xSPI flash through a decompressor on a 117.5 MHz core
clock. A second speed grade, ``cld_chip_133``, is the same design laid out and signed off with the core clock at 133 MHz
(7.5 ns), with every other clock, port budget, pad and the outline unchanged. This page is for the chip and board teams
that take the design. It gives what the board must supply and what a
tester needs. The protocol at the pins is in `interface.rst <interface.rst>`_ and every pad with its bond pad position
is in `pinout.rst <pinout.rst>`_.

Figures name the run that made them. signoff-08 and signoff-09 (``runs/release-1.3.rst``) signed the layouts that
``make signoff`` and ``make signoff GRADE=133`` build from this repository, with a 9.5 pF load on ``flash_dq`` and 10 pF on every other output.

Supplies
--------

.. list-table::
   :header-rows: 1
   :widths: 12 12 26 50

   * - supply
     - pads
     - voltage
     - feeds
   * - ``VDD``
     - 5
     - 1.20 V (timed from 1.08 to 1.32 V)
     - core cells, the nine SRAMs and the core side of the pad cells, through the core ring
   * - ``VSS``
     - 5
     - 0 V
     - core ground
   * - ``IOVDD``
     - 2
     - 3.3 V (timed from 3.0 to 3.6 V)
     - the pad ring's drivers and receivers
   * - ``IOVSS``
     - 2
     - 0 V
     - pad ring ground

The five ``VDD`` and ``VSS`` pairs sit one on the south, east and west edges and two on the north edge. ``IOVDD`` and
``IOVSS`` have one pair on the east edge and one on the west edge. Every signal pin is a 3.3 V pad. The order in which
the supplies ramp up has not been studied for this design.

Power
-----

Power is known for two workloads of the testbench: the miss storm, the busiest traffic that the host and flash ports
allow, and the memory BIST, which runs the March test on all nine SRAMs at once. The BIST draws more in the core and the
storm more in the whole chip, because its read data drives the board from IOVDD. The sign-off command computes both at
the typical corner from each run's switching activity. No figure exists for the slow or fast corner, so these are
estimates, and the SRAM figures rest on the kit's typical-only SRAM models. The figures come from runs signoff-08
(117.5 MHz) and signoff-09 (133 MHz), the sign-offs of release 1.3 (`power_integrity.rst <power_integrity.rst>`_ has the details).

.. list-table::
   :header-rows: 1
   :widths: 44 20 36

   * - figure
     - value
     - run
   * - whole chip, miss storm (typical corner, 1.20 V, 25 C)
     - 160.6 mW at 117.5 MHz, 168.7 mW at 133 MHz, of which 98.9 and 99.0 mW in the pad cells
     - signoff-08, signoff-09, miss storm scenario
   * - whole chip, memory BIST
     - 99.2 mW and 110.7 mW, of which 12.5 mW in the pad cells
     - signoff-08, signoff-09, memory BIST scenario
   * - core without the pad cells, memory BIST (the peak for the core supply)
     - 86.7 mW (about 72 mA on ``VDD``) and 98.2 mW (about 82 mA), of which 43.0 and 48.8 mW in the SRAMs
     - signoff-08, signoff-09, memory BIST scenario
   * - core without the pad cells, miss storm
     - 61.7 mW (about 51 mA) and 69.7 mW (about 58 mA), of which 15.9 and 18.3 mW in the SRAMs
     - signoff-08, signoff-09, miss storm scenario
   * - ``IOVDD``, board load switching, miss storm
     - about 82 mW (about 25 mA at 3.3 V) in both grades
     - signoff-08, signoff-09, miss storm scenario
   * - whole chip, resident loop
     - not measured
     -
   * - static drop at 1.25 times the peak core power (limit 2%)
     - 0.634% on ``VDD`` and 0.520% on ``VSS`` at 117.5 MHz, 0.719% and 0.587% at 133 MHz (memory BIST); the storm less
     - own power check on both scenarios of signoff-08 and signoff-09
   * - current density at 1.25 times each scenario's power (limit 70% of the LEF DC limit)
     - 56.3% at 117.5 MHz and 63.0% at 133 MHz in the worst item (a cell's Metal1 pin, memory BIST); 13.9% and 15.8% in
       the Metal5 straps
     - own power check on both scenarios of signoff-08 and signoff-09

The core currents are the core power divided by the supply voltage, shared by the five ``VDD`` pads. A board supply
for the core should be sized for the BIST, and one for IOVDD for the storm.

Board loads and inputs
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - pins
     - board
     - note
   * - every output (``host_*``, ``flash_sck``, ``flash_cs_n``)
     - 10 pF
     - above the output pads' Liberty limits (2.1 pF, 1.2 ns at the slow corner) but inside their delay tables,
       which end at 15 pF
   * - ``flash_dq[7:0]``
     - 9.5 pF
     - the kit's bidirectional pads are characterized to 10 pF, their own 0.27 pF pin included
   * - every input, clocks included
     - 1 ns transition
     - the timing of every mode assumes it
   * - ``flash_dqs``
     - pulled low
     - so that it is low whenever ``flash_cs_n`` falls, also after a reset ends a read

A heavier load or a slower input edge is outside what was timed. The ``shift`` window on ``flash_dq`` in particular
rests on the 1 ns transition (see `Weaknesses and open items`_). Inside the chip every output and bidirectional pad is
driven by a buffer beside it, and its input transition is held to 0.25 ns at the slow corner (0.104 ns worst in signoff-08, 0.095 ns in signoff-09).

I/O supplies and simultaneous switching
---------------------------------------

The 46 output and bidirectional pads are 16 mA drivers (``sg13g2_IOPadOut16mA``, ``sg13g2_IOPadInOut16mA``), and they
all draw from the pad ring's ``iovdd`` and ``iovss`` rails, which two I/O supply pairs feed, one on the east edge
(pads 31 and 32) and one on the west edge (pads 70 and 71). The 32 ``host_rdata`` lines change together after each
``host_clk`` edge, with ``host_rclk``, ``host_rvalid``, ``host_rerr`` and ``host_ready``. The figures below come from ``make
io-supply`` (``scripts/io_supply.py``) on the final DEF and the kit's pad Liberty and LEF, recorded in
``runs/io-supply-01.rst``. The pad ring is the same in signoff-04 and release 1.1. They are estimates, and no package or
transient simulation stands behind them.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure, fast corner (3.6 V), board loads as above
     - 32 ``host_rdata``
     - all 46 outputs
   * - peak current, all falling (all rising)
     - 0.62 A (0.56 A)
     - 0.89 A (0.81 A)
   * - peak current through the busier I/O supply pair
     - 0.36 A
     - 0.46 A
   * - rate of rise of the current, all falling
     - 0.39 to 1.36 A/ns
     - 0.56 to 1.97 A/ns
   * - largest drop along the pad ring, pads ideal
     - 39 mV
     - 47 mV
   * - package inductance per I/O supply pair for at most 0.33 V of bounce
     - 0.32 to 1.30 nH
     - 0.26 to 1.00 nH

A pad draws about 19 mA at the fast corner while its 10 pF output edge lasts (1.6 to 1.7 ns), and about 7 mA at the
slow corner. The range of the rate of rise comes from how quickly a driver turns on, which the Liberty does not give.
The ring is 0.125 mohm/um on ``iovss`` and 0.143 mohm/um on ``iovdd``, so its own drop stays small. The bounce comes
from the package, about 1 V per nH of each pair's inductance with a fast turn-on and 0.3 V per nH with a slow one.
The 0.33 V limit is 10% of 3.3 V. The pad library gives no input thresholds to set a noise margin from.

The board and package should therefore keep each IOVDD and IOVSS connection below 0.26 to 1 nH, with wide planes and
decoupling at the four pads. Where the package cannot, the bounce at the fast corner will exceed 10% of IOVDD when
most outputs switch the same way, and inputs that are quiet at that moment (``host_clk`` among them) see it. The host
should not count on the read data lines all switching at once being harmless.

The north edge holds 17 of the drivers and no I/O supply pad, and both pairs stay where they are. Moving the west pair,
which already stands at the north end of the west edge, onto the north edge between ``host_rdata[27]`` and the
north-west core supply pair would cut the ring drop from 47 to 28 mV, 19 mV of the 0.33 V budget. It would not change
the inductance each pair may have, since the same two pairs share the same total current wherever they stand, and it
would move all 41 north and west pads. So the package, not the pad ring, sets the bounce.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 8 22 14 42

   * - clock
     - pad
     - frequency
     - duty cycle
     - source and relation
   * - ``core_clk``
     - 89
     - 117.5 MHz (timed at 8.51 ns), or 133 MHz (7.5 ns) in the 133 MHz grade; 25 MHz in scan
     - 50%
     - board oscillator beside the south-west corner, asynchronous to both other clocks
   * - ``host_clk``
     - 14
     - 100 MHz
     - 50%, required
     - the host, asynchronous to ``core_clk`` and ``flash_dqs``
   * - ``host_rclk``
     - 49
     - 100 MHz
     - as ``host_clk``
     - ``host_clk`` forwarded through its output pad with the read data
   * - ``flash_sck``
     - 81
     - 50 MHz, only while ``flash_cs_n`` is low
     - 50%
     - ``host_clk`` divided by 2 on its falling edge, then through an output pad, idle low
   * - ``flash_dqs``
     - 76
     - 50 MHz, both edges, only during read data
     - 50%
     - the flash's read strobe, taken as asynchronous to every other clock

The timing reserves 3% of each period for setup uncertainty (0.256 ns on ``core_clk``, also in the 133 MHz grade, where
it is 3.4%; 0.30 ns on the host clocks, 0.60 ns on the flash clocks, 1.20 ns in scan) and 0.05 ns for hold. Clock jitter at the pins must stay within that. The flash
pins change half a ``flash_sck`` phase after each of its edges, so a ``host_clk`` duty cycle away from 50% eats into the
flash's setup or hold. The flash must be in octal DDR mode (8D-8D-8D) from power-up, because the chip sends no mode
command.

Port budgets
------------

Each budget counts from the clock's edge at its own pad, as the SDC (``constraints/host_port.sdc``,
``constraints/flash_port.sdc``, ``constraints/test.sdc``) and the specification's limits set it. An input budget [0, d]
means the board may change the pin from 0 to d ns after the edge that launches it, and the chip captures it at a later
edge. An output budget [0, d] means the pin is stable from d ns before each capturing edge at the pins until that edge.

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 40

   * - pins
     - modes
     - budget
     - reference
   * - ``host_req``, ``host_addr[19:0]``
     - func, bist
     - input [0, 4.5] ns
     - rising ``host_clk``
   * - ``host_ready``, ``host_rvalid``, ``host_rerr``, ``host_rdata[31:0]``
     - func, bist
     - output [0, 4.0] ns
     - rising ``host_rclk``
   * - ``flash_dq[7:0]`` in
     - func, bist
     - input [0, 4.5] ns
     - both ``flash_dqs`` edges, each byte captured on the edge after the one that launched it
   * - ``flash_dq[7:0]`` out
     - func, bist
     - output [0, 4.0] ns
     - both ``flash_sck`` edges
   * - ``flash_cs_n``
     - func, bist
     - output [0, 4.0] ns
     - rising ``flash_sck``
   * - every port but ``test_mode``
     - shift
     - input and output [0, 16] ns
     - rising ``core_clk`` (``flash_sck``: falling ``core_clk``)
   * - ``core_rst_n``, ``host_rst_n``, ``bist_en``
     - func, bist
     - none, asynchronous
     - each meets a synchronizer first
   * - ``test_mode``
     - every mode
     - none, static
     - 0 in func and bist, 1 in shift

The output pads take several nanoseconds into the 10 pF load at the slow corner. The host budget holds because
``host_rclk`` leaves through the same kind of output pad as the read data, so the pad delay cancels. The host should
therefore capture the read data with ``host_rclk``, and the board should keep their traces matched in length.

Resets
------

Both resets are active low and asynchronous, and their release is synchronized inside the chip.

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - reset
     - clears
     - minimum length and order
   * - ``host_rst_n``
     - the host port, the flash sequencer and the strobe capture
     - low for 32 ``host_clk`` and 32 ``core_clk`` cycles with both clocks running (at least 320 ns)
   * - ``core_rst_n``
     - the core, its cache and index entries and its dictionary
     - as ``host_rst_n``

The two may be asserted alone or together and released in any order, and ``flash_dqs`` need not run. At power-up both
are held low for that length after both clocks have started. ``host_ready`` rises once both domains are out of reset and
the dictionary has been read from flash, about 42 us after a core reset. A host reset alone keeps the cache and reloads
the dictionary only if its load was under way. What each reset does to traffic in flight is in the interface
specification.

Memory BIST
-----------

The BIST runs March C- on all nine SRAMs at once at the core clock. A tester runs it as follows.

1. Bring the chip out of reset and wait for ``host_ready``.
2. Raise ``bist_en``. ``host_ready`` falls (within 16 host cycles in the bench), and the chip finishes the responses it
   still owes.
3. Wait for ``host_ready`` to rise. The test takes about 5,200 core cycles (44 us), and in the bench's BIST run
   (signoff-03) ``host_ready`` rose 4,908 host cycles after ``bist_en``. Wait on the pin rather than a fixed time.
4. Fetch any address. Every fetch now returns eight words, each equal to the status word, with ``host_rerr`` low.
5. Lower ``bist_en`` only after every status fetch has been answered. ``host_ready`` falls, the cache and index are
   invalidated and the dictionary is read again (about 42 us) before ``host_ready`` rises.

A ``bist_en`` pulse that ends before step 3 gives no defined result. A passing part reads 0xC000_0000.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - bit
     - status word
   * - 31
     - done
   * - 30
     - pass, every SRAM passed
   * - 29:9
     - 0
   * - 8:0
     - fail flags: 0 to 3 for ``u_data_bank0`` to ``u_data_bank3``, 4 for ``u_tag``, 5 and 6 for ``u_index0`` and
       ``u_index1``, 7 for ``u_dict_even``, 8 for ``u_dict_odd``

A failing dictionary bank, for example, gives 0x8000_0080 or 0x8000_0100. The BIST run passes in simulation on the final
netlist (gate BIST on ``6_final.v``, signoff-08 at 8.51 ns and signoff-09 at 7.5 ns: 96 status words, each done and pass with no
fail flag).

Scan
----

With ``test_mode`` high every flip-flop runs on ``core_clk``, the reset synchronizers pass the raw resets and the clock
gates are open. Eight chains shift while ``scan_en`` is high.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - pin
     - level
     - note
   * - ``test_mode``
     - 1
     - static, changed only while ``core_clk``, ``host_clk`` and ``flash_dqs`` are low, because the test clock muxes
       are plain multiplexers
   * - ``scan_en``
     - 1 shift, 0 capture
     - input budget [0, 16] ns, capture is timed like shift
   * - ``core_clk``
     - 25 MHz
     - the only clock
   * - ``host_addr[7:0]``
     - scan inputs
     - chain ``i`` starts at ``host_addr[i]``
   * - ``host_rdata[7:0]``
     - scan outputs
     - chain ``i`` ends at ``host_rdata[i]``, whenever ``test_mode`` is high
   * - ``core_rst_n``, ``host_rst_n``
     - 1
     - a low level resets flops at once, since the synchronizers are bypassed
   * - ``bist_en``, ``host_req``, ``host_addr[19:8]``
     - 0
     - held
   * - ``host_clk``, ``flash_dqs``
     - any
     - not used as clocks (the scan check keeps them running)
   * - ``flash_dq[7:0]``
     - not driven
     - the chip may drive them at any time in scan, so the tester only observes them
   * - other outputs
     - ignored
     - they follow the scan data

The tester applies each scan bit and ``scan_en`` within 16 ns after a rising edge of ``core_clk`` and strobes the scan
outputs from 24 ns after it until the next rising edge. A full load takes 885 shifts, 35.4 us at 25 MHz. After scan,
both resets must be applied at their minimum length before functional use.

.. list-table:: Chains (the flow's chain report of the final layout in ``build/flow``)
   :header-rows: 1

   * - chain
     - in, out
     - functional clock
     - flops
     - falling-edge flops at the head
     - shifts from in to out at the tester timing
   * - 0 to 5
     - ``host_addr[i]``, ``host_rdata[i]``
     - ``core_clk``
     - 884, 884, 885, 884, 884, 885
     - 0
     - as the flops
   * - 6
     - ``host_addr[6]``, ``host_rdata[6]``
     - ``host_clk``
     - 331
     - 1
     - 330
   * - 7
     - ``host_addr[7]``, ``host_rdata[7]``
     - ``flash_dqs``
     - 149
     - 141
     - 148

A falling-edge head takes a bit applied in the first 16 ns at the falling edge of the same cycle, so chains 6 and 7 show
their bits one shift earlier than their flop count. The project's scan check (``make check-scan``) applies its bits late
in the low phase, after the falling edge, where every chain shows its flop count, and passed in signoff-08 and signoff-09 (SCAN PASS 8
chains, 1141 shifts at 40 ns). The tester timing was simulated once on the final netlist of ``build/flow`` with a copy
of that bench whose bits change 8 ns after the rising edge. It gave the last column, and it is not one of the committed
checks. The order of flops in each chain is in the flow's chain report, ``scan_chains.rpt``. No test patterns beyond the
shift check have been generated.

Revisions
---------

The chip has three revisions. The base and ECO 1 differ only in the dummy phase of a flash read: 8 ``flash_sck``
cycles in the base and 10 in ECO 1 (`interface.rst <interface.rst>`_, "Flash port"). ECO 1 is for octal flashes whose
read latency at 50 MHz in octal DDR mode needs 10 dummy cycles. The flash's own dummy-cycle setting, held in its
non-volatile configuration since the chip never writes it, must equal the revision's count exactly: a flash set for 10
cycles on a base chip, or for 8 on an ECO 1 chip, gives every byte two strobe cycles early or late, and no line decodes.

Nothing else changes for the board. The pads, the pinout, the board loads, the port budgets and the resets are the same,
and so are the latencies in core cycles. Each flash read takes 40 ns longer, so a miss takes about 40 ns longer on an idle
chip and the dictionary load after a core reset or a BIST run about 40 ns longer, and the flash serves 16-byte lines about
9% more slowly. ECO 1 is made with metal and vias alone, on the spare cells that the base layout carries, so a wafer
held before metal can take either revision. The hand-off views of each revision come from its own final database.

ECO 2 is ECO 1 with the dictionary reload after the BIST mended, made with metal and vias alone on ECO 1's layout and
the spare cells that ECO 1 left free. In the base and ECO 1 that reload fails under a reset in two cases, and good lines
then come back wrong with ``host_rerr`` low or marked corrupt:

- a host reset under way when ``bist_en`` falls, or ``bist_en`` lowered in the first host cycle after its release: the
  chip raises ``host_ready`` without reading the dictionary, and every dictionary copy returns the March test's last
  pattern;
- a core reset while ``bist_en`` is high, with the BIST run again before ``bist_en`` falls: the chip reads the
  dictionary twice, and the second read's bytes enter the miss slots while lines are owed.

A board that keeps both resets high from the rise of ``bist_en`` until ``host_ready`` rises after its fall meets neither
case on those revisions. ECO 2 reads the dictionary exactly once after the BIST in every such case, and a BIST asked for
during a dictionary load starts once the load has ended, which can delay the status lines by up to the load's 42 us. It
is otherwise the same chip as ECO 1 at the pins, with the same flash setting.

Hand-off views
--------------

``make views`` writes the views from the final database into ``build/views`` (``make views GRADE=133`` into
``build/views_133``, with the timing models and constraints at 7.5 ns) and reads each back in the same step, with the
tool that takes it. A view that does not read back fails its step and is removed. ``make signoff`` builds them too,
and ``make check-views-cases`` shows each read-back refusing a bad input. The views below come from the builds of
signoff-08 and signoff-09. The port nets in the SPEF leave out the bond pads, as sign-off's extraction does.

.. list-table::
   :header-rows: 1
   :widths: 16 28 14 42

   * - view
     - file under ``build/views``
     - make target
     - read back by
   * - GDS, filled and sealed
     - ``cld_chip.gds``
     - ``views-gds``
     - KLayout: one top cell, the 2740 um outline, seal ring and fill present, equal to the GDS that sign-off read
   * - netlist
     - ``cld_chip.v``
     - ``views-netlist``
     - static timer, linked against the slow libraries
   * - netlist with supplies
     - ``cld_chip.supply.v``
     - ``views-netlist``
     - the router's reader, every supply pin on a supply port
   * - abstract
     - ``cld_chip.lef``
     - ``views-lef``
     - the router's reader: outline equal to the die, one pin on a bond pad for each signal port, obstructions
   * - timing models
     - ``cld_chip_slow_1p08V_125C.lib``, ``cld_chip_typ_1p20V_25C.lib``, ``cld_chip_fast_1p32V_m40C.lib``
     - ``views-liberty``
     - static timer, every signal port with an arc except ``test_mode`` and ``scan_en``, which ``func`` holds constant
   * - parasitics
     - ``cld_chip.max.spef`` (with fill), ``cld_chip.min.spef``
     - ``views-spef``
     - the router's timer on the final DEF, capacitance scale 1.12 and 0.88, every driver annotated
   * - constraints
     - ``cld_chip.func.sdc``, ``cld_chip.bist.sdc``, ``cld_chip.shift.sdc``
     - ``views-sdc``
     - static timer on the netlist, the same clocks, slacks and checks as the mode's own files

The timing models cover ``func``, one corner a session, the slow corner at maximum RC, the typical at nominal and the
fast at minimum. They carry the 5% derates of the SDC, no three-state arcs on ``flash_dq``, and setup and hold arcs on
``host_addr[7:0]`` against the core and strobe clocks, because the model writer drops the bounded crossings into the
scan heads. ``flash_sck`` is modelled from the falling edge of ``host_clk`` (about 10.4 ns at the slow corner), since
the model writer does not follow a clock divided by a register. The parasitics come from the kit's extraction rules and
the technology LEF's cut resistances. The slow corner's SPEF, and so its timing model, describe the filled layout: the
metal fill of the GDS is extracted as one grounded net, as our timing with fill takes it, which is on the slow side
because the drawn fill floats. Fill adds 58 to 61 pF (9 to 10%) to the 621 pF of net capacitance, and the fill is kept
back from the nets of the thinnest paths, so ``func`` setup with fill differs from that without by +0.104 ns at
117.5 MHz and +0.017 ns at 133 MHz (the later capture clock gains more than the data loses). The typical and fast
views leave the fill out; with it, hold at the fast corner is +0.121 and +0.151 ns, within 0.011 ns of sign-off's
unfilled +0.132 and +0.147 ns (runs signoff-08 and signoff-09). Sign-off's own extraction reads no fill.

The pinout (``doc/pinout.rst``, ``make pinout``) is generated from the final DEF, and the IR drop and current density
at peak power are in `power_integrity.rst <power_integrity.rst>`_ (``make power-report``). The scan chain order is in
the flow's ``scan_chains.rpt``.

Weaknesses and open items
-------------------------

The verdicts of the final sign-off runs are in the README and in ``runs/release-1.3.rst``. What those runs (signoff-08
and signoff-09) and our own checks leave thin or unmeasured:

- The ``shift`` window on ``flash_dq`` is narrow. Its falling-edge capture keeps 0.058 ns of setup at 117.5 MHz and
  0.060 ns at 133 MHz, and the strobe registers stand 0.826 and 1.039 ns from the mean clock arrival against 1.2 ns
  allowed. A later capture would break that bar, and less delay in the data path would break functional hold at the
  fast corner. The ECO trims the hold chains only as far as hold keeps its margin.
- The metal fill is drawn into the GDS after extraction, and sign-off's extractor reads no fill objects. Our own
  bound takes the drawn fill as one grounded net, which overstates floating fill's coupling: setup with fill is
  +0.299 ns (``func``) and +0.183 ns (``shift``) at 117.5 MHz, +0.147 and +0.197 ns at 133 MHz, and hold at the fast
  corner +0.121 and +0.151 ns. These are estimates. The fill is kept back only from the nets of paths with less than
  0.6 ns of setup slack in the unfilled layout.
- In ``shift``, the raw ``core_rst_n`` reaches the flash sequencer's falling-edge ``sck`` register with +0.087 ns of
  recovery at 117.5 MHz and +0.188 ns at 133 MHz (sign-off, slow corner). In ``func`` the core reset tree has +2.167
  and +1.300 ns (own timing).
- Power is known only at the typical corner, for the miss storm and the memory BIST; the resident loop's power and scan
  shift have not been measured. The sign-off command's SRAM power takes the enables as independent signals, and the
  enables' own duty gives 6 to 7 mW more in each scenario (`power_integrity.rst <power_integrity.rst>`_).
- Two I/O supply pairs serve 46 output pads. Ground bounce stays within 10% of 3.3 V only if each pair's package
  inductance is 0.26 to 1.0 nH (`I/O supplies and simultaneous switching`_, an estimate).
- Three mutants of sign-off's draw survive the top-level bench but are caught by unit benches (16, 97 and 106), and
  three cannot be seen at the pins or at a unit's ports (``runs/signoff-04.rst``).
