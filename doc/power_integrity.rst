Power integrity
===============

The core of ``cld_chip`` runs from one supply pair, VDD and VSS, which enters through five VDD and five VSS pads, two
pairs on the north edge and one on each other edge. Each supply pad feeds a core ring of 10 um TopMetal1 and TopMetal2
in the 40 um between the pad cells and the core, and links on TopMetal2 join the ring to the core-side supply pins of
the pad cells. Inside the ring, 4 um straps on TopMetal1 (vertical) and TopMetal2 (horizontal) form a mesh at a
60.48 um pitch, and via stacks take it down to the 0.44 um Metal1 rails of the cell rows. Over each SRAM, 2 um Metal5
straps at a 40 um pitch cross the macro's Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and meet the TopMetal1
straps above. The pads' own supplies, IOVDD and IOVSS, run in the pad ring and feed no core cell.

The specification allows a static drop of 2% of the supply on each rail at 1.25 times the peak power, and a current
of at most 70% of the technology LEF's DC limit in every strap and via at that power. The chip is one flat layout, so
the whole 2% belongs to this level. Sign-off holds the drop to 1.6% at the peak power itself, and our own check scales
the same solution by 1.25 and holds it to 2%. It also judges the current density, which sign-off leaves to the project.

Every figure on this page comes from run signoff-04 (the whole sign-off of the routed layout, in
``build/signoff/cld_chip``), through ``make power-report``. The tables and maps under ``doc/power/`` are written by that
target and say so in their first line.

Peak workload
-------------

Sign-off takes the activity for power from one run of the top-level testbench, named in the ``[power]`` table of
``signoff/cld_chip.toml``. That table names the run ``test=workload`` and bounds the window by two figures that the
run prints, ``storm_start_ns`` and ``storm_end_ns``. Sign-off runs the bench on the final netlist without cell delays,
counts each net's toggles and time high only between those two times, and computes the power at the typical corner
with the typical extracted parasitics.

The workload run first loads 64 resident lines and measures the resident throughput. The window then opens on the miss
storm, in which the host model sends 48 fetches of match-heavy lines, each followed by three fetches of resident lines.
The match-heavy lines sit in cache sets of their own, three to a set, so each of the 48 misses reads its line from
flash, and the decoder builds it mostly from dictionary copies while the hits behind it are served from the data
banks. These 192 fetches return 1536 host words, and the window closes when the last of them has been returned.

.. include:: power/window.rst

In this window the copy engine and the data banks do not run in every cycle. Each miss waits for its flash read, one
byte a host cycle, so the data and dictionary banks are enabled in only a few percent of the core cycles, while the
tag and index arrays are enabled in most of them (the SRAM table below). The window's average is what a static drop
needs, but the power while a line decodes can be higher than that average, and a static drop does not see it.

Power per rail
--------------

The core figures are sign-off's total power less the pad cells' own, which is also the power that its drop solution
spreads over the core's cells and SRAMs. VSS returns the current that VDD supplies. The pad cells' figures are split
by sign-off into internal and switching power only. Switching power at the output and bidirectional pads is almost all
in the board load, which these pads drive from IOVDD at 3.3 V. Their internal power is drawn from both VDD and IOVDD, and the
figures do not separate the two.

.. include:: power/rails.rst

.. include:: power/pads.rst

The SRAM figures follow from the kit's Liberty models, which give one energy for each clock edge in each state of
the macro enable (``A_MEN``), read enable (``A_REN``) and write enable (``A_WEN``). Sign-off's SRAM figures match these
energies weighted as if the three enables were independent signals. Because a read or a write always enables the
macro, that weighting undercounts the macros that are enabled seldom, such as the data banks. The last column of the
table takes each state's duty from the enables themselves, wherever the enable's duty is the sum of the read and write
duties.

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

The worst drop on both rails lies in the lookup channel between the two index arrays, south of the middle of the
core, where the lookup pipeline sits beside the index and tag arrays that draw most of the SRAM power. The percentages are of the typical
corner's 1.20 V. At the slow corner's 1.08 V the same currents would give percentages 1.11 times larger, which is still
far below the bar.

.. image:: power/VDD.png
   :width: 45%
   :alt: static drop on VDD, run signoff-04

.. image:: power/VSS.png
   :width: 45%
   :alt: static drop on VSS, run signoff-04

.. include:: power/maps.rst

Current density
---------------

The solver writes the current of every segment and via of its network for each rail. Our check multiplies each
current by 1.25 and divides it by the width of the narrowest layout shape that holds both ends of the segment, or for a
via by the cut count of the via array under it, summed over the array's items. The limit is the LEF's average
``DCCURRENTDENSITY`` of the layer, in mA per um of width or mA per cut, taken from its table at the shape's own width
or cut area. A via item under which the check finds no via array of the layout (inside the SRAMs, and at some strap
ends on the ring) is taken as a single cut, and a segment that no shape holds takes the layer's minimum width. Both rules can only overstate a density.

Each segment counts under the kind of the shape that sets its width. Ring shapes form the core ring, and strap shapes
beyond the ring's outer edge are the links to the pad cells. Follow-pin rails and the cells' own pins make the Metal1
cell rails, while the SRAMs' pins and the pad cells' pins are taken from the macros and pads. A via counts under the
SRAM grid when it stands on Metal4 or Metal5 inside an SRAM, and under the ring at the ring's corners.

.. include:: power/density.rst

The densest items are on Metal1, in cells' own supply pins, which are narrower than the 0.44 um rail. The mesh, the ring and the SRAM straps stay below a tenth of their
limits, and the densest items above Metal1 sit in the pad cells' own pins and the via landings beside them, where the
current of a supply pad enters the ring.

What was run
------------

The figures come from ``make power-report CHECK_SIGNOFF=build/signoff/cld_chip POWER_RUN=signoff-04`` (4 threads), which
``make signoff`` ran after the sign-off command. It runs our current density check on that run's report, layout and
solver currents, and then ``scripts/power_report.py`` on the same folder.
``make check-cases`` shows the report failing on a missing sign-off folder, on a report without an activity window and
on a voltage file with a short line.

Not checked here:

- Power and drop at the slow corner. Sign-off computes power only at the typical corner.
- Dynamic drop while a line decodes, and the decoupling it would need.
- The pad cells' own current in the core grid, and drop or current density on IOVDD and IOVSS, which sign-off does not
  analyse because they feed no core cell.
- Glitch power, which an activity run without cell delays leaves out.
- Current density on signal nets.
