flow-19: what the metal fill costs, and fill kept back from the critical nets
=============================================================================

Sign-off's extraction reads no fill, so its timing is that of the unfilled layout. Our estimate (``make fill-timing``)
adds the fill shapes of the final GDS to a copy of the database as one grounded net and times every mode on that
extraction. On the layouts of release 1.2 it gave -0.267 ns in ``func`` at 7.5 ns (+0.127 ns without fill) and +0.135
ns at 8.51 ns (+0.195 ns without). This record finds why, checks the estimate on small cases, and keeps the fill back
from the nets that need it. Every figure below is from the slow corner with sign-off's 1.12 capacitance scale, on the
routed databases of signoff-06 (8.51 ns) and signoff-07 (7.5 ns), timed by ``flow/fill_paths.tcl`` and compared stage
by stage by ``flow/fill_stages.py``; fill beside each net is from ``flow/net_fill.py``.

The estimate on small cases
---------------------------

Before trusting the estimate we checked it on single fill boxes added to the 7.5 ns database, beside one net
(``_22194_``, a straight 195 um Metal3 wire, 36.4 fF without fill):

==========================================================  ===========  ==========
one fill box, 100 um long                                    C (fF)       change
==========================================================  ===========  ==========
none                                                          36.42
Metal3, 2 um wide, 0.5 um beside the wire                     36.99        +0.57
Metal4, the wire's width, over the wire                       37.99        +1.57
Metal5, 2 um wide, over the wire (two layers up)              36.70        +0.28
Metal3, 2 um wide, abutting the wire                          41.47        +5.05
==========================================================  ===========  ==========

- The fill lands on the layers it is drawn on. The GDS layers (8, 10, 30, 50, 67, 126 and 134, datatype 22) are the
  kit's fill layers of Metal1 to TopMetal2 in its layer map, and each box couples most to the layer it sits on and the
  one next to it.
- A fill shape that touched a wire would give that net about ten times the coupling of one 0.5 um away. None does: no
  fill shape of either layout touches drawn metal on its own layer. ``flow/fill_shapes.py`` now checks this on every
  run and fails otherwise (``make check-cases`` sees it fail on a small layout with a square across a wire).
- The slow corner's scale is applied once. The timer reads ``_22194_`` from the scaled file as 40.79 fF of wire, which
  is 1.12 times the 36.42 fF that the extractor wrote.

Where the 0.43 ns goes
----------------------

The worst path at 7.5 ns runs from the miss slots' decode position to ``u_core.u_token_align.window[7]``: 25 cells,
+0.161 ns without fill and -0.267 ns with it. The clock arrives 0.12 ns later at both ends, which the common path
cancels. The data path takes 0.404 ns more, and two stages hold half of it:

============  ===========  ============  ============  ============  =====================  ==================
net           driver       C (fF)        slew (ns)     stage (ns)    routing (um)           fill within 2 um,
                           unfilled,     unfilled,     unfilled,                            beside / above and
                           filled        filled        filled                               below (um2)
============  ===========  ============  ============  ============  =====================  ==================
``_06662_``   ``nand3_1``  47.1, 57.0    0.663, 0.792  0.599, 0.703  Metal5 356             201 / 854
``_04548_``   ``nand4_1``  41.2, 47.5    0.769, 0.879  0.743, 0.833  Metal4 70, Metal5 194  154 / 326
``_01903_``   ``inv_1``    33.8, 39.1    0.196, 0.222  0.260, 0.293  Metal4 18, Metal5 126  135 / 249
``_06638_``   ``a22oi_1``  14.3, 16.5    0.244, 0.270  0.274, 0.300  Metal5 68              53 / 142
``_01817_``   ``inv_4``    102.4, 114.1  0.170, 0.188  0.190, 0.206  Metal4 493, Metal5 93  122 / 1060
``net11884``  ``inv_4``    120.5, 132.9  0.198, 0.217  0.223, 0.239  Metal5 784             77 / 1548
============  ===========  ============  ============  ============  =====================  ==================

