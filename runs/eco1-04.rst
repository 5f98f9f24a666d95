eco1-04: ECO 1's fill keeps back from the patch
===============================================

eco1-03 left ECO 1 at 8.51 ns short of our bound on timing with fill by 0.078 ns, on ``host_clk`` from
``remaining[2]`` through the base's decrement and the patch to ``remaining[3]``. ``make fill-paths
FLOW_VARIANT=eco1`` on that build put the loss on the patch's own nets. Of the 0.94 ns that the fill cost this path,
0.69 ns came from six patch nets (stage delay unfilled and filled, slow corner):

::

    _56211_/Y           nor2b_2    0.067 -> 0.075 pF   0.362 -> 0.385 ns
    _56212_/Y           nand2b_1   0.080 -> 0.090 pF   0.751 -> 0.834 ns
    _56224_/Y           inv_1      0.162 -> 0.200 pF   1.216 -> 1.451 ns
    spare_023_or2/X     or2_1      0.143 -> 0.156 pF   1.050 -> 1.153 ns
    _56239_/Y           nand2_1    0.044 -> 0.054 pF   0.777 -> 0.900 ns
    spare_011_o21ai_2/Y o21ai_1    0.041 -> 0.052 pF   0.556 -> 0.676 ns

The patch runs on single-strength spares over long wires, so a few femtofarads of fill beside them cost far more than
on the base's repaired nets, and the path's 0.86 ns unfilled (in this check's own extraction; 0.739 ns in the final
report's) lay above the 0.6 ns below which the fill keeps back. The fill of ECO 1 now keeps back from every net of the
patch as well (``eco.mk``, d777b83): 360 nets in the keep-out, 188 of them the base's.

.. list-table:: 8.51 ns, ECO 1, own timing with fill (grounded), slow corner unless named
   :header-rows: 1

   * - figure
     - eco1-03 (a13617a)
     - eco1-04 (d777b83)
   * - ``func`` and ``bist`` setup
     - -0.078 ns
     - +0.224 ns
   * - ``remaining[2]`` to ``remaining[3]``
     - -0.078 ns
     - +0.542 ns (+0.860 unfilled)
   * - ``shift`` setup
     - +0.126 ns
     - +0.126 ns
   * - hold, fast corner
     - +0.147 ns
     - +0.147 ns
   * - lowest 800 um window, Metal2 / Metal3 / Metal4
     - 
     - 27.2% / 26.8% / 30.2% (at least 25%)

The routed database is unchanged, so the unfilled figures and the frozen masks stay as in eco1-03, and Metal5 and the
top metals still take the base's fill. The GDS changes in its Metal1 to Metal4 fill, so ECO 1 is signed off again from
a fresh clone (release 1.4). The ``eco1_fill_timing`` row left ``signoff/pending``.
