release-1.4: spare cells and ECO 1
==================================

Release 1.4 puts spare cells into both grades' base layouts and makes ECO 1 (ten dummy ``flash_sck`` cycles on flash
reads in place of eight) on them as a metal-only change. The 117.5 MHz grade was built from one fresh clone of
6ee4d9c with an empty build folder and went through ``make signoff SIGNOFF_FLAGS=--record``, which made the base's
layout, then ECO 1's on it while the base's sign-off ran, and signed off each revision under its own configuration
with every own check. ``signoff run --release`` then ran on that build for each revision. The 133 MHz grade was not
run this way, so **release 1.4 is not signed off**. The commits after 6ee4d9c change no step that makes the two
layouts. dd3dcc2 changes the hand-off views' SPEF read-back and 9b9b0b0 the utilization check's defaults (below);
9a758d5 adds a target to ``eco.mk``, whose sum then makes ECO 1's fill stage run again, with a result that was not
compared.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - command, on the fresh clone of 6ee4d9c
     - verdict
   * - signoff-13
     - ``make signoff SIGNOFF_FLAGS=--record``, revision ``base``
     - ``SIGNOFF PASS cld_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``; storm ``power``
       and ``ir`` passed; every own check passed. DRC 4932 s, LVS 1929 s
   * - signoff-14
     - the same ``make signoff``, revision ``eco1``
     - ``SIGNOFF PASS cld_chip_eco1: 30 passed; not applicable: rebuilt, levels, faults, record``; storm ``power`` and ``ir``
       passed; every own check passed but the hand-off views and ``check-cases`` (below). DRC 5387 s, LVS 2525 s
   * - release-1.4
     - ``signoff run signoff/cld_chip.toml --release --out build/signoff_release/cld_chip``
     - ``SIGNOFF PASS cld_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults``; ``lock`` 3 of 3 and
       ``record`` 21 of 21 passed, DRC 2668 s
   * - release-1.4-eco1
     - ``signoff run signoff/cld_chip_eco1.toml --release --out build/signoff_release/cld_chip_eco1``
     - ``SIGNOFF PASS cld_chip_eco1: 31 passed; not applicable: rebuilt, levels, faults``; ``lock``, ``frozen``,
       ``goals`` and ``record`` (21 of 21) passed, DRC 3127 s
   * - 133 MHz base
     - not run from a fresh clone
     - best: signoff-11 (SIGNOFF FAIL on the layout before the ``shift`` fix); on the fixed layout (e2d422b)
       ``--only parasitics,slack,clocks,electrical`` passes all but ``parasitics`` (``tool:`` row)
   * - 133 MHz ECO 1
     - not run
     - open after three attempts (eco1-01, eco1-03), best -0.736 ns own setup

signoff-13 wrote the same 19 figures to ``runs/signoff.csv`` as signoff-10, and signoff-14 the same as signoff-12:
the base's final DEF from the empty folder equals signoff-10's (sha256 df2c9822...), and ECO 1's routed database equals
signoff-12's (``6_1_fill.odb``, sha256 1d734b35...), whose GDS differs only in the fill of Metal1 to Metal4 (eco1-04), which sign-off's extraction does not
read.

.. code-block:: text

   SIGNOFF PASS cld_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record          (signoff-13)
   SIGNOFF PASS cld_chip_eco1: 30 passed; not applicable: rebuilt, levels, faults, record            (signoff-14)
   SIGNOFF PASS cld_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults                 (release-1.4)
   SIGNOFF PASS cld_chip_eco1: 31 passed; not applicable: rebuilt, levels, faults                   (release-1.4-eco1)
   PASS  frozen       12 of 12 items passed, 516 s                                                   (signoff-14)
   PASS  goals        4 of 4 items passed: cells_added 0 (at most 0), nets_rerouted 177 (at most 200)
   pass  spares 1015 cells, 2.39% of 42470 logic cells (plan 2.5%)                                   (own, base)
   pass  60 spare flops clocked from core_clk
   [INFO FLW-0103] Clock core_clk: insertion 2.827 ns, skew 0.423 ns over 5384 sinks.
   [INFO FLW-0061] Mode func: WNS 0.224 ns, TNS 0.000 ns, worst hold 0.351 ns.                       (with fill, slow)
   [INFO FLW-0061] Mode func: WNS 0.658 ns, TNS 0.000 ns, worst hold 0.141 ns.                       (with fill, fast)

