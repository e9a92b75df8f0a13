release-1.1: power release, 135.9 mW at TT
==========================================

Release 1.1 is commit 1aee41e. It gates the clocks of the 16 deskew write
ports and of the results SRAM in the RTL (specification, sections Power and
RTL freeze). Power at TT on the workload run falls from 173.7 mW (release
1.0) to 135.9 mW, against the target of at most 165 mW. Sign-off passes
under the release bars. Every release-1.0 target is kept except one: the
flow adds 5,991 hold buffers, against release 1.0's 5,784 (see Open).

How it was built
----------------

1. ``make release`` ran at commit 3e7f986 in an empty build folder. It
   built every stage, from synthesis to GDS and the picture, in 88 minutes.
   It ran the project's own checks, which all passed. Its ``signoff run``
   stopped at once: ``SIGNOFF ERROR: CI and releases compare figures with
   the record; write it in a run of your own``. At 3e7f986 the Makefile
   passed ``--release --record`` together, and the command refuses that.
2. ``signoff run signoff/snipe_ltssm.toml -j 8 --record`` ran on that
   layout (``make record`` since 1aee41e). It ended in ``SIGNOFF PASS``: 28
   passed, and six not applicable (frozen, antenna, rebuilt, levels,
   faults, and record, since the run writes the file). It wrote
   ``runs/signoff.csv``.
3. Commit 1aee41e holds that file and the Makefile fix: ``make release``
   runs ``--release`` alone, and ``make record`` writes the record. No
   file that a stage reads differs between 3e7f986 and 1aee41e (``git diff
   3e7f986 1aee41e`` touches ``Makefile``, ``runs/``). Every stage stamp of
   the folder matched at 1aee41e.
4. ``make release`` at 1aee41e, in the same folder, rebuilt nothing. It
   ran ``signoff run --release`` and the own checks (Verdict below).
5. ``make views`` and the views' checks ran in the same folder at
   3e7f986, beside step 2. ``flow/views.tcl``, ``flow/views_lib.tcl``
   and ``flow/handoff_sdc.tcl`` are the same at both commits.
   ``check-handoff-sdc`` and its demo read the sign-off report, so they ran
   again after step 4.

The plan for release 1.1 asks for one commit from the first stage to the
last. Here the stages ran at 3e7f986 and the release's sign-off at
1aee41e, with every stage input unchanged between the two.

So ``make release`` ran again at 1aee41e alone, in a second empty build
folder. Its stages gave the same layout:

- the same logs, line for line, from synthesis to global route, apart from
  times;
- the same detailed-routing marker counts, pass by pass;
- the same 19 ECO swaps;
- the same GDS digest (909f790d...8ff5);
- a layout picture identical byte for byte.

Its ``signoff run --release`` then ended in ``SIGNOFF PASS snipe_ltssm: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with the
record check 17 of 17. Every own check passed too, and ``make release`` exited 0. So release 1.1
also stands built and signed off from commit 1aee41e alone, from its first
stage to its last.

Verdict
-------

.. code-block:: text

   make release   (at 1aee41e: signoff run signoff/snipe_ltssm.toml -j 8 --release)
   PASS  electrical   19 of 19 items passed, 500 s
   PASS  slack        63 of 63 items passed, 503 s
   PASS  power        6 of 6 items passed, 654 s
   PASS  ir           2 of 2 items passed, 880 s
   PASS  routing      6 of 6 items passed, 908 s
   PASS  drc          3 of 3 items passed, 951 s
   PASS  mutants      2 of 2 items passed, 1009 s
   PASS  clocks       21 of 21 items passed, 1498 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS snipe_ltssm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``report.json`` has ``"release": true``, and the run's figures equal the
record run's: 135.854 mW, setup +16.557 ps, hold +8.299 ps. Every own check
of ``make release`` (``CLOCK_RELEASE=1``) passed: the reset X check, the
clock pulses, the clock report, the floorplan check on the placed and on the
final database, the scan shift through all 48 chains, and the SLVT share
(1.3% of 90,504 cells).

Before and after
----------------

