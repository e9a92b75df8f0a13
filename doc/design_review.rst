Design review
=============

The plan was reviewed before design work against the requirements alone. The
review tried to break it by working concrete cases through it step by step:
area and pin counts against the floorplan, timing budgets across boundaries
and corners, the clock and power plans, and the design's own hazards. Only
faults that could be shown with a failing case were kept. Cases 13 to 16 were
found later in the same way, by working further cases through the plan, and
cases 17 and 18 while the specification was written. The
plan has been fixed wherever a fix is listed, and the
specification describes the fixed design.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - A PCIe or CXL link starts at 2.5 GT/s with 8b/10b symbols, and the CXL
       alternate-protocol negotiation runs there too. A slice without K flags
       and with whole-word SKP removal never decodes a 2.5 GT/s TS1, so
       Polling times out.
     - High
     - Not changed. The requirements define the PIPE exchange as 32 bits per
       lane with 128b/130b sync headers. The scope limit is stated.
     - Scope sections of the specification and the integration notes
   * - 2
     - A controller of one mux and one ICG has no path for ``scan_clk`` in
       shift. Moving the mux ahead of the ICG holds the ICG enable at 1 in
       the functional mode, which static timing treats as a stopped clock.
     - Medium
     - ICG on the free clock, then a scan mux on ``scan_en``, then a test mux
       on ``test_mode``, both selects held by case analysis. Crossings keep
       their ``set_max_delay`` bounds in capture.
     - Clock-pulse check of the controllers, scan shift simulation, sign-off
       timing and clock-gating checks in all three modes
   * - 3
     - Microword n clears ``TS1_8`` and microword n+1 branches on it. Clear
       and status cross separately, so 6 to 18 microwords can still see the
       old value, and an acknowledge raised on the same ``pclk`` edge as the
       clear can overtake the status.
     - Medium
     - The slice raises the acknowledge at least two ``pclk`` cycles after
       its status bits change, and the acknowledge passes the same condition
       register as the status. Tables branch on the status only once the
       clear's command busy is clear.
     - ``test=clear_branch,pclk_mhz=1000``,
       ``test=clear_branch,pclk_mhz=250``
   * - 4
     - The west macros are 25.1 um wide, so a lane column is at most 12.2 um
       and a channel between SRAM pairs at most 12.2 um, not 14 um. The
       platform's 10 um halo leaves no rows, and each SRAM input needs about
       five hold buffers for the 50 ps hold.
     - Low
     - Channels sized for pin escape and hold buffers with a halo of about
       2 um, write mask tied, SRAM clock pins clocked about 50 ps ahead of
       the registers that drive them.
     - Floorplan and scan check, ``signoff run --early`` on the placed
       database, hold-buffer count in the placement run record
   * - 5
     - A 260 ps tree passes "at most 350 ps" but is 90 ps off the other
       blocks, more than the 80 ps skew. The stock tree from a west root to
       sinks 270 um away comes out near 400 ps in the functional mode and
       445 ps in capture.
     - High
     - Mean arrival at SS between 320 and 350 ps in both modes, controller
       included. The ``pclk`` tree is designed (M6 trunk under a non-default
       rule, H-tree over the lane row), short trees are padded at the root.
     - Insertion delay and skew script, per domain, after the clock tree
   * - 6
     - With ``pclk`` stopped and ``pclk_rst_n`` low, a synchronizer of plain
       clocked flops never asserts, so other domains see ``pclk`` out of
       reset. A register access waits for an acknowledge that never comes,
       and the condition unit takes unreset lane status.
     - High
     - Each reset port is also synchronized into the other domains, and an
       observer treats a domain as in reset while that copy is low or the
       domain has not reported its release. Accesses to a domain in reset
       get an error at once, with no effect.
     - ``test=pclk_reset``
   * - 7
     - After an odd number of commands a toggle request is 1. A reset of
       ``seq_clk`` alone clears it, and a slice that sees the toggle change
       before the reset flag executes the stale command bus.
     - High
     - Four-phase level handshakes. A requester resets with its request
       low, an answering side resets as if it had taken a request and lets
       go once it sees the request low, held data is not reset, and after a
       reset no new request starts until the synchronized acknowledge and,
       where the answering side has one, the taken level are low.
     - ``test=seq_reset``, ``test=pclk_reset``, ``test=cfg_reset``
   * - 8
     - The sequencer loop budget of 1176 − 30 − 240 − 55 = 851 ps leaves out
       the 5% late derate and the skew between the condition register and the
       SRAM clock pins, which bring it to about 730 ps.
     - Low
     - The plan states about 730 ps and puts the condition register and both
       microcode SRAMs on one clock leaf.
     - Loop slack in the first placement run record
   * - 9
     - The IR limit is shared between levels of a hierarchy, and a block fed
       over all its M7 pins shows a drop far under 3%.
     - Medium
     - Not changed. The block is flat, so 3% per rail is its own limit. The
       analysis feeds it over its M7 supply pins as the top connects them,
       and the integration notes give the measured drop for the top's budget.
     - Sign-off ``ir`` check, integration notes (section Power)
   * - 10
     - With a synchronizer in each slice, a request reaching lane 15 200 ps
       after lane 0 resolves one ``pclk`` later in about one command of five.
       Across a block boundary, lanes 0 to 14 enter the data stream one block
       before lane 15, 4 ns of transmit lane-to-lane skew.
     - High
     - The request is synchronized once in the central command stage,
       forwarded through the same number of registers to all slices and
       applied at the next boundary of a shared transmit block counter, with
       one acknowledge.
     - Bench assertion in all runs: all active lanes change their
       transmitted block type on the same block boundary
   * - 11
     - At 32 GT/s a TS1 lasts 4 ``pclk`` cycles, and a ``seq_clk`` capture
       of a toggled snapshot takes up to about 4.7 ns, so one stored result
       can mix coefficients from two TS1.
     - Medium
     - The snapshot is a four-phase handshake, and the lane holds its
       snapshot register until the acknowledge while its history keeps
       updating.
     - ``test=snapshot``
   * - 12
     - Each PHY lane drops data valid one cycle in 65 at its own phase, so a
       lane chosen as last-arriving can wait on another lane and read 7 or 8
       cycles, and a window without drain reads 511.9 on a correct design.
     - Medium
     - Latency counts from the cycle in which the last of a word's sixteen
       lane words is on PIPE. Throughput counts the words that entered in
       the window and drains them before counting deliveries.
     - ``test=workload``
   * - 13
     - Microwords cannot stall, and command A's acknowledge is still high
       when command B is issued. A wait for B's acknowledge then passes on
       A's, and the table goes on before B has acted.
     - High
     - A command-busy condition, set on the edge that issues a command and
       cleared once its acknowledge has returned low. Tables wait on busy
       clear, never on the raw acknowledge.
     - ``test=cmd_busy``
   * - 14
     - ``pclk_rst_n`` falls and rises again while ``pclk`` is stopped. No
       ``pclk`` flop has been reset, yet the other domains see the reset end,
       so stale lane status and deskew state count as valid.
     - High
     - Reset synchronizers assert asynchronously. A release report is cleared
       asynchronously by the reset port and set only after ``pclk`` has
       applied and released the reset, and other domains wait for it.
     - ``test=pclk_reset``
   * - 15
     - ``pclk`` stops without a reset during a rate change, and a register
       access to ``pclk`` logic waits for an acknowledge that does not come,
       which hangs the register port and every later access.
     - High
     - A 256-cycle ``cfg_clk`` timeout answers with an error. The bridge
       request stays held until the late handshake ends or ``pclk`` is
       reset, and further ``pclk`` accesses are refused meanwhile. A
       timed-out write may still take effect.
     - ``test=pclk_stop``
   * - 16
     - The controller cannot place both modes in the 320 to 350 ps window,
       because capture also passes the ICG and the scan mux, about 45 ps more
       than the functional path.
     - Medium
     - A matched delay on the functional branch into the test mux, added in
       the clock-tree stage.
     - Insertion delay and skew script after the clock tree (not built yet)
   * - 17
     - A table waits on command busy in the word right after ``CMD_ISSUE``.
       The condition register still holds the busy of the cycle before, so
       the wait passes at once and the next command is dropped with an
       overrun, which undoes case 13.
     - High
     - Conditions made inside the sequencer, busy among them, are loaded
       into the condition register from their next value, so the next
       microword sees the change.
     - ``test=cmd_busy``
   * - 18
     - ``pclk`` stops while ``pclk_rst_n`` is low. The synchronous flops keep
       ``dll_rx_valid`` and ``dll_tx_ready`` high, and the DLL makes a
       transfer on the first edge after ``pclk`` restarts. ``cfg_ack`` can
       likewise stay high for one edge after ``cfg_rst_n`` falls.
     - Medium
     - The three outputs are gated by their domain's reset synchronizer,
       which asserts without a clock.
     - ``test=pclk_reset``, ``test=cfg_reset`` and the always-on bench
       assertion that these outputs are low in reset
   * - 19
     - The interface specification said that every ``LANE_ENABLE`` restarts
       alignment, while the read controller restarts only when a lane is
       added. A bench check written from the specification showed the
       difference.
     - Low
     - The specification now says that only a command that adds a lane
       restarts alignment, since removing a lane leaves the others' markers
       valid.
     - ``test=snapshot`` (lanes removed and added again)
