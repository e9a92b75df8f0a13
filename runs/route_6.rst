route-6 and signoff-6: the layout of record
===========================================

``make signoff`` at commit 5a145bb in route-5's build folder. The changed
global-route scripts made the chain restart at global route, on route-5's
tree, placement and synthesis. The sign-off run inside ``make signoff`` is
signoff-6. A second whole run on the same layout, ``signoff run
signoff/snipe_ltssm.toml -j 8 --record``, wrote ``runs/signoff.csv`` with the
same figures and also ended in ``SIGNOFF PASS`` (28 passed; record not
applicable, since it writes the file). Then ``make views``.

Changes against route-5
-----------------------

- Global route: after the func repair, a session of its own reads the shift
  SDC after the global-route parasitics and repairs shift hold
  (``flow/global_route_shift.tcl``): -3.6 ps before, 279 buffers, +14.7 ps
  after, and the ``scan_in`` paths at +35.2 ps.
- ECO: besides the setup swaps, the driver of each net with a pin over 310 ps
  of slew goes one flavor faster. Two cells went to SL for setup (+18.1 ps)
  and the ``HB3xp67`` on the slow input net went from L to SL. Nothing moved.

The flow's final report, which now reads the parasitics for each corner,
gives setup +18.13 ps and hold +7.77 ps, against sign-off's +18.1 and +7.4.
The design has 89,437 cells, 5,784 of them hold buffers, and 88,516 fill
cells.

Detailed route: 27,940 markers after the first pass, then 3,400, 2,519, 71,
1, 1 and none; 25.6 minutes on eight threads, 27.9 GB at the peak.

.. image:: route_6.png

Sign-off (signoff-6)
--------------------

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        63 of 63 items passed
   PASS  clocks       21 of 21 items passed
   SIGNOFF PASS snipe_ltssm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup +18.1 ps at SS (func and capture, ``u_regs`` read path); hold
       at FF +9.0 ps in func, +8.6 ps in capture, +7.4 ps in shift
   * - electrical
     - worst slew 0.2913 ns at SS against 0.32
   * - clocks
     - TT clock slew 35.8 ps against 60; ``pclk`` port skew at most
       24.4 ps against 50
   * - ir
     - VDD 2.09%, VSS 1.48%
   * - power
     - 174.5 mW at TT on the workload
   * - routing, drc, lvs
     - no marker, open or short; no deck violation (258 rules); every pin on
       its net (metal traced, no device extraction)
   * - record
     - within 2% of ``runs/signoff.csv`` as route-4 left it; rewritten by
       the second run

Own checks
----------

Every script of ``make signoff`` passed on this run's databases: the reset X
check, the clock pulses, the floorplan check (placed and routed), the scan
shift through all 48 chains, the SLVT share (1.1% of 89,437 cells) and the
clock report:

.. code-block:: text

   mode     corner domain   clock      mean_ps   min_ps   max_ps  skew_ps  count
   func     SS  seq_clk  seq_clk      326.6    302.5    345.3     42.8   1009  ok
   func     SS  pclk     pclk         336.9    319.8    364.1     44.3  12556  ok
   func     SS  cfg_clk  cfg_clk      344.6    337.4    350.5     13.1    193  ok
   capture  SS  seq_clk  seq_clk      327.2    303.1    345.8     42.7   1009  ok
   capture  SS  pclk     pclk         336.4    319.3    363.6     44.3  12556  ok
   capture  SS  cfg_clk  scan_clk     340.2    333.0    346.1     13.1    193  ok

Skew is at most 44.3 ps at every corner and mode. The deskew SRAM clock pins
are 0.1 to 23.4 ps ahead of the ``pclk`` mean at SS, and up to 5.7 ps (TT) and
9.4 ps (FF) late. The results SRAM is 28.7 ps ahead, microcode bank 0 2.4 ps
ahead and bank 1 12.7 ps late against the ``seq_clk`` mean. The planned
50 ps lead is not reached. A trial that moved each SRAM buffer up one tree
net while its pin was late made every pin later, since the higher nets' loads
lie further from the SRAMs, and it was not kept.

Hand-off views
--------------

``make views`` on this run's final database wrote the GDS, the LEF abstract,
the netlist, one SPEF, the SDC files and the six timing models, each model in
a session of its own.
