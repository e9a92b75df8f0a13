power-3: power-2's fixes routed; three new sign-off misses
==========================================================

The second routed attempt at release 1.1's power target, with power-2's
fixes: the outline of RTL freeze, nets over 80 loads split at global route,
and the tree stage's pclk offset of 11.4 ps. Synthesis to global route ran at
commit eead7c0 in its own folder; detailed routing, the ECO and the final
database ran at b5943a9, whose only change to the stages is the routing
stage's rip-up of leftover markers. The stamps of every earlier stage
matched, so nothing before detailed routing ran again. This is an attempt
and no release.

Flow
----

- Die 229.50 x 114.75 um (26,335 um2, the locked goal is 26,336).
- Global route split 23 nets (221 buffers).
- Detailed route: 26,983, 3,669, 2,432, 120, 13, 2, 2, then one marker
  (an M4 end-of-line keep-out between two deskew read-data nets) for seven
  passes, then none after the 15th pass. The rip-up rounds that b5943a9
  added had nothing to do.
- ECO: 17 cells to SL for setup. One slew driver went to a faster flavor.
  Pins on one net stayed over the stage's 310 ps, because their drivers
  were SL already.
- Flow final report: setup +16.31 ps, hold +7.75 ps, 90,357 cells,
  **5,909 hold buffers** (release 1.0: 5,784; power-2: 5,706).

Sign-off, in part
-----------------

``signoff run ... -j 4 --only slack,electrical,clocks,goals,placement`` on
the final database. The other checks were not run on this layout.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 14 s
   FAIL  electrical   10 of 19 items passed, 310 s
           fail slew/func/FF: 22 pins over; worst u_pclk_core/u_lane[6].u_slice/u_lane_regs/_681_/A1 0.3503 ns (at most 0.32)
   FAIL  slack        62 of 63 items passed, 310 s
           fail hold/shift/SS: -0.001367 ns (at least 0), u_pclk_core/u_regs/reg_ack$_SDFFE_PN0P_/QN to u_regport/u_sync_pclk_ack/stage1_q$_DFF_P_/D
   FAIL  clocks       18 of 21 items passed, 2107 s
           fail slew/func/TT: 120.37 ps (at most 60), u_condition/u_sync_aligned/stage1_q$_DFF_P_/CLK; 1 of 13774 pins over
   goals: die_area_um2 26335 (at most 26336) passed; the bench figures were not measured by this partial run

Causes and fixes
----------------

* Slew. The 22 pins hang on ``u_pclk_core/net6190``, a placement repair
  buffer (``BUFx8``, SLVT) with 48 loads spread over lanes 6 to 9. The net
  read 284 ps at global route, inside the 288 ps that the 10% margin
  allows, and 335 ps (SS) and 350 ps (FF) extracted, a ratio of 1.23. The
  global-route repair now keeps a 25% margin (240 ps there, about 296 ps
  extracted at that ratio). At global route, 177 pins read over 250 ps on
  this database. Commit 353b8ea.
* Shift hold. In shift mode every register runs on ``scan_clk``, so
  pclk's ``reg_ack`` to the ``cfg_clk`` synchronizer's first stage is a
  timed path across two trees that were built apart. The global-route
  estimate read +17.0 ps on it, and extraction at SS read -1.4 ps. The
  global-route shift session now gives the endpoints that such paths reach
  a 30 ps margin. That is 558 endpoints. A trial on this database repaired
  73 of them with 73 buffers, in 70 s and 2.6 GB. Commit 353b8ea.
* Clock slew. The tree builder put
  ``u_condition/u_sync_aligned/stage1_q`` on a ``seq_clk`` leaf whose
  buffer stood 134.6 um away. Every other register sits within 30 um of
  its leaf buffer. The tree stage now moves any register more than 40 um
  from its leaf buffer to the nearest leaf buffer of its domain. On this
  database that moves this one register, to a buffer 17.5 um away.
  Commit 3e7f986.

The hold buffer count is over release 1.0's 5,784. Traced from each hold
buffer to its endpoint on the final databases, 3,087 of them feed scan
``SI`` pins here, against 2,988 on power-2. The tree stage alone
inserted 4,438, against 4,280 on power-2 and 4,338 on release 1.0.
Nothing in the flow aims at this count, and the fixes above add to it.

A ``make release`` at b3095c6, which has the same stages as this run,
was stopped during detailed routing. A test session on the same machine
took the memory: it set exceptions from each domain's registers to its own
and grew to 49 GB. Its logs up to global route matched this run's line for
line.

.. image:: power_3.png
