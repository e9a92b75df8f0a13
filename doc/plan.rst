Snipe-LTSSM specification
=========================

Snipe-LTSSM is the physical-layer logic of the x16 port of our CXL
memory-expansion controller. Sixteen lane slices take 32 bits per lane per
``pclk`` cycle from the PHY over PIPE, descramble them, parse the ordered sets
and keep a short history of what each lane received. A microcoded sequencer on
its own clock reads the lane status through a condition unit, runs the
training, speed-change and margining tables, and sends commands back to the
slices, which build and scramble the transmit stream. Sixteen two-port SRAMs
deskew the lanes and deliver 512 bits per ``pclk`` cycle to the data link
layer (DLL). A register port on ``cfg_clk`` loads the microcode and reads the
results.

The block is one flat level, ``snipe_ltssm``, taken to an ASAP7 layout at
850 MHz at the slow corner (SS, 0.63 V, 100 C). It is planned as a
229.50 x 114.75 um die with about 85,000 placed cells at a history depth of 2
(section Core size and history depth) and 19 SRAMs. The ports, registers, microword, conditions, commands and
the outcome of collisions at the ports are defined in the interface
specification and are not repeated here.

Scope
-----

The block handles 128b/130b framing only, at 8, 16 and 32 GT/s. The PIPE
exchange is 32 bits per lane per ``pclk`` cycle with 128b/130b sync headers,
and there is no 8b/10b decoder, no K flag and no rate code below 8 GT/s
(``pipe_rate`` 0 is 8 GT/s). The block therefore cannot train a link from 2.5
or 5 GT/s, and the CXL alternate-protocol negotiation, which takes place at
2.5 GT/s, is outside it as well. The integration notes (section Scope) say
what the chip needs instead.

The PIPE signal set also has no power-state, receiver-detection or PHY status
handshake, so receiver detection and power management are outside the
block, and the training tables time a rate change with the sequencer's
timers.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Unit
     - Clock
     - Contents
   * - Lane slice (x16)
     - ``pclk``
     - Receive input register, descrambler (23-bit LFSR), ordered-set parser
       for TS1, TS2, EIEOS, EIOS, SDS, SKP and control SKP, history of
       ``HISTORY_DEPTH`` decoded ordered sets, the twelve status bits,
       transmit ordered-set builder with presets and coefficients, scrambler,
       command receiver, lane registers
   * - Deskew
     - ``pclk``
     - One ``fakeregfile_32x46`` per lane with its write side, one central
       read controller, 512-bit output register
   * - Transmit input
     - ``pclk``
     - DLL transmit register band at the north edge, transport stage to each
       slice, shared transmit block counter
   * - Central command stage
     - ``pclk``
     - Command synchronizer and forwarding registers, snapshot responder,
       central ``pclk`` registers, register bridge end
   * - Condition unit
     - ``seq_clk``
     - Synchronizers for lane status and handshake acknowledges, all-lane,
       any-lane and lane-mask reductions, condition register
   * - Sequencer
     - ``seq_clk``
     - Program counter, next-address logic, two ``fakeram_256x64`` behind one
       microcode wrapper, control-output register, four timers and their
       prescaler, flags, loop counter, command and snapshot requesters
   * - Results memory
     - ``seq_clk``
     - ``fakeram7_256x32`` wrapper and the arbiter between the sequencer and
       the register port
   * - Register port
     - ``cfg_clk``
     - Request and acknowledge protocol, address decode, port registers,
       bridges to ``seq_clk`` and ``pclk`` with the ``pclk`` access timeout
   * - Clock and reset
     - all
     - Clock controllers for ``seq_clk`` and ``pclk``, ``cfg_clk`` test mux,
       reset synchronizers and release reports, clock-gate, mux and
       synchronizer wrappers

SRAMs, clock gates, clock muxes and synchronizers sit behind wrappers, one
module per file. The platform lists ICG cells as don't-use for synthesis, so
the clock-gate wrapper instantiates its cell by name.

Lane slice and receive pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slice registers its PIPE inputs at the south edge, descrambles data-block
words and checks the sync header, then parses ordered sets one word at a time.
A TS1 or TS2 lasts one block of four words, which is four ``pclk`` cycles at
32 GT/s. The parser writes the decoded fields of each ordered set into the
history, updates the status bits and forms the 46-bit deskew word. SKP words
are counted but never written to the deskew buffer.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Stage
   * - 1
     - PIPE input register at the south edge
   * - 2
     - Descramble and sync-header check
   * - 3
     - Ordered-set parse, marker detect, deskew write word
   * - 4
     - SRAM write
   * - 5
     - SRAM read, with the read controller deciding from the pointers written
       at edge 4
   * - 6
     - Output register, driving ``dll_rx_*``

Deskew and its read controller
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane writes into its buffer and keeps its write pointer and the
positions of up to two markers (a marker is the first word of an EIEOS or SDS
block, or the first word after a SKP ordered set). While the deskew is
unaligned, the read pointer stands on the first, and the aligning read
switches to the second through a small address mux. The read controller sits
in the middle of the lane row. It aligns once all active lanes hold a marker
of one kind, then reads one word from each lane in each cycle in
which all active lanes have a word. A marker disagreement or an overflow
sends it back to the unaligned state. Because SKP words are not written, the
variable SKP length that each PHY elastic buffer produces is absorbed without
any extra logic.

Which marker a lane holds is decided by a window. The copies of one marker are
written up to 11 cycles apart across the lanes (skew, SKP variation and a
data-valid gap, see Deskew depth), but one lane can write its next marker only
4 words later. At 32 GT/s with lanes 8 to 15 six words late, a SKP ordered
set one block before an SDS gives exactly that case: lanes 0 to 7 write the
SDS before lanes 8 to 15 write the marker after the SKP, so a lane's newest
marker is not a safe choice. Each lane reports its marker writes on a wire of
its own. The controller counts cycles without a marker write on an active
lane, and the first marker after 12 such cycles opens a window of 12 cycles.
That marker is the earliest copy of its stream position, and every other copy
comes inside the window, so a lane's first marker of a kind there is the
same stream position on every lane.

