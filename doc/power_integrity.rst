Power integrity
===============

The core of ``cld_chip`` runs from one supply pair, VDD and VSS, which enters through five VDD and five VSS pads, two
pairs on the north edge and one on each other edge. Each supply pad feeds a core ring of 10 um TopMetal1 and TopMetal2
in the 40 um between the pad cells and the core, and links on TopMetal2 join the ring to the core-side supply pins of
the pad cells. The ring's VDD and VSS lines stand 5 um apart, because the kit asks for that space beside a TopMetal2
line wider than 5 um along a run of more than 50 um (TM2.bR). Inside the ring, 4 um straps on TopMetal1 (vertical) and TopMetal2 (horizontal) form a mesh at a
60.48 um pitch, and via stacks take it down to the 0.44 um Metal1 rails of the cell rows. Over each SRAM, 2 um Metal5
straps at a 40 um pitch cross the macro's Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and meet the TopMetal1
straps above. The pads' own supplies, IOVDD and IOVSS, run in the pad ring and feed no core cell.

The specification allows a static drop of 2% of the supply on each rail at 1.25 times the peak power, and a current
of at most 70% of the technology LEF's DC limit in every strap and via at that power. The chip is one flat layout, so
the whole 2% belongs to this level. Sign-off holds the drop to 1.6% at the workload's power itself, and our own check
scales the same solution by 1.25 and holds it to 2%. It also judges the current density, which sign-off leaves to the
project.

We judge two workloads, because each drives a different part of the chip to its limit:

- the miss storm of the testbench's workload run (mode ``func``), the busiest traffic that the host and flash ports
  allow;
- the memory BIST (mode ``bist``), in which the March test runs on all nine SRAMs at once at the core clock.

The BIST draws the higher core power, 86.7 mW against 61.7 mW, because it enables every SRAM in almost every cycle.
The storm draws more in the whole chip (160.6 mW against 99.2 mW), but the difference is the output pads driving the
board from IOVDD, which the core grid does not carry. So the BIST sets the peak for the core grid and the storm is
judged beside it. Sign-off's ``[power]`` table in ``signoff/cld_chip.toml`` names the BIST run, and
``signoff/cld_chip_storm.toml`` repeats the layout, corners and modes with a ``[power]`` table for the storm and is run
with ``--only power,ir``. Our check judges each scenario at 1.25 times its own power, so every strap and via is held
to the bar at the higher of its two currents.

Every figure on this page comes from run signoff-08, the ``make signoff`` of release 1.3 at 117.5 MHz: its whole
sign-off run, whose ``[power]`` table judges the BIST, and beside it the storm's run with ``--only power,ir``. The
133 MHz grade has a section of its own at the end, from run signoff-09. The tables and maps under ``doc/power/`` are
written by ``make power-report`` and say so in their first line.

Workloads
---------

Sign-off takes the activity for power from one run of the top-level testbench. It runs the bench on the final netlist
without cell delays, counts each net's toggles and time high only between two times that the run prints, and computes
the power at the typical corner with the typical extracted parasitics.

The workload run first loads 64 resident lines and measures the resident throughput. It then loads the index records
of the storm's groups, and the window opens on the miss storm. The storm takes its lines from sets outside the resident
loop that each hold three short match-heavy lines (at most 10 bytes read, starting with a dictionary copy), so every
visit misses. Each of 60 misses asks for word 0, which the line's first token makes, and is followed by four resident
hits. The window (``storm_start_ns`` to ``storm_end_ns``) closes when the last of the 300 responses has been returned.

The BIST run enters the BIST twice. The window (``bist_start_ns`` to ``bist_end_ns``) covers the whole March test of
the second entry. It opens 12 core cycles after the last owed response has left, before the first March operation,
and closes when ``host_ready`` is back, before the status fetches. All 5,120 March operations of the 512-word macros
fall inside it, and no functional access does.

.. include:: power/window.rst

Activity bound
--------------

The storm cannot run every bank and the copy engine in every cycle, so we drive it to the most activity that the ports
allow in ``func`` and derive that bound here. Duties are fractions of core cycles (8.511 ns), and one host cycle (10 ns)
is 1.175 core cycles. Three limits set the traffic:

- The host port sends one word a host cycle, so one 8-word response every 8 host cycles, 0.1064 responses a core cycle.
- The flash serves one read at a time. A read of ``c`` bytes holds the sequencer for ``c + 29`` host cycles (the
  command, address and dummy edges, the data, the extra ``flash_sck`` cycle and the gap). The shortest
  good line is read as 6 bytes, so a line takes at least 35 host cycles.
- The order queue holds 8 tickets, so at most 7 responses, 56 host cycles of the port, stand ahead of a miss. More miss
  slots only queue commands behind the one flash read.

