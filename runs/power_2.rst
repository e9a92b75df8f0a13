power-2: SRAM clock gates, first routed run
===========================================

The first attempt at release 1.1's power target (at most 165 mW at TT on the
workload run, every release-1.0 target kept). It gates the 16 deskew write
clocks and the results SRAM clock in the RTL (specification, sections Power
and RTL freeze), and the tree stage keeps each gated SRAM clock pin on its
gate. The run went from synthesis to GDS in its own folder at commit 063bd70
(branch work, RTL and tree stage), then ``make signoff``. Its Makefile and
clock report were edited during the run, between stages that do not read
them, so it is an attempt and no release.

Judged at the tree stage
------------------------

Before routing we read the clock report on the tree-stage database and the
hold buffer count, and took the power saving from the activity analysis of
power-1 (about 38 mW); no power report was run before routing. The gated
write clocks came out level with the pclk registers or up to 20 ps ahead
(nominal, SS), as the SRAM pins were before. Hold buffers after the tree
stage were 4,555 against release-1.0's 4,652. The root padding now aims at a
nominal mean of 335 ps; ``pclk`` took one pad and ``seq_clk`` two.

Result
------

.. code-block:: text

   PASS  slack        63 of 63 items passed
   FAIL  electrical   10 of 19 items passed
           fail slew/func/SS: 38 pins over; worst u_condition/_1189_/A 0.3299 ns (at most 0.32)
   PASS  power        6 of 6 items passed
   PASS  clocks       21 of 21 items passed
   FAIL  goals        2 of 3 items passed
           fail die_area_um2: 26459 (at most 26336)
   FAIL  record       16 of 17 items passed
           fail power_mw: 135.7, recorded as 174.46 (within 3.49)
   SIGNOFF FAIL snipe_ltssm (not signed off): 26 passed; failed: electrical, goals, record

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.0
     - power-2
   * - Power at TT, workload run
     - 173.73 mW
     - 135.70 mW
   * - Deskew SRAMs, results SRAM
     - 88.21, 2.42 mW
     - 52.67, 0.14 mW
   * - Registers, clock tree buffers, other logic
     - 18.40, 14.48, 5.67 mW
     - 18.39, 14.17, 5.74 mW
   * - Setup (func SS), hold (worst)
     - +18.1 ps, +7.4 ps
     - +15.0 ps, +10.0 ps
   * - Hold buffers
     - 5,784
     - 5,706
   * - Nominal insertion at SS, func: seq_clk, pclk, cfg_clk
     - 311.1, 320.9, 328.2 ps
     - 324.4, 349.5, 322.6 ps
   * - Skew (late arrivals, SS): seq_clk, pclk, cfg_clk
     - 42.8, 44.3, 13.1 ps
     - 33.0, 54.2, 12.7 ps
   * - SRAM clock pins behind their own gates
     - none
     - 17 of 35 (every deskew ``wclk`` and the results ``clk``)
   * - Placed cells, cell area
     - 89,437, 12,633 um2
     - 90,001, 12,691 um2
   * - Die
     - 229.50 x 114.75 um
     - 230.04 x 115.02 um
   * - Detailed route markers after each pass
     - 27,940, 3,400, 2,519, 71, 1, 1, none
     - 28,650, 3,606, 2,567, 81, 8, 4, 4, none
   * - IR drop, VDD
     - 2.09%
     - 1.59%
   * - Mutants (RTL): default, seed 1, seed 2
     - 30/30 20/20, 29/30 20/20, 30/30 20/20
     - 30/30 20/20, 28/30 20/20, 30/30 20/20

Power is 38.0 mW lower, as the activity analysis estimated, all of it in the
SRAMs; every other group is within 0.3 mW. The own checks passed: reset X
check, clock pulses, clock report (every domain in the window, every gated
pin behind its own gate), floorplan and scan shift (48 chains), SLVT share
(1.2%). Bench, coverage, equivalence, crossings, gatesim, DRC and LVS
passed in the command.

Three misses
------------

* Outline. The floorplan stage sized the die from the synthesized area at
  54%, and the gates' cells made it one row taller: 26,459 um2 against the
  locked 26,336. The floorplan now holds the die height of RTL freeze
  (114.75 um) instead (commit 658dfd0).
* Slew. A placement repair buffer in the condition unit
  (``u_condition/place5861``, ``BUFx8``) drives 106 loads. The global-route
  estimate gave its far pins 223 ps of slew, and the extracted layout 330 ps
  at SS and 342 ps at FF against 320. The ECO's threshold swaps had already
  made the driver SLVT. The global-route stage now splits nets of over 80
  loads before its slew repair (commit 9612e35; 21 nets on this database).
* Record. ``runs/signoff.csv`` holds route-7's power; a release run records
  the new figures with ``--record``.

The ``pclk`` mean also came out 11.4 ps under the tree stage's estimate,
not the 18.8 ps that route-4 gave, so its nominal mean sat at 349.5 ps,
0.5 ps inside the window; the tree stage now uses 11.4 ps (commit eead7c0).

Mutants
-------

With the gated RTL the default draw and seed 2 catch every mutant. Seed 1
catches 28 of 30 (bar 26) and 20 of 20 in control logic. Its survivors are
mutant 7, lane 8's write gate with its clock inverted, which writes the same
word half a cycle later and which no zero-delay simulation tells apart, and
mutant 13, ``read_q`` stuck at 1 in the microcode unit, whose logic did not
change. The bench is locked, so both stand as listed survivors.

.. image:: power_2.png