A marker that only some lanes write breaks the simple rule of taking each
lane's first marker. Lanes gain block lock at different times, so the first
EIEOS after electrical idle can reach lanes 0 to 7 only, and lanes 8 to 15
then take the first word after the next SKP while lanes 0 to 7 hold the
EIEOS. We therefore keep a kind with each marker (EIEOS, SDS or other, from
its ordered-set code). Each lane notes its first marker in the window and its
first later one of another kind, and the controller aligns on the first kind
that every active lane has noted, EIEOS before SDS before other if two
complete together. The lanes that wrote the partial EIEOS hold the marker
after the SKP as their second. Two EIEOS in a row of which some lanes get only
the second still pair different copies, but those words are identical and
the marker check restarts alignment at the next marker.

The controller broadcasts the window as a registered accept bit, and a window
in which no kind completes is dropped. The aligning read comes in the cycle
after the last lane has noted its marker, so the last-arriving lane holds no
backlog and the latency of the aligned stream is the usual t+6. The kind
that completes is broadcast with the read enable and selects each lane's
read address.

A ``LANE_ENABLE`` that adds a lane restarts the controller. The added lane's
buffer has run on while its pointers were ignored, and the other lanes may
hold markers from before the command, so the controller compares the active
lanes with their value of the previous cycle. On a new lane it clears
aligned, drops the word read in the previous cycle and tells every lane to
forget its held marker. A command that only removes lanes needs none of
this.

Transmit input and the shared block counter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One counter in the middle of the lane row divides ``pclk`` cycles into a gap
(one cycle in 65) and 64 words, and the words into blocks of four. Each slice
receives the counter state through the same number of registers, so all lanes
start a block in the same cycle. The DLL transmit word is registered in a band
at the north edge and carried down to each slice, 32 bits per lane, through a
transport stage over the SRAM row.

Central pclk command stage
~~~~~~~~~~~~~~~~~~~~~~~~~~

The command request from ``seq_clk`` is synchronized once, here, and not in
each slice. The stage forwards the held command to all slices through the
same number of ``pclk`` registers, and the addressed slices apply it at the
first block boundary of the shared counter at least two cycles after the
capture, when the stage's view of ``seq_clk`` is no longer one from before a
``pclk`` stop. The stage raises one acknowledge
at least two ``pclk`` cycles after the slices have changed their status bits.
With a synchronizer in each slice, a request that reaches lane 15 some 200 ps
after lane 0 would resolve one cycle later in about one command of five, and
a pattern change could then start a block apart on different lanes.

The same stage answers snapshot requests and register accesses from the
``cfg_clk`` bridge, and holds the central ``pclk`` registers.

Condition unit
~~~~~~~~~~~~~~

The 192 lane status bits are levels that a slice holds until a
``STATUS_CLEAR`` command, so each bit has a two-flop synchronizer. The
first stages are placed beside the condition unit in the west region. The
unit reduces the synchronized bits to the all-lane, any-lane and lane-mask
conditions and loads the condition register in each ``seq_clk`` cycle. The
command acknowledge passes through the same register as the status, which is
what makes a branch after a clear safe.

Sequencer and its one-cycle loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A microword is 128 bits, read from both microcode SRAMs at the same address.
Bank 0 (bits 63 to 0) holds the next address, the condition select, the
polarity, the branch type and the single-bit controls. Bank 1 (bits 127 to 64)
holds command data, counts and addresses, and stays out of the loop.

One microword issues in every ``seq_clk`` cycle. In that cycle the condition
selected by bank 0's read data is taken from the condition register, the
branch is resolved and the next address reaches both SRAMs' address pins
before the next edge. Both candidate addresses (``NEXT`` and ``pc+1``, or
``pc`` and ``pc+1`` for a wait) are formed in parallel with the condition
select, so the condition result is the last mux select on the path. The
microcode load address mux has a static select, because the microcode is only
written while the sequencer is halted.

Conditions made inside the sequencer (timers, flags, loop counter, command
busy and snapshot done) are loaded into the condition register from their next
value, that is, already changed by the microword that changes them. A wait in
the word right after ``CMD_ISSUE`` therefore sees busy set, and a branch on
counter zero right after a ``COUNT_DEC`` sees the new count. Conditions from
other domains are seen one cycle after they leave their synchronizers.

The four timers share a prescaler (``PRESCALE``). Terminal counts and the
prescaler are registers, so the testbench can shorten training timeouts
without overriding a parameter.

Results memory
~~~~~~~~~~~~~~

The results SRAM is written by the sequencer (``RES_WRITE``) and read and
written by the register port. When both meet in one ``seq_clk`` cycle the
sequencer goes first and the port access follows in the next cycle. A port
access that the sequencer has held off for 16 cycles in a row is dropped and
answered with an error, because microcode that writes in every cycle would
otherwise hold the register port, and with it the ``SEQ_CTRL`` write that
could halt the microcode. The ``seq_clk`` bridge thus always gets its answer
within 18 cycles. If the port's request has fallen in the meantime, after a
``cfg_clk`` reset, the bridge drops the answer and raises no acknowledge, so
the next request never takes an old answer.

Register port and bridges
~~~~~~~~~~~~~~~~~~~~~~~~~

The register port decodes the address in ``cfg_clk``, answers port registers
itself, and passes other accesses to the ``seq_clk`` or ``pclk`` bridge.
Each bridge is a four-phase handshake with held address and data. The port
answers at once, with an error, an access to a domain that it sees in reset.
Accesses to ``pclk`` logic carry a timeout, described below under The pclk
access timeout.

Clock and reset unit
~~~~~~~~~~~~~~~~~~~~

This unit holds the clock controllers of ``seq_clk`` and ``pclk`` (see Test),
the ``cfg_clk`` mux that selects ``scan_clk`` in test mode, and for each
domain a reset synchronizer, a release report and a view of each of the other
two domains' reset state (see Resets of one domain).

Writing a training table
------------------------

