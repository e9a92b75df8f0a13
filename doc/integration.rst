Snipe-LTSSM integration notes
=============================

Snipe-LTSSM is delivered as one hard block, ``snipe_ltssm``, that holds the
link-training sequencer and the 16-lane ordered-set layer of the x16 port. It
sits between the PHY, which abuts its south edge over PIPE, and the data link
layer on its north edge. Firmware reaches it through the register port on the
west edge, where the clocks, resets and test ports also enter. The die is
229.50 x 114.75 um (26,335 um2) and the block routes on M1 to M7. The ports
and registers are defined in the interface specification, and the design is
described in the specification and floorplan document.

These notes describe release 1.2, commit a465533 (run release-1.2): the
layout built by ``make final`` with the RTL, constraints and flow of commit
a03ef03, whose stages a465533 leaves unchanged, and its hand-off views.
Releases are named by commit, and releases 1.0 (9c13183), 1.0.1 (3271d33)
and 1.1 (1aee41e) stay buildable from their own commits. Figures below name
route-7, release-1.0 or release-1.1 where they were measured there and not
again.

Hand-off views
--------------

``make views`` builds every file below in ``build/views/`` from the final
database, with one OpenROAD session for each mode and corner for the two
models (``flow/views.tcl``) and another for the SDC (``flow/handoff_sdc.tcl``).
The first line of each SDC file names the database and run it was written
from.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - File
     - Contents
     - Checked by
   * - ``snipe_ltssm.gds``
     - Layout, standard cells merged, SRAM cells as the platform gives them
     - ``make signoff`` (drc and lvs, on the same GDS)
   * - ``snipe_ltssm.lef``
     - Abstract with the signal pins, the M7 supply pins, obstructions on M1
       to M7, and the top's M7 bands left open
     - ``scripts/check_abstract build/views/snipe_ltssm.lef``
   * - ``snipe_ltssm.v``
     - Final netlist with the scan chains
     - none of its own
   * - ``snipe_ltssm.spef``
     - Extracted parasitics. The platform has one set of extraction rules,
       so one file serves both corners.
     - none of its own
   * - ``snipe_ltssm_MODE_SS.sdc``, ``snipe_ltssm_MODE_FF.sdc``
     - Stand-alone constraints for ``func``, ``shift`` and ``capture`` at
       each corner, with the port budgets written as numbers
       (``flow/handoff_sdc.tcl``)
     - ``make check-handoff-sdc``
   * - ``snipe_ltssm_MODE_SS.lib``, ``snipe_ltssm_MODE_FF.lib``
     - Timing model for setup in each mode at SS and FF, with the late
       clock-to-output
     - ``make compare-models``
   * - ``snipe_ltssm_MODE_SS_early.lib``, ``snipe_ltssm_MODE_FF_early.lib``
     - Timing model for hold in each mode at SS and FF, with the early
       clock-to-output
     - ``make compare-models``

The netlist and the SPEF are written from the final database that
``make signoff`` judges, but no check reads the files themselves.

The abstract check reads the LEF against the port tables of the interface
specification and the floorplan. Every port must be a pin on its edge and
layer, with no extra pin, the lanes must run west to east, every M7 band must
be free of M7 shapes, VDD and VSS must be regular M7 straps across the core,
and M1 to M7 must carry obstructions with nothing above M7. On route-7's LEF
it passes all 83 items.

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
350 ps at SS, the block's on-chip clock controllers included. The block holds
the nominal mean arrival (SS delays without the OCV derates) between 320 and
350 ps in the functional and capture modes, with at most 80 ps of skew in
each domain, and the top balances its other blocks to the same 350 ps on
nominal delays. Arrivals count from the ideal edge at the SDC's driving cell
on the clock port. The clock report of release 1.2
(``scripts/clock_report`` on the final database, with extracted parasitics,
run by ``make release`` at commit a465533) measured at SS:

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 10 10 10 10 10 10 10

   * - Mode
     - Domain
     - Clock
     - Nominal mean, ps
     - Nominal min, ps
     - Nominal max, ps
     - Late mean, ps
     - Midpoint, ps
     - Skew, ps
     - Registers
   * - ``func``
     - ``seq_clk``
     - ``seq_clk``
     - 340.6
     - 331.9
     - 355.9
     - 357.7
     - 334.4
     - 25.2
     - 1,027
   * - ``func``
     - ``pclk``
     - ``pclk``
     - 332.1
     - 294.2
     - 358.3
     - 348.7
     - 323.7
     - 67.3
     - 12,577
   * - ``func``
     - ``cfg_clk``
     - ``cfg_clk``
     - 330.0
     - 325.7
     - 334.0
     - 346.5
     - 325.6
     - 8.8
     - 205
   * - ``capture``
     - ``seq_clk``
     - ``seq_clk``
     - 340.8
     - 332.0
     - 356.1
     - 357.8
     - 334.1
     - 25.3
     - 1,027
   * - ``capture``
     - ``pclk``
     - ``pclk``
     - 325.3
     - 287.4
     - 351.5
     - 341.6
     - 316.6
     - 67.3
     - 12,577
   * - ``capture``
     - ``cfg_clk``
     - ``scan_clk``
     - 326.5
     - 322.2
     - 330.6
     - 342.9
     - 321.9
     - 8.8
     - 205

