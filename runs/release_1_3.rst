release-1.3: handshakes across resets and clock stops, deskew markers by kind
============================================================================

Release 1.3 is commit 6b9b8be. It repairs three faults of release 1.2's RTL and
lays the design out once more, by a new run from synthesis. Each repair came
with bench checks that fail on release 1.2's RTL (commit d8d3255) and pass
now. No ECO or metal-change script was written for release 1.2 or 1.3, so
none stays in the tree.

.. list-table::
   :header-rows: 1

   * - Fault in release 1.2
     - Cause
     - Repair
   * - A ``pclk`` register read that ``pclk_rst_n`` cut after the answer
       returned zero without an error (``pclk_reset`` run: 13 of 27 reset
       edges on d8d3255)
     - The ``pclk`` side cleared its read data on the first reset edge,
       while the port still took the acknowledge that it had synchronized
       before its view of the reset fell
     - The ``pclk`` register side and the snapshot stage keep their answer
       data through their reset and when the request falls, as the
       ``seq_clk`` bridge did (3b3f995, 7d26ba4)
   * - After a ``seq_clk`` or ``cfg_clk`` reset while ``pclk`` was stopped,
       an old command, snapshot or register handshake answered the new
       request: a command lost, a snapshot of the old lane, a register read
       of zero or of another register
     - Since release 1.2 each view and request synchronizer is a register of
       the observer's clock, so after a restart the ``pclk`` side acted for
       two edges on the request and view from before the stop
     - The ``pclk`` command stage and register side return a taken level,
       and the requester raises no new request until it is low; writes,
       command applies and register acknowledges come no earlier than the
       third edge after the ``pclk`` side takes a request; the sequencer
       holds a snapshot lane four cycles with the acknowledge low; each
       answering side leaves its own reset waiting for the request to fall
       (3b3f995, 5c11f56, a664e24)
   * - An EIEOS that only lanes 0 to 7 received paired with the first word
       after the next SKP on lanes 8 to 15, and nothing was delivered until
       the SDS
     - Each lane held the first marker in the window, of any kind
     - Each lane notes its first marker and its first later one of another
       kind (EIEOS, SDS, other), and the controller aligns on the first kind
       that every active lane has noted (3b3f995)

The handshake repair took three rounds. Probe simulations of the handshake
modules alone, outside the bench, found after the first round that a
request still in ``pclk``'s synchronizer when ``pclk`` stopped was taken on
the stale edges, and that a short ``pclk`` or ``seq_clk`` reset let the
answering side take the old request again and overwrite its held answer.
The second round's answering side left its reset holding the old request,
and a probe found that a short ``pclk`` reset followed by a ``pclk`` stop
then left command busy set for good; the third round makes a command wait
with its request low in that case. The bench has a check for each of these.

Bench checks
------------

Each check below was run on the RTL of d8d3255 with the new bench, where it
fails, and passes on release 1.3's RTL (``signoff run --only bench``, 18 of 18
items, every run BENCH PASS).

.. list-table::
   :header-rows: 1

   * - Check (run)
     - On d8d3255
   * - Deskew: EIEOS on lanes 0 to 7 alone, then SKP, TS1, SDS and data on
       every lane, lanes 8 to 15 0 to 3 words behind or 1 to 3 ahead
       (``snapshot``)
     - EIEOS words beside TS1 words, a realign event, nothing until the SDS
   * - EIEOS and other markers that complete in the same cycle (``snapshot``)
     - passes there; it failed on a copy of the controller with the kind
       priority reversed
   * - ``LINK`` reads cut by ``pclk_rst_n`` at 27 offsets (``pclk_reset``)
     - 4 reads return zero without an error
   * - ``SKP_INTERVAL`` read of 0x055 cut by a 50 ps ``pclk_rst_n`` pulse at
       121 offsets (``pclk_reset``)
     - 99 return 0x172 (the value after the reset) without an error
   * - Commands in both orders after a ``seq_rst_n`` pulse with ``pclk``
       stopped in mid-handshake (``seq_reset``)
     - the second command neither applied nor dropped with ``CMD_OVERRUN``
   * - Snapshots of lane 12 after a ``seq_rst_n`` pulse with ``pclk`` stopped,
       19 and 51 offsets (``seq_reset``)
     - lane 3's entry (41 of 51)
   * - ``PRESCALE`` read cut by a 50 ps ``seq_rst_n`` pulse at 81 offsets
       (``seq_reset``)
     - 59 return the value after the reset without an error
   * - Accesses after a ``cfg_rst_n`` pulse with ``pclk`` stopped, 56
       attempts, and ``LINK`` reads with ``pclk`` restarting 0.3 to 4.7 ns
       before the request, 45 attempts (``pclk_stop``)
     - reads of zero and a write without effect, all without an error
   * - Commands issued while ``pclk`` is stopped just after a short
       ``pclk_rst_n`` pulse, 70 attempts (``pclk_reset``)
     - passes there; on the second repair round (5c11f56) busy stayed set
       in 8 of 70

The sweeps reach each race from the ports at fixed offsets. On the repaired
RTL an attempt inside a race window and one outside look the same, so the
hit counts come from the failing RTL.

How it was built
----------------

The first run (release-1.3a) started from synthesis with the RTL of a664e24
and the flow of release 1.2 in its own build folder. Synthesis gave 148 um²
more cells than release 1.2 (14,401.5 against 14,253.0 um²; 13,951 flops
against 13,768), nearly all of it the deskew's second marker and its address
mux. CI's floorplan check then failed on the globally placed database:

.. code-block:: text

   FAIL utilization: 55.24% at floorplan, target 54%