A table is a list of microwords loaded through the register port while the
sequencer is halted (the interface specification, section Microcode). The
fragment below is a shortened Polling step. It sends TS1 on all lanes, waits
for eight TS1 on all active lanes with a 24 ms timeout, then sends TS2 and
waits for eight TS2 (the timeout of that wait is left out). Before ``RUN`` is written, ``TIMER0`` is set to 24,000,
which is 24 ms at the reset ``PRESCALE`` of 849 (one tick per microsecond at
850 MHz). Fields not listed are zero.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Address
     - Fields
     - Action
   * - ``0x20``
     - ``CMD_ISSUE``, ``CMD_OPCODE`` 0 (``TX_PATTERN``), ``CMD_ARG`` 1,
       ``CMD_LANES`` ``0xFFFF``, ``TIMER_START`` ``4'b0001``
     - Send TS1 on all lanes and start timer 0
   * - ``0x21``
     - ``COND`` ``0x39``, ``INVERT``, ``BRANCH`` 3
     - Wait until command busy is clear
   * - ``0x22``
     - ``COND`` ``0x00``, ``BRANCH`` 2, ``NEXT`` ``0x25``
     - Go on when all active lanes have ``TS1_8``
   * - ``0x23``
     - ``COND`` ``0x30``, ``INVERT``, ``BRANCH`` 2, ``NEXT`` ``0x22``
     - Poll again while timer 0 runs
   * - ``0x24``
     - ``BRANCH`` 1, ``NEXT`` ``0x60``
     - Timeout, jump to the table at ``0x60`` that handles it
   * - ``0x25``
     - ``CMD_ISSUE``, ``CMD_OPCODE`` 0, ``CMD_ARG`` 2, ``CMD_LANES``
       ``0xFFFF``
     - Send TS2
   * - ``0x26``
     - ``COND`` ``0x39``, ``INVERT``, ``BRANCH`` 3
     - Wait until command busy is clear
   * - ``0x27``
     - ``CMD_ISSUE``, ``CMD_OPCODE`` 4 (``STATUS_CLEAR``), ``CMD_DATA``
       ``0x002``, ``CMD_LANES`` ``0xFFFF``
     - Clear ``TS2_8`` on all lanes
   * - ``0x28``
     - ``COND`` ``0x39``, ``INVERT``, ``BRANCH`` 3
     - Wait until command busy is clear
   * - ``0x29``
     - ``COND`` ``0x01``, ``BRANCH`` 2, ``NEXT`` ``0x30``
     - Go on when all active lanes have ``TS2_8``

The waits at ``0x21`` and ``0x26`` are needed because a command issued while
busy is dropped and sets ``CMD_OVERRUN``. The wait at ``0x28`` is what makes
the branch at ``0x29`` safe. The clear takes effect at the next block
boundary in ``pclk``, and until its acknowledge has come and gone the
conditions can still show the old ``TS2_8``. Once busy is clear, the
condition register shows the status as the clear left it.

The timer is first tested at ``0x23``, more than one word after it was
restarted, so the one-cycle condition delay does not matter here. A real
table also starts with a wait on condition ``0x3C`` (``pclk`` domain out of
reset), because commands are dropped while ``pclk`` is in reset.

Clocks, crossings and resets
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Clock
     - Frequency
     - Source and use
   * - ``seq_clk``
     - 850 MHz
     - SoC PLL. Sequencer, condition unit, results memory.
   * - ``pclk``
     - 250, 500 or 1000 MHz
     - PHY, at 8, 16 and 32 GT/s. Lanes, deskew, transmit. May stop during a
       rate change. Timing is closed at 1.0 GHz.
   * - ``cfg_clk``
     - 200 MHz
     - SoC. Register port.
   * - ``scan_clk``
     - 100 MHz
     - Test controller. Shift in all domains, capture in the ``cfg_clk``
       domain.

The three functional clocks are asynchronous to each other. The sequencer has
its own clock because ``pclk`` changes rate during a speed change, and the
training timers must not.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Crossing
     - Scheme
   * - Lane status, ``pclk`` to ``seq_clk``
     - Level bits held by the lane until cleared by a command, a two-flop
       synchronizer each
   * - Lane snapshot, ``pclk`` to ``seq_clk``
     - Four-phase request and acknowledge. The lane copies its newest history
       entry in one cycle and holds the copy until the request falls, while
       the history goes on updating.
   * - Lane command, ``seq_clk`` to ``pclk``
     - Held command bus, four-phase request synchronized once in the central
       command stage, one acknowledge
   * - Register access, ``cfg_clk`` to ``seq_clk`` and ``pclk``
     - Four-phase request and acknowledge, address and data held
   * - Reset state, each domain to the two others
     - Reset port of each domain into a six-flop reset synchronizer, release
       report into a two-flop synchronizer, combined and registered in two
       flops of the observer's clock

Four-phase level handshakes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Requests and acknowledges are levels, and a requester resets with its request
low. A reset of the requester then looks to the answering side like a request
that was withdrawn, and never like a new one. With a toggle request, a reset
after an odd number of commands would flip the toggle and the slices would
execute whatever was on the held command bus. An answering side resets as if
it had taken a request: the snapshot stage's acknowledge and the taken levels
of the ``pclk`` command stage and register side reset high, and the
``seq_clk`` register bridge resets waiting for the request to fall. Each lets
go once it has seen the request low, so a request still high after its own
reset is not taken again. The held command, snapshot and bridge data are not
reset. After a reset, the sequencer and the register port raise no new
request until the synchronized acknowledge is low and, towards the ``pclk``
command stage and register side, the taken level too, and the sequencer
ignores the snapshot acknowledge while its view shows ``pclk`` in
reset.

Resets of one domain
~~~~~~~~~~~~~~~~~~~~

Each domain can be reset alone, in any order and at any time, and the
interface specification (section Resets of one domain) gives what each reset
does. The rules behind it are these:

* The reset ports are asynchronous. In its domain each passes a reset
  synchronizer that asserts at once and releases two clock edges after the
  port rises. All other flops of the domain take that output as a
  synchronous reset, and no combinational logic sits on the synchronizer's
  clear input.
* Each domain has a release report. It is cleared at once when the reset port
  falls and is set one clock edge after the synchronizer releases, so it only
  rises after the domain's flops have been reset on a running clock.
* Another domain sees a domain through a view in its own clock. The view
  copies the reset port into a six-flop reset synchronizer, which the port
  clears at once, and the release report into a two-flop synchronizer. The
  AND of the two copies passes two flops without reset, whose output is the
  view. No domain relies on another domain's synchronizer alone.
