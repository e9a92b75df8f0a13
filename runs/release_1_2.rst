release-1.2: repairs of the RTL and constraints, one new layout
================================================================

Release 1.2 is commit a465533. It repairs six faults of release 1.1's RTL
and constraints and lays the design out once more. Each repair came with a
test that fails on release 1.1's RTL (bench at b3b7086 with the RTL of
5808cb9 swapped in, or the reset view check) and passes now.

.. list-table::
   :header-rows: 1

   * - Fault in release 1.1
     - Cause
     - Repair (commit)
   * - Every lane sent the 64 GT/s EIEOS (eight 00h, eight FFh) at 8, 16
       and 32 GT/s
     - The transmit builder formed the word from the word index alone
     - The builder takes the rate, and the command stage hands it the rate
       of the next cycle, so every EIEOS word follows ``pipe_rate`` of its
       own cycle (e107e39, a03ef03)
   * - With two markers closer together than the lane skew (SKP one block
       before SDS, two EIEOS in a row), lanes paired different markers,
       counted a realign event and lost the data after the SDS
     - Unaligned, each lane stood on its newest marker, and the controller
       aligned as soon as every lane held one
     - A window opened by the first marker after 12 quiet cycles, in which
       each lane takes its first marker (722e72f)
   * - A ``LANE_ENABLE`` that added a lane delivered one stale word when
       aligned, and kept old markers when unaligned
     - The word in flight was delivered with the new lane set, and an add
       while unaligned was ignored
     - An add restarts the controller in any state, drops the held markers
       and the word in flight (93d5910, 722e72f)
   * - Microcode that writes the results memory in every cycle held a
       register access for ever, and a ``cfg_rst_n`` pulse left the port
       hung
     - The sequencer always went first, and the ``seq_clk`` bridge left its
       wait state only on an answer
     - An access held off for 16 cycles ends with an error, and the bridge
       ends an access whose request was withdrawn (ac573b9)
   * - Another domain's reset reached state machines of several flops
       asynchronously, and a 50 ps pulse with ``pclk`` stopped showed
       ``pclk`` ready for one ``seq_clk`` cycle at 19 of 148 positions
     - The view was an AND of an asynchronously cleared copy and a
       synchronized release report, with nothing ordering the two
     - The view registers its output in two flops of its own clock, and the
       reset copy has six stages, which outlast the release report's fall
       (834762a, d5efae4)
   * - ``scan_en`` was timed in no mode
     - Every mode held it by case analysis at the port
     - ``shift`` and ``capture`` hold only the scan muxes' select pins, and
       the port has the tester's budget and a 2.0 ns bound after it in
       capture (b2c7090, 3658773); the flow builds a buffer tree for it
       (b63c08a)

The first deskew repair, a quiet window after which each lane stood on its
newest marker (93d5910), paired the right markers, but the words that the
last lane wrote during the window were then delivered late, up to t+18
against the 7-cycle limit. It never reached a layout. The window rule
aligns in the cycle after the last lane's marker, so the latency stays 6.

How it was built
----------------

``make final`` ran every stage, from synthesis to GDS, with the RTL,
constraints and flow of commit a03ef03, in one build folder on eight and four
threads. Two earlier starts in that folder were stopped: one at the tree
stage, when the EIEOS rate fix changed the RTL, and one after global
placement, when ``capture.sdc`` changed (below). The stamps are content
hashes, so every stage ran again from synthesis.

``scan_en`` placement: on the earlier RTL's placed database, the capture
bound read -553.9 ps at 13,749 SE pins. ``repair_design`` had strung the
net into a chain of about fifty slew buffers (2,516 ps to the last pin), and
``repair_design -buffer_gain 4`` on that net alone gave the same chain.
``flow/global_place.tcl`` now places a tree before the repair:

.. code-block:: text

   scan_en tree: 13781 loads, 636 leaf, 37 branch and 3 root buffers

Its worst path was 428 ps on that database. The constraint check of the
globally placed database then found the SE pins unconstrained in capture,
since an input with no input delay reached only through ``set_max_delay``
is not a clocked path for ``check_setup``. ``scan_en`` therefore keeps the
tester's 2.5 ns budget in capture, and the bound from the port is 4.5 ns.
After that the check reported no unconstrained endpoint in any mode, and
``signoff run --early`` on the globally placed database passed (5 passed).

Stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Placement, func SS
     - seq_clk +222.1 ps, pclk +5.4 ps, hold +5.0 ps (FF)
   * - Global route
     - no overflow; setup +20.8 ps, hold +9.7 ps after repair
   * - Detailed route markers after each pass
     - 28,042, 3,190, 2,286, 61, 1, 1, none
   * - Routed and extracted, before the ECO
     - setup -109.9 ps
   * - ECO
     - 143 cells to SL (release 1.1: 19), setup +15.3 ps, hold +7.0 ps,
       no pin over 310 ps of slew
   * - Final
     - 90,989 cells, 5,969 hold buffers, 1,472 SLVT cells, 65.2%
       utilization, 602,881 um of wire

