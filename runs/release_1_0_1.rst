release-1.0.1: release 1.0 rebuilt at its commit, then new hand-off views
========================================================================

Release 1.0.1 keeps release 1.0's layout and changes the hand-off views.
The run had two parts, each at one commit:

* ``make release`` at commit 9c13183 (release 1.0) in an empty build folder,
  every stage from synthesis to GDS, then ``signoff run --release`` and the
  own checks. The work tree stayed at 9c13183 from the first stage to the
  last.
* ``make views`` and the views' checks at commit 3271d33 (release 1.0.1) in
  the same folder. Between the two commits no file that a stage reads
  changed (``git diff 9c13183 3271d33`` touches the views scripts, the
  clock report, the model comparison, ``signoff/pending``, the Makefile's
  views and release targets, and documents), so every stage stamp matched and
  ``make views`` rebuilt nothing.

Release 1.0 rebuilt
-------------------

Detailed routing was killed once by the kernel's out-of-memory killer, 16
minutes in, when another process on the machine took 49 GB. ``make release``
was started again in the same folder at the same commit. Its content stamps
kept every stage before routing, and routing ran again from global route.

.. code-block:: text

   make release    (exit status 0, 4,250 s for the second start)
   PASS  slack        63 of 63 items passed
   PASS  power        6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS snipe_ltssm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   reset_xcheck: PASS
   clock_pulses: PASS
   clock_report: PASS
   scan_shift: PASS
   slvt_share: PASS

Both floorplan checks passed as well. The layout is release 1.0's:

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.0
     - rebuild at 9c13183
   * - Detailed route markers after each pass
     - 27,940, 3,400, 2,519, 71, 1, 1, none
     - the same
   * - ECO
     - 3 cells swapped, none moved
     - 3 cells swapped, none moved
   * - Layout picture (``final.png``)
     - ``runs/route_7.png``
     - the same file byte for byte (SHA-256 2765b8a6...)
   * - Setup, func SS; hold, shift FF
     - +18.129 ps; +7.371 ps
     - the same
   * - Cells, cell area, wire length
     - 89,437, 12,632.6 um2, 594,791 um
     - the same
   * - IR drop, power at TT
     - 2.09%, 173.73 mW
     - the same

The GDS digest with its dates zeroed (``scripts/gds_digest.py``) is
``b89f658c37a82ad9db0a65d6e4eb89ad7c5273fce8100ab7cfd1eb9c505e4bd7``
over 12,785,683 records, for both ``final.gds`` and the views' copy. The
release-1.0 GDS itself is gone with its build folder, so this digest is the
reference for later streams of the same layout.

What changed in the views
-------------------------

* The timing models carry the SDC's derates. ``write_timing_model`` sets
  the derates aside, so ``flow/views.tcl`` first gives every delay arc its
  derated early and late delay as an annotation, removes the derates, and
  stops if the worst setup or hold slack moves.
* The clock-to-output tables count the output load once. The SDC's own
  timing (``at_mean_arrival``) leaves reduced parasitics that hold the
  constraint loads, and the writer's ``set_load`` set-aside does not reach
  them, so its arrival carried the load and its table added it again. The
  tables are now set from flat late or early arrivals at the hand-off load
  and at twice it.
* Each mode and corner has a second model, ``..._early.lib``, with the early
  clock-to-output, for hold. A top reads the pair as the maximum and minimum
  library of one corner.
* Both sides count from the block's pins. The SDC's driving cells become the
  slews they give, on the clock ports too (5.0 to 6.7 ps of driver delay at
  SS that the top times itself). The old views left the clock ports with
  no driver and no slew.
* The clock report gives nominal, late and early arrivals and the midpoint,
  and the insertion window holds the nominal mean (see below).

Models against flat timing
--------------------------

``make compare-models`` at 3271d33: every arc of the twelve models within
0.001 ps of flat timing, both sides, in every mode and corner; no arc over
1 ps optimistic and none over 10 ps pessimistic. From its summary (func SS;
the other five are alike):