* ``dll_rx_valid``, ``dll_tx_ready`` and ``cfg_ack`` are also forced low by
  their domain's synchronizer output as soon as it asserts. A synchronously
  reset flop keeps its last value while its clock is stopped, and the DLL
  would otherwise take a transfer on the first ``pclk`` edge after a restart.
* A crossing's valid is low until both sides are out of reset.
* The microcode and results SRAMs keep their contents through all resets.

The synchronizer asserts asynchronously because ``pclk`` can stop. A
synchronizer built only from clocked flops would not assert until the clock
ran, so with ``pclk`` stopped and ``pclk_rst_n`` low the other domains would
still see ``pclk`` as running, a register access would wait for an
acknowledge that never comes, and the condition unit would take unreset lane
status. The asynchronous clear of the synchronizer and of the release report
lets the observers see the reset without a ``pclk`` edge. A reset that starts
and ends while ``pclk`` is stopped still counts, because the release report
stays low until ``pclk`` has run and applied it. Only the release edge needs
recovery and removal timing, and it is synchronous to the domain's clock. The
articles listed under References discuss the same structure and the rule that
valids are held low across a reset release.

The view's output is a register, so it changes only on the observer's clock
edges and every flop that uses it sees a reset on the same edge. A view
built as an AND of the copies would fall at any moment, and flops that take
it into their next state could split: the register port could end in an
unused state code, or the command stage could load a rate on some bits and
not on others. The first of the two output flops can go metastable when a
copy clears between edges, so the view falls at most about three observer
cycles after the reset port falls. It rises on the eighth observer edge after
the reset port rises, or on the fourth after the release report rises,
whichever is later.

The six stages of the reset copy cover a short pulse. The reset port and
the release report reach the observer by different paths, so after a pulse
of 50 ps with ``pclk`` stopped, a two-flop copy of the port could release
before the copy of the report has fallen, and the view would then read 1
for a cycle although ``pclk`` has not been reset yet. The report falls at the
observer's synchronizer at most 2.2 ns after the port: 1.0 ns from the port
to the ``pclk`` reset synchronizer and 1.2 ns from the release report to the
observer, both under the crossing bounds of the constraints. That is at most
three edges of the fastest observer clock (``pclk``), and the report
synchronizer adds two more, while the reset copy needs six edges to release.
When the observer's own clock is stopped through the whole reset and release
of the other domain, the reset copy still holds the reset, and once the
clock runs again the report copy reads the report as it then is.

The pclk access timeout
~~~~~~~~~~~~~~~~~~~~~~~

``pclk`` can stop without a reset, during a rate change, and an access to
``pclk`` logic would then hang the register port. The port therefore answers
such an access with an error after 256 ``cfg_clk`` cycles (1.28 us). A normal
answer takes two synchronizer stages each way and a few ``pclk`` cycles, well
under 100 ns even at 250 MHz. The bridge request is not withdrawn at the
timeout. It stays high, with its data, until the late handshake ends or
``pclk`` is reset, and the port refuses further ``pclk`` accesses meanwhile.
Accesses to the other domains go on. A timed-out write can still take effect
once ``pclk`` runs again.

Sizes and margins
-----------------

Figures that rest on the typical-only SRAM timing views are estimates.

Sequencer loop
~~~~~~~~~~~~~~

The loop runs from the bank 0 read data and the condition register, through
condition select and the next-address mux, to the address pins of both
microcode SRAMs, in one ``seq_clk`` period at SS.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Period at 850 MHz
     - 1,176
   * - Setup uncertainty
     - −30
   * - SRAM clock-to-output, 218 ps in the Liberty plus 10% for a
       typical-only view
     - −240
   * - SRAM address setup, 50 ps plus 10%
     - −55
   * - Left before derate and skew
     - 851
   * - Skew between condition register and SRAM clock pins, at the domain
       limit
     - −80
   * - 5% late derate on the remaining logic and wire (771 / 1.05)
     - −37
   * - Left for condition select, branch, next-address mux and wire
     - about 730

The condition register and both microcode SRAMs share one clock leaf, so the
skew term will be far below 80 ps in practice, and the margin goes to the
wire. The slack of the loop after placement is given in the record of the
first placement run. On the routed layout of route-7, which release 1.0
repeats shape for shape, the loop has 234.9 ps of
slack at SS, from bank 0's read data to bank 1's address pins (section Clock
insertion delay and the designed pclk tree gives the SRAM clock offsets).

Receive latency
~~~~~~~~~~~~~~~

Data on the PIPE pins of the last-arriving lane in cycle t is on the DLL pins
in cycle t+6, following the six edges of the receive pipeline. The limit is
seven cycles, so one stage is spare. It is kept for the read controller, whose
gather of sixteen pointers and broadcast of one read decision spans the whole
lane row, in case that path does not close at 1.0 GHz in one cycle.

Deskew depth
~~~~~~~~~~~~

The buffer has to hold the words of the early lanes until the last lane has
caught up. We count in words of 1 ns at 32 GT/s, the worst rate.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Words
   * - Lane-to-lane skew at the receiver, at most 6 ns at 8 GT/s and above
     - 6
   * - SKP variation, received SKP ordered sets of two to six words
     - 4
   * - Data-valid gaps, one cycle in 65 at each lane's phase
     - 1
   * - Pipeline, written at edge 4 and read from edge 5
     - 2
   * - Total
     - 13

The 32 entries of ``fakeregfile_32x46`` leave 19 words of margin. No memory
of the platform is shallower.

Core size and history depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first estimate is about 19,000 flops and 50,000 cells in all. The macros
take 3,390 um²: sixteen ``fakeregfile_32x46`` of 6.08 x 16.8 um, two
``fakeram_256x64`` of 16.72 x 42.0 um and one ``fakeram7_256x32`` of
8.36 x 42.0 um.

A core of 220 x 110 um is 24,200 um². At the required 54% starting
utilization it holds 13,070 um² of cells and macros, of which 9,680 um² are
left for standard cells. 19,000 scan flops (``SDFHx1``, 0.36 um²) take
6,930 um², leaving about 0.09 um² for each of the other 31,000 cells, about a
two-input gate. The estimate is tight, so the outline is sized again from the
first synthesis, keeping the width at twice the height. The first synthesis
(run synth-1) gave 13,774 registers, and the outline at 54% came to a die of
229.50 x 114.75 um with a core of 225.18 x 110.43 um (run place-1).

