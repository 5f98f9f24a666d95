eco1-01: ECO 1 on the spares, the first attempts
=================================================

ECO 1 makes every flash read wait 10 dummy ``flash_sck`` cycles in place of 8 (plan, "Revisions"). The RTL change is
one constant of the flash sequencer, ``eco/rtl.patch``: the read's header grows from 24 to 28 ``flash_sck`` edges in
``remaining <= command_entry[36:24] + HEADER_EDGES``. This record follows the change from the patched RTL to a routed
database on the base's spares, at 8.51 ns unless named otherwise, and gives why it is not yet signed off.

The bench tells the revisions apart
-----------------------------------

The patched bench (``eco/tb.patch``) has the flash model wait 20 dummy edges, and at the end of every read that no reset
broke it compares the read's length with the read that the image holds at that address, so a chip with the other dummy
count fails with a message that names it. The runs, on one build of each (sign-off's bench check with ``--only bench``,
and the project's gate-level BIST bench on the synthesized netlists):

.. list-table::
   :header-rows: 1

   * - bench
     - design
     - result
   * - patched
     - patched RTL
     - all 12 runs pass, 32 s
   * - patched
     - frozen RTL
     - all 12 runs fail: ``flash: 16 dummy edges, not 20, reading 4096 bytes at 0x000000 (4120 edges, not 4124)``
   * - frozen
     - patched RTL
     - all 12 runs fail: ``flash: read of 4102 data edges at 0x000000 matches no dictionary, index or line read``
   * - patched
     - frozen RTL's netlist
     - fails from all four start states with the dummy-count message
   * - frozen
     - patched RTL's netlist
     - fails from all four start states, then data errors
   * - patched
     - patched RTL's netlist
     - passes from all four start states, BIST status pass, and all 12 runs

The check sees only the length of a read, so a wrong data length at an address that the image reads is also reported as a
wrong dummy count. Of the test image's 883 reads, only one address is read with two lengths (4 and 22 data edges), and
the 4 edges between the revisions cannot hide between those.

The patch
---------

``flow/eco_patch.py`` simulates the base's and the patched synthesized netlists on the same random values of every
register, port and macro output, and finds the changed endpoints: the data inputs of ``u_flash_seq.remaining[2]`` to
``[12]``. It then walks back through the patched netlist's cones of those inputs and reuses every net whose values equal
a net of the base's final netlist, which gives a patch of 58 cells on 45 reused nets of the base (the counter's own bits
and the command FIFO's read multiplexer among them). The final netlist with the patch equals the patched netlist at all
14,111 endpoints on fresh vectors. This is a simulation, not a proof, and sign-off's equivalence check proves the
result.

The patch is then mapped onto the spares' cells by synthesis, and its gates are wired into spares. Three ways were tried:

.. list-table::
   :header-rows: 1

   * - step
     - mapped gates
     - spares used
     - setup at ``remaining``, slow corner
   * - first mix, each gate on the free spare of its cell nearest the counter
     - 73: 16 ``o21ai``, 13 ``a21oi``, 9 ``and2``, 12 ``inv``, ...
     - 16 groups, up to 674 um away
     - -7.36 ns (placement estimate, against the command FIFO's 8.0 ns bound)
   * - the same mapping bound to the 8 groups within 400 um, each cell that ran short taken out of the mapping
     - 74, then 93 (60 ``nand2``), then 124
     - none fits
     - not routed
   * - mix of control logic, each gate on the spare nearest its inputs' drivers and the counter, area mapping
     - 73
     - 7 groups within 400 um, 369 um at most
     - -0.557 ns at the 8.0 ns bound; +0.05 ns in ``host_clk`` (routed, extracted)
   * - the same, mapping within the base's timing budget of the patch's inputs and outputs
     - 71
     - 7 groups, 155 nets rerouted
     - -0.23 ns at the 8.0 ns bound (``remaining[10]``); +0.30 ns in ``host_clk``
   * - the same, then gates trading spares of their cell while the patch's wires get shorter (26.0 to 23.9 mm)
     - 71
     - 7 groups, 156 nets rerouted
     - +0.44 ns at the 8.0 ns bound (``remaining[9]``), +0.89 ns in ``host_clk``; every mode closed, ``func`` +0.179 ns
       and ``shift`` +0.022 ns as on the base

One more way of choosing spares was tried on the budgeted mapping: each gate on the spare nearest its deepest input's
gate, to keep the longest chains within one group. It gave -0.96 ns at ``remaining[12]`` and -0.71 ns on ``host_clk``, so
the choice by the centre of all inputs and the counter stands. The last row's -0.23 and +0.30 ns came out the same on
the base rebuilt from synthesis (its inputs unchanged), so the ECO repeats on the same base.

The first mix had one ``a21oi``, one ``o21ai`` and one ``and2`` a group, while the patch, like the control logic that
synthesis gives here, is mostly those: it spread over 16 groups, and the path from the command FIFO's word through 14
spare gates in 9 groups arrived at 14.72 ns against 7.36 ns. Mapping with fewer kinds of cell made the patch grow faster
than the spares near it. So the mix was changed in the base, before its sign-off, to three ``nand2``, ``inv``, ``a21oi``
and ``o21ai`` and two ``nor2`` and ``and2`` a group (plan, "Spare cells"), and the gates take spares near their own inputs.

The wires decided it. At 8.51 ns the patch's path from the command FIFO's word crossed four groups on single-strength
gates, and the first choice of spares, by the centre of each gate's inputs, left wires that a second look shortens: a
gate moves to another free spare of its cell, or trades spares with another gate of its cell, wherever the half
perimeters of the patch's wires shrink, until a pass gains nothing (``flow/eco_connect.tcl``, two passes at 8.51 ns,
three at 7.5 ns, where the wires fell from 24.3 to 17.7 mm). At 7.5 ns the ECO still misses by 0.568 ns, on
``host_clk`` from the core-active synchronizer's output (``u_clk_rst.u_core_active_sync.stage2``) through the patch to
``remaining[4]``: that net of the base feeds
the patch far from its driver.

Before the trade, the miss was on the command crossing. The command's length leaves the FIFO word through the read multiplexer
at about 0.75 ns and must reach ``remaining`` within the crossing's bound of 8.0 ns less the register's setup:

::

    u_core.u_flash_seq.u_command_fifo.memory[2][26]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)     0.387
    _56228_/Y (sg13g2_a22oi_1)                                                          0.750
    ... 14 spare gates of groups 031, 030, 027, 011 ...
    u_core.u_flash_seq.remaining[10]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)                    8.134
    max_delay 8.000, library setup time -0.423                                          7.577
                                                                                       -0.557   slack (VIOLATED)

