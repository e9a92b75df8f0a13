route-4 and signoff-4: the layout of record
===========================================

The whole flow from synthesis at the commits 10f11a4 (floorplan, tree, global
route, detailed route) and c168cde (ECO and final), then ``signoff run
signoff/snipe_ltssm.toml -j 8 --record`` on ``build/flow`` (signoff-4) and
``make -k own-checks``.

Changes against route-3
-----------------------

- The microcode banks stack 2.16 um apart.
- Padding floors from the offsets measured on route-3, and a pad buffer only
  where it brings the mean nearer its floor: ``seq_clk`` took one pad
  (334.7 ps in the estimate, floor 339.9), ``cfg_clk`` nine, ``pclk`` none
  (370.6 ps, floor 341.6).
- Shift hold: -19.6 ps before the session's repair, +15.0 after (294
  buffers); the ``scan_in`` paths then +35.4 ps (22 more buffers).
- Global route: setup -41.1 ps before the stage's repair, +39.1 after (margin
  40 ps, 117 endpoints, 147 cells resized), hold +10.5 ps; no overflow
  (M2 51.6%, M3 54.0%).
- Detailed route: 27,351 markers after the first pass, 3,346, 2,552, 65, 7,
  7, and none after the seventh; 590,591 um, 894,125 vias, 28 minutes on
  eight threads, 27.6 GB at the peak.
- ECO: the stage's extraction read setup +11.9 ps against its 15 ps margin;
  two cells went to SL (+15.7 ps), nothing moved.

The first ``make final`` of this run wrote the database of the ECO's own
session, whose extraction had rewritten the wires: sign-off's lvs check found
13 M2 patch shapes missing from that GDS. The ECO now writes only its list of
swaps, ``flow/eco_apply.tcl`` makes them on the routed database, and the run
here is the second ``make final``.

.. image:: route_4.png

Sign-off (signoff-4)
--------------------

Every check passed or had nothing to judge. The verdict line read
``SIGNOFF FAIL`` only because the routing and slack rows of
``signoff/pending`` had nothing left under them; those rows are gone.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup +15.7 ps at SS (func and capture, ``u_regs`` read path); hold
       +8.2 ps at FF in func and capture, +8.0 ps in shift (``scan_in[10]``)
   * - routing
     - no marker, no open, no short
   * - drc
     - no violation of the deck's 258 rules (56 of 276 windows); no wire or
       cell of the database missing from the GDS
   * - lvs
     - every pin and port on its net (metal traced; no device extraction)
   * - ir
     - VDD 2.09% (14.6 mV, east deskew SRAM), VSS 1.48%
   * - clocks
     - TT clock slew 33.1 ps against 60; ``pclk`` port skew 26.4 ps
       against 50
   * - electrical
     - worst slew 0.312 ns against 0.32
   * - power
     - 174.5 mW at TT on the workload
   * - rtl, equiv, gatesim, bench, coverage, mutants, crossings, structure,
       sdc, constrained, exceptions, corners, parasitics, placement,
       macros, grid, size, goals
     - passed
   * - record
     - the figures written to ``runs/signoff.csv`` (this run)

Own checks
----------

``make -k own-checks`` on this run's databases: the reset X check, the
clock-pulse check, the floorplan check on the placed and on the final
database, the scan shift through all 48 chains and the SLVT share (1.1% of
89,176 cells) passed. The clock report failed:

.. code-block:: text

   mode     corner domain   clock      mean_ps   min_ps   max_ps  skew_ps  count
   func     SS  seq_clk  seq_clk      333.5    303.0    354.4     51.4   1009  ok
   func     SS  pclk     pclk         364.7    343.8    394.8     51.0  12556  mean outside 320 to 350
   func     SS  cfg_clk  cfg_clk      342.6    333.6    349.3     15.7    193  ok
   capture  SS  seq_clk  seq_clk      322.9    292.3    343.7     51.4   1009  ok
   capture  SS  pclk     pclk         355.2    334.3    385.3     51.0  12556  mean outside 320 to 350
   capture  SS  cfg_clk  scan_clk     338.8    329.8    345.5     15.7    193  ok

Skew is at most 51.4 ps at every corner and mode. Deskew SRAM clock pins are
28.6 ps ahead to 4.1 ps late against the ``pclk`` mean at SS (up to 13.4 ps
late at TT and FF); the results SRAM is 32.8 ps ahead, microcode bank 0
3.0 ps ahead and bank 1 13.9 ps late against the ``seq_clk`` mean.

After the pending rows went (signoff-5)
---------------------------------------

``signoff run ... --only routing,slack`` with the new ``signoff/pending``:
routing 6 of 6 items and slack 63 of 63 passed (``SIGNOFF PARTIAL``, as
``--only`` gives). Then the whole run again, ``signoff run
signoff/snipe_ltssm.toml -j 8`` on the same layout, without ``--record``:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS snipe_ltssm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The clock_report row of ``signoff/pending`` names the project's own check,
which the command does not judge.

Hand-off views
--------------

``make views`` on this run's final database wrote the GDS, the LEF abstract
(333 M7 obstruction shapes, none over the top's bands by an awk count
of the LEF), the netlist, one SPEF
and the six timing models; the func model's first output arc reads 715 ps at
SS and 412 ps at FF, each from its own session.
