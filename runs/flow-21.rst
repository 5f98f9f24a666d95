flow-21: the core ring's space on TopMetal2
===========================================

The core ring's two 10 um lines, VDD outside and VSS inside, stood 3 um apart on both top metals. On TopMetal2 the kit
asks for 5.0 um beside a line wider than 5.0 um wherever the two run side by side for more than 50 um (SG13G2 Layout
Rules, section 5.25, TM2.bR), and the ring's south and north sides, which are on TopMetal2, run side by side for
2052 um. The kit counts TM2.bR among its recommended rules, and sign-off's DRC does not report it, so every layout up
to release 1.4 passed sign-off with it. The ring script is unchanged since the first layout, so every earlier release
has the same two gaps; our deck was run on release 1.4's base, not on the older layouts.

Our own deck, ``signoff/rules/topmetal2.drc``, now checks the rule, both by ``make check-topmetal2`` and inside
sign-off's DRC (``decks.own``). On the base GDS of b6a45da, rebuilt from a clone (its final DEF equals release 1.4's,
sha256 df2c9822...)::

    FAIL  TM2.bR: 2 markers
    (344,340.1;2395.84,343.1)      centre (1369.92, 341.60)    south side of the ring
    (344,2393.62;2395.84,2396.62)  centre (1369.92, 2395.12)   north side of the ring

Sign-off's DRC with the deck added (``--only drc`` on that build, with 27f74a1's configuration) fails on it, and on
nothing else, the kit's extra rules included::

    FAIL  drc          4 of 5 items passed, 2897 s
            fail own/topmetal2/TM2.bR: 2 of 'TopMetal2 space beside a line wider than 5.0 um, over a run of more
            than 50.0 um, is under 5.0 um' at (1369.92, 341.60) in cld_chip, (1369.92, 2395.12) in cld_chip

The kit's own deck, run by its script on the topmetal2 table with the recommended rules on, reported no marker on
that GDS (deep mode) and none on the bad case layout below (deep and flat mode), so it cannot stand in for ours. A
first version of our deck, which measured the wide parts' separation from the layer, also passed the bad case,
because the wide parts' own edges lie on the layer's; the deck now takes every gap under 5.0 um along more than 50 um
and keeps those that touch a wide part. ``make check-cases`` holds it to a small layout on which one pair of wide
lines 3 um apart over 200 um must fail, and wide lines 5 um apart, wide lines 3 um apart over 40 um and 4 um lines
3 um apart must pass.

The fix
-------

The first fix set 5 um on both top metals. The outer TopMetal1 line then moved 2 um outward on the east and west
sides, and with it the via stacks from every Metal1 rail up to it, the only change below TopMetal1. The placement
before the main global placement was the same, but that placement, which estimates routing with the grid's shapes as
blockages, came out different, and so did everything after it:

.. list-table::
   :header-rows: 1

   * - base, 8.51 ns
     - ring spacing TopMetal1 / TopMetal2
     - global placement (instances moved)
     - final components
   * - b6a45da
     - 3 / 3 um
     -
     - 205,108
   * - first fix
     - 5 / 5 um
     - 39,445 of 40,439
     - 205,570
   * - 39940c6
     - 3 / 5 um
     - none
     - 205,108

TopMetal1 has no rule of this kind (TM1.b asks 1.64 um), so it keeps 3 um, and only the TopMetal2 lines move
(``flow/power_grid.tcl``). The base's final DEF of 39940c6 then equals that of b6a45da outside SPECIALNETS, and within
them only the two outer TopMetal2 lines, the VDD TopMetal1 lines and straps that end on them and their TopVia2 arrays
differ. Our own deck gives 0 markers on the new base GDS of both grades. Against the base GDS of b6a45da
(``scripts/mask_changes.py``, fill included), three masks change:

.. list-table::
   :header-rows: 1

   * - mask
     - changed um2
     - changed polygons
   * - TopMetal1
     - 608
     - 70
   * - TopVia2
     - 290
     - 1,520
   * - TopMetal2
     - 29,623
     - 264
   * - the other 13
     - 0
     - 0

Most of the TopMetal2 change is the top-metal fill, which follows the moved lines.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--release`` on the build folder of 39940c6 (runs signoff-16 to signoff-18) ran the three
117.5 MHz revisions, each ECO on the database of the revision before it, and passed. From the three logs::

    PASS  drc          4 of 4 items passed, 2157 s           (own/topmetal2: 1 rules ran)
    SIGNOFF PASS cld_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cld_chip_eco1: 31 passed; not applicable: rebuilt, levels, faults
    PASS  faults       1 of 1 items passed, 78 s
    SIGNOFF PASS cld_chip_eco2: 32 passed; not applicable: rebuilt, levels

ECO 1 and ECO 2 were also built from the clone of b6a45da: their routed databases equal those signed off in release
1.4 (sha256 1d734b35... and 79927c7f...), and the new final DEFs of both equal that clone's outside SPECIALNETS, with
the same ring-only difference as the base. The figures are those of the earlier runs, but for the drop:

.. list-table::
   :header-rows: 1

   * - 8.51 ns
     - before (signoff-13 to signoff-15)
     - 39940c6 (signoff-16 to signoff-18)
   * - sign-off setup, worst mode / ``func``
     - +0.017 / +0.179 ns
     - +0.017 / +0.179 ns
   * - sign-off hold, base / ECOs
     - +0.144 / +0.147 ns
     - +0.144 / +0.147 ns
   * - with fill (own bound): ``func``, ``shift``, fast hold; base / ECOs
     - +0.224, +0.126, +0.141 / +0.147 ns
     - +0.224, +0.126, +0.141 / +0.147 ns
   * - VDD drop at 1.25 x the BIST's power (own check)
     - 0.651% at every revision
     - 0.651%, ECO 2 0.652%
   * - own TM2.bR deck
     - 2 markers (base, b6a45da)
     - 0 at every revision

The 133 MHz base was rebuilt on 39940c6 too (own deck: 0 markers), and its open ``parasitics`` item was run again with
signoff 1.6d (``--only parasitics``): the tie net ``spare_021_low2`` is still read as open, as in the pending row.

Not checked: the kit's other recommended rules, and its whole deck with them, on the chip; only the topmetal2 table was
run.
