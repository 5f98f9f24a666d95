flow-18: port-net extraction, the core reset tree, and the clock at both grades
==============================================================================

Two fixes for both grades, and what they moved: the flow's own extraction of the port nets, and a designed core reset
distribution. Each was tried on its own first, then together at 8.51 and 7.5 ns, and four smaller changes followed from
what those layouts showed. The figures are from ``make final`` on clean clones, 8 threads, and from sign-off's
``--only slack,clocks,electrical`` on the same layouts.

Port nets
---------

The final report and the ECO gave each port net (bond pad to pad cell) about 1.64 pF and 62 ohm, where the fill
extraction gave 0.02 pF and 2.5 ohm and sign-off keeps no parasitics for these nets at all. A one-pad test layout (one pad
cell, its bond pad and its Metal5 port, placed as ``flash_dq[6]``) gave the same figures and showed two causes:

============================================================  ==========  ======================
extraction of the test layout                                  C (pF)      R, pad pin to port
============================================================  ==========  ======================
no Liberty read, the LEF's cut resistances (the fill estimate)  0.0186      2.49 ohm
no Liberty read, cuts at the LEF's 20 ohm                       0.0186      62.46 ohm
Liberty read (the final report and the ECO)                     1.6386      62.46 ohm
bond pad taken off the net                                      0.0207      0.001 ohm
============================================================  ==========  ======================

- Once Liberty is read, the extractor takes the pin of a cell without a timing model as wire, so each port net took the
  bond pad's plates on Metal2 to TopMetal2. It joins that pin to the Metal5 port through one 20 ohm cut a layer.
- The fill estimate's 2.5 ohm was itself wrong. ``flow/cut_resistance.tcl`` gave ``set_layer_rc -via`` kilohms, which
  is the timer's unit only once Liberty is read, so without Liberty every via took 0.02 ohm. The hand-off SPEF, which is
  extracted without Liberty too, had the same fault.

The extraction hook now takes the bond pads off their nets while the extractor runs and puts them back after, in the
final report, the ECO and the fill estimate, and the cut resistances go in the timer's current unit. On the routed
database of release 1.1 the 75 port nets changed and nothing else did:

=============================================  ===============  ===============  ============
release 1.1's layout, slow corner (ns)          before           after            sign-off
=============================================  ===============  ===============  ============
port net C, R (46 output and bidirectional)     1.64 pF, 62 ohm  0.021 pF, 0      none kept
``func``, ``flash_dq`` in, setup                +0.032           +0.247           +0.239
``func``, ``host_rdata`` out, setup             +0.891           +0.945           +0.932
``shift``, ``flash_dq`` in, setup               +0.021           +0.091           +0.083
core clock insertion                            2.871            2.795
=============================================  ===============  ===============  ============

With the ECO run again on the fixed extraction, its hold buffers fell from 648 to 591. The ``flash_dq`` hold chains did
not shorten (125 cells, 15 to 17 a bit, before the ECO and 128 after it in both cases), so they are built earlier, by the
repair behind the clock tree on placement estimates. The ECO had been repairing setup misses that did not exist, and
with true pad edges sign-off's ``shift`` setup on ``flash_dq`` fell from +0.083 to +0.038 ns on that layout.

Core reset tree
---------------

The core reset reached its 1,374 registers (and 16 logic pins) only through what synthesis and the repairs made of it:
an inverter pair and 500 or so buffers and inverters. ``flow/reset_tree.tcl`` now builds it on the global placement,
before the first repair. It finds the sinks from the synchronizer's output and the regions from the macros' positions
(the three SRAM channels, the west column and the bands), runs a trunk of ``buf_16`` every 400 um from the synchronizer
to a tap in each region, and below each tap a tree of at most eight loads a net with each buffer at its loads' centroid.

.. code-block:: text

   [INFO FLW-0164] Reset tree, lookup: 214 sinks, 35 buffers (trunk 3 over 462 um, tree 2 levels), worst latency 1.845 ns.
   [INFO FLW-0164] Reset tree, copy: 1073 sinks, 169 buffers (trunk 3 over 566 um, tree 3 levels), worst latency 2.221 ns.
   [INFO FLW-0164] Reset tree, bank: 93 sinks, 19 buffers (trunk 5 over 1330 um, tree 2 levels), worst latency 1.954 ns.
   [INFO FLW-0164] Reset tree, west: 5 sinks, 6 buffers (trunk 5 over 1209 um, tree 0 levels), worst latency 0.923 ns.
   [INFO FLW-0164] Reset tree, north: 5 sinks, 6 buffers (trunk 6 over 1838 um, tree 0 levels), worst latency 1.109 ns.
   [INFO FLW-0165] Reset tree: 1390 sinks, 235 buffers and inverters in place of 204.

