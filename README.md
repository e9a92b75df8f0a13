# Snipe-LTSSM

Snipe-LTSSM is the link-training sequencer and 16-lane ordered-set layer of a
PCIe 5.0/CXL 2.0 x16 port. Sixteen lane slices descramble the PHY's PIPE
receive data (32 bits per lane per `pclk` cycle, 128b/130b framing), parse
TS1, TS2, EIEOS, EIOS, SDS and SKP ordered sets into a short history, and
build and scramble the transmit stream. Sixteen two-port SRAMs deskew the
lanes and deliver 512 bits per `pclk` cycle to the data link layer. A
microcoded sequencer on its own 850 MHz clock runs the training,
speed-change and margining tables from two microcode SRAMs, and a register
port on `cfg_clk` loads the microcode and reads results. The block is taken
from SystemVerilog to an ASAP7 layout (SS, 0.63 V, 100 C).

![Routed design, run route-3](runs/route_3.png)

The design is **not signed off**. It is routed and has a GDS (route-3), and
the whole `signoff run` in all three modes at SS, TT and FF with extracted
parasitics has run on it (signoff-3, `SIGNOFF FAIL`): 23 checks pass,
among them rtl, equiv, gatesim, drc, lvs, ir, clocks, electrical, crossings
and power. Two stay open in `signoff/pending` with their figures: routing
(one M4 marker where the two microcode banks abut) and slack (setup -9.2 ps
on two endpoints of a register read path across the lane row, hold -3.8 ps
on one `scan_in` path in shift). Because the design is flat, sign-off timing
is the flat timing. The project's clock report reads the routed `pclk` tree
at 363 ps at SS, over its 320 to 350 ps window.

The RTL is frozen at commit f7385d2 (`doc/plan.rst`, section RTL freeze); a
later RTL change needs a reason from a report, a review or a failing test.
The outline that the 54% starting utilization gave is 229.50 x 114.75 um
(die).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| seq_clk and pclk setup at SS, 5% OCV | 1.176 and 1.0 ns periods | -9.2 ps on 2 endpoints (pclk), routed and extracted | signoff-3 |
| Hold at SS, TT and FF, three modes | no violation | -3.8 ps on 1 endpoint (shift, FF) | signoff-3 |
| Receive throughput | at least 512 bits per cycle | 512 | bench `test=workload` |
| PIPE to DLL latency | at most 7 pclk cycles | 6 | bench `test=workload` |
| Coverage, all bench runs | 90% of lines and branches | 99.19% lines, 98.40% branches | signoff-3 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30, 20 of 20 | signoff-3 |
| Starting utilization | 54% | 54.12% | floorplan of route-3 |
| Outline | width twice height | 229.50 x 114.75 um | route-3 |
| Scan chains | at most 600 flops, one domain each | 48 chains, longest 292 | place-1 |
| M7 tracks kept for the top | one third | 33.5% (1,200 of 3,586) | place-1 |
| Insertion delay at SS, func | 320 to 350 ps mean | seq_clk 324.7, cfg_clk 340.6, **pclk 363.0** | route-3, clock report |
| Insertion delay at SS, capture | 320 to 350 ps mean | **seq_clk 317.9**, cfg_clk 336.8, **pclk 356.9** | route-3, clock report |
| Clock skew | 80 ps per domain | 47.0 ps worst (pclk, SS) | route-3, clock report |
| Static IR drop | 3% per rail | VDD 2.09%, VSS 1.48% | signoff-3 |
| Routing | no marker | 1 marker | signoff-3 |
| DRC | no violation | none (258 rules, 56 of 276 windows) | signoff-3 |
| Power at TT, workload | (reported) | 174.4 mW | signoff-3 |
| Cells | about 50,000 placed | 89,043 with 5,419 hold buffers, 88,864 fill | route-3 |

The SRAM views are typical-only, so their timing carries a 10% derate and
rests on an abstract model. The DRC deck samples windows of the die; its
seed can draw others.

## Using it

Tools needed: OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
OpenROAD, Yosys (with `read_slang`), KLayout, Verilator, Icarus Verilog, and
the machine's `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench, coverage and mutant checks, the reset X check and the clock-pulse check, the flow through global placement, the early sign-off run on the placed database and the floorplan and scan check (`.ci/run` calls it) |
| `make` | Synthesis, floorplan, power grid, scan, placement and the floorplan check |
| `make cts`, `make global-route`, `make route`, `make eco`, `make final` | Clock tree (with the shift-mode hold session), routing, the setup ECO on the routed database (threshold swaps only, nothing moves), fill, the GDS and the final report |
| `make views` | Hand-off views from the final database: GDS, LEF, netlist, SPEF, SDC and a timing model per mode at SS and FF (`doc/integration.rst`) |
| `make ir-estimate` | A static IR estimate of the placed database, for comparing grids before routing |
| `make clock-report` | Insertion delay and skew per domain, mode and corner on the tree stage's database (`scripts/clock_report` takes any database) |
| `make signoff` | Every stage to GDS, then `signoff run` and the project's own checks |
| `make reset-xcheck`, `make clock-pulses` | The four-state reset check and the clock-controller pulse check |

Each stage saves a database under `build/flow/` and reruns only when the
content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `macros/` | Simulation models of the three SRAMs |
| `tb/`, `model/` | Testbench and reference model |
| `constraints/` | SDC for the func, shift and capture modes |
| `flow/` | ORFS synthesis settings and the own Tcl stages |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/` | Specification (`plan.rst`), interface, design review, integration notes |
| `runs/` | Run table and records |

## Open items

- The block handles 128b/130b framing only and cannot train a link from
  2.5 or 5 GT/s (the specification, section Scope).
- Sign-off's open items are in `signoff/pending`: one routing marker at the
  microcode banks (the floorplan now stacks them 2.16 um apart), setup
  -9.2 ps on the register read path and hold -3.8 ps on one `scan_in` path.
- The routed `pclk` tree arrives at 363 ps at SS in func and 357 ps in
  capture, over the 320 to 350 ps window, with no padding: the matched delay
  of the controller (five buffers, for the capture branch through the ICG,
  the scan mux and the `scan_clk` port buffer) and six tree levels below the
  trunk. `seq_clk` in capture is 2 ps under the window. The tree stage's
  padding floors now follow the offsets measured on route-3.
- The SRAM clock pins are at most 27 ps ahead of their registers, not the
  planned 50 ps, so hold repair covers the SRAM inputs.
- The ECO stage repairs setup only. Hold misses on the routed layout would
  need new cells and wires; the incremental reroute that an earlier ECO
  tried stopped with broken connectivity on route-2.
- About 89,000 placed cells against the planned 50,000 (ASAP7's small cells;
  the area matches the plan).
