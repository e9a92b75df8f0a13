Snipe-LTSSM interface
=====================

Snipe-LTSSM is seen from outside through four groups of ports: PIPE on the
south edge, the data link layer (DLL) on the north edge, the register port on
the west edge, and clocks, resets and test on the west edge. This document
gives every port and register, the microword and the command set, and the
outcome wherever two requests can meet on one address or resource. The
testbench and the reference model are written from it.

Per-lane buses are packed vectors with lane 0 in the low bits. A field of
``W`` bits per lane holds lane ``i`` in bits ``W*i+W-1`` to ``W*i``. Symbols
are bytes, and symbol 0 of a word is in bits 7 to 0.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``seq_clk``
     - in
     - Sequencer clock, 850 MHz
   * - ``pclk``
     - in
     - PIPE clock from the PHY, 1.0 GHz at 32 GT/s, 500 MHz at 16 GT/s and 250 MHz at 8 GT/s. It may stop during a rate change.
   * - ``cfg_clk``
     - in
     - Register port clock, 200 MHz
   * - ``scan_clk``
     - in
     - Test clock, 100 MHz
   * - ``seq_rst_n``, ``pclk_rst_n``, ``cfg_rst_n``
     - in
     - Active-low resets, one per domain, asynchronous at the port

The three functional clocks are asynchronous to each other. Each reset is
synchronized in its own domain and in the two other domains. The domain's
own synchronizer asserts at once, without a clock, and releases two edges of
its clock after the port rises. Every flop of the domain is reset
synchronously by that output, so the domain is reset on the first clock
edges after its clock runs. A domain reports that it is released one clock
edge after its synchronizer releases; the report is cleared at once when the
reset port falls.

Each domain sees the reset state of the two others through a view, a
register in its own clock that reads 1 while the other domain is out of
reset. In this document a domain is in reset, for another domain, while that
domain's view of it is low. Every flop of the observing domain takes the view
on the same edge. The view falls at most three edges of the observer's clock
after the other domain's reset port falls, since the copy of the reset port
is cleared at once and passes two more flops. After the reset port has
fallen, the view stays low for at least six edges of the observer's clock and
until the observer's copy of the release report reads 1. The release report
falls with the reset port and reaches that copy within 2.2 ns and two edges,
so a reset pulse of any width, even one that starts and ends while ``pclk`` is
stopped, never shows a domain as out of reset before it has been reset on its
own clock and released. The view rises on the eighth edge of the observer's
clock after the reset port rises, or on the fourth after the release report
rises, whichever is later. While the observer's own clock is stopped its
views and request synchronizers hold, so after a restart the observer acts on
its first two edges as if the other domain's reset had not come. The
handshakes allow for this, so a request that was withdrawn and raised again
while ``pclk`` was stopped is never answered by the old handshake:

* The ``pclk`` side does a register write, applies a command or raises a
  register acknowledge no earlier than the third edge after it took the
  request, and only while the request is still high.
* A ``pclk`` side that has taken a command, snapshot or register request
  shows it to the requester until it has seen the request low, and the
  requester raises no new request before then. A snapshot lane is held for
  four ``seq_clk`` cycles with the acknowledge low before the request rises.
* An answering side keeps its answer data through its own reset, because the
  requester can still take an acknowledge that it synchronized before its
  view of that reset fell. After its own reset it takes no request that is
  still high until it has seen it low.

PIPE ports (south edge, ``pclk``)
---------------------------------

