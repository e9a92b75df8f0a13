cts-3: port buffers, split condition leaf, shift hold, denser M6 grid
======================================================================

``make cts`` at commit f3559b3 (four threads), rebuilt from synthesis because
the RTL changed (f7385d2, the transmit pattern register) and the power grid
changed. Synthesis took about 2 minutes, floorplan to placement 7, the tree
stage 8 and its shift-mode hold session 1.

Causes, from the whole sign-off run on route-2 (signoff-2)
-----------------------------------------------------------

- ``clocks`` and ``electrical``: the ``scan_clk`` port drove the three clock
  muxes with no buffer, and the ``pclk`` and ``seq_clk`` ports each clocked
  their controller's own flops directly.
- ``clocks``: the condition register's leaf, which also carried both
  microcode SRAM clock pins (25 fF each), ran 67.7 ps of clock slew at TT
  against 60, and the banks were about 60 ps later than the register.
- ``routing`` and ``drc``: the double-width trunk rule on M4 and M5.
- ``slack``: hold in shift mode, -24.4 ps at FF on 63 endpoints, on paths
  that only shift mode times.
- ``ir``: 4.55% on VDD at the east deskew SRAM.

Changes
-------

- ``scan_clk`` has a ``BUFx12f`` at the core's west edge; each controller's
  nine port flops have a ``BUFx4`` among them. The cfg clock mux joins the
  matched-delay loop (one buffer), and the controllers take five matched
  buffers instead of four, since the capture branch now holds the port buffer.
- The trunk rule keeps double spacing on M4 to M7 and double width on M6 and
  M7 only.
- The condition register keeps its own ``BUFx24`` leaf; each microcode bank
  has a ``BUFx12f`` beside its clock pin on the same parent net.
- ``flow/hold_shift.tcl`` loads the shift constraints alone after the tree and
  repairs hold: -27.1 ps (TNS -245 ps) before, +14.75 ps after, with 178 hold
  buffers.
- Power grid: M6 pitch 5.4 to 2.7 um, M5 over the SRAMs 2.16 to 1.08 um.

Results
-------

``make clock-report`` on ``6_cts.odb`` (placement parasitics, clock wires on
M5's RC, ps). It fails, on the ``pclk`` mean at SS and on the SRAM rows:

.. code-block:: text

   mode     corner domain   clock      mean_ps   min_ps   max_ps  skew_ps  count
   func     SS  seq_clk  seq_clk      336.7    321.9    356.3     34.4   1009  ok
   func     SS  pclk     pclk         377.0    357.6    402.5     44.9  12556  mean outside 320 to 350
   func     SS  cfg_clk  cfg_clk      339.6    337.4    342.7      5.3    193  ok
   capture  SS  seq_clk  seq_clk      327.8    313.0    347.4     34.4   1009  ok
   capture  SS  pclk     pclk         370.6    351.2    396.1     44.9  12556  mean outside 320 to 350
   capture  SS  cfg_clk  scan_clk     335.7    333.5    338.8      5.3    193  ok

The ``pclk`` estimate is 31.6 ps above the trunk's routed delay by design
(cts-2), which would put it at about 345 ps; the routed, extracted figure
decides. Worst skew is 44.9 ps (``pclk``, SS). Deskew SRAM clock pins are
27.2 ps ahead to 2.2 ps late against the ``pclk`` mean at SS; the microcode
banks arrive level with the condition register's leaf (348.0 and 348.6 ps
against 349.4 to 353.3 ps in the stage's log), 16 to 18 ps after the
``seq_clk`` mean. The func repair added 4,394 hold buffers.

Placement at SS with ideal clocks (``5_place_report_func.log``): ``seq_clk``
+228.9 ps, ``pclk`` +4.2 ps, hold at FF +4.7 ps; 83,567 cells.

Static IR estimate
------------------

``make ir-estimate`` (``flow/ir_estimate.tcl``) on ``5_place.odb``: OpenROAD's
analysis with the SRAM powers that sign-off uses, the standard cells at 10%
input activity at SS, fed from the M7 straps. It is a comparison between
grids, not the sign-off figure, whose workload power is about three times
higher.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - Worst point
   * - M6 5.4 um, SRAM M5 2.16 um (as in route-2), on the earlier placement
     - 1.70%
     - east deskew SRAM (lane 15)
   * - M6 5.4 um, SRAM M5 1.08 um, same placement
     - 1.61%
     - same
   * - M6 2.7 um, SRAM M5 1.08 um, same placement
     - 0.90%
     - same
   * - M6 2.7 um, SRAM M5 1.08 um, this placement
     - 0.95% (VSS 0.92%)
     - same

The first three rows come from scratch sessions that tore up the grid of one
placed database and built each variant again; the last is ``make
ir-estimate`` on this run's placement.