Release 1.0 figures are from the rebuild of release 1.0 (``release_1_0_1.rst``).
Release 1.1 figures are from the record run of step 2, unless a row says
otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.0
     - release-1.1
   * - Power at TT, workload run (``power_mw``)
     - 173.73 mW
     - 135.85 mW
   * - of which fixed SRAM figures of the drop analysis
     - 39.5 mW
     - 39.5 mW
   * - Deskew SRAMs (16)
     - 88.21 mW
     - 52.67 mW
   * - Registers (13,774)
     - 18.40 mW
     - 18.39 mW
   * - Clock tree buffers
     - 14.48 mW (827)
     - 14.32 mW (830)
   * - Other logic
     - 5.67 mW
     - 5.74 mW
   * - Microcode SRAMs (2)
     - 4.83 mW
     - 4.83 mW
   * - Results SRAM
     - 2.42 mW
     - 0.14 mW
   * - Hold buffers
     - 0.21 mW
     - 0.20 mW
   * - Clock gates and muxes
     - 0.01 mW (69)
     - 0.06 mW (86)
   * - By unit: deskew lanes, lane slices, top level, sequencer, results
     - 90.72, 17.28, 14.56, 5.48, 2.44 mW
     - 55.08, 17.19, 14.61, 5.48, 0.15 mW
   * - Internal, switching, leakage power
     - 121.46, 10.20, 2.57 mW
     - 83.72, 10.06, 2.58 mW
   * - Setup slack, worst (func SS)
     - +18.1 ps
     - +16.6 ps
   * - Hold slack, worst
     - +7.4 ps (shift FF)
     - +8.3 ps (FF, every mode)
   * - Nominal insertion at SS, func: seq_clk, pclk, cfg_clk
     - 311.1, 320.9, 328.2 ps
     - 329.5, 329.3, 325.5 ps
   * - Nominal insertion at SS, capture
     - 311.6, 320.4, 324.0 ps
     - 328.9, 324.2, 323.1 ps
   * - Nominal insertion at SS, shift (scan_clk)
     - 283.2, 290.8, 324.0 ps
     - 300.7, 294.7, 323.1 ps
   * - Skew (late arrivals), func SS: seq_clk, pclk, cfg_clk
     - 42.8, 44.3, 13.1 ps
     - 40.9, 54.4, 14.2 ps
   * - Skew, worst over modes and corners
     - 44.3 ps
     - 54.5 ps (capture SS, pclk)
   * - Hold buffers
     - 5,784
     - 5,991
   * - Placed cells, cell area
     - 89,437, 12,633 um2
     - 90,504, 12,741 um2
   * - Die, utilization after routing
     - 229.50 x 114.75 um, 64.9%
     - 229.50 x 114.75 um, 65.3%
   * - Wire length
     - 594,791 um
     - 601,318 um
   * - Detailed route markers after each pass
     - 27,940, 3,400, 2,519, 71, 1, 1, none
     - 27,561, 3,619, 2,293, 73, 9, 7, 7, none
   * - DRC (default draw), LVS
     - no violation, pass
     - no violation, pass
   * - Static IR drop, VDD
     - 2.09%
     - 1.48%
   * - SLVT share
     - 1.1%
     - 1.3%
   * - Coverage, lines and branches
     - 99.37%, 98.60%
     - 99.37%, 98.60%
   * - Mutants, default draw
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Mutants, seed 1
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - Mutants, seed 2
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Throughput, latency (bench ``test=workload``)
     - 512 bits per cycle, 6 cycles
     - 512 bits per cycle, 6 cycles

Sources of the figures:

- Power by group and unit: ``scripts/power_breakdown.py`` on each run's
  ``power/instances.tsv``.
- Insertion and skew: ``scripts/clock_report`` on each final database.
  Release 1.1's figures come from its own checks at 3e7f986. Release 1.0's
  were measured at 1aee41e's scripts on the rebuilt release-1.0 database.
- Mutants of seeds 1 and 2: ``signoff run --only mutants --seed N`` at
  3e7f986, whose RTL and bench are release 1.1's.

