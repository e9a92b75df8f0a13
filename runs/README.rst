Runs
====

One line per run that reached a decision. WNS and TNS are setup slack at SS
in the func mode (seq_clk / pclk), hold is the worst hold slack over SS and
FF, and area is standard-cell area over the core. Times are in ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - synth-1
     - 2623ba1
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 16,185 um2 (104,252 cells)
     - `synth_1.rst`
   * - place-0
     - 31450d7 (earlier scripts)
     - placement, stopped by its stage check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `place_0.rst`
   * - place-1
     - 31450d7
     - placement
     - +162.0 / +50.9
     - 0
     - +4.5
     - 0 (trial global route, earlier run)
     - not run
     - 61.8% of the core (84,460 cells)
     - `place_1.rst`
   * - cts-1
     - working tree
     - clock tree and repair
     - +1.0 / -8.9
     - -8.9 (and -74,525 on the ``scan_in`` paths)
     - +8.1
     - n/a
     - n/a
     - 97,562 cells
     - `cts_1.rst`
   * - route-1
     - working tree
     - global route, detailed route running
     - -3.6 / +0.2 (global route)
     - -6.1
     - +10.2 (global route)
     - 0
     - not yet
     - 66.5% of the core (97,614 cells)
     - `route_1.rst`
   * - cts-2
     - e68a12e
     - clock tree and repair
     - +1.1 (estimate)
     - 0
     - +15.0 (repair margin)
     - n/a
     - n/a
     - 4,506 hold buffers (12,022 in cts-1)
     - `cts_2.rst`
   * - signoff-1
     - e68a12e (route-1 layout)
     - whole sign-off run
     - -24.3 (func SS)
     - n/a
     - -58.1 (shift SS)
     - 0
     - 1 router marker
     - 13,042 um2 of cells
     - `signoff_1.rst`
   * - route-2
     - e68a12e, 5eb2f16
     - detailed route, GDS (ECO failed)
     - -12.5 (sign-off, func SS)
     - n/a
     - -24.4 (sign-off, shift FF)
     - 0
     - 19 router markers
     - 12,565 um2 of cells
     - `route_2.rst`, sign-off in `signoff/pending`

   * - cts-3
     - f3559b3
     - clock tree, repair, shift hold
     - +4.2 (placement, pclk); tree estimate in the record
     - 0
     - +14.75 (shift, after its repair)
     - n/a
     - n/a
     - 4,394 + 178 hold buffers
     - `cts_3.rst`
   * - route-3, signoff-3
     - f3559b3
     - detailed route, GDS, whole sign-off
     - -9.2 (sign-off, func SS, pclk)
     - -9.3 (2 endpoints)
     - -3.8 (sign-off, shift FF)
     - 0
     - 1 router marker, DRC clean
     - 12,589 um2 of cells
     - `route_3.rst`
   * - route-4, signoff-4
     - 10f11a4, c168cde
     - detailed route, ECO, GDS, whole sign-off (SIGNOFF PASS in signoff-5)
     - +15.7 (sign-off, func SS)
     - 0
     - +8.0 (sign-off, shift FF)
     - 0
     - none; DRC clean
     - 12,606 um2 of cells
     - `route_4.rst`
   * - route-5
     - 867a3b4
     - every stage from an empty build folder by ``make signoff``; clock window met
     - +15.8 (sign-off, func SS)
     - 0
     - -14.8 (sign-off, shift FF, 2 endpoints)
     - 0
     - none; DRC clean
     - 12,604 um2 of cells
     - `route_5.rst`
   * - route-6, signoff-6
     - 5a145bb
     - global route (shift hold), detailed route, ECO, GDS, whole sign-off (layout of record; SIGNOFF PASS)
     - +18.1 (sign-off, func SS)
     - 0
     - +7.4 (sign-off, shift FF)
     - 0
     - none; DRC clean
     - 12,633 um2 of cells
     - `route_6.rst`
   * - route-7, signoff-7
     - f45bad8
     - every stage from an empty build folder on a new machine by ``make signoff``, then ``make views`` (layout of record; SIGNOFF PASS, every figure as route-6)
     - +18.1 (sign-off, func SS)
     - 0
     - +7.4 (sign-off, shift FF)
     - 0
     - none; DRC clean
     - 12,633 um2 of cells
     - `route_7.rst`
   * - review-1
     - f45bad8 (layout), 8c8de80 (bench)
     - route-7's GDS under seven more DRC draws; mutants under seeds 1 and 2, then new directed checks
     - n/a
     - n/a
     - n/a
     - n/a
     - no marker in 212 of 276 windows (eight draws)
     - n/a
     - `review_1.rst`
   * - release-1.0
     - d6e3972 (started at 170c406; stages from synthesis to GDS read the same files at both); release 1.0 is commit 9c13183
     - every stage from an empty build folder by ``make release``, ``signoff run --release``, own checks, then ``make views`` (release 1.0; SIGNOFF PASS, layout as route-7)
     - +18.1 (sign-off, func SS)
     - 0
     - +7.4 (sign-off, shift FF)
     - 0
     - none; DRC clean
     - 12,633 um2 of cells
     - `release_1.rst`
   * - release-1.0.1
     - 9c13183 (release 1.0's layout, every stage at that commit), then 3271d33 (views)
     - every stage from an empty build folder by ``make release`` at 9c13183 (SIGNOFF PASS, layout as release-1.0), then ``make views`` and the views' checks at 3271d33 (release 1.0.1)
     - +18.1 (sign-off, func SS)
     - 0
     - +7.4 (sign-off, shift FF)
     - 0
     - none; DRC clean
     - 12,633 um2 of cells
     - `release_1_0_1.rst`
   * - power-1
     - 9c13183 (layout), 894c79e (scripts)
     - release-1.0's power by group, unit and register bank, and each bank's load-enable activity in the workload run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `power_1.rst`
   * - power-2
     - 063bd70
     - every stage with the SRAM clock gates, then ``make signoff`` (SIGNOFF FAIL: outline one row taller, 38 slew pins, power record; 135.7 mW)
     - +15.0 (sign-off, func SS)
     - 0
     - +10.0 (sign-off)
     - 0
     - none; DRC clean
     - 12,691 um2 of cells
     - `power_2.rst`
   * - power-3
     - eead7c0 (to global route), b5943a9 (detailed route to GDS)
     - power-2's fixes routed, then a partial sign-off run (FAIL: 22 slew pins on a 48-load net, one shift hold path between domains at -1.4 ps at SS, one register 134.6 um from its leaf buffer; 5,909 hold buffers)
     - +16.3 (flow, func SS)
     - 0
     - -1.4 (sign-off, shift SS)
     - 0
     - no routing marker; DRC deck not run
     - 16,227 um2 of cells and macros (flow)
     - `power_3.rst`
   * - release-1.1
     - 3e7f986 (every stage from an empty build folder), 1aee41e (record and release sign-off)
     - ``make release`` at 3e7f986, ``signoff run --record`` on its layout, then ``make release`` at 1aee41e in the same folder (SIGNOFF PASS under the release bars; 135.9 mW; 5,991 hold buffers, open), views and their checks
     - +16.6 (sign-off, func SS)
     - 0
     - +8.3 (sign-off, FF)
     - 0
     - none; DRC clean
     - 12,741 um2 of cells
     - `release_1_1.rst`
   * - release-1.2
     - a03ef03 (every stage from synthesis), a465533 (record and release sign-off)
     - ``make final`` at a03ef03, ``make record``, then ``make release`` at a465533 in the same folder (135.9 mW; 90,989 cells; 5,969 hold buffers, open), views and their checks
     - +15.3 (sign-off, func SS)
     - 0
     - +10.1 (sign-off, FF)
     - 0
     - none; DRC clean
     - 12,720 um2 of cells
     - `release_1_2.rst`
   * - release-1.3a
     - a664e24 (RTL), flow as release 1.2
     - stopped in detailed routing (second pass, 2,692 markers); CI's floorplan check failed on the starting utilization, 55.24%
     - +31.4 (global route, after repair)
     - 0
     - +10.4 (global route)
     - 0
     - n/a
     - 14,401.5 um2 synthesized
     - `release_1_3.rst`
   * - release-1.3
     - 44b8bc1 (every stage from synthesis), 6b9b8be (record and release sign-off)
     - ``make final`` at 44b8bc1, ``make record``, then ``make release`` at 6b9b8be in the same folder (136.2 mW; 92,046 cells; 5,775 hold buffers), views and their checks
     - +16.7 (sign-off, func SS)
     - 0
     - +8.0 (sign-off, FF)
     - 0
     - none; DRC clean
     - 12,868 um2 of cells
     - `release_1_3.rst`
