synth-slots: choosing MISS_SLOTS from the cell count
=====================================================

The plan leaves ``MISS_SLOTS`` between 2 and 6 and asks for the value whose synthesized chip comes nearest 30,000
cells. We synthesized the RTL at commit 36d8307 with the functional constraints once for each value, changing only the
parameter's default in a copy of ``rtl/cld_core.v`` (synthesis alone, slow corner, registers kept). Cells are counted
as the flow counts them: every kit cell, and the same count without buffers, pads and macros, which is the figure that
sign-off holds to the ``cells`` limit.

.. list-table::
   :header-rows: 1

   * - ``MISS_SLOTS``
     - all cells
     - without buffers, pads and macros
     - from 30,000
   * - 2
     - 29,897
     - 27,761
     - -2,239
   * - 3
     - 33,786
     - 31,716
     - +1,716
   * - 4
     - 37,197
     - 34,616
     - +4,616
   * - 5
     - 41,517
     - 38,734
     - +8,734
   * - 6
     - 45,368
     - 41,926
     - +11,926

Each slot costs about 3,900 cells, most of them its 64-byte buffer and the byte steering into it. Three slots come
nearest, so ``MISS_SLOTS`` is 3. Three slots still overlap two line reads with the decode of a third, and the flash
serves one read at a time (about 440 ns for a 16-byte line), so a fourth slot would rarely be used.