The late mean is what setup sees, with the 5% late derate, and skew is read
on the late arrivals. The midpoint lies halfway between the early and late
derated means. The sign-off command's clock arrival takes that midpoint over
every register of a clock, the controllers' own flops at the root included,
and gave 332.0, 323.5 and 325.5 ps for ``seq_clk``, ``pclk`` and ``cfg_clk``
in func on the same layout (release-1.2's record run). In releases 1.0 and
1.0.1 the ``seq_clk`` nominal mean was 311.1 ps in func, 9 ps under the
window; releases 1.1 and 1.2 are inside it in every domain.

Skew is the maximum less the minimum arrival over the domain's registers.
The SRAM clock pins are left out of it. The 320 to 350 ps window does not
apply in shift, where every domain runs on ``scan_clk``.

Resets
------

There is one active-low reset per clock domain (``seq_rst_n``, ``pclk_rst_n``
and ``cfg_rst_n``), asynchronous at the port. Each can be asserted and
released alone, at any time and in any order, and no release sequence is
needed between them. A reset needs no running clock while it is low. The
domain is reset on the first edges of its clock once the clock runs, and the
other domains see it as out of reset only after it has been reset and
released on a running clock. The interface specification, section Resets of
one domain, gives what each reset does.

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

External delays count from the mean clock arrival at the block's registers,
so they hold when the top's registers on the other side have the same
insertion delay. In the block's own constraints the arrival is taken from the
layout during timing. The hand-off SDC writes it as a number for each mode
and corner, so the top needs neither the layout nor our scripts to read it.
Each budget counts from the clock arrival at the register nearest the
domain's mean, the late arrival for a maximum delay and the early one for a
minimum. For example, in ``func`` at SS the PIPE inputs count from 336.7 ps
(late) and 288.8 ps (early) in route-7, so the hand-off SDC gives them
736.7 ps as the maximum input delay and 288.8 ps as the minimum, from the
``pclk`` edge at the block's ``pclk`` pin. An output budget is written with
the latency taken off in the same way. Inputs are driven by ``BUFx4_ASAP7_75t_R``.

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
     - ``scan_in``, ``scan_out``
     - ``scan_clk``
     - 2.5 ns
     - 2.5 ns
     - 10 fF
   * - West
     - ``scan_en``
     - ``scan_clk``
     - 2.5 ns in ``shift`` and ``capture``
     - none
     - none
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

Minimum delays are 0 ps. The budgets hold in all three modes, at SS for setup
and at SS and FF for hold. ``scan_en`` is 0 in ``func``. In ``shift`` and
``capture`` it has the budget of the other test inputs. In ``shift`` it may
rise up to 2.5 ns after the ``scan_clk`` edge before the first shift edge. In
``capture`` it falls with ``scan_clk`` stopped, and every scan flop, SRAM
clock gate and synchronizer that it drives sees the fall within 2.0 ns after
the budget, while each clock controller gives its launch edge at least three
periods of its clock after its synchronizer has taken the fall (see Test). In shift every port is timed against ``scan_clk``,
and in capture the register port is too, since the ``cfg_clk`` domain then
runs on ``scan_clk``. ``pclk`` budgets are met at 1.0 GHz, so they also hold
at the lower rates.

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

The reset ports are held high in shift and capture. A pattern runs as
follows:

#. With ``test_mode`` and ``scan_en`` high, the tester shifts on
   ``scan_clk``. Every scan flop is on ``scan_clk`` in this mode.
#. It stops ``scan_clk`` low and lowers ``scan_en``.
#. Each of the ``seq_clk`` and ``pclk`` controllers sees ``scan_en`` fall
   through a synchronizer and passes one launch and one capture pulse of its
   free-running clock, one period apart, about four cycles later. With
   ``test_at_speed`` low they pass no pulse.
#. The ``cfg_clk`` domain captures on a ``scan_clk`` pulse given while
   ``scan_en`` is low.
#. The tester raises ``scan_en`` and shifts the result out while the next
   pattern goes in.

The clock-pulse check (``make clock-pulses``) runs the first three steps,
with ``scan_clk`` held low, and waits 60 ns between the fall and the rise of
``scan_en``. Crossings between domains are not tested at speed.

The block has 48 scan chains, each with its own ``scan_in`` and ``scan_out``
port, and each within one clock domain. Route-7's final database holds
13,731 scan flops (floorplan and scan check, and the scan shift simulation):

.. list-table::
   :header-rows: 1
   :widths: 20 16 20 44

   * - Chains
     - Domain
     - Flops each
     - Note
   * - 0 to 42
     - ``pclk``
     - 291 or 292
     - Chains 0, 4, 9, 14, 19, 23, 28, 33 and 38 have 291 flops and
       deliver the inverse of the bit shifted in
   * - 43 to 46
     - ``seq_clk``
     - 250
     -
   * - 47
     - ``cfg_clk``
     - 184
     -

Every scan flop is an ``SDFH`` cell, which drives the chain from its
inverting output, so a chain with an odd number of flops inverts. The
longest chain takes 292 ``scan_clk`` cycles to load. The 43 registers of the
clock controllers and the reset synchronizers are not on a chain.

Physical integration
--------------------

The block is 229.50 x 114.75 um. Its pins are on three edges, and each edge
carries one interface. Lane columns are 11.10 um wide from x = 49.73 um to the
core's east edge (floorplan check of route-7). Positions below are pin
centers in route-7's LEF, as read by ``scripts/check_abstract``.

.. list-table::
   :header-rows: 1
   :widths: 10 24 10 10 46

   * - Edge
     - Ports
     - Pins
     - Layer
     - Order
   * - South
     - ``pipe_*``
     - 1,538
     - M5
     - Lane 0 at the west end to lane 15 at the east, 96 pins of each lane
       within its column, from x = 51.32 to 225.66 um. ``pipe_rate`` is in
       lane 7's column.
   * - North
     - ``dll_*``
     - 1,032
     - M5
     - Each lane's 32 receive and 32 transmit bits above its column, in the
       same order, from x = 54.40 to 222.68 um. The eight shared DLL pins
       are in lane 7's column.
   * - West
     - Clocks, resets, ``cfg_*``, ``scan_*``, ``test_*``
     - 186
     - M4
     - From y = 90.40 to 111.52 um, in the order the pin placer chose, so
       one interface's pins are not always together. The LEF gives each pin.
   * - East
     - none
     - 0
     -
     -

A third of the M7 tracks (1,200 of 3,586 in route-7's floorplan check) is
kept for the top in vertical bands that run the full height of the block. The top can route north and south across the block
in these bands, and the block has no M7 shape in them. M8 and above are free
for the top.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where (um, from the die's origin)
   * - Top's M7 bands
     - 24 bands from x = 9.6k to 9.6k + 3.168 (k = 0 to 23, the last from
       220.800 to 223.968), 50 tracks each at a pitch of 9.6 um. The LEF has
       no M7 shape closer than 0.032 um to a band, and the M7-free span
       around each band is 3.36 to 5.86 um wide.
   * - VSS straps, M7
     - 24 straps 0.544 um wide from x = 4.256 + 9.6k (k = 0 to 23), from
       y = 2.151 to 112.599
   * - VDD straps, M7
     - 23 straps 0.544 um wide from x = 7.456 + 9.6k (k = 0 to 22), from
       y = 2.151 to 112.599
   * - Signal pins
     - M4 on the west edge, M5 on the south and north edges
   * - Obstructions
     - M1 to M7, nothing above M7

The M7 straps are the block's supply pins. The top connects its grid to them
from M8 along their length. The abstract's obstructions are the block's own
drawn shapes, so a router reading the LEF sees gaps between them on M1 to M6.
We expect the top to route over the block only in the M7 bands and on M8 and
above.

The SRAMs are the ASAP7 platform's abstract models (``fakeregfile_32x46``,
``fakeram_256x64`` and ``fakeram7_256x32``). Their GDS cells are empty.

Power
-----

The block draws 135.9 mW at TT on the workload run (``test=workload``,
``func`` mode) in release-1.2, of which 97.2 mW is in the 19 SRAMs (release
1.0: 173.7 and 135.0 mW). Each SRAM's power is its Liberty power plus the
figure that the specification gives for the analysis, which is 2 mW for
each deskew SRAM, 3 mW for each microcode SRAM and 1.5 mW for the results
SRAM. Release 1.1 gates the clocks of the deskew SRAMs' write ports and of
the results SRAM inside the block (``runs/release_1_1.rst``). The top
supplies the clocks as before, and no gate needs an enable from outside.
In shift mode every gate is held open by ``scan_en``.

The sign-off ``ir`` check solves the static drop on each rail at that power,
at the 0.7 V typical supply, with the rail fed as an ideal source over the
whole length of each of its M7 straps:

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - Rail
     - Drop
     - Limit
     - Worst point
   * - VDD
     - 1.48% (10.3 mV)
     - 3%
     - Deskew SRAM of lane 15, at (224.28, 94.94) um
   * - VSS
     - 1.04% (7.3 mV)
     - 3%
     - Deskew SRAM of lane 2, at (75.02, 94.18) um

The drops of the block and of the top's grid down to the M7 straps add. The
top's own grid therefore gets the chip's limit less 1.48% on VDD and less
1.04% on VSS. If the top plans against the block's 3% limit instead of the
measured drop, it gets the chip's limit less 3% on each rail. Because the
analysis feeds every strap along its full length, the top must connect every
strap, with vias spread along it. A strap reached at one end only would give
a larger drop than these figures.

Timing models
-------------

The Liberty models describe the block at its ports only. Their arcs
count from the clock pins, so they carry the block's own insertion delay
(nominal means of 323 to 330 ps at SS, late derated 339 to 346 ps), and the top adds no latency for the block's
tree in timing. In its clock tree, the top treats each clock pin of the block
as a sink as deep as the mean arrival in the clock table. The models also
give a minimum and maximum clock tree path for each clock pin. For
``seq_clk`` and ``pclk`` the minimum, about 26 ps at SS, comes from the clock
controllers' own flops at the root, which drive no port, so the top must not
balance to it. The crossings between the block's asynchronous clocks are
inside the block and are not in the models. They are covered by the block's
sign-off. Paths through the SRAMs rest on the platform's typical-only views,
which the block derates by 10% each way at SS and FF.

Each mode has two models at each corner. ``snipe_ltssm_MODE_SS.lib`` and
``snipe_ltssm_MODE_FF.lib`` give the late clock-to-output and serve setup.
``snipe_ltssm_MODE_SS_early.lib`` and ``snipe_ltssm_MODE_FF_early.lib`` give
the early clock-to-output and serve hold. Both models of a corner carry the
same setup, hold and clock tree arcs. The top reads them as the maximum and
minimum library of that corner, and OpenSTA then takes setup from the first
and hold from the second:

.. code-block:: tcl

   read_liberty -corner fast -max snipe_ltssm_func_FF.lib
   read_liberty -corner fast -min snipe_ltssm_func_FF_early.lib

A top read this way gave exactly the flat late and early arrivals of
``dll_rx_valid`` at FF (models of the tree-stage database, with estimated
parasitics).

``flow/views.tcl`` writes both models of a mode and corner in one session,
around ``write_timing_model``:

* The arcs count from the block's pins. The SDC's driving cell on every
  input (``BUFx4_ASAP7_75t_R``, the clock ports included) stands for the
  top's own driver, which the top times itself. The session keeps the slew
  that the cell gives each port and clears the cell, so that its delay is
  not counted into the arcs as well. On the clock ports this delay is
  5.0 ps on ``seq_clk``, 6.7 ps on ``pclk``, 4.0 ps on ``cfg_clk`` and
  5.5 ps on ``scan_clk`` at SS, and 1.9 to 3.2 ps at FF. The hand-off SDC
  keeps the driving cells, so its budgets include that delay.
* The arcs carry the block's derates. ``write_timing_model`` sets the SDC's
  derates aside, so the session first gives every delay arc its derated
  early and late delay as an annotation and removes the derates. The top
  must not derate the block's arcs again, for example with
  ``set_timing_derate -cell_delay -early 1.0 -late 1.0 [get_lib_cells */snipe_ltssm]``.
* The clock-to-output tables are set from flat timing. A top reads a table
  at its own load plus the pin's capacitance. ``write_timing_model`` starts
  each table from the arrival it found at the port and adds the load from the
  pin's capacitance up, but that arrival still holds the constraint load,
  which counted the load twice (up to 80 ps on ``cfg_ack`` at SS). The SDC's
  own timing (``at_mean_arrival``) leaves reduced parasitics that hold the
  loads, and setting the loads aside, as the writer does, leaves them as they
  are. A ``set_load 0`` before the model is written is held back the same
  way, which is why it left the models unchanged. Reading the parasitics again after the SDC
  moved every clock-to-output table, by up to 80 ps at SS, and left the pin
  capacitances as they were. The writer's tables also leave out the wire
  from the driver to the port, whose delay grows with the load, and give the
  late arrival only. Each table is therefore set from the flat late or early
  arrival at the hand-off load (4 fF on PIPE, 10 fF elsewhere) and at twice
  that load, and keeps the curvature of the writer's table.

The first lines of each model name its session, database and commit, and say
how it was generated.

Away from the hand-off loads the tables were checked once, on the tree-stage
database with estimated parasitics, against flat timing with 2, 20 and 40 fF
on every output in func mode. At 2 and 20 fF every table was within 0.5 ps of
flat timing. At 40 fF, ten times the PIPE load, the late tables were up to
0.5 ps low and the early PIPE tables up to 1.0 ps high, both on the
optimistic side.

``make compare-models`` times the block flat in a session of its own for each
mode and corner (``scripts/compare_models.tcl``), with the SDC's derates and
loads, the inputs timed from their pins as above, and the port budgets set
aside as the writer sets them. It compares every arc of both models with
it: each setup and hold arc with a search from its input, and each
clock-to-output table, read at the hand-off load plus the pin's capacitance,
with the late or early arrival. An arc more than 1 ps on the optimistic side
fails the check (a setup or hold arc below the flat figure, a late
clock-to-output below the flat late arrival, an early one above the flat
early arrival), and so does any port or arc that it cannot pair.

On release 1.2 (views written at commit a465533's stages, ``make
compare-models``), every arc of the twelve models agreed with the flat timing
within 0.05 ps (the report's resolution of 0.1 ps), on both sides, in every
mode and corner, as on releases 1.0 and 1.1. No arc is pessimistic by more than
10 ps. The clock tree arcs equal the earliest and latest flat arrivals at the
block's register clock pins. The arcs compared for each mode and corner, each in both models:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Arcs
     - Largest optimism and pessimism, ps
   * - PIPE inputs (656)
     - 2,624
     - 0.0 and 0.0
   * - DLL inputs (513)
     - 2,052
     - 0.0 and 0.0
   * - Register port inputs (46)
     - 184
     - 0.0 and 0.0
   * - Resets (3)
     - 9 (5 in shift)
     - 0.0 and 0.0
   * - Test inputs (51)
     - 196 in func, 208 in shift, 202 in capture
     - 0.0 and 0.0
   * - PIPE outputs (882)
     - 1,764
     - 0.0 and 0.0
   * - DLL outputs (519)
     - 1,038
     - 0.0 and 0.0
   * - Register port outputs (34)
     - 68
     - 0.0 and 0.0
   * - Test outputs (48)
     - 96
     - 0.0 and 0.0

Each flat session took about 1.6 minutes on release 1.0. On release 1.2,
``make views`` took about 10 minutes and ``make compare-models`` 15.3, beside
a sign-off run.

``test_mode`` has no arc, since each mode holds it constant, and ``scan_en``
has arcs only in the ``shift`` and ``capture`` models. ``VDD`` and ``VSS``
appear as plain input pins. The block bounds its resets, ``test_at_speed``,
``scan_en`` in ``capture``, ``scan_in`` and ``scan_out`` by
``set_max_delay`` without clock latency, while the models turn them into
ordinary arcs that include the latency, so the top needs the same exceptions
as the hand-off SDC.

Estimates
---------

Some figures rest on models or samples rather than on the whole layout:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Why it is an estimate
   * - Timing on paths through the SRAMs, in sign-off and in the models
     - The SRAM views are typical only, with a 10% derate in place of
       corners
   * - DRC
     - The deck runs 258 rules on 56 of the die's 276 windows, drawn by its
       seed. Eight draws together covered 212 windows with no marker
       (review-1). The other 64, 34 of them over SRAMs, were not checked by
       the deck, and the SRAM cells have no layout.
   * - LVS
     - The platform has no LVS deck. The GDS's metal and vias were traced to
       the cells' pins, and no device was extracted.
   * - Power and IR drop
     - The SRAM powers are the given figures added to their Liberty power,
       and the activity comes from a simulation without cell delays, so
       glitch power is left out