.. code-block:: text

   Group                  Ports   Arcs  Optimism  Pessimism
   PIPE inputs              656   5248      +0.0       +0.0
   DLL inputs               513   4104      +0.0       +0.0
   Register port inputs      46    368      +0.0       +0.0
   Resets                     3     18      +0.0       +0.0
   Test inputs               51    392      +0.0       +0.0
   PIPE outputs             882   3528      +0.0       +0.0
   DLL outputs              519   2076      +0.0       +0.0
   Register port outputs     34    136      +0.0       +0.0
   Test outputs              48    192      +0.0       +0.0
   seq_clk clock tree arcs 25.5 to 340.2 ps; flat register clock pins 25.5 to 340.2 ps
   pclk clock tree arcs 26.4 to 357.3 ps; flat register clock pins 26.4 to 357.3 ps
   cfg_clk clock tree arcs 291.8 to 346.5 ps; flat register clock pins 291.8 to 346.5 ps

Before, release 1.0's models against the same kind of flat timing (the
older comparison, model minus flat with the block's derates, func; from the
release-1.0 integration notes):

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup or clock-to-output, SS
     - Hold, SS
     - Setup or clock-to-output, FF
   * - PIPE inputs
     - -26.7
     - -27.2
     - -15.9
   * - DLL inputs
     - -31.8
     - -32.4
     - -18.6
   * - Test inputs
     - -51.0
     - -50.0
     - -26.2
   * - DLL outputs
     - +52.3
     -
     - +19.6
   * - Register port outputs
     - +51.2
     -
     - +20.0

and only a late clock-to-output, up to 142 ps above the flat early arrival
at FF (``dll_rx_valid``), so hold at the top read that much optimistic.

``make compare-models-demo`` failed the comparison on two scratch copies, as
it must:

.. code-block:: text

   FAIL pipe_rx_data[0] setup rise from pclk rise: no model arc for this flat path
   FAIL pipe_rx_data[0] hold rise from pclk rise: model 147.0 ps, flat 149.0 ps, 2.0 ps optimistic

The model tables were checked away from the hand-off loads only once, on a
tree-stage database with estimated parasitics (within 1 ps up to 40 fF).
The early models keep the writer's late output slew tables.

Other views checks
------------------

.. code-block:: text

   make check-handoff-sdc     check_handoff_sdc: PASS (every worst slack within 0.001 ps)   386 s
   make compare-models        compare_models: PASS                                          319 s
   make check-abstract        83 passed, 0 failed                                             2 s
   make check-handoff-sdc-demo, compare-models-demo, check-abstract-demo: each failed its check, as it must

Insertion delay
---------------

