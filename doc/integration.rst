Snipe-LTSSM integration notes
=============================

Snipe-LTSSM is delivered as one hard block, ``snipe_ltssm``, that holds the
link-training sequencer and the 16-lane ordered-set layer of the x16 port. It
sits between the PHY, which abuts its south edge over PIPE, and the data link
layer on its north edge. Firmware reaches it through the register port on the
west edge, where the clocks, resets and test ports also enter. The ports and
registers are defined in the interface specification, and the design is
described in the specification and floorplan document.

Scope
-----

The block handles 128b/130b framing only, at 8, 16 and 32 GT/s. It cannot
train a link from 2.5 or 5 GT/s, which every PCIe link does at first and
where the CXL alternate-protocol negotiation takes place. The chip must
therefore either use a PHY that brings the link to 8 GT/s or above by itself
before handing over, or provide another path for the low-rate states.

The PIPE signal set has no power-state, receiver-detection or PHY status
handshake. Receiver detection, power states and the PHY side of a rate change
must be handled outside the block. The training tables wait a fixed time,
set by the sequencer's timers, for a rate change to complete.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Clock
     - Frequency
     - Relation and use
   * - ``seq_clk``
     - 850 MHz
     - From the SoC PLL. Asynchronous to the other clocks. Must run whenever
       the sequencer is used and during at-speed capture.
   * - ``pclk``
     - 250, 500 or 1000 MHz
     - From the PHY, following the rate (8, 16, 32 GT/s). Asynchronous to the
       other clocks. May stop during a rate change. Must run at speed during
       at-speed capture.
   * - ``cfg_clk``
     - 200 MHz
     - From the SoC. Asynchronous to both others.
   * - ``scan_clk``
     - 100 MHz
     - From the test controller. Shift in all domains, capture in the
       ``cfg_clk`` domain.

All four clock ports are on the west edge, so the top routes ``pclk`` from
the PHY to the west edge. Every crossing inside the block is synchronized,
and no timing relation between the clocks is assumed.

The target insertion delay from each clock port to the block's registers is
350 ps at SS, the block's on-chip clock controllers included. The block holds the
mean arrival between 320 and 350 ps in the functional and capture modes,
with at most 80 ps of skew in each domain. The top balances its other blocks
to the same 350 ps. The measured values are given in the record of the
block's clock-tree run.

Resets
------

There is one active-low reset per clock domain (``seq_rst_n``, ``pclk_rst_n``
and ``cfg_rst_n``), asynchronous at the port. Each can be asserted and
released alone, at any time and in any order, and no release sequence is
needed between them. A reset needs no running clock while it is low. The
domain is reset on the first edges of its clock once the clock runs, and the
other domains see it as out of reset only after it has been reset and
released on a running clock. The
interface specification, section Resets of one domain, gives what each reset
does.

While a domain is in reset, the ports behind it accept no transfer:
``dll_rx_valid`` and ``dll_tx_ready`` are low during a ``pclk`` reset,
``cfg_ack`` is low during a ``cfg_clk`` reset, and a register access to a
domain in reset is answered at once with ``cfg_error``. Firmware must wait for
the ``pclk`` domain to be out of reset (register ``DOMAINS``, or condition
``0x3C`` in microcode) before it starts training, because lane commands are
dropped while ``pclk`` is in reset. The microcode and results memories keep
their contents through every reset, so a reset does not require a reload.

Register port
-------------

The register port is a request and acknowledge protocol on ``cfg_clk`` with a
12-bit word address and 32-bit data. The requester holds ``cfg_req`` and the
access fields until the one-cycle ``cfg_ack``, which comes with
``cfg_rdata`` and ``cfg_error``. The interface specification, section
Register port, gives the protocol and the error cases, and section Register
map gives the addresses.

An access to ``pclk`` logic while ``pclk`` is stopped ends with an error
after 256 ``cfg_clk`` cycles. A write that timed out this way can still take
effect once ``pclk`` returns, and ``pclk`` accesses are refused until that
late handshake has ended (``DOMAINS`` bit 2). Firmware that changes the rate
should therefore avoid ``pclk`` registers until the rate change is complete.

Port timing budgets
-------------------

External delays are measured from the mean clock arrival at the block's
registers, so they hold when the top's registers on the other side have the
same 350 ps insertion delay. Inputs are driven by ``BUFx4_ASAP7_75t_R``.

