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

![Routed design, run route-7](runs/route_7.png)

The block is routed and has a GDS, and the whole `signoff run` in all three
modes at SS, TT and FF with extracted parasitics ends in **`SIGNOFF PASS`**
on it: 29 checks passed and five were not applicable. Slack, routing, drc,
lvs, ir, clocks, electrical, rtl, equiv, gatesim, crossings and the rest all
passed. Because the design is flat, sign-off timing is the flat timing.

The layout of record is route-7 (`runs/route_7.rst`): `make signoff` at
commit f45bad8 in an empty build folder on a new machine, through every stage
to GDS, the command (signoff-7) and the project's own checks, then
`make views` in the same folder. Every figure that it gave equals route-6's,
the run that first passed, and the layout picture is the same file. Every one
of the project's own checks passes on it, including the clock report: the
mean insertion delay at SS lies between 320 and 350 ps for every domain in
func and capture.

The RTL is frozen at commit f7385d2 (`doc/plan.rst`, section RTL freeze); a
later RTL change needs a reason from a report, a review or a failing test.
The outline that the 54% starting utilization gave is 229.50 x 114.75 um
(die).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| seq_clk and pclk setup at SS, 5% OCV | 1.176 and 1.0 ns periods | +18.1 ps, routed and extracted | signoff-7 |
| Hold at SS, TT and FF, three modes | no violation | +7.4 ps (shift, FF) | signoff-7 |
| Receive throughput | at least 512 bits per cycle | 512 | bench `test=workload` |
| PIPE to DLL latency | at most 7 pclk cycles | 6 | bench `test=workload` |
| Coverage, all bench runs | 90% of lines and branches | 99.19% lines, 98.40% branches | signoff-7 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30, 20 of 20 | signoff-7 |
| Starting utilization | 54% | 54.12% | route-7, floorplan check |
| Outline | width twice height | 229.50 x 114.75 um | route-7 |
| Scan chains | at most 600 flops, one domain each | 48 chains, longest 292; all shift | route-7, own checks |
| M7 tracks kept for the top | one third | 33.5% (1,200 of 3,586) | route-7, floorplan check |
| SLVT share | at most 32% of cells | 1.1% | route-7, own checks |
| Insertion delay at SS, func | 320 to 350 ps mean | seq_clk 326.6, pclk 336.9, cfg_clk 344.6 | route-7, clock report |
| Insertion delay at SS, capture | 320 to 350 ps mean | seq_clk 327.2, pclk 336.4, cfg_clk 340.2 | route-7, clock report |
| Clock skew | 80 ps per domain | 44.3 ps worst | route-7, clock report |
| Static IR drop | 3% per rail | VDD 2.09%, VSS 1.48% | signoff-7 |
| Routing and DRC | no marker, no violation | none, none (258 rules, 56 of 276 windows) | signoff-7 |
| Power at TT, workload | (reported) | 174.5 mW | signoff-7 |
| Cells | about 50,000 placed | 89,437 with 5,784 hold buffers, 88,516 fill | route-7 |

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
| `make cts`, `make global-route`, `make route`, `make eco`, `make final` | Clock tree and global route (each with a shift-mode hold session), detailed routing, the ECO on the routed database (threshold swaps for setup and slow edges, nothing moves), fill, the GDS and the final report |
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
- The SRAM clock pins lead their domain mean by up to 23 ps (deskew SRAMs,
  at SS), and one microcode bank is 12.7 ps late, against the planned 50 ps
  lead (route-7), so hold repair covers the SRAM inputs (15 of 4,427 hold
  buffers at the tree stage).
- The ECO stage works by threshold swaps only (setup, and slow edges).
  Hold misses on the routed layout would need new cells and wires; the
  incremental reroute that an earlier ECO tried stopped with broken
  connectivity on route-2.
- Commit d9ef8a4 turned the repeated `scan_in` hold repair into one
  procedure. Restarted at the tree stage, it gave route-7's tree databases
  byte for byte and the same DEF and route guides at global route, but
  detailed routing and sign-off have not been run at that commit.
- On the machine of route-7, `make signoff` from an empty folder took 4 hours
  43 minutes, 88 minutes of it in detailed routing and 65 in the command.
- About 89,000 placed cells against the planned 50,000 (ASAP7's small cells;
  the area matches the plan).
