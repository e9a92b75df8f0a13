route-5: the clock window met, from an empty build folder
==========================================================

``make place`` and then ``make signoff`` at commit 867a3b4 in an empty build
folder: synthesis, every stage to GDS, the whole ``signoff run`` and the
project's own checks, in one chain. This is the first run of ``make
signoff`` from nothing.

Cause
-----

Route-4 missed the 320 to 350 ps window for ``pclk`` (364.7 ps func,
355.2 ps capture at SS, no padding). Its clock path to a deskew flop, from the
final database at SS:

.. code-block:: text

   u_pclk_ctrl_match_1 .. _5 (BUFx2)   72.7 ps   five matched-delay buffers
   u_test_mux/u_ao22                   19.8
   pclk_root (BUFx24)                  21.6
   trunk wire, 157 um                  25.1      85 ps of slew at its end
   clkbuf_0 (BUFx12)                   34.6
   five tree levels                   ~150

The trunk and the upper tree ran on M4 (20.3 ohm/um), since clock nets were
allowed from M4 up. A trunk at 0.16 um on M6, rerouted as a trial, read the
same 11.8 ohm/um as a normal M6 wire: the platform's extraction gives a wire
its layer's resistance whatever its width, so a wide rule buys nothing here.
Moving the layer does. Route-4's tree, globally routed with clock nets from M5
up and then detailed-routed, read these routed means at SS (func/capture):
``pclk`` 351.8/341.3, ``seq_clk`` 319.2/310.0, ``cfg_clk`` 341.6/338.4, that
is 13 to 14 ps earlier for the two large trees.

The capture branch took 27 ps in the controller flops' port buffer before the
ICG. The ICG now has a ``BUFx4`` of its own, the capture branch is 7.5 ps
shorter, and four matched buffers balance it instead of five.

Fix
---

- ``flow/settings.tcl``: clock nets from M5 up.
- ``flow/cts.tcl``: the clock gate's own port buffer; the trunk rule at normal
  widths (double width on M6 breaks M6.W.3); padding floors from the offsets
  measured above (routed target 337 ps).
- ``flow/extract.tcl``: parasitics read once per corner (route-4's final report
  read -10.9 ps hold at FF where sign-off read +8.2; per corner it reads
  +8.2).

Results
-------

Tree stage (estimate): ``pclk`` 356.8 ps with no pad, ``seq_clk`` 342.7 ps
with two, ``cfg_clk`` 333.6 ps with nine. Global route: setup -68.1 ps
before the stage's repair and +41.2 after, hold +10.0, no overflow. Detailed
route: 27,573 markers after the first pass, then 3,396, 2,384, 51, 5, 5 and
none; 25.6 minutes on eight threads, 27.9 GB at the peak. ECO: three cells to
SL.

The clock report (own check) passed:

.. code-block:: text

   mode     corner domain   clock      mean_ps   min_ps   max_ps  skew_ps  count
   func     SS  seq_clk  seq_clk      326.4    302.9    344.7     41.8   1009  ok
   func     SS  pclk     pclk         337.7    321.1    363.8     42.7  12556  ok
   func     SS  cfg_clk  cfg_clk      344.0    337.2    350.1     12.9    193  ok
   capture  SS  seq_clk  seq_clk      326.5    303.0    344.9     41.9   1009  ok
   capture  SS  pclk     pclk         337.2    320.6    363.3     42.7  12556  ok
   capture  SS  cfg_clk  scan_clk     339.7    332.9    345.8     12.9    193  ok

Skew is at most 42.7 ps at every corner and mode. The deskew SRAM clock pins
are 0.5 to 22.1 ps ahead of the ``pclk`` mean at SS (up to 10 ps late at TT
and FF), the results SRAM 28.9 ps ahead, microcode bank 0 2.6 ps ahead and
bank 1 12.4 ps late against ``seq_clk``. The reset X check, clock pulses,
floorplan (placed and routed), scan shift through all 48 chains and SLVT share
(1.1% of 89,158 cells) passed too.

.. image:: route_5.png

Sign-off
--------

``SIGNOFF FAIL``: 27 passed, five not applicable, and two failed.

.. code-block:: text

   FAIL  electrical   16 of 19 items passed
   FAIL  slack        60 of 63 items passed
   hold/shift/FF  -0.014751 ns, scan_in[10] to u_pclk_core/u_tx_input/band_data_q[97]$_DFF_P_/SI; 2 of 28596 endpoints miss
   slew/func/SS   2 pins over; worst u_pclk_core/u_tx_input/_2060_/C 0.3267 ns (at most 0.32), input8218/Y 0.3219 ns

Setup was +15.8 ps, func hold +6.9 ps at FF, IR 2.09% (VDD) and 1.48% (VSS),
TT clock slew 36.2 ps, power 174.4 mW, DRC and routing clean.

The shift hold misses come from the port budgets and the wider routed skew.
Every stage reads the SDC before any parasitics, so the register that each
port budget refers to is chosen on arrivals without wires. For
``scan_in[10]`` the capturing flop sat 31 ps after the routed mean at FF, and
the tree stage's repair had seen 35 ps of slack on that path. The second miss
is a chain path (``dll_rx_data[108]`` SI, -10 ps at FF). The slew miss is one
net behind an ``HB3xp67`` that hold repair left on an input port.

Next run
--------

The global-route stage gets a shift-mode hold repair in a session of its own,
which reads the SDC after the global-route parasitics
(``flow/global_route_shift.tcl``). On this run's global routes it read -3.6
ps before its repair, inserted 279 buffers and left +14.7 ps; the
``scan_in`` paths were then at +35.2. A margin of 20 ps ran out of buffers.
The ECO also swaps the driver of any net with a pin over 310 ps of slew to a
faster flavor, which on this run's routed database took that net under
310 ps.