``HISTORY_DEPTH`` is the parameter that moves the size most. Each history
entry holds 76 bits of decoded fields (type, link, lane, N_FTS, rate
identifier, training control and symbols 6 to 9), so one step of depth adds
or removes 1,216 flops across the sixteen lanes, with their read multiplexers.
The plan is 4, and 2 to 6 is accepted. The depth is set after the first
synthesis to the value whose placed design comes nearest to 50,000 cells. The
count is the number of standard-cell instances in the placed database, with
tap and fill cells and the 19 macros left out. At the planned depth of 4 the
first synthesis had 104,252 cells, and at 2 it has 86,653, so the depth is 2.
ASAP7's cells are small (a two-input gate is 0.09 um²), which puts the count
near twice the estimate while the area is close to the plan's. The placed
design of run place-1 has 84,460 cells.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 40 14 30

   * - Edge
     - Ports
     - Pins
     - Per lane column
   * - South
     - ``pipe_*``
     - 1,538
     - 96, plus ``pipe_rate``
   * - North
     - ``dll_*``
     - 1,032
     - 64, plus 8 shared
   * - West
     - clocks, resets, ``cfg_*``, ``scan_*``, ``test_*``
     - 186
     - none

A lane column is at most 12.2 um wide, which has about 250 M5 tracks for its
96 south pins, so the pins are placed on alternate tracks with room for
the supply straps.

Clock insertion delay and the designed pclk tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The target insertion delay is 350 ps at SS, controller included, so that the
block balances with the controller's other blocks. A tree much shorter than
350 ps is as far off as a longer one, so we hold the mean arrival at the
registers between 320 and 350 ps in the functional and capture modes, with
skew at most 80 ps in each domain.

The window holds the nominal arrival: the SS delays with the OCV derates
taken off, counted from the ideal clock edge at the port's driving cell, as
the SDC has it. The controller balances its blocks' trees on nominal delays,
and the 5% OCV then applies to every block's tree alike in timing. The late
derated arrival that setup sees is about 5% longer (about 16 ps here), and
skew is read on it. The sign-off command's clock arrival is another figure
again: for each register it takes the midpoint of the early and late derated
arrivals, which comes out about 2% below the nominal one, because the early
derate also speeds the slews. It counts every register of a clock, the
controllers' own flops at the root included, and leaves the clock gates out.
``scripts/clock_report`` gives the nominal, late and early figures and the
midpoint per domain, mode and corner.

All clocks enter on the west edge, and the farthest ``pclk`` sinks are about
270 um from the root. The flow's stock tree, at about 0.98 ps/um for the run
to the far end, 100 ps of local tree and 35 ps of test mux, would give about
400 ps in the functional mode and 445 ps in capture. The ``pclk`` tree is
therefore designed by hand:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part
     - Budget, ps
   * - Clock controller at the root near the west edge
     - 80
   * - M6 trunk under a non-default rule, large buffers about every 130 um
     - 140
   * - H-tree over the lane row
     - 100
   * - Total
     - 320

The budget lands at the low end of the window and leaves 30 ps for what the
estimate misses. The ``seq_clk`` and ``cfg_clk`` trees only cover the west
region and come out short, so they are padded at the root into the window.

In capture the clock passes the controller's ICG and scan mux before the test
mux, about 45 ps more than the functional path, which passes the test mux
alone. The functional branch into the test mux therefore gets a matched delay
of about 45 ps, added in the clock-tree stage, so that both modes arrive in
the same window and the 80 ps controller budget holds in each.

The SRAM clock pins are taken from the tree level with the registers that
drive them, or a little ahead. Each SRAM clock pin gets a ``BUFx12f`` tapped
higher in its branch, and the hold repair covers the SRAM inputs like any
other register input. Macro clock pins are left out of the register skew
figure. The measured insertion delay and skew are given in the record of the
clock-tree run.

The plan had the deskew SRAM clock pins 50 ps ahead, to meet the SRAMs' 50 ps
hold without buffers on their inputs and to give the read path 50 ps more. We
did not build that lead, because the hold it would save is small and the
paths into the SRAMs have less setup margin than the read paths. On the
tree-stage database of route-7, 15 of the 4,427 hold buffers sit on paths into
the 1,854 SRAM input pins. The routed layout of route-7 gives, at SS in the
functional and capture modes alike (``scripts/sram_paths.tcl`` and the clock
report):

.. list-table::
   :header-rows: 1
   :widths: 28 24 16 16 16

   * - SRAMs
     - Clock pin against the domain mean (late derated arrivals), ps
     - Input hold at FF, ps
     - Input setup at SS, ps
     - Read data setup at SS, ps
   * - 16 deskew (``wclk`` and ``rclk``)
     - 0.1 to 23.4 ahead
     - 10.9 to 24.4
     - 188.0 to 281.6
     - 253.6 to 317.0
   * - Microcode bank 0
     - 2.4 ahead
     - 14.5
     - 304.9
     - 234.9
   * - Microcode bank 1
     - 12.7 late
     - 14.7
     - 234.9
     - 276.8
   * - Results
     - 28.7 ahead
     - 22.1
     - 712.7
     - 741.2

A 50 ps lead would take 50 ps from the deskew write and read-address paths,
whose worst is 188.0 ps, and give it to read paths that already have 253.6 ps.

Microcode bank 1 clocks 12.7 ps after the ``seq_clk`` mean and 15.1 ps after
bank 0. The sequencer loop starts at bank 0's read data and ends at both
banks' address pins, so the late clock at bank 1 adds 15.1 ps to the loop's
worst path (bank 0 ``rd_out[9]`` to bank 1 ``addr_in[1]``, 234.9 ps of slack
at SS), which would otherwise end near 220 ps. It costs bank 1's input hold
and its read data paths, which carry command data out of the loop, 12.7 ps
each, and both keep the margins in the table. We left it as it is.

