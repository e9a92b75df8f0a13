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

![Floorplan of the final database: cells colored by unit, the SRAMs and the top's M7 bands](runs/release_1_floorplan.png)

The floorplan of release 1.0's final database, drawn by `make floorplan-image`
in the release-1.0 run (route-7's database gives the same file). Light and dark blue are the even and odd lane
slices, purple the deskew logic, green the rest of the `pclk` core, orange
the sequencer, dark orange the condition unit, yellow the results unit, red
the register port and magenta the clock controllers. Grey marks the 9,815
buffers that repair, the clock tree and hold fixing added. The 19 SRAMs are
dark grey, and the 24 hatched stripes are the M7 bands that the top level
keeps. Routing, fill and taps are not drawn; `runs/route_7.png` shows the
routed layout, which release 1.0 repeats shape for shape.

Releases are named by commit; the repository keeps no tags.

| Release | Commit | What it is | Record |
|---|---|---|---|
| 1.0 | 9c13183 | Layout and views; build inputs as at d6e3972 | `runs/release_1.rst`, rebuilt in `runs/release_1_0_1.rst` |
| 1.0.1 | 3271d33 | Release 1.0's layout; new timing models and clock report | `runs/release_1_0_1.rst` |

**Release 1.0 is signed off.** A rebuild of commit 9c13183 from an empty
build folder by `make release`, at that one commit from the first stage to
the last (`runs/release_1_0_1.rst`), ended in **`SIGNOFF PASS`** under the
release bars (29 passed, five not applicable, nothing open) with every own
check passing, and repeated release 1.0's layout: the same detailed-routing
marker counts pass by pass, the same three ECO swaps, and a layout picture
identical byte for byte to route-7's. Every figure in the table below comes
from that rebuild (release-1.0) unless its row names another.

**Work toward release 1.1** (power) is on the main branch: the RTL gates the
deskew SRAMs' write clocks and the results SRAM's clock (the specification,
sections Power and RTL freeze), and the tree stage keeps each gated SRAM
pin on its own gate. Its first routed run, power-2 (`runs/power_2.rst`),
drew 135.7 mW at TT on the workload run against release 1.0's 173.7 mW, with
setup, hold and every clock target met, and failed sign-off on three items
whose fixes are now in the flow: the outline (one row taller), 38 slew pins
on one 106-load net, and the power record. Release 1.1 is not built yet;
until it is, releases 1.0 and 1.0.1 below are the ones to use, each from its
own commit.

**Release 1.0.1** changes no layout. `make views` at commit 3271d33 wrote
the hand-off views from the rebuilt release-1.0 database. Its timing models
carry the block's derates and the output load once, and give the early
clock-to-output for hold in models of their own. The views' own checks pass
(`runs/release_1_0_1.rst`): every arc of the twelve models within 0.001 ps
of flat timing, the stand-alone SDC against the flow's timing, and the
abstract against the interface specification. The insertion window is now
held on the nominal arrival, and `seq_clk` misses it by 9 ps, which
`signoff/pending` lists (see Open items).

The RTL is frozen at commit f7385d2 (`doc/plan.rst`, section RTL freeze); a
later RTL change needs a reason from a report, a review or a failing test.
The outline that the 54% starting utilization gave is 229.50 x 114.75 um
(die), which the locked limits hold as a goal (at most 26,336 um2).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| seq_clk and pclk setup at SS, 5% OCV | 1.176 and 1.0 ns periods | +18.1 ps, routed and extracted | release-1.0 |
| Hold at SS, TT and FF, three modes | no violation | +7.4 ps (shift, FF) | release-1.0 |
| Receive throughput | at least 512 bits per cycle | 512 | release-1.0, bench `test=workload` |
| PIPE to DLL latency | at most 7 pclk cycles | 6 | release-1.0, bench `test=workload` |
| Coverage, all bench runs | 90% of lines and branches | 99.37% lines, 98.60% branches | release-1.0 |
| Mutants, default draw | 26 of 30, and 14 of 20 in control logic | 30 of 30, 20 of 20 | release-1.0 |
| Mutants, seeds 1 and 2 | the same bars | 29 of 30 and 20 of 20; 30 of 30 and 20 of 20 (seed 1 was 24 of 30 before the checks of review-1) | review-1 |
| Outline | at most 26,336 um2, width twice height | 229.50 x 114.75 um, 26,335.1 um2 | release-1.0 |
| Starting utilization | 54% | 54.12% | release-1.0, floorplan check |
| Scan chains | at most 600 flops, one domain each | 48 chains, longest 292; all shift | release-1.0, own checks |
| M7 tracks kept for the top | one third | 33.5% (1,200 of 3,586) | release-1.0, floorplan check |
| SLVT share | at most 32% of cells | 1.1% | release-1.0, own checks |
| Insertion delay at SS, func | 320 to 350 ps nominal mean | seq_clk 311.1 (open), pclk 320.9, cfg_clk 328.2; late derated 326.6, 336.9, 344.6 | release-1.0, clock report at 3a73e8c |
| Insertion delay at SS, capture | 320 to 350 ps nominal mean | seq_clk 311.6 (open), pclk 320.4, cfg_clk 324.0; late derated 327.2, 336.4, 340.2 | release-1.0, clock report at 3a73e8c |
| Clock skew | 80 ps per domain | 44.3 ps worst | release-1.0, clock report |
| Static IR drop | 3% per rail | VDD 2.09%, VSS 1.48% | release-1.0 |
| Routing and DRC | no marker, no violation | none, none (258 rules, 56 of 276 windows; 212 windows over eight draws) | release-1.0, review-1 |
| Power at TT, workload | (reported); release 1.1 at most 165 mW | 173.7 mW; 135.7 mW with the SRAM clock gates | release-1.0; power-2 (not signed off) |
| Cells | about 85,000 placed (planned) | 89,437 with 5,784 hold buffers, 88,516 fill | release-1.0 |

The SRAM views are typical-only, so their timing carries a 10% derate and
rests on an abstract model. The DRC deck samples windows of the die (review-1
lists the 64 that no draw ran).

## Using it

Tools needed: OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
OpenROAD, Yosys (with `read_slang`), KLayout, Verilator, Icarus Verilog, and
the machine's `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench, coverage and mutant checks, side by side with the reset X check, the clock-pulse check, the flow through global placement, the early sign-off run on the placed database and the floorplan and scan check (`.ci/run` calls it) |
| `make` | Synthesis, floorplan, power grid, scan, placement and the floorplan check |
| `make cts`, `make global-route`, `make route`, `make eco`, `make final` | Clock tree and global route (each with a shift-mode hold session), detailed routing, the ECO on the routed database (threshold swaps for setup and slow edges, nothing moves), fill, the GDS and the final report |
| `make views` | Hand-off views from the final database: GDS, LEF, netlist, SPEF, and for each mode at SS and FF a stand-alone SDC and two timing models, one for setup and an early one for hold (`doc/integration.rst`) |
| `make ir-estimate` | A static IR estimate of the placed database, for comparing grids before routing |
| `make clock-report` | Insertion delay (nominal, late and early) and skew per domain, mode and corner on the tree stage's database (`scripts/clock_report` takes any database) |
| `make signoff` | Every stage to GDS, then `signoff run` and the project's own checks |
| `make release` | The same chain with `signoff run --release`, the release bars, with nothing open |
| `make check-handoff-sdc`, `make compare-models`, `make check-abstract` | Checks of the hand-off views in `build/views/`: the stand-alone SDC read with the hand-off netlist and SPEF against the flow's timing (within 1 ps), the timing models arc by arc against the flat timing (none more than 1 ps optimistic), and the LEF against the interface specification and floorplan |
| `make floorplan-image` | The floorplan picture above, from the final database |
| `make check-floorplan-demo`, `make clock-report-demo`, `make own-checks-demo`, `make check-handoff-sdc-demo`, `make compare-models-demo`, `make check-abstract-demo`, `make floorplan-image-demo` | Each of the project's checks run once on a broken input (`tests/cases/`); each target passes only if the check fails there |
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
- The SRAM clock pins are level with their registers or up to 28.7 ps ahead
  rather than the 50 ps lead first planned, and microcode bank 1 is 12.7 ps
  late; the specification's clocking section now describes this, with the
  SRAM path slacks (sequencer loop +234.9 ps at SS) and the reason.
- In releases 1.0 and 1.0.1 the `seq_clk` tree's nominal mean arrival at
  SS is 311.1 ps in func and 311.6 ps in capture, 9 ps under the window of
  320 to 350 ps; commit 3271d33 lists it in `signoff/pending`. The tree
  stage on the main branch aims at a nominal 335 ps, and power-2 gave
  324.4, 349.5 and 322.6 ps for `seq_clk`, `pclk` and `cfg_clk`, so the row
  is gone here. `pclk` sat 0.5 ps inside the window; its estimate offset is
  corrected for the next run.
- Release 1.1 is open: the fixes for power-2's outline and slew misses have
  not yet been through a routed run, `runs/signoff.csv` still records
  release 1.0's power, and register banks are not gated (the lane
  histories would save about 2.7 mW, `runs/power_1.rst`).
- OpenSTA passes no clock through a gate whose SE is held at 1, so the
  flow's own shift-mode timing does not see the gated SRAM clock pins; the
  sign-off command times them (power-2: slack passed in every mode and
  corner), and the clock report holds SE at 0 to measure them.
- Seed 1's mutant 7 survives on the gated RTL: a write gate with its clock
  inverted writes the same word half a cycle later, which no zero-delay
  simulation sees. The bench is locked.
- The timing models agree with flat timing only at the loads and slews of
  the hand-off SDC and near them. Away from the hand-off loads they were
  checked once, on a tree-stage database, within 1 ps up to 40 fF. Their
  output slew tables are the writer's late ones in the early models too.
- DRC runs on sampled windows: eight draws covered 212 of the 276 windows,
  and 64 were never drawn, 34 of them over SRAMs (review-1).
- Mutant 12 of seed 1 (microcode bank 1 read enable stuck on) survives. We
  found it equivalent by reasoning; the command's proof did not finish.
- The ECO stage works by threshold swaps only (setup, and slow edges).
  Hold misses on the routed layout would need new cells and wires.
- CI (`.ci/run` from a clean clone with an empty HOME) took 20.7 minutes at
  commit 6af7781, with the checks of the release views beside it, and
  30 minutes at be56abd beside detailed routing, against the 20-minute aim.
  The flow through global placement takes most of it; the sign-off RTL
  groups that run beside it end within about seven minutes.