The 143 swapped cells lie in the history, status and parser logic of lanes
1, 6, 10 and 13, which the repairs did not touch (``7_eco_swaps.txt``). The
routed misses themselves were not listed path by path; the ECO closed them
in one round.

Sign-off
--------

``make record`` (``signoff run --record``) on that layout, at commit
4957797 (bench and model as released):

.. code-block:: text

   PASS  crossings    16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        18 of 18 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        63 of 63 items passed
   PASS  clocks       21 of 21 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF PASS snipe_ltssm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Commit a465533 holds the record, ``runs/signoff.csv``. ``make release`` at
a465533, in the same folder, rebuilt nothing (every stage stamp matched) and
ran ``signoff run --release`` and the own checks with ``CLOCK_RELEASE=1``:

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  crossings    16 of 16 items passed
   PASS  power        6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       21 of 21 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS snipe_ltssm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``report.json`` has ``"release": true``. Every own check passed: the reset X
check, the reset view check, the clock pulses, the clock report, the
floorplan check on the placed and on the final database (32 of 32 each), the
scan shift through all 48 chains and the SLVT share (1.6% of 90,989 cells).
The clock report puts every domain's nominal mean inside 320 to 350 ps in
func and capture at SS (``seq_clk`` 340.6, ``pclk`` 332.1, ``cfg_clk``
330.0 ps in func), skew at most 67.4 ps (``pclk``, SS), and all 17 gated
SRAM clock pins behind their own gates.

Views: ``make views`` wrote the 22 files, ``make compare-models`` passed
(every arc within 0.0 ps, 0.1 ps resolution, in every mode and corner;
``scan_en`` has arcs in the shift and capture models), ``make
check-abstract`` passed 83 of 83, and ``make check-handoff-sdc`` passed on
the release run's report. Each demo target (``reset-views-demo``,
``clock-report-demo``, ``own-checks-demo``, ``check-floorplan-demo``,
``check-abstract-demo``, ``check-handoff-sdc-demo``,
``floorplan-image-demo``, ``compare-models-demo``) then saw its check fail
on its broken input, as it must. CI (``.ci/run`` from a clean clone with an
empty HOME) passed at 60ae272 in 15.1 minutes.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.1
     - release-1.2
   * - Setup slack, worst (SS)
     - +16.6 ps
     - +15.3 ps
   * - Hold slack, worst (FF)
     - +8.3 ps
     - +10.1 ps
   * - Power at TT, workload run
     - 135.85 mW
     - 135.91 mW
   * - Static IR drop, worst rail
     - 1.48%
     - 1.48%
   * - Placed cells, cell area
     - 90,504, 12,741 um2
     - 90,989, 12,720 um2
   * - Hold buffers
     - 5,991
     - 5,969
   * - Synthesized cells, registers
     - 87,403, 13,774
     - 87,782, 13,825
   * - Timed endpoints, exceptions
     - 90,387, 34
     - 118,247, 39
   * - Wire length
     - 601,318 um
     - 602,881 um
   * - Coverage, lines and branches
     - 99.37%, 98.60%
     - 99.03%, 98.27%
   * - Mutants, default, seed 1, seed 2
     - 30/30 20/20, 28/30 20/20, 30/30 20/20
     - 30/30 20/20, 28/30 20/20, 29/30 20/20
   * - Throughput, latency (bench)
     - 512 bits per cycle, 6 cycles
     - 512 bits per cycle, 6 cycles

The timed endpoints grow by the SE pins that ``scan_en`` now reaches in
shift and capture. Mutants of seeds 1 and 2 come from ``signoff run --only
coverage,mutants --seed N`` with the bench at b3b7086 and this RTL. The
survivors are listed in the README's open items.

Open
----

- 90,989 placed cells against the requirements' figure of about 50,000
  (README, Open items).
- 5,969 hold buffers against release 1.0's 5,784, 185 over.
- The deskew's answer to a marker that only some lanes write, and a narrow
  case of a stale reset view after a stopped clock, both in the README's
  open items.
- No power report ran before routing, as in release 1.1.

Machine time
------------

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
   * - Synthesis to the tree stage, with its shift session
     - 29
   * - Global route and its shift session
     - 20
   * - Detailed routing (eight threads)
     - 47
   * - ECO, final database, GDS and picture
     - 8
   * - ``make views``
     - 10
   * - ``signoff run --record`` (eight jobs)
     - 36

The stages shared the machine with bench and mutant runs.