As built, the ``pclk`` tree differs from this plan in three ways. The trunk is
one ruled net at double spacing and normal width (the deck allows no even
multiple of the minimum width, and the platform's extraction gives a wider
wire no less resistance) from a ``BUFx24`` beside the test mux to the
builder's root buffer 160 um east, with no buffer between, and the builder's
H-tree below it has six levels. Clock nets are routed from M5 up, so their
horizontal runs take M6 rather than M4. The tree and the controller cells are
SLVT. The condition register is held beside the microcode banks by a
placement region and has one leaf buffer of its own; each microcode bank has
a ``BUFx12f`` beside its clock pin on the same parent net, so the register
and both banks are one branch point below one net, each behind one buffer (a
single leaf net carrying both banks broke the 60 ps clock slew limit at TT).
Every clock port drives a buffer first: ``scan_clk`` a ``BUFx12f`` at the
west edge, each controller's own flops a ``BUFx4``, and each controller's ICG
a ``BUFx4`` of its own beside it. The controllers then take four matched
buffers, and the cfg clock mux one.

M7 share
~~~~~~~~

M7 is vertical with a 64 nm pitch, so about 3,440 tracks cross the 220 um
width. A third of them, about 1,150, are kept for the top level in evenly
spaced vertical bands, blocked inside the block and left open in its LEF. The
SRAMs block M1 to M4 only, and the block's own vertical routes over the SRAM
row (the 32 transmit bits of each lane and a few controls) use M5 first. A
lane column offers about 250 M5 tracks and, in the block's two thirds, about
125 M7 tracks, against some 40 nets. The block's M7 straps in the remaining
share are its supply pins.

IR drop
~~~~~~~

Static IR drop is held to 3% per rail (21 mV at the 0.7 V typical supply that
the analysis uses). The analysis takes 2 mW for each deskew SRAM, 3 mW for
each microcode SRAM and 1.5 mW for the results SRAM, 39.5 mW in all, with the
standard-cell power from the workload run. The deskew row is the hot spot,
with 32 mW (about 46 mA) in a strip 16.8 um high. The grid has M1 and M2
rails, M5 straps every 5.4 um and M6 straps every 2.7 um, macro grids with
M5 straps every 1.08 um over the SRAMs' M4 straps, and M7 straps as the
supply pins. The M6 pitch was halved after the first routed layout read
4.55% at the east deskew SRAM (runs/cts_3.rst). The block is flat, so the 3% is its own limit. Its
measured drop is given by the sign-off run, and the integration notes pass it
on for the top-level budget.

Threshold voltage
~~~~~~~~~~~~~~~~~

Synthesis maps to RVT cells. The timing repair steps may use SLVT cells, mainly
on the sequencer loop and the 1.0 GHz paths of the read controller, up to 32%
of all cells. The share is counted on the final database.

Floorplan
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Region
     - Contents
   * - South edge
     - PIPE pins, lane 0 at the west end to lane 15 at the east, each lane's
       pins within its column
   * - Lane row
     - Sixteen equal columns east of the west region. Each slice's receive
       input and transmit output registers sit at the south end of its column.
   * - Middle of the lane row
     - Deskew read controller, central command stage, shared transmit block
       counter
   * - North half
     - Deskew SRAMs in one row, transport stage, 512-bit output register and
       transmit input band between the SRAM row and the north edge, each
       lane's DLL pins above its column
   * - West region
     - Register port and test logic near the west pins, the two microcode
       SRAMs stacked with their pin edges facing the sequencer logic, the
       results SRAM beside them, the condition unit between the sequencer and
       lane 0, all clock roots

The outline is a rectangle twice as wide as it is tall, starting near
220 x 110 um. The west macros alone are 25.1 um wide, so a lane column is at
most 12.2 um. The register-file pins lie on one long edge, so the SRAMs are
placed in mirrored pairs with their pin edges facing a shared channel. The
channel holds both lanes' write and read registers and is at most 12.2 um
wide. Halos are about 2 um, since the platform's 10 um halo would leave no
rows in the channel. The SRAM write mask is tied, so those 46 pins need no
hold buffers.

The ``pclk`` root is placed near the west edge at the height of the lane row's
trunk. The ``seq_clk`` root sits beside the microcode SRAMs, whose clock pins
and the condition register share one leaf. The ``cfg_clk`` root is near the
register port.

Test
----

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 16 48

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``test_at_speed``
     - Clocking
   * - ``func``
     - 0
     - 0
     - 0
     - Each clock from its port through its controller's functional path
   * - ``shift``
     - 1
     - 1
     - either
     - All scan flops on ``scan_clk``
   * - ``capture``
     - 1
     - 0
     - 1
     - ``seq_clk`` and ``pclk`` controllers pass one launch and one capture
       pulse, the ``cfg_clk`` domain captures on ``scan_clk``

The reset ports are held high in shift and capture.

Each of the two fast-clock controllers has an ICG on the free-running
functional clock, a scan mux selected by ``scan_en`` (``scan_clk`` or the
ICG output) and a test mux selected by ``test_mode`` (the functional clock or
the scan mux). In the functional mode the clock passes the test mux and the
matched delay only, so no ICG enable is held constant on a live clock, which
static timing would treat as a stopped clock. In capture the ICG enable comes
from a small pulse counter on the free-running clock, started when
``scan_en`` falls (seen through a synchronizer) and enabled by
``test_at_speed``. The pulses are cut from the running functional clocks, so
``seq_clk`` and ``pclk`` must run at speed during capture. Both mux selects
are held by case analysis in all modes, the test mux's at the ``test_mode``
port and the scan mux's at its own pins in ``shift`` and ``capture``. The
``scan_en`` port itself is held only in ``func``. In ``shift`` it is timed
against ``scan_clk``. In ``capture`` its paths are bounded at 2.0 ns after
its 2.5 ns budget, because the launch edge comes at least three periods of
the controller's clock after its synchronizer takes the fall.

The controllers' flops run on the functional clock and are not on a
chain. The reset synchronizers and release reports are not on a chain
either, since ASAP7 has no scan flop with an asynchronous clear.
Crossings are not captured at speed, but they keep their ``set_max_delay``
bounds in capture, since a false path or a clock group would remove them.