With ``k`` hits behind each miss the port needs ``8(k + 1)`` host cycles and the flash ``c + 29``. For short lines of 8
to 10 bytes, ``k = 4`` is the smallest count at which the flash keeps up, so one miss and four hits every 40 host
cycles (47.0 core cycles) keep the port full and the flash more than 90% busy. The storm above is that mix.

.. list-table:: Duty bounds in ``func``, and the storm's duties on the RTL (``test=workload``, seed 1)
   :header-rows: 1
   :widths: 24 12 12 12 40

   * - unit
     - own bound
     - bound at the mix
     - storm
     - what sets it
   * - data banks 0 to 3, enable
     - 10.64%
     - 10.64%
     - 10.38%
     - The host port. Each response touches each bank once: a hit reads the four banks, and a miss's fill writes one
       doubleword into each.
   * - data banks, write
     - 2.43%
     - 2.13%
     - 2.08%
     - The flash, one fill for each line read.
   * - tag array, enable
     - 100%
     - about 100%
     - 96.30%
     - The lookup. Requests that wait at C2 replay, so C0 reads the tags in every cycle that writes no array.
   * - index arrays 0 and 1, enable
     - 100%
     - 97.9%
     - 94.22%
     - The lookup, less the cycles in which a fill writes the tag array.
   * - dictionary even and odd, enable
     - 100%
     - about 61% (estimate)
     - 42.80%
     - Parsed dictionary copies (at most 29.0%), and the cycles in which the decoder holds a copy that completes the
       critical word until its ticket reaches the head, which both banks are read in.
   * - copy engine, cycles with a write
     - 43.2%
     - 8.51%
     - 8.30%
     - The flash, one write for each parsed token. The short lines of the mix have 4 tokens for each read.

The own bounds cannot all be reached at once. A line with many tokens or dictionary copies is long, so it takes more
flash time for each miss, fills the banks less often and leaves the port idle. With a long dictionary-heavy line in
every second or fourth miss the copy engine's duty doubled to about 16%, but the data banks fell to 8.2% and the
dictionary to 19 to 24%, so the storm keeps to short lines. The same storm at ``MISS_SLOTS`` 2 gives the same duties,
and at 6 the same except the dictionary (40.35%). The previous storm (48 misses, three hits each) reached only 6.42% on
the data banks and 6.08% on the dictionary.

In the BIST the data banks are enabled in 99.44% of the core cycles of its window and written in 49.72%. The five
256-word arrays are enabled in 49.72% and written in 24.86%, since their March test ends halfway through the window.

Power per rail
--------------

The core figures are sign-off's total power less the pad cells' own, which is also the power that its drop solution
spreads over the core's cells and SRAMs. VSS returns the current that VDD supplies. The pad cells' figures are split
by sign-off into internal and switching power only. Switching power at the output and bidirectional pads is almost all
in the board load, which these pads drive from IOVDD at 3.3 V. Their internal power is drawn from both VDD and IOVDD,
and the figures do not separate the two.

.. include:: power/rails.rst

.. include:: power/groups.rst

The clock network and the registers draw about the same in both scenarios, since the core clock runs in every cycle.
The difference is in the SRAMs, 43.0 mW in the BIST against 15.9 mW in the storm, and in the pads, whose board load
switches only while read data leaves.

.. include:: power/pads.rst

The SRAM figures follow from the kit's Liberty models, which give one energy for each clock edge in each state of
the macro enable (``A_MEN``), read enable (``A_REN``) and write enable (``A_WEN``). The macros have a second port for
the BIST, with its own clock, enables and energies (``A_BIST_*``), which takes over while ``A_BIST_EN`` is high. So
the storm's SRAM power is on the functional port and the BIST's on the BIST port, and the table gives the read and
write duties of both ports together. Sign-off's figures match these energies weighted as if the three enables were
independent signals. Because a read or a write always enables the macro, that weighting undercounts, most of all for
the macros that are enabled seldom, such as the storm's data banks. The duty columns take each state's duty from the
enables themselves, wherever the enable's duty is the sum of the read and write duties.

.. include:: power/srams.rst

Models
------

.. include:: power/models.rst

Static drop
-----------

The drop is solved by sign-off for each rail, with ideal supplies at the five bond pads of that rail on TopMetal2 and
the kit's layer resistances. A static solution is linear in the currents, so the drop at 1.25 times the power is 1.25
times the drop at the power itself, with the same worst node.

.. include:: power/drop.rst

In the BIST the worst drop on both rails lies in the bank channel between the two rows of data banks, north of the
middle of the core, where the banks' read registers and the clock branch to the banks sit among the four busiest
macros. In the storm it lies in the lookup channel between the index arrays, south of the middle, beside the index and
tag arrays that draw most of the storm's SRAM power. The percentages are of the typical corner's 1.20 V. At the slow
corner's 1.08 V the same currents would give percentages 1.11 times larger, which is still far below the bar.