The power saving, 37.9 mW, is all in the SRAMs: 35.5 mW in the deskew write
ports and 2.3 mW in the results SRAM. Every other group moved by less than
0.2 mW. The microcode SRAMs stay ungated, as planned.

Seed 1 of the mutants catches 28 of 30 against a bar of 26. Its survivors:

- Mutant 7: lane 8's write gate with its clock inverted. It writes the same
  word half a cycle later, which no zero-delay simulation tells apart.
- Mutant 13: ``read_q`` stuck at 1 in the microcode unit, a part of the
  logic that did not change.

The bench is locked, so both stand as listed survivors.

Clocks and gates
----------------

The clock report at 3e7f986 finds every domain's nominal mean inside the
320 to 350 ps window in func and capture at SS. Skew is at most 54.5 ps
everywhere, against 80. All 17 gated SRAM clock pins (every deskew
``wclk`` and the results ``clk``) sit behind their own gates, and no other
SRAM pin does. Sign-off's clocks check passes 21 of 21 items, and its slack
check passes every setup, hold, recovery, removal, gating and pulse-width
item in every mode and corner. In the tree stage's estimate, the gated
write clocks arrive between 2.7 ps after and 14.0 ps before the mean of the
pclk registers, and the results SRAM's clock 5.4 ps after the mean of the
seq_clk registers.

The tree stage moved one register to a nearer leaf buffer. The builder had
put ``u_condition/u_sync_aligned/stage1_q`` 134.7 um from its buffer, and
it is now 17.4 um from another. Global route:

- inserted 284 buffers in 30 nets, which were either over 80 loads or
  over the 25% slew margin;
- inserted 73 hold buffers on paths between domains in shift, with the
  30 ps margin.

The ECO swapped 19 cells to SL for setup, and no pin stayed over 310 ps of
slew.

Hand-off views
--------------

``make views`` (572 s) wrote the 22 files below in ``build/views/``: GDS,
LEF, netlist, SPEF, and, for each mode at SS and FF, a stand-alone SDC, a
setup model and an early (hold) model. Each mode and corner was written in
an OpenROAD session of its own. The checks:

