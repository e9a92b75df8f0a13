review-1: DRC and mutants on further draws
==========================================

Sign-off's DRC deck runs on a sample of the die's windows, and its mutant
check on one draw of mutants. signoff-7 passed both on their default draws
(56 of 276 windows, 30 of 30 and 20 of 20 mutants). Here we ran both checks
again under further seeds (``signoff run --only drc --seed N`` and
``--only mutants --seed N``, each with its own ``--out``) on route-7's GDS and
on the RTL, to see what the default draws leave out.

DRC
---

Seven further draws ran on route-7's ``final.gds`` (sha256 ``243149d0...``),
two jobs each, four and then three side by side.

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Markers judged
     - Stock-rule markers (not judged)
     - Time
   * - default (signoff-7)
     - 56
     - 0
     - 24,693 in 17 rules
     - 2,063 s
   * - seed 1
     - 56
     - 0
     - 24,246 in 18 rules
     - 2,625 s
   * - seed 2
     - 56
     - 0
     - 24,551 in 16 rules
     - 2,531 s
   * - seed 3
     - 56
     - 0
     - 24,835 in 16 rules
     - 2,370 s
   * - seed 4
     - 56
     - 0
     - 24,691 in 17 rules
     - 2,474 s
   * - seed 5
     - 56
     - 0
     - 23,908 in 17 rules
     - 1,562 s
   * - seed 6
     - 56
     - 0
     - 24,463 in 17 rules
     - 1,624 s
   * - seed 7
     - 56
     - 0
     - 24,366 in 16 rules
     - 1,558 s

No draw found a marker in a rule that stock blocks keep clean, so there was
nothing to fix in the flow. Together the eight draws covered 212 of the 276
windows (``scripts/drc_windows.py``, which places each window by the cells
and wires that its clip holds; the first five draws alone covered 178). The
map has north at the top; each digit is the number of draws that ran the
window, and a dot marks a window that no draw ran:

.. code-block:: text

   row 11 1.122113321.12441142..1
   row 10 3343311..15...21.1.1.11
   row  9 1.233.1.1.2...11.2.1...
   row  8 ..22123232.3323211.1221
   row  7 ..12121422264223321..31
   row  6 ..1.163124332412231.122
   row  5 ..12423121242.343434114
   row  4 ....2231112.231122331.4
   row  3 ..1..35.331224213423222
   row  2 ...12311121.23341112121
   row  1 ..1131.21233114131.1.13
   row  0 ..12142332333.22311.31.

The draw favors the windows that hold most wires, so the 64 windows that no
draw ran are mostly where there are few: 34 lie at least half over an SRAM
(of the 38 such windows on the die), over the deskew SRAM row in rows 9 and
10 and over the microcode and results SRAMs in the two west columns. 7 more
are on the die's edge, and 23 are logic windows inside the die. The SRAMs
are black boxes with no layout, so the deck checks only the block's own
wires over them. The windows that were never drawn stay unchecked by the
deck. Release 1.0's GDS holds the same shapes as route-7's (``runs/release_1.rst``),
so these draws stand for it.

Mutants
-------

The bench caught every mutant of the default draw, but not of the two
others:

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (route-7's bench)
     - After (new directed checks)
   * - default
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - seed 1
     - FAIL: 24 of 30 (bar 26), 18 of 20
     - 29 of 30, 20 of 20
   * - seed 2
     - 28 of 30, 19 of 20
     - 30 of 30, 20 of 20

Each survivor changed behaviour that the interface specification defines
but that no run exercised. We added one directed check for each, inside the
existing runs (the bench keeps its twelve runs, 11.7 s in all):

.. list-table::
   :header-rows: 1

   * - Mutant
     - What no run exercised
     - New check (run)
   * - seed 1, 5: transmit schedule, ``next_data``
     - DATA on a single lane
     - Each lane alone in DATA with the others idle, every data word against
       the DLL words taken (``cmd_busy``)
   * - seed 1, 16: condition unit, ``all_lanes``
     - all-lane conditions with one active lane
     - ``ACTIVE_LANES`` one lane at a time, all-lane and any-lane conditions
       against the model (``workload``)
   * - seed 1, 28: snapshot stage
     - a new entry between the copy and the ``seq_clk`` capture
     - A TS1 arriving while the snapshot is held must not replace it
       (``snapshot``)
   * - seed 1, 30: ``pclk`` clock gate clock pin
     - capture with the ``pclk`` domain running
     - Capture with the lanes sending TS1: one or two output changes, each
       on a rising ``pclk`` edge (``seq_reset``)
   * - seed 1, 31: ``pclk`` scan mux select
     - a short low on ``scan_en`` in shift
     - No ``pclk``-domain output may change (``seq_reset``)
   * - seed 1, 105: descrambler reseed
     - an EIEOS block cut short
     - A two-word EIEOS between data blocks must not reseed the descrambler
       (``snapshot``)
   * - seed 1, 109: TS1 run counter
     - a ``TS1_8`` clear after a run of more than 16 TS1
     - 41 clears about every 20 TS1 on skewed lanes (``snapshot``)
   * - seed 2, 1: sync error counter, bit 11
     - counts past 2,047
     - 4,200 bad sync headers and PHY errors, ``ERRORS`` of every lane
       (``snapshot``)
   * - seed 2, 14 and 91: clock controllers
     - the number of edges that shift and capture give each domain
     - Reset release counted in ``scan_clk`` edges in shift and in capture
       pulses (``seq_reset``)

Mutant 12 of seed 1 stays. It keeps microcode bank 1's read enable on at
all times. We worked through every use of bank 1's read data and found it
equivalent: the data reaches the outputs only through fields that act while
the sequencer runs, and every cycle of a run has the bank enabled in both
designs (by the loop select or by the start pulse); a port read enables the
bank before the data is taken, and the write enable is unchanged. The
command's own proof did not finish on this design, so it is counted as a
survivor, within the bar.

The counts after the change are from runs of all three draws at commit
8c8de80, which holds the final bench. With the new checks, coverage rose to
99.37% of lines and 98.60% of branches (99.19% and 98.40% before), and the
gate-level runs of the sign-off command pass on the synthesized and the
final netlist of route-7 (24 of 24).

The first version of the shift check compared the whole ``DOMAINS``
register after a shift. On the final netlist (gate-level run of the
sign-off command, all four starts) it read 0x7 where 0x3 was expected:
bit 2 reports the ``pclk`` handshake, whose flops the shift had loaded from
the chains. After a shift only the release bits are defined, so the check
now reads those two.

Not run
-------

The windows that no draw ran (64) are not checked by the deck. No further
mutant seed was tried.