The die is fixed since RTL freeze and the locked limits hold it to
26,336 um², so it can't grow. Its west and east edges carry only pins, and
the core was inset by 2.16 um on every side. The core now reaches within
1.08 um (20 sites) of those two edges (commit 44b8bc1), which makes
it 227.34 x 110.43 um. The second run (release-1.3) started from the same
synthesis in a new folder:

.. code-block:: text

   PASS utilization: 54.71% at floorplan, target 54%

with the other 31 floorplan items passing. The first run had reached
detailed routing (global route: no overflow, setup +31.4 ps and hold
+10.4 ps after repair; 2,692 markers in the second pass) and was stopped
there, since its layout could not be released and two detailed routes do not
fit in the machine's memory side by side. The floorplan check also learned to
report a miss listed in ``signoff/pending`` as open, and to fail it under
``make release``; that row was listed while the first run stood and was
taken out again once the wider core met the target.

Stages of release-1.3:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Placement, func SS
     - seq_clk +202.4 ps, pclk +17.9 ps, hold +5.1 ps (FF)
   * - Global route
     - no overflow; setup -22.6 ps before repair, +18.3 ps and hold
       +9.3 ps after
   * - Detailed route markers after each pass
     - 17,473, 3,067, 2,140, 68, 3, 2, 2, none
   * - Routed and extracted, before the ECO
     - setup -116.6 ps, hold +3.9 ps
   * - ECO
     - 30 cells to SL (release 1.2: 143), setup +16.7 ps, hold +3.9 ps
   * - Final
     - 92,046 cells, 5,775 hold buffers, 1,181 SLVT cells, 65%
       utilization, 614,817 um of wire

29 of the 30 swapped cells lie in lane 3's history and descrambler logic
and one in lane 4's (``7_eco_swaps.txt``). The hold buffers come from
placement (842), the tree stage (4,273) and its shift-mode session (281), and
global route (24) and its shift-mode session (358). The wider core left
release 1.2's 5,969 at 5,775, under release 1.0's 5,784.

Sign-off
--------

``make record`` (``signoff run --record``) on that layout, at commit 0774ba8
(the bench, RTL and flow as released), wrote ``runs/signoff.csv``:

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  slack        63 of 63 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    16 of 16 items passed
   PASS  bench        18 of 18 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       21 of 21 items passed
   SIGNOFF PASS snipe_ltssm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Commit 6b9b8be holds the record. ``make release`` at 6b9b8be, in the same
folder, rebuilt nothing (every stage stamp matched) and ran ``signoff run
--release`` and the own checks with ``CLOCK_RELEASE=1``:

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
floorplan check on the placed and on the final database (32 of 32 each, none
open), the scan shift through all 48 chains and the SLVT share (1.3% of
92,046 cells). The clock report puts every domain's nominal mean inside 320
to 350 ps in func and capture at SS (``seq_clk`` 349.3, ``pclk`` 347.3,
``cfg_clk`` 329.0 ps in func), skew at most 43.1 ps (``pclk``, SS), and all
17 gated SRAM clock pins behind their own gates. The ``seq_clk`` mean is
0.7 ps under the window's top.

Views: ``make views`` wrote the 22 files, ``make compare-models`` and ``make
check-abstract`` (83 of 83) passed, and ``make check-handoff-sdc`` passed on the release run's report. Each demo target
(``reset-views-demo``, ``clock-report-demo``, ``own-checks-demo``,
``check-floorplan-demo``, ``check-abstract-demo``, ``check-handoff-sdc-demo``,
``floorplan-image-demo``, ``compare-models-demo``) saw its check fail on its
broken input, as it must. CI (``.ci/run`` from a clean clone with an empty
HOME) passed at 0774ba8 in 16.0 minutes, at low priority beside the detailed
route, and at 4ecaf8f, the record's own commit, in 12.7 minutes.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.2
     - release-1.3
   * - Setup slack, worst (SS)
     - +15.3 ps
     - +16.7 ps
   * - Hold slack, worst (FF)
     - +10.1 ps
     - +8.0 ps
   * - Power at TT, workload run
     - 135.91 mW
     - 136.18 mW
   * - Static IR drop, worst rail
     - 1.48%
     - 1.64%
   * - Core, starting utilization
     - 225.18 x 110.43 um, 54.65%
     - 227.34 x 110.43 um, 54.71%
   * - Placed cells, cell area
     - 90,989, 12,720 um2
     - 92,046, 12,868 um2
   * - Hold buffers
     - 5,969
     - 5,775
   * - Synthesized cells, registers
     - 87,782, 13,825
     - 88,980, 14,008
   * - Timed endpoints, exceptions
     - 118,247, 39
     - 119,711, 39
   * - Wire length
     - 602,881 um
     - 614,817 um
   * - Coverage, lines and branches
     - 99.03%, 98.27%
     - 99.48%, 98.89%
   * - Mutants, default, seed 1, seed 2
     - 30/30 20/20, 28/30 20/20, 29/30 20/20
     - 30/30 20/20, 27/30 20/20, 29/30 20/20
   * - Throughput, latency (bench)
     - 512 bits per cycle, 6 cycles
     - 512 bits per cycle, 6 cycles

Seed 1's new survivor (mutant 15, a bit of lane 6's history count stuck at
0) is equivalent: the count stops at 2. The survivors are listed in the
README's open items.

Open
----

- 92,046 placed cells against the requirements' figure of about 50,000
  (README, Open items).
- Two identical copies of one ordered set that some lanes receive only in
  part can still pair different copies, followed by a realign event; no
  bench case sends that stream.
- The bench's race sweeps show their hits only on the failing RTL.
- No power report ran before routing, as in release 1.2.
