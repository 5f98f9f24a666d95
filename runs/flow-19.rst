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

==================  ================  ===========  ============  ============  ==============================  ==================
net                 driver            C (fF)       slew (ns)     stage (ns)    routing (um)                    fill within 2 um,
                                      unfilled,    unfilled,     unfilled,                                     beside / above and
                                      filled       filled        filled                                        below (um2)
==================  ================  ===========  ============  ============  ==============================  ==================
``_06662_``         ``nand3_1``       47.1, 57.0   0.663, 0.792  0.599, 0.703  Metal5 356                      201 / 854
``_04548_``         ``nand4_1``       41.2, 47.5   0.769, 0.879  0.743, 0.833  Metal4 70, Metal5 194            154 / 326
``_01903_``         ``inv_1``         33.8, 39.1   0.196, 0.222  0.260, 0.293  Metal4 18, Metal5 126            135 / 249
``_06638_``         ``a22oi_1``       14.3, 16.5   0.244, 0.270  0.274, 0.300  Metal5 68                        53 / 142
``_01817_``         ``inv_4``         102.4, 114.1 0.170, 0.188  0.190, 0.206  Metal4 493, Metal5 93           122 / 1060
``net11884``        ``inv_4``         120.5, 132.9 0.198, 0.217  0.223, 0.239  Metal5 784                      77 / 1548
==================  ================  ===========  ============  ============  ==============================  ==================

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