(the path of the area mapping; the budgeted mapping takes the same route with 0.33 ns less). The budget that the
mapping takes is one frame for all of the patch's paths, with each input's latest arrival and each output's earliest
required time, and the command crossing's paths run in a frame about 3 ns tighter than the ``host_clk`` paths through the
counter's own bits. The next step gives the crossing's paths their own frame in the mapping's budget.

The ECO's netlist fails the gate-level runs
------------------------------------------

On the 8.51 ns ECO's final netlist our netlist checks fail (``make netlist-checks FLOW_VARIANT=eco1``), although a
simulation of that netlist against the patched synthesized netlist agrees at every endpoint on 16,384 random vectors:

::

    random1: BENCH ERROR 41461.937 ns: flash: -8 dummy edges, not 20, reading 4096 bytes at 0x000000 (4096 edges, not 4124)
    FOURSTATE ERROR flash_sck unknown in 693 samples, first at 41384.300 ns, 41063.9 ns after the resets ended
    BENCH ERROR 41389.300 ns: flash: -7 dummy edges, not 20, reading 4096 bytes at 0x000000 (4097 edges, not 4124)

The gate-level BIST bench, from random two-state starts, sees the dictionary's read of 4,096 bytes (count 0x1000)
loaded as 4,096 edges in place of 4,124, so bits 2 to 4 of the patched sum come out 0 for that count, and the four-state
run shows the read counter unknown from the same read. Sign-off's equivalence proof settles it. A run of the ECO's
configuration with ``--only frozen,equiv,structure,goals`` (``build/signoff_eco1_partial``) gave::

    FAIL  equiv        5 of 6 items passed, 79 s
        fail registers: 5 of 5786 registers' next states differ from the synthesised netlist: u_core.u_flash_seq.remaining[11],
        u_core.u_flash_seq.remaining[12], u_core.u_flash_seq.remaining[2], u_core.u_flash_seq.remaining[3], u_core.u_flash_seq.remaining[4]
    PASS  frozen       12 of 12 items passed, 94 s
    PASS  structure    6 of 6 items passed, 27 s

with the figures ``cells_added`` 0, ``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 164
against the plan's 200. So the change is metal-only as planned, with Metal5 and the top metals untouched, but the patch
is wrong for 5 of the 11 bits. Random vectors almost never give a count whose low 12 bits are all 0, and the patch
computation's matching by simulation took a net of the base as equal to the patched netlist's where it differs only in
such cases; its own check, on 16,384 fresh random vectors, passed. The patch computation needs directed vectors
(counts of 0, powers of two, all ones) and a proof of each reused net before the patch is mapped. The scan check failed
on the ECO too, because it counted the 70 spare flops as flops outside the chains; it now leaves them out by name.

What failed or went unchecked
-----------------------------

- ECO 1 is not signed off at either grade. At 8.51 ns our own timing closes in every mode, but sign-off's equivalence
  proof and our netlist checks fail as above; at 7.5 ns setup misses by 0.568 ns. They stand in ``signoff/pending``.
  No whole sign-off run of an ECO configuration was made; the partial run's ``goals`` check erred on the figures that
  only a whole run measures.
- The timing with fill of the 8.51 ns ECO misses: ``func`` -0.430 ns with the fill as a grounded net, since the fill
  keep-out takes the base's net list, which has none of the patch's new nets.
- The patch computation cannot add a register, so the spare flops serve only a patch written by hand.