.. list-table::
   :header-rows: 1
   :widths: 12 26 14 16 16 16

   * - Edge
     - Ports
     - Clock
     - Input delay
     - Output delay
     - Output load
   * - South
     - ``pipe_*``
     - ``pclk``
     - 400 ps
     - 400 ps
     - 4 fF
   * - North
     - ``dll_*``
     - ``pclk``
     - 450 ps
     - 450 ps
     - 10 fF
   * - West
     - ``cfg_*``
     - ``cfg_clk``
     - 2.5 ns
     - 2.5 ns
     - 10 fF
   * - West
     - ``scan_in``, ``scan_out``, ``scan_en``
     - ``scan_clk``
     - 2.5 ns
     - 2.5 ns
     - 10 fF
   * - West
     - ``test_mode``, ``test_at_speed``
     - none
     - static
     - none
     - none
   * - West
     - reset ports
     - none
     - asynchronous
     - none
     - none

The budgets hold in all three modes, at SS for setup and at SS and FF for
hold. ``pclk`` budgets are met at 1.0 GHz, so they also hold at the lower
rates.

Test
----

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 18 40

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``test_at_speed``
     - Clocks that must run
   * - ``func``
     - 0
     - 0
     - 0
     - Functional clocks
   * - ``shift``
     - 1
     - 1
     - 1
     - ``scan_clk``
   * - ``capture``
     - 1
     - 0
     - 1
     - ``seq_clk`` and ``pclk`` at speed, ``scan_clk``

The reset ports are held high in shift and capture. In capture, each of the
``seq_clk`` and ``pclk`` controllers gives one launch and one capture pulse of
its functional clock, starting a few cycles after ``scan_en`` falls. The block
has 48 scan chain ports (``scan_in`` and ``scan_out``). Each chain holds at
most 600 flops of one clock domain, and unused ``scan_out`` ports are tied
low. The chain count and lengths are given in the run record of scan
insertion. Crossings between domains are not tested at speed.

Physical integration
--------------------

The block is a rectangle twice as wide as it is tall, near 220 x 110 um. Its
final size is given in the README. Pins are on three edges:

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Edge
     - Ports
     - Order
   * - South
     - ``pipe_*``
     - Lane 0 at the west end to lane 15 at the east, each lane's pins within
       its column, matching the PHY's lane order
   * - North
     - ``dll_*``
     - Each lane's 32 receive and 32 transmit bits above its column, in the
       same order
   * - West
     - Clocks, resets, ``cfg_*``, ``scan_*``, ``test_*``
     - Grouped by interface

The block routes on M1 to M7. A third of the M7 tracks is kept for the top
level in evenly spaced vertical bands that are blocked inside the block and
open in its LEF, so the top can route north-south across the block in those
bands. The block's M7 straps outside the bands are its supply pins. M8 and
above are free for the top.

The SRAMs are the ASAP7 platform's abstract models (``fakeregfile_32x46``,
``fakeram_256x64`` and ``fakeram7_256x32``). Their GDS cells are empty, and
their Liberty has typical timing only, which the block derates by 10% at the
slow corner. Timing figures that rest on them are estimates.

Power
-----

The block's static IR drop is held to 3% per rail, with the drop analysis fed
over its M7 supply pins as the top connects them. The drops of the block and
of the top's grid down to those pins add. The top therefore budgets its own
grid for the chip's limit less the block's measured drop, which is given by
the block's sign-off run. The analysis takes 2 mW for each deskew SRAM, 3 mW
for each microcode SRAM and 1.5 mW for the results SRAM, with the
standard-cell power from the workload simulation.

Hand-off views
--------------

``make views`` builds the views below in ``build/views/`` from the final
database (``flow/views.tcl``, one OpenROAD session for each mode and corner).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Contents
   * - ``snipe_ltssm.gds``
     - Layout, standard cells merged, SRAM cells as the platform gives them
   * - ``snipe_ltssm.lef``
     - Abstract with pins, obstructions on M1 to M7, the M7 supply pins, and
       the top's M7 bands left open
   * - ``snipe_ltssm_MODE_SS.lib``, ``snipe_ltssm_MODE_FF.lib``
     - Timing model for each mode (``func``, ``shift``, ``capture``) at SS
       and FF, written one corner and one mode per session from constraints
       without a driving cell on the clock ports, so the top does not count
       that driver in every arc
   * - ``snipe_ltssm.v``
     - Final netlist with scan chains
   * - ``snipe_ltssm.spef``
     - Extracted parasitics. The platform has one set of extraction rules,
       so there is one file for both corners
   * - ``snipe_ltssm_MODE.sdc``, ``common.sdc``
     - The block's constraints for ``func``, ``shift`` and ``capture``, as
       used for sign-off
