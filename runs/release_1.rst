release-1.0: the release target from an empty build folder
=========================================================

``make release`` ran once in an empty build folder: synthesis, every stage to
GDS, ``signoff run --release`` (the release bars, with nothing open), and the
project's own checks. Then ``make views`` ran in the same folder. This run is
both the closure's release candidate and release 1.0.

The run started at commit 170c406 in a work tree of its own. While detailed
routing ran, the work tree was moved to commit d6e3972, which holds the new
bench checks (review-1), the hand-off SDC and the checks of the views. No
file that the stages from synthesis to GDS read differs between the two
commits (``git diff 170c406 d6e3972`` touches ``tb/``, the Makefile's views
and check targets, new scripts and documents), and every stage stamp of the
folder matches d6e3972. The sign-off command, the own checks and
``make views`` ran at d6e3972. The commits from d6e3972 to 9c13183, which
names release 1.0, change documents, run records and the README only, so
this run's folder serves for that commit. A later rebuild ran at 9c13183
alone from its first stage to its last (``release_1_0_1.rst``).

Verdict
-------

.. code-block:: text

   signoff run signoff/snipe_ltssm.toml -j 8 --release
   PASS  gatesim      24 of 24 items passed, 1546 s
   PASS  mutants      2 of 2 items passed, 1639 s
   PASS  sdc          32 of 32 items passed, 2379 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS snipe_ltssm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``report.json`` has ``"release": true`` and nothing not run. The goals check
holds the die to the locked outline (26,335.1 um2, at most 26,336). Every
own check of ``make release`` passed: the reset X check, the clock pulses,
the clock report, the floorplan check on the placed and on the final
database, the scan shift through all 48 chains and the SLVT share (1.1%).

Beside route-7
--------------

The layout is route-7's. The GDS holds the same shapes (KLayout's layout
comparison finds no difference; the files differ only in their time
stamps), and the layout picture, the floorplan picture and the clock report
are the same files byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-7 (signoff-7)
     - release-1.0
   * - Setup, func SS
     - +18.129 ps
     - +18.129 ps
   * - Hold, worst (shift FF)
     - +7.371 ps
     - +7.371 ps
   * - Placed cells, cell area, wire length
     - 89,437, 12,633 um2, 594,791 um
     - the same
   * - Detailed route markers after each pass
     - 27,940, 3,400, 2,519, 71, 1, 1, none
     - the same
   * - DRC (default draw), LVS
     - no marker, pass
     - no marker, pass
   * - Static IR drop, VDD and VSS
     - 2.09%, 1.48%
     - 2.09%, 1.48%
   * - Power at TT, workload run
     - 174.46 mW
     - 173.73 mW
   * - Coverage, lines and branches
     - 99.19%, 98.40%
     - 99.37%, 98.60%
   * - Mutants, default draw
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

Power moved because the workload run now also runs the single-lane
condition check of review-1 (50.9 us of simulation in place of 38.9 us), so
its activity differs. The layout did not change.

Machine time
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis
     - 6
   * - Floorplan, power grid, scan
     - 1
   * - Global placement and its constraint checks
     - 20
   * - Placement and its reports
     - 15
   * - Clock tree and the shift hold session
     - 25
   * - Global route and the shift session
     - 27
   * - Detailed routing (eight threads)
     - 84
   * - ECO, final database, GDS and picture
     - 6
   * - ``signoff run --release`` (eight jobs)
     - 40
   * - Own checks
     - 11
   * - Whole ``make release``
     - 235

Four DRC draws and some shorter sessions ran beside it for the first two
hours. ``make views`` then took 8 minutes, its twelve mode sessions six at a time.

Hand-off views
--------------

``make views`` wrote, in ``build/views/``:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
   * - ``snipe_ltssm.gds``
     - 139,040,096
   * - ``snipe_ltssm.lef``
     - 4,390,622
   * - ``snipe_ltssm.v``
     - 28,805,169
   * - ``snipe_ltssm.spef``
     - 147,050,530
   * - ``snipe_ltssm_{func,shift,capture}_{SS,FF}.lib``
     - 2,333,386 to 2,352,792 each
   * - ``snipe_ltssm_{func,shift,capture}_{SS,FF}.sdc``
     - 7,911 to 8,996 each

The six models, the LEF and the netlist are route-7's files byte for byte,
the SPEF differs only in its date line, and the SDC files differ from the
ones first written on route-7 only in their first line, which names the run.

The checks of the views, run on release-1.0's folder:

.. code-block:: text

   make check-abstract      83 passed, 0 failed; check_abstract: PASS
   make check-handoff-sdc   check_handoff_sdc: PASS (12 worst slacks and 96 port-group slacks within 0.001 ps)
   make compare-models      compare_models: PASS (18.2 processor-minutes)

Hand-off SDC. Each of the six files read with the hand-off netlist and SPEF
and the kit's Liberty, in a session with no database, gives the flow's worst
setup and hold for its mode and corner within 0.001 ps (release-1.0; the
figures are route-7's to the last digit):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, hand-off SDC
     - Setup, flow
     - Hold, hand-off SDC
     - Hold, flow
   * - func SS
     - 18.129
     - 18.129
     - 29.094
     - 29.094
   * - func FF
     - 272.475
     - 272.474
     - 9.049
     - 9.049
   * - shift SS
     - 800.880
     - 800.880
     - 29.094
     - 29.094
   * - shift FF
     - 882.707
     - 882.707
     - 7.371
     - 7.371
   * - capture SS
     - 18.129
     - 18.129
     - 29.094
     - 29.094
   * - capture FF
     - 272.710
     - 272.710
     - 8.631
     - 8.631

The sign-off command's figures for the same mode and corner are the same.
The first full run of the check on route-7 failed at capture SS on
``scan_out`` (7,116.6 ps of setup with the hand-off SDC against 7,048.4 ps):
a ``set_max_delay -ignore_clock_latency`` that ends at an output port uses
the port's output budget without the latency, so the generator now takes
the latency off that bound too.

Timing models. The integration notes, section Timing models, give the
largest difference per port group. Every arc agrees with the flat timing
within 0.001 ps once the block's derates, which ``write_timing_model`` sets
aside, and the output load, which the clock-to-output tables count twice,
are taken out. The doubled load stays open: removing the constraint loads
with ``set_load 0`` before the model is written left the six models byte for
byte the same.

Not run
-------

The DRC deck of the release run drew its default 56 windows; the seven
further draws of review-1 ran on route-7's GDS, which holds the same shapes.
No TT timing model is written. Only one seed of mutants ran at the release
(the default); seeds 1 and 2 ran at commit 8c8de80, whose bench the release
used. The release run's own detailed-routing log was compared with route-7's
by its marker counts only.
