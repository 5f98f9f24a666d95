signoff-01: the first whole sign-off run
========================================

``signoff run signoff/cld_chip.toml`` on the routed, filled layout of run flow-09 (flow of 6ed35fe, RTL of f71dea5, bench
of 4c4b76c), every check in every mode at the slow, typical and fast corners. It decided what stays open after the
first pass and found three faults of our own: a bench that judged outputs before reset, an unlisted input crossing, and
the flash_dq pads' load.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, structure, bench, coverage, mutants, equiv, rtl
     - pass (coverage 100% of lines and branches after five exclusions; mutants 28 of 30 and 17 of 20)
   * - placement, grid, macros, antenna, parasitics, corners, power, ir
     - pass (57.5 mW over the miss storm; static drop 0.38% on VDD and 0.30% on VSS)
   * - slack
     - pass, 63 of 63: setup +0.030 ns (``flash_dq[3]`` into ``odd_byte[3]``), hold +0.001 ns (shift, fast corner)
   * - constrained, sdc, exceptions
     - pass
   * - lvs
     - pass, 26 of 26
   * - electrical
     - open: the eight ``flash_dq`` pads drive 10.29 pF against tables that end at 10 pF
   * - clocks
     - open: port skew 1.118 ns at ``flash_dqs`` (0.6 allowed) and 2.396 ns in shift (1.2 allowed)
   * - crossings
     - fail: ``host_addr[7:0]`` taken as asynchronous into the request capture
   * - gatesim
     - fail: every run on the synthesized netlist from the all-ones start, at 0 ns
   * - routing
     - fail: the router's checker stopped on ``bist_en`` (DRT-0302, several pins on one port), and 75 port nets end on
       TopMetal2
   * - drc
     - see below

.. code-block:: text

   FAIL  crossings  unlisted/func: 8 crossings with no [[crossing]] entry: host_addr[7] (asynchronous)
                    to u_core.u_host_if.address_captured[7] (host_clk)
   FAIL  gatesim    synth/test=workload: fails from ones: BENCH ERROR 0.000 ns: host: word 0xffffff00 with no
                    response owed
   FAIL  routing    error rules: openroad exited with 1: [ERROR DRT-0302] Unsupported multiple pins on bterm bist_en
                    fail top_layer: 75 nets above Metal5: bist_en on TopMetal2 at 105.000 796.000 um, ...

Causes and fixes
----------------

- Crossings: the 16 ns bound on the scan inputs' paths into the chain heads makes sign-off take ``host_addr[7:0]`` as
  asynchronous inputs everywhere. They are host-clock inputs timed within their 4.5 ns budget, so they are now listed
  as such, with that reason. ``signoff run ... --only crossings`` on the same layout then passed, 15 of 15.
- Gate-level simulation: from the all-ones start the host model judged ``host_rvalid`` at 0 ns, before reset. The bench
  now judges no output until both resets have been applied and released, and no longer expects ``host_rdata[7:0]`` to
  read 0 in test mode, which holds only while the RTL has no chains. The BIST run then passed on the final netlist from
  three random starts and all ones (``make check-gate-bist``), and ``signoff run ... --only gatesim`` passed, 24 of 24.
- Routing: the port nets reach their pads' bond pads on TopMetal2, above the specification's Metal5 signal limit, and
  the checker cannot read a port with several pin shapes. Both are open; the port pins are to go on the pad cells' own
  pins.
- DRC, 3 of 10 items, in 45 minutes: the main and extra rules are clean but for 1025 ``Pad.fR`` markers where the kit's
  bond pads meet their I/O cells, which sign-off notes and does not count. The fill fails: Activ at 29.6% (35% at
  least), GatPoly at 13.9% (15% at least), and 39 windows of 800 by 800 um under 25% on Metal1 to Metal5
  (``M1Fil.h`` to ``M5Fil.h``). The fill has no Activ and poly step yet, and the metal fill leaves the SRAM rows'
  windows short.
- Record: ``runs/signoff.csv`` does not exist yet; it is written with ``--record`` once a run is fit to be the
  reference.

The run ended ``SIGNOFF FAIL cld_chip (not signed off): 23 passed; failed: gatesim, crossings, routing, drc, record;
open: clocks, electrical``.

Not run again after the fixes: the whole run.
