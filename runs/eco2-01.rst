eco2-01: ECO 2, the dictionary reload after the BIST under resets
=================================================================

A simulation at the pins of the frozen RTL with ECO 1 showed two faults of one cause in the loader. A host reset
under way when ``bist_en`` falls (or ``bist_en`` lowered in the first host cycle after the release) left the dictionary
banks with the March test's last pattern: ``host_ready`` rose about 2.1 us after the release with no dictionary read,
and 51 to 60 of 64 words of dictionary-copy lines came back as zeros with ``host_rerr`` low. A core reset while
``bist_en`` was high, with ``bist_en`` lowered after the BIST had run again, gave two dictionary reads, and the second
one's bytes reached the miss slots: 198 to 307 of 384 words of good lines carried ``host_rerr``.

The cause was the loader's reload branch. The reload pulse (``reinitialize``) sent the loader back to its start, below
the flush in priority, so a reload in a flush cycle was dropped; and a reload one cycle after the loader had queued its
read, when ``bist_en`` fell, made it queue a second one.

The mend
--------

ECO 2 (``eco/eco2/rtl.patch``) is made on ECO 1's routed database with the spares that ECO 1 left free. It took three
layout runs.

1. The first mend gave the loader a fourth state for a read that the BIST overwrote. That changed the function of its
   ``loading`` output, which gates the flash bytes into every miss-slot buffer, and the patch computation found 245 to
   475 changed buffer endpoints in each of its four rounds and stopped. An independent review of the same mend found
   that a BIST started during a dictionary load would then keep ``host_ready`` low for the whole status mode.
2. In the second, the reload only clears the loaded flag, even under a flush, a queued read always runs to its end,
   and the BIST's quiet count waits for the loader to be idle, so no read meets the March test. The patch computation
   found the three loader registers changed but not ``quiet_cycles``, whose next state differs only while the whole
   core is idle, which its random vectors never reach. The proof of the wired patch against ECO 2's RTL failed
   (``A_BIST_EN`` of every SRAM differs). ``eco_patch.py`` now takes the registers that the ECO names as changed
   (``ECO_CHANGED_eco2``), and the next patch was proven equal at both grades.
3. Sign-off's ``frozen`` check then failed on Metal5 and Via4: seven base nets that the patch took as inputs had Metal5
   wires, and an input net is routed again on Metal2 to Metal4 alone. Such nets are now rebuilt from their fan-in
   (``--avoid``, from a list that ``eco_locations.tcl`` writes), and ``frozen`` passes.

.. list-table:: ECO 2's patch (``build/eco2/patch/report.txt``, ``eco.log``)
   :header-rows: 1

   * - figure
     - 8.51 ns
     - 7.5 ns
   * - changed registers
     - 9 (``loaded``, ``state[1:0]``, ``quiet_cycles[5:0]``)
     - 9
   * - patch cells, spare gates
     - 31, 45
     - 31, 45
   * - pins moved, nets touched
     - 9, 121
     - 9, 127
   * - proof of the wired patch
     - equivalent
     - equivalent
   * - own timing, ``func`` / ``shift`` (extracted, slow)
     - +0.179 / +0.022 ns, as ECO 1
     - -1.567 ns (unfilled) / not run
   * - core clock insertion, skew
     - 2.828, 0.423 ns (ECO 1: 2.827, 0.423)
     - 

The bench
---------

``eco/eco2/tb.patch`` adds ``bist_resets``: five passes from one power-up, each fetching eight lines made of dictionary
copies, raising ``bist_en`` and reading three status lines, then a host reset with ``bist_en`` lowered 160 ns into it,
the same with ``bist_en`` lowered in the first host cycle after the release, a core reset and both resets in status
mode, and a core reset in the March test. Each pass checks one dictionary read before ``host_ready`` rises and none
after, every word, and one flash read of each line. The bench may have twelve runs, so the test runs after the core
reset's test in one run (``+test=reset_core +then=bist_resets``). On ECO 1's sources it stops in the first pass:

::

    BENCH ERROR 95151.937 ns: host reset as bist_en falls: 0 dictionary and 0 other reads before host_ready rose, expected one dictionary read
    BENCH ERROR 97176.937 ns: host: word 4 of line 0x00000 (fetch 11 of 0x00004) is 00000000, expected 07c30007

With the error limit raised every pass fails there (65, 65, 872, 898 and 918 errors), and with only the first fault
mended the core-reset passes still fail. ECO 2's bench passes every run, and the sign-off configurations of ECO 2 plant
its sources without the RTL patch as a fault that the bench must catch (``tests/cases/eco2_unmended.patch``).

At 7.5 ns the patch also loads ``u_dict_load.state[0]``, whose ``loading`` decode reaches the miss-slot buffers, and
those paths miss by up to 1.567 ns (``make worst-paths``); ECO 1 at 7.5 ns, on which ECO 2 is made, already misses by
1.547 ns. With 1,996 endpoints within 0.6 ns the fill keeps back from 6,899 nets, one 800 um window of Metal2 stays at
24.5%, and the flow stops before the final DEF, so sign-off was not run at 7.5 ns. This stands in ``signoff/pending``.
A patch that reaches a critical base net through a spare buffer beside the net would keep the long wire off it; it
was not tried, since ECO 1 at 7.5 ns must close first.

Both 8.51 ns databases repeat from a fresh clone of 1ba0fdf with an empty build folder: the base's final DEF (sha256
df2c9822...), ECO 1's routed database (``6_1_fill.odb``, 1d734b35..., as signed off in release 1.4) and ECO 2's routed
database and final DEF (79927c7f... and d0e0f4bd...) equal those of the working build. ``make mask-changes
FLOW_VARIANT=eco2`` against ECO 1: Metal1 to Metal4 and Via1 to Via3 change (2,687, 9,690, 16,417 and 20,047 um2 of
metal), and the other nine masks do not.

Not covered: a sweep over the first host cycle after the host reset's release (one point is run); ``bist_en`` falling
in the one cycle in which the BIST starts, when the loader may queue its read just before the test starts and aborts.
That read is taken to its end. By reasoning on the RTL it stays good, because the aborted test drains within about 17
core cycles, before the read's first byte arrives (about 35 core cycles after the command); no test holds this.