The specification now holds the insertion window on the nominal mean: SS
delays without OCV, from the ideal edge at the port's driving cell. The
clock report (commit 3a73e8c, on the rebuild's final database) gives at SS:

.. code-block:: text

   mode     domain   nominal  late     early    midway   skew   port
   func     seq_clk    311.1   326.6    282.2    304.4   42.8    5.2   mean outside 320 to 350
   func     pclk       320.9   336.9    288.9    312.9   44.3    7.0
   func     cfg_clk    328.2   344.6    300.4    322.5   13.1    4.3
   capture  seq_clk    311.6   327.2    282.2    304.7   42.7    5.2   mean outside 320 to 350
   capture  pclk       320.4   336.4    288.0    312.2   44.3    7.0
   capture  cfg_clk    324.0   340.2    296.1    318.1   13.1    5.7

The late mean is the figure earlier records quoted (326.6, 336.9, 344.6 ps);
it is the nominal one with the 5% late derate. The sign-off command's
clock arrival (``clock_arrival_CLOCK_func_SS_ns``: 302.3, 312.7, 322.5 ps)
is the midpoint of the early and late derated arrivals at each register,
over every register of the clock. It matches the report's midpoint for
``pclk`` (312.9) and ``cfg_clk`` (322.5); for ``seq_clk`` it is 2.1 ps lower
because it also counts the controller's own flops at the root, which the
report leaves out. The early derate also speeds the slews, so the midpoint
is about 2% below the nominal mean. The models' clock tree arcs are late
derated and leave out the port driver: ``seq_clk``'s 340.2 ps maximum plus
its 5.0 ps driver is the report's late maximum of 345.3 ps within 0.1 ps.

``seq_clk`` misses the window by 8.9 ps. The tree stage padded each root to
a late derated routed mean of 337 ps, a nominal 321, and ``seq_clk`` came
out a pad short of that. It is listed in ``signoff/pending`` as
``insertion_seq_clk``; the clock report prints it as open and fails it in
a release build. The tree is re-tuned in the next release that changes the
layout.

View files
----------

SHA-256 of each file in ``build/views`` of this run:

.. code-block:: text

   4cfe76b4ab9122d38b9fdfe0a4eb7a864d85f169fa798185acfe44047f0a6fbf  snipe_ltssm.gds
   6c0e99d273a53709a07214cb7958759d19f0805798d3e6b73ceddd483127975d  snipe_ltssm.lef
   1d7b7733d6c35b7a2d0a52a451da1c4d5a9870d10fb46e25e64f87ad9b14437c  snipe_ltssm.spef
   437ee711a061da7fc8607bf638b2c3d4bc2c7a0558a69d930c0721f29d811bc7  snipe_ltssm.v
   5d756ff26345901ee8e1c0360c7e8b1b60844b04c3f738a198e919f1d6b3be82  snipe_ltssm_capture_FF.lib
   e62932cb78aa7ff760f4524106e647a78e3c913e2382672046d4ed799ff58633  snipe_ltssm_capture_FF.sdc
   ecd571e68644c7db8aa4d09eb7ccfdb273ee33c0efd02de9747179b7d9aac563  snipe_ltssm_capture_FF_early.lib
   7717854083ead9dd0481c87baf83ab570c32c3e110237fa774ec017322580965  snipe_ltssm_capture_SS.lib
   728d56c04677292f5adddb3380c36ab5173968d628defcadb20ed57099b51b22  snipe_ltssm_capture_SS.sdc
   61c3d7b77f1ffad0dbec34c16c01df8ad8dbbfe9c0b6b927b9b784fa96a4a56f  snipe_ltssm_capture_SS_early.lib
   c662eb587c294df31345af95d166668f3a05aecf4218fa57d8b3c04af2029326  snipe_ltssm_func_FF.lib
   ea8a3bfbe90d24b6c6bf2cd4ea6b0a3fe6cf452ffa5a6843f40336206b3dbfa4  snipe_ltssm_func_FF.sdc
   0c128acd819815b708913b237928dc78f5143150c6936b1b1451b3af0d6fca16  snipe_ltssm_func_FF_early.lib
   cd59a0f8eb63d3b0caf509accda3ad8ce5c669ea4ef706a85c0c3714268c9eeb  snipe_ltssm_func_SS.lib
   d5ffe1b8052b45e1f090c0ebd42d6550b3a2e94c0643f430bd3ced9a04fd1b07  snipe_ltssm_func_SS.sdc
   21424ba94ac3d103d640e0a17b36af96ed1ae62c23312242cc601c6f33fcf3d0  snipe_ltssm_func_SS_early.lib
   4d86bbf9430b3c1752bcece4e351c6e38c0d79d0c0ef017e93764eec914cd75b  snipe_ltssm_shift_FF.lib
   830fbb646be63dd0230ddc41bfd15c501a4a6335ec0d09d1f4e3ce8e4e171954  snipe_ltssm_shift_FF.sdc
   57a166a6b103718d48809a02ec818b91a899e6da9cb64423d5e4711cb391e54e  snipe_ltssm_shift_FF_early.lib
   bcc4f6f9654b62bf96a023d6ff939fa1cd6d76a28d2936df57c7647a250e32ab  snipe_ltssm_shift_SS.lib
   8b3f991e050a3838d1586f31a727c0b47ff7f852bc182d494704af795bd696cb  snipe_ltssm_shift_SS.sdc
   ac7f8c26bef8d8a205d1a12974ef6b213b31b3ad4c29d119e4567dd0ec1dc35d  snipe_ltssm_shift_SS_early.lib

The GDS, SPEF and netlist carry dates and differ from one stream to the
next even for the same layout; the GDS digest above leaves the dates out.

Machine time
------------

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
   * - Synthesis to the tree stage, with its shift session
     - 21
   * - Global route and its shift session
     - 12
   * - Detailed routing (eight threads; the killed first start took 16 more)
     - 41
   * - ECO, final database, GDS and picture
     - 3
   * - ``signoff run --release`` (eight jobs)
     - 22
   * - Own checks
     - 5
   * - ``make views`` at 3271d33
     - 7
   * - The six views checks and demos
     - 14

The machine was quieter than for release-1.0 (235 minutes in all then).

Open
----

* ``seq_clk``'s nominal insertion delay, 8.9 ps under the window, as above.
* The models agree with flat timing only near the hand-off loads and slews.
* The SS early models were also written; a top needs them only for hold
  checks at SS.
