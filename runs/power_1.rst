power-1: where release 1.0's power goes
=======================================

Release 1.0 draws 173.73 mW at TT on the bench's workload run. We read that
figure from the sign-off run of the release-1.0 rebuild (commit 9c13183,
``signoff run --release``, ``power_mw``, the same figure to the last digit as
release-1.0) and split its ``power/instances.tsv`` with
``scripts/power_breakdown.py``. The instances add up to 134.23 mW; the other
39.50 mW is the fixed figure that the drop analysis adds to each SRAM
(2.0, 3.0 and 1.5 mW for the three macros in the locked limits), which no
design change can move.

By group
--------

.. code-block:: text

   Group                            Cells       mW  leakage mW
   SRAM fakeregfile_32x46              16    88.21       2.062
   registers                        13774    18.40       0.035
   clock tree buffers                 827    14.48       0.041
   other logic                      68027     5.67       0.046
   SRAM fakeram_256x64                  2     4.83       0.258
   SRAM fakeram7_256x32                 1     2.42       0.129
   hold buffers                      5784     0.21       0.000
   clock gates and muxes               69     0.01       0.000

The clock tree group counts the builder's ``clkbuf`` cells and the flow's own
root, pad, port, matched-delay and SRAM clock buffers.

By unit
-------

.. code-block:: text

   u_pclk_core/u_deskew_lane[*]                90.72
   u_pclk_core/u_lane[*]                       17.28
   top level                                   14.56   (clock tree and hold buffers)
   u_sequencer                                  5.48
   u_results                                    2.44
   u_pclk_core/u_tx_input                       1.55
   u_pclk_core/u_rx_output                      0.82
   everything else                              1.40

By register bank, with load-enable activity
-------------------------------------------

``scripts/enable_activity.py`` reads the RTL with Yosys, finds each register
bank's load enable as synthesis does, adds a counter to each bank and SRAM
port and runs the bench's workload run (Verilator, the run passes with the
same figures: 512 bits a cycle, latency 6). Duty is the share of the
domain's clock edges with the enable asserted, over the whole run (50,867
pclk cycles) and over the receive stream (9,425 cycles from the first to the
last ``dll_rx_valid``). Power counts the whole run, so the first column is
the one that moves the release figure. The largest banks:

.. list-table::
   :header-rows: 1
   :widths: 44 10 12 12 12

   * - Bank or port
     - Flops
     - Power, mW
     - Duty, run
     - Duty, stream
   * - Lane histories, ``entries`` (16 lanes)
     - 2,432
     - 3.05
     - 0.003
     - 0.012
   * - Transmit PIPE data (16 lanes)
     - 512
     - 1.06
     - no enable
     -
   * - Deskew write data
     - 736
     - 1.00
     - no enable
     -
   * - Descrambler LFSRs
     - 368
     - 0.51
     - 0.174
     - 0.936
   * - DLL output register ``dll_rx_data``
     - 512
     - 0.71
     - 0.175
     - 0.938
   * - Ordered-set fields of the parsers and command receivers (112 banks)
     - 2,304
     - about 2.9
     - 0.001
     - 0.000
   * - Deskew SRAM write ports (16)
     -
     - 44.1
     - 0.174
     - 0.937
   * - Deskew SRAM read ports (16)
     -
     - 44.1
     - 0.174
     - 0.938
   * - Results SRAM
     -
     - 2.42
     - 0.003
     - 0.000
   * - Microcode SRAMs (2)
     -
     - 4.83
     - 0.021
     - 0.007

All 16 lanes are active in the workload, so idle lanes add nothing. Of the
pclk edges, 81.8% carry no received word (1.6% in the stream) and 0.9% a SKP
word (4.7% in the stream).

What can move
-------------

The SRAM views charge 1.345 pJ on every edge of each port clock, so a gate
on a port clock saves 2.7 mW per SRAM for each pclk cycle in which it stays
shut. Gating the 16 deskew write clocks by their write enable should save
about 35.5 mW on this run, and the results SRAM about 2.3 mW, with 17 gates
in all. The history banks would save about 2.7 mW with 16 gates, every other
bank under 0.5 mW. The deskew read ports (35.6 mW) and the microcode SRAMs
stay ungated, because their enables are resolved in the cycle before the
edge. These figures are estimates from the activity and the Liberty; the
routed run of release 1.1 gives the measured ones.

Under sustained receive traffic the same gates would save only about 7.9 mW,
since the write ports are enabled on 94% of the edges then. The release
figure follows the workload run as the bench defines it.