All PIPE ports are timed to ``pclk``. The set holds what the block's
function needs. Power-down, receiver detection, polarity and the PHY status
handshake of a rate change are handled outside the block. A receive word is taken when its lane's
``pipe_rx_valid`` and ``pipe_rx_data_valid`` are both high. Words with
``pipe_rx_valid`` high and ``pipe_rx_data_valid`` low are gaps of the PHY's
gearbox and are ignored.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Per lane
     - Description
   * - ``pipe_rx_data``
     - 512
     - in
     - 32
     - Receive data, four symbols
   * - ``pipe_rx_sync_header``
     - 32
     - in
     - 2
     - Sync header of the block, valid with ``pipe_rx_start_block``. ``2'b10`` is a data block and ``2'b01`` an ordered-set block.
   * - ``pipe_rx_start_block``
     - 16
     - in
     - 1
     - First word of a block
   * - ``pipe_rx_data_valid``
     - 16
     - in
     - 1
     - Word is valid (low one cycle in 65 at each lane's own phase)
   * - ``pipe_rx_valid``
     - 16
     - in
     - 1
     - Receiver has block lock
   * - ``pipe_rx_elec_idle``
     - 16
     - in
     - 1
     - Electrical idle detected
   * - ``pipe_rx_status``
     - 48
     - in
     - 3
     - PHY receive status. ``3'b000``, ``3'b001`` (SKP added) and ``3'b010`` (SKP removed) are normal; any other value counts as a PHY error. A PHY error is counted once in every ``pclk`` cycle in which such a value is present, whatever ``pipe_rx_valid`` and ``pipe_rx_data_valid`` are.
   * - ``pipe_tx_data``
     - 512
     - out
     - 32
     - Transmit data
   * - ``pipe_tx_sync_header``
     - 32
     - out
     - 2
     - Sync header, valid with ``pipe_tx_start_block``
   * - ``pipe_tx_start_block``
     - 16
     - out
     - 1
     - First word of a block
   * - ``pipe_tx_data_valid``
     - 16
     - out
     - 1
     - Word is valid. Low on every lane in one cycle of every 65.
   * - ``pipe_tx_elec_idle``
     - 16
     - out
     - 1
     - Transmitter in electrical idle
   * - ``pipe_tx_deemph``
     - 288
     - out
     - 18
     - Transmit coefficients ``{post[5:0], cursor[5:0], pre[5:0]}``
   * - ``pipe_rate``
     - 2
     - out
     - shared
     - Rate: 0 is 8 GT/s, 1 is 16 GT/s, 2 is 32 GT/s

DLL ports (north edge, ``pclk``)
--------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - ``dll_rx_data``
     - 512
     - out
     - Deskewed receive word, lane ``i`` in bits ``32*i+31`` to ``32*i``. Inactive lanes read zero.
   * - ``dll_rx_valid``
     - 1
     - out
     - ``dll_rx_data`` holds a word in this cycle
   * - ``dll_rx_start_block``
     - 1
     - out
     - The word is the first of its block
   * - ``dll_rx_block_type``
     - 1
     - out
     - 1 for a data block, 0 for an ordered-set block
   * - ``dll_tx_data``
     - 512
     - in
     - Transmit data-block payload, lane ``i`` in bits ``32*i+31`` to ``32*i``
   * - ``dll_tx_valid``
     - 1
     - in
     - ``dll_tx_data`` holds a word
   * - ``dll_tx_ready``
     - 1
     - out
     - The block takes the word in this cycle if ``dll_tx_valid`` is high
   * - ``dll_link_up``
     - 1
     - out
     - Link up, set by the ``LINK_STATUS`` command
   * - ``dll_link_rate``
     - 2
     - out
     - Link rate, same coding as ``pipe_rate``

A transmit word is taken in a cycle with ``dll_tx_valid`` and ``dll_tx_ready``
both high. ``dll_tx_ready`` is high while at least one lane sends a data
block. So it is low in the sync header gap, during a SKP ordered set and in a
block in which every lane sends something else, such as the first SDS of the
``DATA`` pattern. A lane in another pattern leaves its part of ``dll_tx_data``
unused. A lane that joins the ``DATA`` pattern later starts with its own SDS
while the other lanes go on with data blocks. When ``dll_tx_ready`` is high
and ``dll_tx_valid`` is low, the lanes send a data-block word of zeros, so a
data block is never cut short.

Register port (west edge, ``cfg_clk``)
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - ``cfg_req``
     - 1
     - in
     - Request, held with the fields below until ``cfg_ack``
   * - ``cfg_write``
     - 1
     - in
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - 12
     - in
     - Word address
   * - ``cfg_wdata``
     - 32
     - in
     - Write data
   * - ``cfg_ack``
     - 1
     - out
     - One-cycle acknowledge. The access ends in this cycle.
   * - ``cfg_rdata``
     - 32
     - out
     - Read data, valid with ``cfg_ack``. Zero for a write or an error.
   * - ``cfg_error``
     - 1
     - out
     - Error status, valid with ``cfg_ack``

An access is a request held until the cycle in which ``cfg_ack`` is high. A
request still high in the cycle after ``cfg_ack`` is a new access. The
acknowledge comes at least one cycle after the request rises. While the
``cfg_clk`` domain is in reset, ``cfg_ack`` stays low and no request is
taken, and a request that is high when the domain is released is served
(a ``pclk`` access may then be refused, see below).
``cfg_ack`` falls as soon as ``cfg_rst_n`` falls, without waiting for a
clock edge. Likewise ``dll_rx_valid`` and ``dll_tx_ready`` fall as soon as
``pclk_rst_n`` falls, even with ``pclk`` stopped.

An access ends with ``cfg_error`` high, and with no effect unless noted, when:

* the address is not mapped, or a write goes to a read-only register,
* the address is in a domain that is in reset (answered at once), or the
  domain enters reset while the access is in progress (``ERRORS[1]`` is set
  in both cases). An access that the domain answered just before its reset
  can instead end normally, a read with the register's value from before the
  reset. A write that meets the reset may still take effect. For
  example, a results write whose ``seq_clk`` side is done just before
  ``seq_rst_n`` falls, about four ``cfg_clk`` cycles after the request, ends
  with ``cfg_error`` and ``ERRORS[1]`` while the memory holds the new word,
* the address is in the microcode while the sequencer runs,
* the address is in the results memory and sequencer writes hold the access
  off for too long (see Results memory),
* the address is in the ``pclk`` domain while ``DOMAINS[2]`` reads 1 (no
  ``ERRORS`` bit is set). After a ``cfg_clk`` reset it reads 1 until the
  synchronized ``pclk`` acknowledge is low and the ``pclk`` side has let go of
  any request from before the reset, also when no access had timed out, so a
  request held high through the reset may end this way. A retry once
  ``DOMAINS[2]`` reads 0 is served,
* the access is in the ``pclk`` domain and no answer comes within 256
  ``cfg_clk`` cycles (``cfg_ack`` with the error is high after the 258th rising edge of
  ``cfg_clk`` that samples the request). An answer that reaches the port in
  the cycle of the timeout is taken as a normal answer, without an error.
  After a timeout the access may still take effect: a timed-out write can
  still be done when ``pclk`` runs again. The bridge keeps the request and its
  data until the late handshake ends or ``pclk`` is reset, and refuses
  further ``pclk`` accesses until then. A ``cfg_clk`` reset also withdraws the
  request, and a write that ``pclk`` has already seen may still take effect
  once. Accesses to the other domains go on as normal.

Clock and test ports (west edge)
--------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - ``test_mode``
     - 1
     - in
     - 1 in the shift and capture modes
   * - ``scan_en``
     - 1
     - in
     - Shift enable
   * - ``test_at_speed``
     - 1
     - in
     - Enables the launch and capture pulses of the ``seq_clk`` and ``pclk`` controllers
   * - ``scan_in``
     - 48
     - in
     - Scan chain inputs
   * - ``scan_out``
     - 48
     - out
     - Scan chain outputs, tied low in the RTL

In functional use ``test_mode``, ``scan_en`` and ``test_at_speed`` are 0.
In capture mode ``test_at_speed`` is 1; with it low, the ``seq_clk`` and
``pclk`` controllers pass no pulse and only the ``cfg_clk`` domain captures,
on ``scan_clk``. In shift mode it has no effect.

Register map
------------

Addresses are word addresses. Read-only fields read as written here; bits not
named read as zero. "W1C" bits are cleared by writing 1.

.. list-table::
   :header-rows: 1

   * - Address
     - Domain
     - Contents
   * - ``0x000`` to ``0x00F``
     - ``cfg_clk``
     - Port registers
   * - ``0x010`` to ``0x01F``
     - ``seq_clk``
     - Sequencer registers
   * - ``0x080`` to ``0x08F``
     - ``pclk``
     - Central ``pclk`` registers
   * - ``0x100`` to ``0x2FF``
     - ``pclk``
     - Lane registers, 32 words per lane, lane ``i`` at ``0x100 + 32*i``
   * - ``0x300`` to ``0x3FF``
     - ``seq_clk``
     - Results memory, word ``n`` at ``0x300 + n``
   * - ``0x400`` to ``0x7FF``
     - ``seq_clk``
     - Microcode, word ``n`` at ``0x400 + 4*n``
   * - all other addresses
     - none
     - Not mapped (error)

The words of these ranges that no table below names (``0x004`` to ``0x00F``,
``0x013``, ``0x01E``, ``0x01F`` and ``0x084`` to ``0x08F``) are not mapped
either, and an access to them ends with an error.

Port registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x534E4C01``
     - Block identifier
   * - ``0x001``
     - ``SCRATCH``
     - RW
     - 0
     - 32 bits with no effect
   * - ``0x002``
     - ``DOMAINS``
     - RO
     - see fields
     - [0] ``seq_clk`` domain out of reset, [1] ``pclk`` domain out of reset, each as the ``cfg_clk`` domain's view shows it (see Clocks and resets), [2] ``pclk`` accesses are refused: an access timed out and the ``pclk`` side has not yet answered it, or, after a ``cfg_clk`` reset, the synchronized ``pclk`` acknowledge is not yet low or the ``pclk`` side still holds a request from before the reset (it reads 1 for at least one edge after every ``cfg_clk`` reset). It clears while the ``pclk`` domain is in reset
   * - ``0x003``
     - ``ERRORS``
     - W1C
     - 0
     - [0] an access timed out, [1] an access was refused because its domain was in reset

Sequencer registers
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x010``
     - ``SEQ_CTRL``
     - RW
     - 0
     - [0] ``RUN``: writing 1 starts the sequencer at ``START``, writing 0 halts it after the current microword. Reads 1 while running. [15:8] ``START``, written by every write except one of ``RUN`` = 1 while running
   * - ``0x011``
     - ``SEQ_STATUS``
     - RO, W1C
     - 0
     - [7:0] program counter, [8] running, [9] ``EVENT`` (W1C), [10] ``CMD_OVERRUN`` (W1C), [11] command busy, [12] ``SNAP_OVERRUN`` (W1C)
   * - ``0x012``
     - ``PRESCALE``
     - RW
     - 849
     - [15:0] timer tick every ``PRESCALE + 1`` ``seq_clk`` cycles. A write acts on the running prescaler from the next cycle, and a count at or above the new value ends the period at once.
   * - ``0x014`` to ``0x017``
     - ``TIMER0`` to ``TIMER3``
     - RW
     - ``0xFFFF``
     - [15:0] terminal count in ticks. A write acts on the running timer from the next cycle, and a timer whose count has reached the new terminal count expires at once.
   * - ``0x018``
     - ``FLAGS``
     - RW
     - 0
     - [3:0] sequencer flags
   * - ``0x019``
     - ``COUNT``
     - RO
     - 0
     - [7:0] loop counter
   * - ``0x01A``
     - ``ACTIVE_LANES``
     - RW
     - ``0xFFFF``
     - [15:0] lanes counted by the all-lane and any-lane conditions
   * - ``0x01B``
     - ``COND_LANES``
     - RO
     - 0
     - [15:0] lanes of the lane-mask conditions
   * - ``0x01C``
     - ``SNAP_LO``
     - RO
     - 0
     - Snapshot bits 31 to 0
   * - ``0x01D``
     - ``SNAP_HI``
     - RO
     - 0
     - Snapshot bits 63 to 32

Writing ``FLAGS`` while the sequencer runs is allowed. A flag set or cleared
by the microword in the same ``seq_clk`` cycle wins over the register write.

Central pclk registers
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x080``
     - ``LINK``
     - RO
     - 0
     - [1:0] ``pipe_rate``, [2] ``dll_link_up``, [4:3] ``dll_link_rate``, [10:8] argument of the last ``TX_PATTERN`` applied, [31:16] active lanes of the ``pclk`` domain
   * - ``0x081``
     - ``DESKEW``
     - RO, W1C
     - 0
     - [0] aligned, [1] realign event (W1C), [2] parity error (W1C)
   * - ``0x082``
     - ``SKP_INTERVAL``
     - RW
     - 370
     - [11:0] transmitted blocks between SKP ordered sets (minimum 4, smaller values act as 4). A new value is compared with the running count of blocks since the last SKP, so the next SKP is sent as soon as that count is at or above it.
   * - ``0x083``
     - ``RX_WORDS``
     - RO
     - 0
     - Count of words delivered on ``dll_rx_*``, wrapping

Lane registers
~~~~~~~~~~~~~~

Lane ``i`` occupies ``0x100 + 32*i`` to ``0x100 + 32*i + 31``. Offsets:

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0
     - ``STATUS``
     - RO
     - [11:0] lane status bits
   * - 1
     - ``ERRORS``
     - RO
     - [15:0] sync-header errors, [31:16] PHY errors, both saturating
   * - 2
     - ``TX_EQ``
     - RO
     - [5:0] pre, [11:6] post, [15:12] preset, [21:16] cursor
   * - 3
     - ``TX_FIELDS``
     - RO
     - [7:0] link number, [15:8] N_FTS, [23:16] rate identifier, [31:24] training control
   * - 4
     - ``HIST_COUNT``
     - RO
     - [3:0] number of valid history entries
   * - ``8 + 3*j``
     - ``HIST_j_A``
     - RO
     - Entry ``j`` (0 is the newest): [3:0] type (1 TS1, 2 TS2, 3 EIEOS, 4 EIOS, 5 SDS, 6 SKP, 7 control SKP), [15:8] link, [23:16] lane, [31:24] N_FTS. Link, lane and N_FTS read zero unless the entry is a TS1 or TS2.
   * - ``9 + 3*j``
     - ``HIST_j_B``
     - RO
     - [7:0] rate identifier, [15:8] training control, both zero unless the entry is a TS1 or TS2
   * - ``10 + 3*j``
     - ``HIST_j_C``
     - RO
     - Symbols 6 to 9 (TS1, TS2), the 24-bit payload (SKP, control SKP), or zero (EIEOS, EIOS, SDS)

Every lane register resets to zero with the ``pclk`` domain, so
``pipe_tx_deemph`` is zero after reset. Entries ``j`` at or beyond ``HISTORY_DEPTH`` (2 in this design, see the specification, section Sizes and margins) and the offsets
5 to 7 read as zero. A read of a lane register that meets a lane command
returns the value from before or from after the command; which one is free,
but the word is never a mix.

Results memory
~~~~~~~~~~~~~~

256 words of 32 bits, read and written by the sequencer and the register
port, kept through every reset. When a port access and a sequencer write
meet in one ``seq_clk`` cycle, the sequencer goes first and the port access
is done in the next cycle without a sequencer write, so a read of the same
address returns the sequencer's data. A port access that sequencer writes
have held off for 16 consecutive ``seq_clk`` cycles ends with ``cfg_error``
and no effect, and sets no ``ERRORS`` bit. So microcode that writes the
results memory in every cycle cannot hold the port, and a ``SEQ_CTRL`` write
with ``RUN`` = 0 can still halt it. For example, with microcode word
``0x50`` writing ``CMD_DATA`` ``0x1234`` (``RES_SOURCE`` 3) to results word
``0x10`` and jumping to ``0x50``, and the sequencer started there, a read of
``0x320`` ends with ``cfg_error``, a write of ``SEQ_CTRL`` with ``RUN`` = 0
then halts the sequencer, and a read of ``0x310`` returns ``0x1234``. Two
port accesses never meet, since the port has one access outstanding.

Microcode
~~~~~~~~~

Word ``n`` (0 to 255) is 128 bits at ``0x400 + 4*n`` to ``0x403 + 4*n``, bits
31 to 0 first. Offsets 0 and 1 are bank 0 and offsets 2 and 3 bank 1. Both
banks share one staging register, which holds the last write to offset 0 or 2
of any word. A write to offset 1 writes the bank 0 half of its word as
``{wdata, staged}``, and a write to offset 3 writes the bank 1 half the same
way. So a word is loaded as offsets 0, 1, 2 and 3 in that order. A read
returns the addressed 32 bits. The microcode is kept through every reset. An
access while the sequencer runs is refused with an error.

Sequencer
---------

One microword issues in every ``seq_clk`` cycle while the sequencer runs.
In that cycle the condition selected by the microword is read from the
condition register, the branch is taken, and the next address goes to both
microcode SRAMs. The microword's control fields act at the end of the cycle.
When ``RUN`` is written with 1, the first microword is the one at ``START``.
Writing ``RUN`` with 1 while the sequencer runs has no effect.

Microword
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 7:0
     - ``NEXT``
     - Branch target
   * - 14:8
     - ``COND``
     - Condition select
   * - 15
     - ``INVERT``
     - Invert the selected condition
   * - 17:16
     - ``BRANCH``
     - 0 next (``pc+1``), 1 jump (``NEXT``), 2 branch (condition ? ``NEXT`` : ``pc+1``), 3 wait (condition ? ``pc+1`` : ``pc``)
   * - 18
     - ``HALT``
     - Halt after this microword. The program counter keeps the computed next address.
   * - 19
     - ``EVENT``
     - Set ``SEQ_STATUS.EVENT``
   * - 20
     - ``CMD_ISSUE``
     - Issue a lane command
   * - 24:21
     - ``CMD_OPCODE``
     - Command
   * - 40:25
     - ``CMD_LANES``
     - Lanes of the command
   * - 41
     - ``LANES_LOAD``
     - ``COND_LANES`` takes ``CMD_LANES``
   * - 45:42
     - ``TIMER_START``
     - Restart timer ``i`` for each bit set
   * - 49:46
     - ``FLAG_SET``
     - Set flag ``i`` for each bit set
   * - 53:50
     - ``FLAG_CLEAR``
     - Clear flag ``i`` for each bit set (set wins over clear)
   * - 54
     - ``COUNT_LOAD``
     - Loop counter takes ``COUNT_VALUE``
   * - 55
     - ``COUNT_DEC``
     - Loop counter decrements, stopping at zero (load wins)
   * - 56
     - ``SNAP_REQ``
     - Request a snapshot
   * - 57
     - ``RES_WRITE``
     - Write the results memory
   * - 63:58
     - reserved
     - Zero
   * - 79:64
     - ``CMD_DATA``
     - Command data
   * - 87:80
     - ``CMD_ARG``
     - Command argument
   * - 95:88
     - ``COUNT_VALUE``
     - Loop counter load value
   * - 99:96
     - ``SNAP_LANE``
     - Lane of the snapshot
   * - 100
     - ``SNAP_BY_COUNT``
     - The snapshot lane is ``COUNT[3:0]`` instead
   * - 108:101
     - ``RES_ADDR``
     - Results address
   * - 109
     - ``RES_BY_COUNT``
     - The results address is ``RES_ADDR + COUNT`` (8 bits, wrapping). ``COUNT`` here, and for ``SNAP_BY_COUNT``, is the value before this microword's ``COUNT_LOAD`` or ``COUNT_DEC``.
   * - 111:110
     - ``RES_SOURCE``
     - 0 ``SNAP_LO``, 1 ``SNAP_HI``, 2 the lanes whose status bit ``STATUS_SEL`` is set, as the condition unit sees them and not masked by ``ACTIVE_LANES`` (zero for ``STATUS_SEL`` 12 to 15), 3 ``CMD_DATA``
   * - 115:112
     - ``STATUS_SEL``
     - Status bit for ``RES_SOURCE`` 2
   * - 127:116
     - reserved
     - Zero

A timer restarted by ``TIMER_START`` counts ticks from zero and its
condition is true once the count has reached the timer's terminal count.
The four timers share one prescaler whose phase a restart does not change, so
a terminal count ``T`` expires between ``(T-1)*(PRESCALE+1)+1`` and
``T*(PRESCALE+1)`` cycles after the restart, and a terminal count of 0 at
once. It
stays true until the timer is restarted. All timers are expired after reset.

Conditions
~~~~~~~~~~

The condition register is loaded every ``seq_clk`` cycle. Conditions that
come from other domains (lane status, acknowledge, deskew aligned) are seen
one cycle after they are synchronized. Conditions made inside the sequencer
(timers, flags, loop counter, command busy, snapshot done) are loaded with
the value they take at that same edge, so the microword after one that
restarts a timer, changes a flag or the counter, or issues a command or
snapshot request already sees the change. For example a microword with
``COUNT_DEC`` followed by a branch on counter zero sees the decremented
count.

The lane conditions are formed from the registered ``COND_LANES`` and
``ACTIVE_LANES``, not from their next values. So the lane-mask conditions see
a ``LANES_LOAD`` one microword later than the other internal conditions, and
the microword right after it still tests the old ``COND_LANES``. Likewise a
register write of ``ACTIVE_LANES`` reaches the all-lane and any-lane
conditions one ``seq_clk`` cycle after the register changes.

.. list-table::
   :header-rows: 1

   * - ``COND``
     - Condition
   * - ``0x00 + k``
     - All-lane: status bit ``k`` (0 to 11) set on every lane of ``ACTIVE_LANES``. False when no lane is active.
   * - ``0x10 + k``
     - Any-lane: status bit ``k`` set on some lane of ``ACTIVE_LANES``
   * - ``0x20 + k``
     - Lane-mask: status bit ``k`` set on every lane of ``COND_LANES``. False when ``COND_LANES`` is zero.
   * - ``0x30 + i``
     - Timer ``i`` expired
   * - ``0x34 + i``
     - Flag ``i``
   * - ``0x38``
     - Loop counter is zero
   * - ``0x39``
     - Command busy
   * - ``0x3A``
     - Command acknowledge (synchronized level)
   * - ``0x3B``
     - Snapshot done
   * - ``0x3C``
     - ``pclk`` domain out of reset
   * - ``0x3D``
     - Deskew aligned
   * - ``0x3F``
     - True
   * - others
     - False

While the ``pclk`` domain is in reset, every lane status bit, the command
acknowledge and deskew aligned read as zero in the conditions.

Lane commands
~~~~~~~~~~~~~

A microword with ``CMD_ISSUE`` sends ``{CMD_OPCODE, CMD_LANES, CMD_DATA,
CMD_ARG}`` to the ``pclk`` domain with a four-phase handshake. "Command busy"
is set on the edge that issues the command and is cleared once the
acknowledge has risen and then fallen again, or at once if the ``pclk``
domain is in reset, in which case the command is dropped. A command issued
while busy is dropped and sets ``CMD_OVERRUN``. Microcode must therefore wait
for busy to be clear (``BRANCH`` 3 on ``COND`` ``0x39`` with ``INVERT``)
before issuing the next command. A command is also dropped, without an
overrun, while the ``pclk`` domain is in reset. After a ``seq_clk`` reset,
busy stays set until the ``pclk`` domain has let go of any command from before
the reset, acknowledged or not, which takes a running ``pclk`` or a ``pclk``
reset. No new request meets the handshake of a command from before the
reset, and a command issued meanwhile sets ``CMD_OVERRUN``.

The ``pclk`` domain applies a command on the first boundary of its shared
transmit block counter that comes at least two ``pclk`` cycles after it has
taken the command, on every lane at once, and raises the acknowledge at
least two ``pclk`` cycles after that. Status bits that the command changes
have changed by then, and the acknowledge passes through the same condition
register as the status, so once busy is clear the conditions show the new
status.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Effect on each lane of ``CMD_LANES``
   * - 0
     - ``TX_PATTERN``
     - ``CMD_ARG[2:0]`` selects what the lane sends: 0 electrical idle, 1 TS1, 2 TS2, 3 EIEOS, 4 EIOS then electrical idle, 5 SDS then data blocks (6 and 7 act as 0). Selecting 5 again sends a new SDS. An idle lane sends zero words with ``pipe_tx_elec_idle`` high and ``pipe_tx_data_valid`` following the gap pattern.
   * - 1
     - ``TX_EQ``
     - Pre ``CMD_DATA[5:0]``, post ``CMD_DATA[11:6]``, preset ``CMD_DATA[15:12]``, cursor ``CMD_ARG[5:0]``
   * - 2
     - ``TS_FIELDS``
     - Link number ``CMD_ARG``, N_FTS ``CMD_DATA[7:0]``
   * - 3
     - ``TS_CONTROL``
     - Rate identifier ``CMD_DATA[7:0]``, training control ``CMD_DATA[15:8]``, equalization control ``CMD_ARG[1:0]``
   * - 4
     - ``STATUS_CLEAR``
     - Clear the status bits set in ``CMD_DATA[11:0]``
   * - 5
     - ``SET_RATE``
     - ``pipe_rate`` takes ``CMD_ARG[1:0]`` (lanes ignored)
   * - 6
     - ``LINK_STATUS``
     - ``dll_link_up`` takes ``CMD_ARG[0]`` and ``dll_link_rate`` ``CMD_ARG[2:1]`` (lanes ignored)
   * - 7
     - ``MARGIN_TX``
     - Send a control SKP ordered set carrying ``CMD_DATA`` as its margin payload in place of the next scheduled SKP, without restarting the SKP count. Dropped on a lane that sends electrical idle. A second ``MARGIN_TX`` applied before that SKP, or on the boundary that starts it, replaces the payload.
   * - 8
     - ``LANE_ENABLE``
     - The active lanes of the ``pclk`` domain become ``CMD_LANES`` (a value, not a selection). Adding a lane restarts deskew alignment. With no lane, the word read in the cycle before the command takes effect is still delivered, with every lane zero, and after it nothing is read or delivered. The deskew keeps its aligned or unaligned state, without a realign event, until a command adds lanes.
   * - 9 to 15
     - none
     - No effect, acknowledged as usual

Snapshots
~~~~~~~~~

A microword with ``SNAP_REQ`` asks the ``pclk`` domain for the newest history
entry of one lane with a four-phase handshake. The entry is copied in one
``pclk`` cycle, which also raises the acknowledge, and held until the request
falls, so it always comes from a single ordered set, while the lane's history
goes on updating. The request rises once the acknowledge has been low for
four cycles after ``SNAP_REQ``, which also holds off a request raised after a
``seq_clk`` reset until the ``pclk`` domain has let go of one from before. ``SNAP_LO``
is symbols 6 to 9 (``HIST_C``) and ``SNAP_HI`` is ``{rate identifier, lane,
link, 4'b0, type}``. "Snapshot done" is cleared by ``SNAP_REQ`` and set once
the snapshot is in ``SNAP_LO`` and ``SNAP_HI`` and the acknowledge has fallen.
A request while a snapshot is in progress is dropped and sets
``SNAP_OVERRUN``. A request while the ``pclk`` domain is in reset is dropped
without an overrun, and snapshot done stays low, so microcode that waits for
it also tests condition ``0x3C``.

Lane status bits
----------------

Each bit is set by the receive path and held until a ``STATUS_CLEAR`` command,
except ``LINK_MATCH``, which follows the last TS received and is not cleared.
Every recognised ordered set enters the history. An ordered set whose symbol 0
is not in the table of ordered sets, and a block with sync header ``2'b00`` or
``2'b11``, do not. A set and a clear of one bit in the same cycle leave it
set. Clearing ``TS1_8``, ``TS2_8`` or ``LOCK`` also restarts its run count. A
run of TS1 or TS2 is broken by a TS of the other kind, an EIOS, an SDS or a
data block. Other blocks between two TS do not break it.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - ``TS1_8``
     - Eight TS1 in a row have been received
   * - 1
     - ``TS2_8``
     - Eight TS2 in a row have been received
   * - 2
     - ``EIEOS``
     - An EIEOS has been received
   * - 3
     - ``EIOS``
     - An EIOS has been received
   * - 4
     - ``SKP``
     - A SKP or control SKP ordered set has been received
   * - 5
     - ``MARGIN``
     - A control SKP ordered set has been received
   * - 6
     - ``IDLE``
     - ``pipe_rx_elec_idle`` has been high
   * - 7
     - ``SYNC_ERR``
     - A block started with sync header ``2'b00`` or ``2'b11``
   * - 8
     - ``LOCK``
     - Eight blocks in a row started with a valid sync header
   * - 9
     - ``LINK_MATCH``
     - The link number of the last TS1 or TS2 equals the lane's own ``TX_FIELDS`` link number. It is compared in every cycle, so a ``TS_FIELDS`` command changes it without a new TS.
   * - 10
     - ``EQ_REQ``
     - A TS1 with a nonzero equalization control field (symbol 6 bits 1:0) has been received
   * - 11
     - ``SPEED_CHANGE``
     - A TS1 or TS2 with symbol 4 bit 7 set has been received

Ordered sets and scrambling
---------------------------

The block uses 128b/130b framing only. A block is four words, and its first
word comes with ``start_block`` and the sync header. Ordered-set blocks are
identified by symbol 0 of their first word:

.. list-table::
   :header-rows: 1

   * - Symbol 0
     - Ordered set
     - Contents
   * - ``0x1E``
     - TS1
     - Symbol 1 link number, 2 lane number, 3 N_FTS, 4 rate identifier, 5 training control, 6 ``{1'b0, preset[3:0], 1'b0, ec[1:0]}``, 7 pre, 8 cursor, 9 post (6 bits each), 10 to 15 ``0x4A``
   * - ``0x2D``
     - TS2
     - As TS1, with symbols 10 to 15 ``0x45``
   * - ``0x00``
     - EIEOS
     - Runs of ``0x00`` and ``0xFF`` symbols, starting with ``0x00``: runs of one symbol at 8 GT/s, two at 16 GT/s and four at 32 GT/s. A lane sends the form of the present ``pipe_rate`` (3 as 2). A received EIEOS is known by its symbol 0 alone.
   * - ``0x66``
     - EIOS
     - Every symbol ``0x66``
   * - ``0xE1``
     - SDS
     - Symbols 1 to 15 ``0x55``
   * - ``0xAA``
     - SKP
     - Words of four ``0xAA`` symbols, then one end word. Its symbol 0 is ``0xE1`` (SKP) or ``0x78`` (control SKP), and symbols 1 to 3 are the 24-bit payload, low byte first. A SKP block is two to six words long, since the PHY adds or removes ``0xAA`` words.

A transmitted SKP is three ``0xAA`` words and an end word. Its payload is
zero, or for ``MARGIN_TX``, ``{8'h00, CMD_DATA}``. A transmitted TS1 or TS2
carries the lane's own number in symbol 2.

Data blocks are scrambled and ordered-set blocks are not. Each lane has two
23-bit LFSRs, one for the words it sends and one for the words it receives.
An LFSR is shifted once per bit, bit 0 of symbol 0 first. The output bit is
state bit 22, and the next state is the state shifted left by one within 23
bits, XORed with ``0x210125`` when bit 22 was 1. A data bit is XORed with the
output bit. Each LFSR advances only over the data-block words of its
direction. The transmit LFSR is set to the lane's seed at the end of each
EIEOS sent, and the receive LFSR at the end of each EIEOS received. Seeds by
lane number modulo 8: ``0x1DBFBC``, ``0x0607BB``, ``0x1EC760``,
``0x18C0DB``, ``0x010F12``, ``0x19CFC9``, ``0x0277CE``, ``0x1BB807``. After
reset each LFSR holds its seed.

Receive path and deskew
-----------------------

Each lane writes every taken word into its deskew buffer, except the words of
SKP ordered sets. A written word is a *marker* if it is the first word of an
EIEOS or SDS block, or the first word written after a SKP ordered set. The
buffer entry is 46 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - Data, descrambled for data blocks
   * - 33:32
     - Sync header of the block
   * - 34
     - Start of block
   * - 35
     - Valid
   * - 36
     - Marker
   * - 41:37
     - Ordered-set code, one-hot: TS1, TS2, EIEOS, EIOS, SDS (zero in data blocks)
   * - 45:42
     - Even parity of data bytes 0 to 3

The read controller starts unaligned, and it restarts unaligned after a
realign event or a ``LANE_ENABLE`` command that adds a lane. While unaligned,
it opens a window with the first marker that an active lane writes after 12
cycles in which no active lane has written one. That count starts again at
reset and at a ``LANE_ENABLE`` that adds a lane, and it is kept at the
buffers, which a word reaches three cycles after it is on the PIPE pins.

A marker's kind is EIEOS, SDS or other, from its ordered-set code (a marker
after a SKP that starts an EIEOS or SDS block has that kind). In the cycle
that opens the window and the 11 cycles after it, each lane notes the first
marker that it writes and the first later one of another kind. In the first
cycle in which every active lane has noted a marker of one kind, the
controller reads every active lane from its marker of that kind and becomes
aligned. If two kinds complete in the same cycle, EIEOS comes before SDS and
SDS before other. If no kind is complete 12 cycles after the window opened,
the noted markers are dropped and the controller waits for the next marker
after 12 quiet cycles.

The copies of one marker are written at most 11 cycles apart across the lanes
(6 words of skew, 4 words of SKP length and one data-valid gap), while one
lane can write two markers only 4 words apart (a SKP ordered set one block
before an SDS, or two EIEOS in a row at 32 GT/s). After 12 quiet cycles the
window opens on the earliest copy of a marker, so every lane's first marker
of a kind in it is the same one. For example, at 32 GT/s with lanes 8 to 15
six words behind lanes 0 to 7, TS2 blocks, a SKP ordered set, one TS2 block,
an SDS and data blocks are delivered from the TS2 block after the SKP on. TS1
blocks, two EIEOS in a row, TS1 blocks, an SDS and data blocks are delivered
from the first EIEOS on. A marker that only some lanes write, such as an
EIEOS seen by the lanes that gained block lock first, leaves its kind
incomplete, and the lanes align on the next kind that all of them write in
the window. With lanes 8 to 15 receiving nothing until after an EIEOS that
lanes 0 to 7 write, then a SKP ordered set, TS1 blocks, an SDS and data
blocks on every lane, the stream is delivered from the first TS1 block after
the SKP. None of these streams causes a realign event. Two copies of one
ordered set that some lanes receive only in part, such as two EIEOS in a row
of which lanes 8 to 15 get only the second, have the same kind, so the lanes
can pair different copies. Their words are identical, and the marker check
counts a realign event at the next marker that the lanes do not write
together.

While aligned, the controller reads one word from every active lane in each
cycle in which every active lane has a word, and delivers them as one
``dll_rx_*`` word. If the words read together do not agree on the marker bit,
or a lane's buffer overflows, it counts a realign event and restarts. Words
read while unaligned, and a word whose markers disagree, are not delivered.
``dll_rx_start_block`` and ``dll_rx_block_type`` are the OR of the active
lanes' bits, the ordered-set code is stored in every word of its block, and
parity is checked on delivered words.

A ``LANE_ENABLE`` that adds a lane restarts alignment without counting a
realign event, whether the controller was aligned or not. Every held marker is
forgotten, on the lanes that stay active as well, and so is a marker written
in the first cycle with the new lane set. Nothing is delivered until the rule
above is met again with later markers, and the word read in the cycle before
the new lane set takes effect is not delivered. A ``LANE_ENABLE`` that only
removes lanes does not restart. The word read in the cycle before it takes
effect is delivered with the removed lanes reading zero, and the remaining
lanes keep their alignment or their held markers.

Data on the PIPE pins of the last-arriving lane in cycle ``t`` is on the DLL
pins in cycle ``t+6`` while the deskew stays aligned with the same active
lanes, from the first word after an alignment on. No word is dropped or held
back while the lanes stay aligned, so the block delivers 512 bits per word of
the last-arriving lane. After a ``LANE_ENABLE`` that removes lanes, the
remaining lanes' buffered words, also those from a marker written before the
command, are delivered in order, so the latency stays above ``t+6`` until the
gaps of the new last-arriving lane have absorbed their lead.

Transmit path
-------------

A shared counter divides the ``pclk`` cycles into gaps (one in 65) and words,
and the words into blocks of four. Every lane starts a block on the same
cycle. The patterns of ``TX_PATTERN`` repeat block by block; after
``SKP_INTERVAL`` blocks the lanes send a SKP ordered set. The block count
starts when ``pclk_rst_n`` is released and counts every block, idle ones
included. In the ``DATA``
pattern the first block is an SDS, and the following blocks are data blocks
filled from ``dll_tx_*`` and scrambled.

Resets of one domain
--------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does
   * - ``seq_rst_n``
     - The sequencer halts with the program counter at 0. Timers expire, flags, loop counter, conditions and snapshot registers clear, ``ACTIVE_LANES`` returns to ``0xFFFF`` and ``PRESCALE`` and ``TIMER*`` to their reset values. A command or snapshot request in progress falls, and the ``pclk`` domain ends its side of the handshake. A command that the ``pclk`` domain has already taken may still be applied. Lane state, transmit patterns and the link outputs are kept. Register accesses to ``seq_clk`` addresses get an error until the domain is released.
   * - ``pclk_rst_n``
     - Every lane sends electrical idle, status, history and counters clear, the deskew restarts unaligned, ``dll_rx_valid`` and ``dll_tx_ready`` go low, ``pipe_rate``, ``dll_link_up`` and ``dll_link_rate`` go to 0, all lanes become active and ``SKP_INTERVAL`` returns to 370. A command in progress is dropped and busy clears. Register accesses to ``pclk`` addresses get an error until the domain is released.
   * - ``cfg_rst_n``
     - The register port and ``SCRATCH`` and ``ERRORS`` reset, and an access in progress is lost (a write in flight takes effect at most once). The sequencer and the lanes go on.

The other domains take each reset, and its release, through their views of
the reset domain (see Clocks and resets).

The microcode and results memories keep their contents through every reset.