ECO 1
-----

The ECO moved the 11 data inputs of ``u_flash_seq.remaining[2..12]`` onto a patch of 73 gates on spare cells, with 5
more spares as fanout buffers, and routed 177 nets again on Metal2 to Metal4. No cell was added, removed, resized or
moved, and sign-off's ``[frozen]`` check found no change to the ports, the base layers, the clock tree, the pins, the
pin order, the outline, Metal5, Via4 and the top metals and their vias. The 11 base gates that drove those inputs stay
in place without a load. Mask layers, base GDS against ECO 1's (``scripts/mask_changes.py``, drawing and fill
together, ``make mask-changes FLOW_VARIANT=eco1``):

::

    mask       base um2        ECO um2    changed um2  changed polygons
    Activ           2763292        2763292            0.0                 0
    GatPoly         1232387        1232387            0.0                 0
    Cont             324930         324930            0.0                 0
    Metal1          3684672        3683996         1638.7              1409
    Via1              60809          60811            6.3               182
    Metal2          3059237        3050719        16182.1              8210
    Via2              56820          56828           22.7               637
    Metal3          3611513        3596093        32765.8             16079
    Via3              46595          46606           13.0               361
    Metal4          3715907        3695342        41749.5             17159
    Via4              31157          31157            0.0                 0
    Metal5          3598786        3598786            0.0                 0
    TopVia1           68071          68071            0.0                 0
    TopMetal1       3430242        3430242            0.0                 0
    TopVia2          144352         144352            0.0                 0
    TopMetal2       2833972        2833972            0.0                 0
    changed masks: Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4

So seven masks change and nine stay: every base layer, Via4, Metal5 and the top metals and their vias. The ECO routes
no Metal1 wire, so Metal1's change of 0.04% of its area lies in the access shapes at the spares' pins and in the fill,
which is drawn afresh on Metal1 to Metal4; the shapes were not examined one by one.

Before and after
----------------

.. list-table:: 117.5 MHz: release 1.3 (signoff-08) against release 1.4 (signoff-13, signoff-14)
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - 1.3
     - 1.4 base
     - 1.4 ECO 1
   * - setup, worst mode (sign-off)
     - +0.058 (``shift``)
     - +0.017 (``shift``)
     - +0.017 (``shift``)
   * - setup, ``func`` (sign-off)
     - +0.202
     - +0.179
     - +0.179
   * - hold, fast corner (sign-off)
     - +0.132
     - +0.144
     - +0.147
   * - setup with fill, slow, ``func`` and ``shift`` (own, grounded fill)
     - +0.299, +0.183
     - +0.224, +0.126
     - +0.224, +0.126
   * - hold with fill, fast corner (own)
     - +0.121
     - +0.141
     - +0.147
   * - port skew, ``shift`` (at most 1.2)
     - 0.826
     - 0.837
     - 0.836
   * - core clock insertion, skew (own)
     - 2.701, 0.462
     - 2.827, 0.423
     - 2.827, 0.423 (tree frozen)
   * - core power, memory BIST and miss storm (typical, estimates)
     - 86.7, 61.7 mW
     - 87.6, 62.6 mW
     - 87.6, 60.5 mW
   * - drop at 1.25 times, BIST, VDD and VSS (own)
     - 0.634%, 0.520%
     - 0.651%, 0.522%
     - 0.651%, 0.522%
   * - current density, worst item (own)
     - 56.3%
     - 55.5%
     - 55.5%
   * - cell area (sign-off)
     - 723,338 um2
     - 735,042 um2
     - 735,042 um2
   * - spare cells (used)
     - none
     - 1,015 in 35 groups
     - 1,015 (78 used)
   * - wire length (sign-off)
     - 3,853,740 um
     - 3,891,265 um
     - 3,921,088 um
   * - miss latency, dummy phase
     - 8 ``flash_sck`` cycles
     - 8 cycles
     - 10 cycles, 4 host cycles more a read