Scan uses ASAP7's ``SDFH`` flops, swapped in and stitched by the project's
own database script, because the flow's scan replacement fails on ASAP7.
Chains hold at most 600 flops each, and each chain stays within one capture
domain (``pclk``, ``seq_clk`` or ``cfg_clk``). Flops are stitched in placement
order. With the first estimate of 19,000 flops, at least 32 chains are
needed, more after rounding up each domain, and the port list has 48 chain
ports for growth. Unused ``scan_out`` ports stay tied low. The first synthesis fixed the
chain count at all 48: 43 chains of 291 or 292 flops in ``pclk``, four of 250
in ``seq_clk`` and one of 184 in ``cfg_clk`` (run place-1), which leaves room
to double every chain. The scan ports are listed as inserted in the
sign-off configuration.

Verification
------------

The testbench is written from the interface specification, and it checks the
block against a reference model written from the same document, not from the
RTL. The model predicts the ``dll_rx_*`` words, the transmitted blocks of each
lane, register reads, the conditions and the sequencer's program counter.
Unless a run says otherwise, the clocks run at their nominal frequencies,
``scan_clk`` included, with ``test_mode``, ``scan_en`` and
``test_at_speed`` low.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Run
     - What it shows
   * - ``test=workload``
     - Sustained receive and transmit traffic at 32 GT/s with per-lane skew,
       SKP variation and data-valid gaps at different phases. Prints the two
       stream figures and gives the activity for power.
   * - ``test=training``
     - Training tables against a PHY model: link and lane numbers,
       equalization, a speed change and a margin command
   * - ``test=clear_branch,pclk_mhz=1000``
     - A branch right after a status clear and busy wait never sees the old
       status, at 32 GT/s
   * - ``test=clear_branch,pclk_mhz=250``
     - The same at 8 GT/s, where the acknowledge takes longest
   * - ``test=snapshot``
     - Each TS1 snapshotted at 32 GT/s, each stored result from a single TS1
   * - ``test=seq_reset``
     - ``seq_rst_n`` alone in mid-command and mid-traffic, access in the first
       cycle after release
   * - ``test=pclk_reset``
     - ``pclk_rst_n`` alone in mid-traffic, also while ``pclk`` is stopped,
       with register accesses to ``pclk`` resources during the reset and in
       the first cycle after release
   * - ``test=cfg_reset``
     - ``cfg_rst_n`` alone with accesses in flight, access in the first cycle
       after release
   * - ``test=pclk_stop``
     - ``pclk`` stopped without reset, a ``pclk`` access times out, later
       accesses are refused, other domains answer, and the late handshake
       completes when ``pclk`` returns
   * - ``test=collisions``
     - Each collision that the interface specification resolves, on both
       sides of the tie
   * - ``test=cmd_busy``
     - Back-to-back commands, a command issued while busy (dropped, with
       ``CMD_OVERRUN``), and a wait that must not pass on the previous
       command's acknowledge
   * - ``test=registers``
     - Each register's reset value and access type, unmapped addresses and
       writes to read-only registers

Two assertions hold in all runs. All active lanes change their transmitted
block type on the same block boundary, and ``dll_rx_valid``, ``dll_tx_ready``
and ``cfg_ack`` are low while their domain is in reset.

The workload run prints two figures:

``FIGURE rx_bits_per_cycle N``
   N is 512 times the number of data-block words that entered on the
   last-arriving lane during the measurement window and were delivered on
   ``dll_rx_*``, divided by the number of ``pclk`` cycles in the window in
   which that lane's PIPE receive carried a valid data-block word. The run
   goes on until the pipeline has drained before counting deliveries. N must
   be at least 512, so no word is dropped or stalled.

``FIGURE rx_latency_cycles N``
   For each 512-bit word, the latency is the number of ``pclk`` cycles from
   the cycle in which the last of its sixteen lane words is on the PIPE pins
   to the cycle in which the word is on the DLL pins. N is the largest over
   the workload and must be at most 7.

Counting from the last of each word's sixteen lane words matters because
each lane drops a cycle in 65 at its own phase. A lane picked once as the
last-arriving one can wait on another lane and read 7 or 8 cycles on a
correct design.

The project's scripts cover what the sign-off command does not measure:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Holds
   * - Four-state reset check (Icarus)
     - No output other than ``pipe_tx_data``, ``dll_rx_data`` and
       ``cfg_rdata`` is unknown from the cycle after each domain reports
       its release
   * - Clock-pulse check of the controllers
     - Each controller gives a single launch and a single capture pulse in
       capture, ``scan_clk`` in shift and the free clock in the functional
       mode
   * - Floorplan and scan check
     - Utilization, keep-outs, pin sides, macro orientation, routing layers,
       the M7 reservation, chain length and domain
   * - Scan shift simulation (after scan insertion)
     - A pattern shifts through each chain
   * - Insertion delay and skew per domain (after the clock tree)
     - Mean arrival between 320 and 350 ps and skew at most 80 ps, in the
       functional and capture modes, at every corner

The measured figures are given in the run records and in the README.

Power
-----

Release 1.0 draws 173.7 mW at TT on the bench's workload run (release-1.0,
``signoff run``, ``power_mw``). Of that, 39.5 mW is the fixed SRAM figure
that the drop analysis adds to each macro ([power.macro_mw] in the locked
limits) and cannot move. The rest, 134.2 mW over the instances of
``power/instances.tsv``, splits as follows (``scripts/power_breakdown.py``):

.. list-table::
   :header-rows: 1
   :widths: 50 15 15

   * - Group
     - Instances
     - mW
   * - Deskew SRAMs (``fakeregfile_32x46``)
     - 16
     - 88.21
   * - Registers
     - 13,774
     - 18.40
   * - Clock tree buffers
     - 827
     - 14.48
   * - Other logic
     - 68,027
     - 5.67
   * - Microcode SRAMs (``fakeram_256x64``)
     - 2
     - 4.83
   * - Results SRAM (``fakeram7_256x32``)
     - 1
     - 2.42
   * - Hold buffers
     - 5,784
     - 0.21