.. code-block:: text

   make compare-models        compare_models: PASS (largest optimism and pessimism 0.0 ps, to the report's 0.1 ps, in every port group, mode and corner)
   make compare-models-demo   fails the check on a hold arc 2.0 ps optimistic and on a missing setup arc, as it must
   make check-abstract        83 passed, 0 failed; check_abstract: PASS
   make check-abstract-demo   fails the check on an unreadable LEF, as it must
   make clock-report-demo     fails the gate check on lane 5's write clock taken off its gate, as it must
   make own-checks-demo       fails the scan and SLVT checks on their broken databases, as it must
   make check-handoff-sdc     check_handoff_sdc: PASS (12 worst slacks and 96 port-group slacks within 0.001 ps of the flow's, after step 4)
   make check-handoff-sdc-demo fails the check on a hand-off SDC whose PIPE input budget is 5 ps late, as it must

GDS digest with the dates zeroed (``scripts/gds_digest.py``):
``909f790d5fc129eb37d6bfb3421ddf4df5cc3368848a0c83edf9ff4b4f208ff5``
(12,978,301 records). The sha256 of each view file:

.. code-block:: text

   06709e2bb4ca4b612491ae6a51cde0765d9572bcdeb14901bf837491f927c416  snipe_ltssm.gds
   2770bb4e9b85c93e74c4126ef4af2c7ba6bfc38c29102adad294b65a70df1c15  snipe_ltssm.lef
   d571276056d332a0388dd1de5e6edf4eff4ede6eef2d1862e6a27dd456bf5e72  snipe_ltssm.spef
   e870b2f0b9296975bb5df67f23d4fc0a0514a528d7d348f7b11c9bce0d2b2288  snipe_ltssm.v
   d857cd13540ed582287b1c7bd4f7fc91d57cfdea956220983e5b7b67369708c8  snipe_ltssm_capture_FF.lib
   2730ab3e71e9766709032c5f379a3b5a6309b9a5fc82a28f990297f36f8fad25  snipe_ltssm_capture_FF.sdc
   f3ce29611581c90759467f300b8e5511bd821b4e198f1ec59cf678e28e6a631e  snipe_ltssm_capture_FF_early.lib
   5cdaf135f7f6f2911c04103272c06e974a82cf7a1c2c9c99d4b4ca7ffb8e1515  snipe_ltssm_capture_SS.lib
   3b09a2f9dd05512693f7ff4ba27d096a3fb6d0aaa83152844da5a488daaf94a0  snipe_ltssm_capture_SS.sdc
   73d8f993d8b75461469c3abb6718a12b285a9ca7f2665a25699a105f89144252  snipe_ltssm_capture_SS_early.lib
   d4c72ee390dcf7b310f15b0d8ffb09043d33c0212e82e165b3c9775c998a79e7  snipe_ltssm_func_FF.lib
   94ae226c115c748f2ef0ffe5794bf59358a997030ce5f0a7f5c216b32539daee  snipe_ltssm_func_FF.sdc
   8caf6f41627b7eb8db33a85df8b894187bb396df683358543710fd980c278ab9  snipe_ltssm_func_FF_early.lib
   27dbc747d8cade8b857c8c38a7e8c71f1a2e02bce373284dc36e75494ffa4b3c  snipe_ltssm_func_SS.lib
   16a5d4735b6c50e26625423c271130056f0e38ba4af3868bfebe4075796522fd  snipe_ltssm_func_SS.sdc
   3ef9d62446c31bfe228cde60b4b2e06110efa0f63259c7eb9953b28f8db26563  snipe_ltssm_func_SS_early.lib
   1245eba2f16e4d760316d6410b5867ea56c821e8e4aba3708f593f5cfd6589fa  snipe_ltssm_shift_FF.lib
   9ac24b2b0c6d7019f9fd1993a41635ad255edf7108693bcc21dd706180d29024  snipe_ltssm_shift_FF.sdc
   746cb9ccb6e3f983617d24466b9d147bd79bd10d980b0f4b6a6bd837f453e3ae  snipe_ltssm_shift_FF_early.lib
   855584534b78dbd9776545821fe2572196998e73e0e8c1abfdb5c674b12cf4f5  snipe_ltssm_shift_SS.lib
   6bb6a665d5b457784aa35f5d09d865d1efe07d5d19b21e9eb4eebcc22bbb080f  snipe_ltssm_shift_SS.sdc
   d637866d602405e60204124ccc61377dc2002815c569a683a399288e9e73f616  snipe_ltssm_shift_SS_early.lib

The GDS, SPEF and netlist carry dates, so their sha256 changes from one
stream to the next even for the same layout.

Machine time
------------

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
   * - Synthesis to the tree stage, with its shift session
     - 22
   * - Global route and its shift session
     - 16
   * - Detailed routing (eight threads)
     - 47
   * - ECO, final database, GDS and picture
     - 3
   * - Own checks (first ``make release``)
     - 6
   * - ``make views``
     - 10
   * - ``signoff run --record`` (eight jobs)
     - 29
   * - ``signoff run --release`` and own checks (second ``make release``)
     - 30

Open
----

- Hold buffers: 5,991 against the 5,784 of release 1.0 that the plan
  holds as a ceiling (+207, 3.6%).
  - 4,438 of them went in at the tree stage (4,338 in release 1.0) and 839
    at placement.
  - On power-3's layout, traced from each buffer to its endpoint, most
    of them feed scan ``SI`` pins.
  - The repair of paths between domains in shift (353b8ea) added 73.
  - Nothing in the flow aims at this count yet; the hold margins of the
    tree and global-route stages are the levers. It stays open.
- No power report was run at placement or at the tree stage on power-3
  or on this build, although the plan asks for one before routing. The
  saving was taken from power-1's activity analysis, and the power figure
  is the sign-off run's on the routed layout.
- Register banks stay ungated. The lane histories would save about 2.7 mW
  (``power_1.rst``).
- Seed-1 mutants 7 and 13 survive, as above.

.. image:: release_1_1.png