At 133 MHz release 1.3 stands (signoff-09). The 1.4 base's own timing on the layout after e2d422b is +0.162 ns in
``func`` and +0.080 ns in ``shift`` with 0.319 ns of hold, against sign-off's +0.130 and +0.060 ns of release 1.3; its
sign-off slack was +0.071 ns (``--only``). ECO 1 at 7.5 ns misses by 0.736 ns at best (runs/eco1-03.rst).

The SPEF view of ECO 1
----------------------

In signoff-14's own checks, ``make views`` failed on ECO 1: the SPEF read-back counted 11 unannotated drivers. They
are the base gates that drove the 11 moved inputs (``_56232_/Y`` and ten more), which a metal-only ECO leaves in place
with no load and so with no wire to annotate. The read-back now takes the ECO's pin moves
(``build/eco1/patch/eco.connect.txt``) and leaves out a driver whose net is one of the moved pins' old nets and has no
load (dd3dcc2); it fails on an unread line there (``tests/cases/views_eco_connect_unread.txt``). Run by hand on ECO
1's own SPEF of the same build (``6_final.spef``), the new read-back passes, leaving out 809 unloaded spare outputs
and these 11 drivers, and without the pin moves it fails as before. ECO 1's views were not rebuilt in this release's
runs.

``make check-cases`` of ECO 1 failed too: two bad-input cases of the utilization check ran against a placed database
and a netlist of ECO 1's own build folder, which do not exist (ECO 1's placement is the base's), and so failed for the
wrong reason. The check's defaults now follow the revision (9b9b0b0). Run by hand there with ``FLOW_VARIANT=eco1``,
the check passes at 42.0% and both cases fail for their own reasons (``ODB-0421``, and 42.0% against a limit of 10%);
the whole ``check-cases`` was not run again. Its
``place-timing`` case also built the base's synthesis, floorplan and placement inside ECO 1's build folder, which
nothing of ECO 1 reads.

What failed or went unchecked
-----------------------------

- The 133 MHz grade was not built from a fresh clone, and neither of its revisions has a verdict of this release.
  Its base is open on a fault of the sign-off command (``signoff/pending``, ``tool:`` row): its extraction reads the
  tie net ``spare_021_low2`` as open. The row was tried again at sign-off 1.6d on the 133 MHz layout, with the same
  result (``signoff run signoff/cld_chip_133.toml --only parasitics``). ECO 1 at 133 MHz is open after three attempts.
- ECO 1's hand-off views failed their SPEF read-back in signoff-14, and its ``check-cases`` failed on two cases that
  read a missing database (above). Both are fixed (dd3dcc2, 9b9b0b0); each fix was run by hand on the same build, and neither through ``make
  signoff``.
- A rerun of ECO 1's views at 9b9b0b0 on the clone was stopped: the fill stage's sum takes the whole of ``eco.mk``,
  so the new ``mask-changes`` target there made the fill due again, and the rerun had rewritten ECO 1's
  ``6_final.odb``, ``.v``, ``.spef`` and removed its DEF when it was stopped, after the ``--release`` run had read
  them. The signed-off ``6_final.gds`` was not touched. The sum should take the fill's own settings, not the file.
- ``check-cases`` of an ECO revision runs every bad-input case of the base's checks, some of them on base stages that
  it builds in the ECO's folder.
- Timing with fill is our own estimate with the fill as one grounded net; sign-off's extraction reads no fill.
- Power at the slow corner, dynamic drop, the resident loop and scan shift, as in release 1.3.