Fill raised the path's 26 data nets from 0.696 to 0.757 pF (+9%). The cost is not spread evenly: a single-strength NAND
that drives 250 to 360 um of Metal4 and Metal5 with a slew near 0.8 ns turns each added femtofarad into about 10 ps,
where a ``buf_16`` trunk turns it into 1 ps. The fill beside these nets is almost all ours: ``flow/fill.py`` put 1 and
2 um squares 0.45 um from any wire, in the windows under 30% density, while the kit's grid of squares rarely fits
between routes. Above and below, the two share about equally (the kit's TopMetal1 fill over Metal5 among it). Split
by source on the 16 worst token-aligner paths:

=================================  ==============  ==============
fill in the extraction             mean change     worst change
=================================  ==============  ==============
the kit's fill alone               -0.104          -0.156
our own fill alone                 -0.222          -0.298
both (the estimate)                -0.314          -0.427
=================================  ==============  ==============

Why 0.4 ns at 7.5 ns and 0.06 ns at 8.51 ns
-------------------------------------------

Both are one RTL and one estimate, and the same paths lose almost as much at both grades. On the 16 worst paths into
the token aligner's window, fill takes 0.235 ns on average (worst 0.329) at 8.51 ns and 0.314 ns (worst 0.427) at
7.5 ns. About 0.08 ns of the difference is the layout: the 7.5 ns repair left more single-strength gates on long wires
(2.4 such stages a path take 0.104 ns of fill at 7.5 ns, 2.9 take 0.085 ns at 8.51 ns, with lighter loads). The rest of
the gap is not the fill at all: at 8.51 ns these paths have 1.07 to 1.24 ns of slack without fill, so the worst path
with fill is a ``flash_dq`` output path, dominated by the pad's delay into the board load, which fill moves by only
0.06 ns. The model adds nothing to the gap, since both grades take the same extraction and scale; it overstates both
alike, because the drawn fill floats.

At 8.51 ns the thinnest bound was ``shift`` at +0.009 ns: ``core_rst_n`` (input delay 16 ns) to the recovery check
of the flash sequencer's falling-edge ``sck`` register, through a chain of slew buffers and four hold delay cells,
which fill moved by 0.059 ns. The ``flash_dq`` inputs in ``shift`` are next, at +0.103 ns with fill.

Fix: fill kept back from the critical nets
------------------------------------------

The diagnosis points at fill beside and over a few hundred long nets, so the fix is there. After the router's
extraction, ``flow/critical_nets.tcl`` finds by query every net of the setup paths (up to four an endpoint) whose slack
at the slow corner is below 0.6 ns in any mode, which is more than fill took from any path. ``flow/critical_wires.py``
takes their wires from the DEF, and ``flow/fill.py`` removes every fill square, the kit's or ours, within 2 um of them
on their own layer or within 1 um of them on the layers above and below, and draws its own squares outside the same
zones. Each grade's list was about 170 nets at 8.51 ns and 1,500 at 7.5 ns.

Tried on the routed layouts of release 1.2 (the fill redrawn from the kit's, every mode timed with fill):

=======================================  ====================  ====================  ====================
with fill, slow corner (ns)              no keep-out           critical nets and     critical nets only
                                         (release 1.2)         clock nets kept out   (the flow now)
=======================================  ====================  ====================  ====================
7.5 ns, ``func`` setup                   -0.267                +0.128                +0.121
7.5 ns, ``shift`` setup                  +0.166                +0.116                +0.228
7.5 ns, hold at the fast corner          +0.142                +0.144                +0.142
8.51 ns, ``func`` setup                  +0.135                not filled (density)  +0.299
8.51 ns, ``shift`` setup                 +0.009                not filled (density)  +0.183
8.51 ns, hold at the fast corner         +0.132                                      +0.121
=======================================  ====================  ====================  ====================

Without fill the same layouts give +0.127 and +0.069 ns at 7.5 ns and +0.195 and +0.061 ns at 8.51 ns in ``func``
and ``shift``, so the bound now stays within 6 ps of the unfilled figure where it binds. On the 16 token-aligner paths
the cost of fill fell from 0.314 to 0.044 ns on average; ``_06662_`` went from +9.9 fF to +0.5 fF. Keeping the fill
off the clock nets as well (1,300 more nets) left the Metal2 windows at 8.51 ns at 24.6%, below the 25% rule, so the
clock nets keep their fill. Hold at the fast corner then loses 0.011 ns at 8.51 ns.

Density of the 800 um windows, lowest to highest after all fill (from ``flow/fill.py``):

==========  ====================  ====================  ====================  ====================
layer       8.51 ns, release 1.2  8.51 ns, kept out     7.5 ns, release 1.2   7.5 ns, kept out
==========  ====================  ====================  ====================  ====================
Metal1      42.2 to 58.4%         42.2 to 58.4%         42.2 to 58.1%         41.8 to 58.1%
Metal2      28.3 to 47.8%         28.3 to 47.8%         28.8 to 48.1%         28.5 to 48.1%
Metal3      28.9 to 59.4%         28.9 to 59.5%         30.0 to 59.1%         29.5 to 59.1%
Metal4      33.1 to 59.0%         32.9 to 59.0%         32.7 to 59.3%         32.6 to 59.3%
Metal5      29.0 to 59.7%         29.0 to 59.7%         28.4 to 59.9%         27.5 to 59.8%
TopMetal1   31.7 to 55.6%         30.7 to 55.6%         31.7 to 55.6%         28.9 to 55.6%
==========  ====================  ====================  ====================  ====================

The other fixes that the diagnosis allowed were not needed: with the fill kept back, the critical nets see almost
none of it, so a repair that reads fill parasitics would size the same gates, and the long Metal4 and Metal5 nets
cost little once nothing lies beside them. Both remain the next step if a later layout brings the bound below 0.

The bound is now a gate of ``make signoff``: ``make fill-timing`` fails where any mode's setup with fill is below 0
at the slow corner, or its hold below 0 at the slow or the fast corner, and ``make check-cases`` sees it fail on the
filled extraction at four times its capacitance. The keep-out, the bound and both grades' sign-off from empty builds
are in runs/release-1.3.rst.