The SRAM views charge 1.345 pJ on every edge of each port clock, whether or
not the port is enabled, so the deskew SRAMs take 88 mW while their write
ports are enabled on only 17.5% of the pclk edges of the workload run (93.7%
while the receive stream lasts). Register power is almost all clock-pin
power, and the largest bank, the 16 ordered-set histories (2,432 flops,
3.05 mW), loads on 0.3% of the edges.

The plan for release 1.1 is to gate SRAM clocks where an access idles for
long stretches: the deskew write ports and the results SRAM, 17 gates that
should save about 38 mW on this workload. The microcode SRAMs stay on the
free clock, since the sequencer loop resolves their address in the cycle
before the edge, and so do the deskew read ports, whose enable is gathered
across the lane row. Register banks can be gated by their load enables
later, each gate replacing its bank's hold mux and open during reset; the
histories would save about 2.7 mW and every other bank under 0.5 mW, and
each gated bank needs a subtree balanced against its ungated siblings, so
release 1.1 leaves them ungated. The target is at most 165 mW at TT on the
workload run, with every other target of release 1.0 kept.

Release 1.1 (commit 1aee41e, ``runs/release_1_1.rst``) draws 135.9 mW at TT
on the same workload run. The deskew SRAMs fall from 88.2 to 52.7 mW and
the results SRAM from 2.4 to 0.1 mW; every other group moves by less than
0.2 mW, and the fixed 39.5 mW stays. Of the 96.4 mW over the instances,
52.7 mW is the deskew SRAMs (their read ports and enabled write edges),
18.4 mW the registers, 14.3 mW the clock tree, 5.7 mW other logic and
4.8 mW the microcode SRAMs. What is left to gain is mostly in the
registers' clock pins and the tree, which only register-bank gates would
reach, and in the deskew read ports.

RTL freeze
----------

The RTL is frozen at commit f7385d2, the last change under ``rtl/`` (the
transmit pattern register as a packed array, which the rtl check needed). At
that commit ``signoff run --only lock,design,bench,coverage,mutants`` passes:
the bench's 18 runs, 99.19% of lines and 98.40% of branches covered, and 30
of 30 mutants and 20 of 20 in control logic caught. The rtl check passes on
the synthesized netlist and on the final ones of route-3, route-4, route-5,
route-6, route-7, release-1.0 and (with the gated RTL) release-1.1. A later change to the RTL needs a reason from a report, a
review or a failing test, given in its commit message and run record, and the
outline of 229.50 x 114.75 um (die) that the 54% starting utilization gave
stays as it is.

For release 1.1 the RTL changes once more, for power (section Power):

* The clock-gate wrapper takes a test enable on the ICG's SE pin. The SRAM
  gates take ``scan_en`` there, so in shift every gated clock passes each
  ``scan_clk`` edge. The clock controllers' capture gates tie it low, since
  the scan mux does not select them in shift.
* Each deskew SRAM's write clock ``wclk`` passes a gate enabled by
  ``write_enable_q``, the register that also drives ``wen_in``, or by the
  pclk reset. The read clock stays free, because ``ren_in`` is gathered
  across the lane row in the cycle before the edge.
* The results SRAM's one clock passes a gate enabled by ``ce_in``, or by the
  seq_clk reset. Without an edge the macro holds its read data, as it does
  with ``ce_in`` low.

No gate adds a pipeline stage, and the receive latency stays 6 pclk cycles.
At the changed RTL the bench's 18 runs pass, with 99.37% of lines and 98.60%
of branches covered, and the mutant draws give 30 of
30 and 20 of 20 (default), 28 of 30 and 20 of 20 (seed 1) and 30 of 30 and
20 of 20 (seed 2). One survivor of seed 1 is new: lane 8's write gate with
its clock inverted, which writes the same word half a cycle later, and no
zero-delay simulation can tell that apart.

For release 1.2 the RTL changes again, each change for a failing test of the
bench or of the reset view check:

* The transmit builder forms the EIEOS of the rate in force (interface
  specification, ordered-set table), and the command stage hands it the rate
  of the next cycle.
* The deskew takes each lane's first marker in a window opened after 12 quiet
  cycles (section Deskew and its read controller), and a ``LANE_ENABLE`` that
  adds lanes restarts it.
* A results access that sequencer writes have held off for 16 cycles ends
  with an error, and the ``seq_clk`` bridge ends an access whose request has
  been withdrawn.
* Each reset view registers its output and copies the reset port through six
  stages (section Resets of one domain).

The receive latency stays 6 pclk cycles. At the changed RTL the bench's runs
pass, with 99.03% of lines and 98.27% of branches covered, and the mutant
draws give 30 of 30 and 20 of 20 (default), 28 of 30 and 20 of 20 (seed 1)
and 29 of 30 and 20 of 20 (seed 2).

For release 1.3 the RTL changes for failing bench checks once more:

* The handshakes between ``pclk`` and the other domains allow for the two
  edges after a ``pclk`` restart on which the ``pclk`` side still sees the
  request and the other domain's reset as they were before the stop
  (interface specification, Clocks and resets). The ``pclk`` command stage
  and register side return a taken level, writes, command applies and
  register acknowledges come on the third edge after a request is taken at
  the earliest, a snapshot lane waits four cycles with the acknowledge low,
  and answering sides keep their answer data and leave their own reset
  waiting for the request to fall.
* The deskew keeps a kind with each marker and aligns on the first kind
  that every active lane has noted (section Deskew and its read
  controller).

These changes add 148 um² of cells, which would put the starting
utilization at 55.24% of the frozen core. The die stays as it is, and the
core now reaches within 1.08 um of the west and east die edges, which carry
only pins, so it is 227.34 x 110.43 um and the starting utilization is
54.71%.

The receive latency stays 6 pclk cycles. At the changed RTL the bench's runs
pass, with 99.48% of lines and 98.89% of branches covered, and the mutant
draws give 30 of 30 and 20 of 20 (default), 27 of 30 and 20 of 20 (seed 1)
and 29 of 30 and 20 of 20 (seed 2).

References
----------

* "Why synchronous resets are a hidden hazard in CDC verification", an
  article (in Chinese) on reset synchronizers and reset-domain constraints in
  VC SpyGlass CDC, sections 2.2 and 4.4.
* "RDC reset domains: asynchronous reset release order, metastability risk
  and structural verification", an article (in Chinese), sections 2 and 5.
