route-3 and signoff-3: routing on the cts-3 tree, GDS, whole sign-off
=====================================================================

``make route`` and ``make final`` at commit f3559b3 on the cts-3 database,
then ``signoff run signoff/snipe_ltssm.toml -j 8 -D layout=build/r3`` on a
copy of the final database and GDS (signoff-3).

Global route
------------

No overflow (``7_1_global_route.log``):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              395541        203191           51.37%             0 /  0 /  0
   M3              658414        355454           53.99%             0 /  0 /  0
   M4              615845        197340           32.04%             0 /  0 /  0
   M5              614682        191987           31.23%             0 /  0 /  0
   M6              420223         53791           12.80%             0 /  0 /  0
   M7              295990         17172            5.80%             0 /  0 /  0
   Total          3000695       1018935           33.96%             0 /  0 /  0

The M6 resource is lower than route-2's (487,046) by the straps of the
denser grid. On the global routes setup was -49.0 ps before the stage's
repair and +20.2 ps after it (its margin is 20 ps), hold +10.2 ps.

Detailed route
--------------

27,114 markers after the first pass, 3,506 after the second, and one from
iteration 33 to 40: an M4 spacing marker where bank 0's lowest read-data
pin (``u_sequencer/word[0]``) meets the top edge of bank 1, at
(18.856, 44.160). The banks abut, and route-2 had the same marker. 590,961 um
of wire and 892,739 vias; 30 minutes on eight threads, 27.7 GB at the peak.
The rect-only markers of route-2's trunk are gone with the rule's normal
width on M4 and M5.

.. image:: route_3.png

Sign-off (signoff-3)
--------------------

``SIGNOFF FAIL``, 23 checks passed. The checks that failed did so only
because rows in ``signoff/pending`` no longer had anything under them (ir,
drc, clocks, electrical), and those rows are gone. Open:

- ``routing``: the one M4 marker above.
- ``slack``: setup -9.2 ps at SS in func and capture on two endpoints of a
  register read path that crosses the lane row
  (``u_regs/lane_offset[4]`` through lane 14's registers to
  ``u_regs/reg_rdata[27]``); hold -3.8 ps at FF in shift from ``scan_in[29]``.

Passed, with their figures: rtl (the final netlist against the RTL), equiv,
gatesim (24 runs), bench, coverage, mutants, crossings, structure, drc (the
deck's 258 rules on 56 of 276 windows, none broken), lvs, ir (VDD 2.09%,
14.6 mV at the east deskew SRAM; VSS 1.48%), clocks (TT clock slew 29.9 ps
against 60, port skew in ``pclk`` 24.9 ps against 50), electrical (worst slew
0.305 ns against 0.32), power (174.4 mW at TT on the workload), sdc,
constrained, exceptions, corners, parasitics, placement, macros, grid, size,
goals, record.

Clock report on the routed layout
---------------------------------

``scripts/clock_report`` on this run's final database. Its first version
extracted the layout but never read the parasitics back, so the timer saw
bare wires and read ``pclk`` at 257 ps at SS; ``flow/extract.tcl`` now writes
the SPEF and reads it back, for the clock report, the final report, the ECO
and the views. With it:

.. code-block:: text

   mode     corner domain   clock      mean_ps   min_ps   max_ps  skew_ps  count
   func     SS  seq_clk  seq_clk      324.7    308.6    342.7     34.1   1009  ok
   func     SS  pclk     pclk         363.0    344.2    391.2     47.0  12556  mean outside 320 to 350
   func     SS  cfg_clk  cfg_clk      340.6    335.3    345.5     10.2    193  ok
   capture  SS  seq_clk  seq_clk      317.9    301.8    335.9     34.1   1009  mean outside 320 to 350
   capture  SS  pclk     pclk         356.9    338.1    385.1     47.0  12556  mean outside 320 to 350
   capture  SS  cfg_clk  scan_clk     336.8    331.5    341.7     10.2    193  ok

Against the tree stage's estimate, the routed means are 14 ps lower for
``pclk`` (the trunk rule's Elmore figure was 31.6), 12 ps lower for
``seq_clk`` and 1 ps higher for ``cfg_clk``. Skew is at most 47.0 ps at every
corner. ``pclk`` has no pad buffer, so it is its tree that is too deep: six
buffer levels below the trunk.

What the next run changes
-------------------------

- The microcode banks stack 2.16 um apart (``bank_gap``), so the pin is off
  bank 1's edge.
- The tree builder clusters up to 40 registers within 60 um, to take one
  level off the ``pclk`` tree, and the padding floors follow the measured
  offsets (a routed mean of 333 ps).
- The global-route repair keeps 40 ps of setup margin (85 endpoints were
  under 20 ps), and the shift session repairs the ``scan_in`` paths to 35 ps.

ECO trial on this layout
------------------------

The rewritten ECO stage (``flow/eco.tcl``: threshold swaps to SL on paths
within 15 ps of a setup miss, where the cell keeps 10 ps of hold slack;
nothing moves) ran on a copy of route-3's routed database. Its own
extraction read setup at -9.2 ps, as sign-off did; one round swapped 22
cells and left setup at +15.9 ps, with the func hold figure unchanged
(-14.2 ps at an SRAM input in this session's view, which sign-off's hold
check passed). That database was not taken further; the stage is part of
the chain from the next run on.
