route-7 and signoff-7: route-6 rebuilt from an empty build folder
=================================================================

The machine that held route-6's build folder was replaced, so ``make signoff``
ran again at commit f45bad8 in an empty build folder on the new machine:
synthesis, every stage to GDS, the whole ``signoff run`` (signoff-7) and the
project's own checks, in one chain. No script changed against route-6, so
this run shows whether the flow repeats its result from committed files
alone. Then ``make views`` on this run's final database.

Comparison with route-6
-----------------------

Every figure that route-6 recorded came out the same:

.. list-table::
   :header-rows: 1

   * - Stage
     - route-6
     - route-7
   * - Shift hold at global route, before and after repair
     - -3.6 ps, 279 buffers, +14.7 ps
     - -3.57 ps, 279 buffers, +14.72 ps
   * - ``scan_in`` paths after their repair
     - +35.2 ps
     - +35.16 ps
   * - Detailed route markers after each pass
     - 27,940, 3,400, 2,519, 71, 1, 1, none
     - 27,940, 3,400, 2,519, 71, 1, 1, none
   * - ECO swaps
     - two cells to SL for setup, ``input8218`` to SL for slew
     - the same three cells
   * - Final report, setup and hold
     - +18.13 ps, +7.77 ps
     - +18.13 ps, +7.77 ps
   * - Sign-off setup and hold
     - +18.1 ps (func SS), +7.4 ps (shift FF)
     - +18.129 ps, +7.371 ps
   * - Sign-off IR drop, power, TT clock slew
     - 2.09% and 1.48%, 174.5 mW, 35.8 ps
     - 2.09% and 1.48%, 174.46 mW, 35.8 ps
   * - Placed cells, cell area, wire length
     - 89,437, 12,633 um2, 594,791 um
     - 89,437, 12,633 um2, 594,791 um
   * - Layout picture
     - ``route_6.png``
     - the same file, byte for byte

On this machine detailed routing took 88 minutes on eight threads (route-6:
25.6 minutes on the old machine), with 28.3 GB at the peak. The whole chain
from synthesis to GDS took 3 hours 17 minutes, with two CI runs and a second
tree and global-route run beside it part of the time.

.. image:: route_7.png

Sign-off (signoff-7)
--------------------

.. code-block:: text

   PASS  slack        63 of 63 items passed, 1124 s
   PASS  drc          3 of 3 items passed, 2063 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS snipe_ltssm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run with ``runs/signoff.csv`` and passed, so
that file was not rewritten. The run took 65 minutes on eight jobs here,
most of it in the timing audits of the three modes at SS.

Own checks
----------

Every script of ``make signoff`` passed: the reset X check, the clock
pulses, the floorplan check (placed and routed, 32 items each), the scan
shift through all 48 chains, the SLVT share (1.1% of 89,437 cells) and the
clock report, whose table is route-6's to the tenth of a picosecond:

.. code-block:: text

   mode     corner domain   clock      mean_ps   min_ps   max_ps  skew_ps  count
   func     SS  seq_clk  seq_clk      326.6    302.5    345.3     42.8   1009  ok
   func     SS  pclk     pclk         336.9    319.8    364.1     44.3  12556  ok
   func     SS  cfg_clk  cfg_clk      344.6    337.4    350.5     13.1    193  ok
   capture  SS  seq_clk  seq_clk      327.2    303.1    345.8     42.7   1009  ok
   capture  SS  pclk     pclk         336.4    319.3    363.6     44.3  12556  ok
   capture  SS  cfg_clk  scan_clk     340.2    333.0    346.1     13.1    193  ok

The whole ``make signoff`` took 4 hours 43 minutes here.

Hand-off views
--------------

``make views`` on this run's final database, in the build folder that
``make signoff`` had filled from empty, wrote the GDS, the LEF abstract, the
netlist, one SPEF, the SDC files and the six timing models, each model in a
session of its own with one corner's libraries loaded.

SRAM clock lead
---------------

The tree stage's estimate again placed the deskew SRAM clock pins between
23.4 ps ahead of the ``pclk`` mean and 6.8 ps behind it, against the planned
50 ps lead. On the tree stage's database, 15 of the 4,427 hold buffers lie on
the paths into the 1,854 SRAM input pins (counted by walking back from each
pin through buffers and inverters to the first other cell), so the shortfall
costs few hold buffers. Most of them sit between registers.

The scan_in repair as one procedure
-----------------------------------

Commit d9ef8a4 moved the ``scan_in`` hold repair, which stood in both shift
sessions, into one procedure (``flow/shift_lib.tcl``). Restarted at the tree
stage from route-7's placement in a second build folder, its tree-stage
databases were identical byte for byte to route-7's, and its global-route
database wrote the same DEF and the same route guides. The two global-route
databases still differ in some bytes, which were not traced. Detailed routing
and sign-off were not run at d9ef8a4.