.. image:: power/VDD_bist.png
   :width: 45%
   :alt: static drop on VDD, signoff-08, memory BIST scenario

.. image:: power/VSS_bist.png
   :width: 45%
   :alt: static drop on VSS, signoff-08, memory BIST scenario

.. image:: power/VDD_storm.png
   :width: 45%
   :alt: static drop on VDD, signoff-08, miss storm scenario

.. image:: power/VSS_storm.png
   :width: 45%
   :alt: static drop on VSS, signoff-08, miss storm scenario

.. include:: power/maps.rst

The upper pair is the BIST and the lower pair the storm.

Current density
---------------

The solver writes the current of every segment and via of its network for each rail. Our check multiplies each
current by 1.25 and divides it by the width of the narrowest layout shape that holds both ends of the segment, or for a
via by the cut count of the via array under it, summed over the array's items. The limit is the LEF's average
``DCCURRENTDENSITY`` of the layer, in mA per um of width or mA per cut, taken from its table at the shape's own width
or cut area. A via item under which the check finds no via array of the layout (inside the SRAMs, and at some strap
ends on the ring) is taken as a single cut, and a segment that no shape holds takes the layer's minimum width. Both
rules can only overstate a density.

Each segment counts under the kind of the shape that sets its width. Ring shapes form the core ring, and strap shapes
beyond the ring's outer edge are the links to the pad cells. Follow-pin rails and the cells' own pins make the Metal1
cell rails, while the SRAMs' pins and the pad cells' pins are taken from the macros and pads. A via counts under the
SRAM grid when it stands on Metal4 or Metal5 inside an SRAM, and under the ring at the ring's corners.

.. include:: power/density.rst

The densest items are on Metal1, in cells' own supply pins, which are narrower than the 0.44 um rail. The same pin, in
the west column, is the worst in both scenarios: 56.3% of its limit in the BIST and 48.1% in the storm. Above Metal1
the BIST is the denser scenario almost everywhere. Its SRAM grid carries about twice the storm's current (13.9% in the
Metal5 straps, 13.7% in the TopVia1 arrays over the macros), and the densest items above Metal1 sit in the pad cells'
own pins and the via landings beside them, where the current of a supply pad enters the ring. Only the via stacks from
the cell rails and one TopVia1 item taken as a single cut are denser in the storm, all under 3%.

What was run
------------

``make signoff`` ran ``signoff run signoff/cld_chip.toml``, whose ``[power]`` table judges the BIST, and
``signoff run signoff/cld_chip_storm.toml --only power,ir`` on the 117.5 MHz layout of release 1.3 (run signoff-08), and
``make signoff GRADE=133`` the same two on the 133 MHz layout (signoff-09). ``make check-power`` then passed on both
scenarios of each grade, each at 1.25 times its own power, and ``make power-report POWER_RUN=signoff-08`` and
``make power-report GRADE=133 POWER_RUN=signoff-09`` wrote the tables and maps, running the same check on each scenario
for its figures. ``make check-cases`` shows the check failing on a
missing second scenario's folder, and the report on a missing sign-off folder, a missing second scenario, a report
without an activity window and a voltage file with a short line.

Not checked here:

- Power and drop at the slow corner. Sign-off computes power only at the typical corner.
- Dynamic drop while a line decodes or a March element starts, and the decoupling it would need.
- The pad cells' own current in the core grid, and drop or current density on IOVDD and IOVSS, which sign-off does not
  analyse because they feed no core cell.
- Glitch power, which an activity run without cell delays leaves out.
- Current density on signal nets.
- Scan shift, which toggles every flop at 25 MHz but is not a power scenario here.

The 133 MHz grade
-----------------

The 133 MHz grade runs the same two workloads with the core clock at 7.5 ns, so every core-clock toggle comes 13% more
often, while the host port, the flash and the pads keep their rates. Core power rises from 86.7 to 98.2 mW in the BIST
and from 61.7 to 69.7 mW in the storm, about in proportion, and the pads' power stays where it was. The BIST is still the
core's peak, and the drop at 1.25 times its power is 0.719% on VDD and 0.587% on VSS, within 2%. The densest item is
a Metal1 cell pin in the west column at 63.0% of its limit, within 70%. These figures come from run signoff-09,
at the typical corner (estimates), and the BIST window runs from 121802 to 160402 ns.

.. include:: power/133/rails.rst

.. include:: power/133/groups.rst

.. include:: power/133/srams.rst

.. include:: power/133/drop.rst

.. image:: power/133/VDD_bist.png
   :width: 45%
   :alt: static drop on VDD, signoff-09, memory BIST scenario

.. image:: power/133/VSS_bist.png
   :width: 45%
   :alt: static drop on VSS, signoff-09, memory BIST scenario

.. include:: power/133/density.rst