The tree's cells are kept from the repairs, its nets are not: the router's repair then adds about 150 buffers on the
tree's nets at placement and about 250 once routed, against crosstalk and slew, which raises the latency from about
2.5 to 4 to 5 ns. Keeping the nets too gives the lean tree, but leaves 16 to 30 reset nets that the repair warns may flip
and that the ECO could no longer mend. Every mode's timing report now gives the reset's recovery, removal, latency and
buffer count, and fails below 0 (``RESET_SLACK_LIMIT``; ``make check-cases`` sees it fail at a limit of 20 ns). Each
grade was built alone with the tree, from the same commit as its baseline (slow corner, ns):

==================  ==================  ==================  ==================  ================
stage               8.51 ns func        8.51 ns shift       7.5 ns func         latency, buffers
                    recovery, removal   recovery, removal   recovery, removal   (8.51 ns)
==================  ==================  ==================  ==================  ================
placed, before      1.358, 0.874        14.856, 1.821       1.707, 1.183        6.00, 502
placed, after       3.039, 2.055        16.467, 3.066       2.674, 1.845        4.14, 386
routed, before      1.168, 0.864        14.830, 1.444       1.735, 1.085        5.87, 524
routed, after       2.121, 1.836        15.154, 2.985       2.809, 1.684        4.98, 483
==================  ==================  ==================  ==================  ================

Removal at the fast corner, routed: 0.314 to 0.724 ns in ``func`` and 0.532 to 1.206 ns in ``shift``.

Both together, and what followed
--------------------------------

==========================================  ===========  ===========  ===========  ===========
layout (clean clone)                         base3        base4        g133c        g133d
==========================================  ===========  ===========  ===========  ===========
core period (ns)                             8.51         8.51         7.5          7.5
SRAM pins also 0.15 ns before own registers  no           yes          no           yes
own ``func`` WNS                             +0.062       +0.179       -0.062       +0.120
own ``shift`` WNS                            +0.069       +0.010       +0.002       +0.004
core clock insertion, skew                   2.814, 0.278 2.770, 0.448 2.468, 0.281 2.477, 0.466
reset recovery, removal, ``func``            1.795, 1.836 1.493, 2.041 1.318, 1.622 1.309, 1.615
sign-off setup, worst mode                   +0.054       -0.002       not run      +0.004
sign-off electrical                          fanout 9     fanout 9     not run      pass
sign-off ``shift`` port skew (at most 1.2)   1.039        1.045        not run      1.233
==========================================  ===========  ===========  ===========  ===========

- g133c missed at 7.5 ns on data bank 2's reads, -0.062 ns. The window holds every SRAM pin 0.30 to 0.45 ns before the
  latest register, and that bank's read registers were among the earliest, so its pin stood at their time again
  (2.273 ns late, 2.046 ns early at the registers). Each SRAM pin now also stands 0.15 ns before the earliest of its own
  read registers (``CLOCK_SRAM_READ_LEAD``), and g133d met with +0.120 ns. The skew rose to about 0.45 ns, inside 0.6.
- The tree builder gave the lookup tap nine first-level buffers in both 8.51 ns layouts, one over the kit's fanout limit
  of 8, and sign-off's electrical check failed on it. ``flow/clock_fanout.tcl`` (in the repair behind the tree) gives
  such a net's driver a twin of the same cell on the same input and moves the eastern half of the loads to it, so every
  load keeps its number of stages.
- base4 missed ``shift`` at sign-off by 0.002 ns on ``flash_dq[5]`` into its falling-edge capture, with 0.26 to 0.33 ns
  of hold to spare at that register at the fast corner: the chain is longer than routed hold needs. The ECO now steps
  such a chain's delay cells down one size, the slowest first, while the register misses the setup margin and its hold
  keeps the hold margin in every mode and corner. On base4's routed database it trimmed three cells, and
  ``even_byte[5]`` went from +0.010 to +0.315 ns of setup with 0.207 ns of hold left (our own timing, before routing
  the change).
- g133d broke the ``shift`` port skew bar, 1.233 ns. The 7.5 ns tree came out about 0.3 ns shorter than at 8.51 ns once
  the port nets were right (the clock pad's net had the same fault), and the strobe registers, which the tree places
  1.55 ns after the core registers in ``shift``, stood too far from the mean. They now stand 1.30 ns after, and the
  chain trim gives back the setup that costs.

The first layout of the release at 8.51 ns then split the lookup tap's net again, and its core clock came out with
3.525 ns of insertion and 1.525 ns of skew. The twin sat on its driver's input net ahead of the delay cells that the
balance puts in front of a branch's last stage, so half of the lookup branch missed its padding and came about 1 ns
early, while the rest was padded for the whole branch. The balance now gives the last stage and its twin a delay cell
each, so both keep one load. Behind the tree the same placement then gave 2.819 ns of insertion and 0.423 ns of skew.
The release runs of both grades (signoff-06 and signoff-07) are the first whole layouts with all of these.
