eco1-03: ECO 1 proven, and closed in own timing at 8.51 ns
=========================================================

eco1-01 left ECO 1 with a patch that sign-off's equivalence check failed on five bits of the read counter
(``u_flash_seq.remaining[2,3,4,11,12]``), and with a 0.568 ns setup miss at 7.5 ns. This record covers the fix of the
patch, the proof that the flow now makes of it, and the timing work at both grades. Figures are our own timing at the
slow corner on extracted wires unless named otherwise.

The patch
---------

``flow/eco_patch.py`` reuses a net of the base's final netlist wherever its simulated values equal those of a net of
the patched netlist. Its vectors drew every register bit on its own, so a count whose low 12 bits are all 0 (the
dictionary read's 4096) almost never came up, and nets of the counter's adder that differ only then were taken as equal.
The last 8 of 20 blocks of 1024 vectors now draw each word (a register's bits, a port or a macro bus) as one value: 0,
all ones, one bit set or clear, a small or a nearly full count, or sparse, dense or even bits. A new unit case in
``tests/unit/eco_patch`` ORs a 16-bit zero compare into the net that the patch needs. With the old vectors the script
took that net as the patch's input (the case fails), and with the new ones it builds the gate afresh.

The new patch has the same size (58 cells from 45 nets of the base at 8.51 ns, 44 at 7.5 ns), with other inputs. Once
the patch is wired into the routed database, the flow proves the ECO's netlist equal to the patched RTL before anything
else is made of it (``eco.mk``, ``flow/eco_unscanned.tcl``): EQUIVALENT at both grades, in about 10 s. The same proof of
the base's final netlist against the patched RTL fails and names the 11 changed data inputs of ``remaining``.

Timing at 8.51 ns
-----------------

The proven patch is deeper than the wrong one, and with the spares traded for shorter wires alone it missed on the
command crossing (8.0 ns bound):

::

    u_core.u_flash_seq.u_command_fifo.memory[2][26]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)    0.390
    _56228_/Y (sg13g2_a22oi_1)                                                         0.743
    spare_031_nand2_0/Y (sg13g2_nand2_1)   0.108 pF                                    1.757
    ... 11 spare gates of groups 032, 030, 027, 031, 011 ...
    u_core.u_flash_seq.remaining[9]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)                    7.952
    max_delay 8.000, library setup time -0.384                                         7.616
                                                                                      -0.336   slack (VIOLATED)

Single-strength spares took about 1 ns into 0.1 pF of wire. Three changes followed, each in ``flow/eco_connect.tcl``:

#. Trades by a delay model: each gate 0.2 ns plus 1.6 ps for each um of its output wire, from the budget's input
   arrivals to its output times (b5aebcf). This closed the crossing, but the model takes every output as due at the
   crossing's time, so it cannot see the host clock's paths.
#. Trades by the constraints: with the patch wired, placement estimates give each patch wire its driver's ``func``
   slack, and wires short of 1 ns weigh more in three more rounds of trades (worst slack at the changed pins, placement
   estimate: -1.271, -1.754, +0.158, +0.777 ns).
#. The kit's fanout limit of 8. Sign-off of b5aebcf's ECO passed ``equiv`` and ``frozen`` but failed ``electrical``:
   the patch's loads had taken base drivers to 15 and 10 loads (``_56224_/Y``, ``_43811_/Y``, ``_56212_/Y``,
   ``fanout8771/X``). A touched net past 8 loads now keeps its base loads where it can and passes the rest through spare
   gates (c1a0737). Sign-off of that ECO still found three drivers at 9 loads, since each ``and2`` buffer had both
   inputs on the net that it relieved; each buffer now counts as two loads, and an ``or2`` (the first choice) takes the
   net on one input and keeps the other on its tie-low (a13617a, 5 buffers). No signal net of the ECO's database has more
   than 8 loads.

Before and after, 8.51 ns (a13617a):

.. list-table::
   :header-rows: 1

   * - figure
     - base (signoff-10's build)
     - ECO 1
   * - ``func`` and ``bist`` WNS
     - +0.179 (flash strobe capture)
     - +0.179, the same path
   * - ``host_clk`` group
     - +0.736
     - +0.739
   * - ``host_clk`` to ``flash_sck``
     - +0.353
     - +0.381
   * - ``shift`` WNS
     - +0.022
     - +0.022
   * - worst hold, slow corner
     - 0.392
     - 0.392
   * - core clock insertion, skew
     - 2.827, 0.423
     - 2.827, 0.423
   * - setup with fill (own bound, grounded fill)
     - +0.224 ``func``, +0.126 ``shift``
     - -0.078 ``func`` and ``bist`` (``host_clk``), +0.126 ``shift``; fast hold +0.147
   * - spare gates used
     - (1,015 spares in 35 groups)
     - 78 (73 patch gates, 5 fanout buffers)
   * - nets touched and routed again (Metal2 to Metal4)
     - 
     - 172 (plan 200)

Fill
----

The ECO's GDS gets the kit's fill and our own afresh. Our fill now keeps back from the ECO's own critical nets as well as
the base's, and Metal5, TopMetal1 and TopMetal2 then take the base's fill shapes unchanged
(``flow/eco_fill_layers.py``), since a frozen layer keeps its masks. The fresh Metal5 fill had differed from the base's
by 0.1% of its area (1,430,416 against 1,432,455 um2 at 8.51 ns, before the ECO's nets joined the keep-out).

The timing with fill still misses by 0.078 ns, on ``host_clk`` from ``remaining[2]`` through the base's decrement and
the patch to ``remaining[3]``. That path has +0.739 ns unfilled, above the 0.6 ns below which the fill keeps back, and the
fill takes 0.82 ns from it: its wires are long and single-strength (``_56224_/Y``, an ``inv_1``, drives 0.2 pF to the
patch and its fanout buffer 0.16 pF). It stays open in ``signoff/pending``.

The ECO's own netlist checks pass on a13617a's build: scan shift through all 8 chains, the four-state run, and BIST on
the final netlist from all four start states (``make netlist-checks FLOW_VARIANT=eco1``), where eco1-01's patch had
failed the dictionary's read.

7.5 ns
------

Three well-founded attempts at 7.5 ns missed:

.. list-table::
   :header-rows: 1

   * - attempt
     - worst setup
     - where
   * - trades for shorter wires (eco1-01; its patch later failed equivalence)
     - -0.568
     - ``host_clk``, core-active synchronizer to ``remaining[4]``
   * - trades by the delay model (b5aebcf, on signoff-11's base)
     - -0.736
     - the same path; -0.456 on the crossing (7.0 ns bound)
   * - trades by the constraints' slack, with fanout buffers (c1a0737, on e2d422b's base)
     - -1.525
     - the crossing, ``memory[1][26]`` to ``remaining[11]`` through 12 spare gates of six groups

At 7.5 ns the proven patch maps to 80 to 84 spare gates, which come from about six groups some 250 um apart, while the
crossing allows 7.0 ns and the base's core-active control reaches the patch at about 9 ns of the host clock's 10. On
single-strength spares each hop between groups costs about 1 ns. The slack-driven rounds did not converge at this grade
(-1.33, -1.84, -1.56, -1.81 ns on placement estimates). ECO 1 at 7.5 ns stays open in ``signoff/pending`` with these
figures; nothing in the base changes to make room for it.

Not checked here
----------------

The 7.5 ns ECO was not taken through sign-off. The slack-driven rounds keep the last round's choice, not the best one.
The fill's keep-out for the ECO uses the base's 0.6 ns, which the patch's long wires outgrow.
