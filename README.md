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

![Floorplan of the final database: cells colored by unit, the SRAMs and the top's M7 bands](runs/release_1_1_floorplan.png)

The floorplan of release 1.1's final database, drawn by `make floorplan-image`
in the release-1.1 folder. Light and dark blue are the even and odd lane
slices, purple the deskew logic, green the rest of the `pclk` core, orange
the sequencer, dark orange the condition unit, yellow the results unit, red
the register port and magenta the clock controllers. Grey marks the 9,950
buffers that repair, the clock tree and hold fixing added. The 19 SRAMs are
dark grey, and the 24 hatched stripes are the M7 bands that the top level
keeps. Routing, fill and taps are not drawn; `runs/release_1_1.png` shows the
routed layout. Release 1.0's floorplan is `runs/release_1_floorplan.png`.

Releases are named by commit; the repository keeps no tags.

| Release | Commit | What it is | Record |
|---|---|---|---|
| 1.0 | 9c13183 | Layout and views; build inputs as at d6e3972 | `runs/release_1.rst`, rebuilt in `runs/release_1_0_1.rst` |
| 1.0.1 | 3271d33 | Release 1.0's layout; new timing models and clock report | `runs/release_1_0_1.rst` |
| 1.1 | 1aee41e | Power release: SRAM clock gates, new layout and views | `runs/release_1_1.rst` |

**Release 1.1 is signed off** and is the one to use. It is commit 1aee41e,
and its record is `runs/release_1_1.rst`.

- It gates the clocks of the 16 deskew SRAM write ports and of the results
  SRAM in the RTL (the specification, sections Power and RTL freeze).
- Power at TT on the workload run is 135.9 mW, against release 1.0's
  173.7 mW and the target of at most 165 mW.
- `make release` built every stage from an empty build folder at commit
  3e7f986. A run of its own (`signoff run --record`, now `make record`)
  then wrote the record, `runs/signoff.csv`.
- Commit 1aee41e adds that record, the Makefile's fix and run records to
  3e7f986, and changes no file that a stage reads. `make release` at 1aee41e, in the
  same folder, ended in **`SIGNOFF PASS`** under the release bars, and
  every own check passed.
- Every release-1.0 target is kept but one: 5,991 hold buffers, against
  release 1.0's 5,784 (see Open items).
- The figures in the table below are release 1.1's unless a row names
  another run.

Releases 1.0 (commit 9c13183) and 1.0.1 (commit 3271d33, its views) stay
buildable from their own commits. A rebuild of 9c13183 from an empty
folder repeated release 1.0's layout and passed sign-off under the release
bars (`runs/release_1_0_1.rst`).

The RTL is frozen at commit f7385d2 (`doc/plan.rst`, section RTL freeze); a
later RTL change needs a reason from a report, a review or a failing test.
The outline that the 54% starting utilization gave is 229.50 x 114.75 um
(die), which the locked limits hold as a goal (at most 26,336 um2).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| seq_clk and pclk setup at SS, 5% OCV | 1.176 and 1.0 ns periods | +16.6 ps, routed and extracted | release-1.1 |
| Hold at SS, TT and FF, three modes | no violation | +8.3 ps (FF) | release-1.1 |
| Receive throughput | at least 512 bits per cycle | 512 | release-1.1, bench `test=workload` |
| PIPE to DLL latency | at most 7 pclk cycles | 6 | release-1.1, bench `test=workload` |
| Coverage, all bench runs | 90% of lines and branches | 99.37% lines, 98.60% branches | release-1.1 |
| Mutants, default draw | 26 of 30, and 14 of 20 in control logic | 30 of 30, 20 of 20 | release-1.1 |
| Mutants, seeds 1 and 2 | the same bars | 28 of 30 and 20 of 20; 30 of 30 and 20 of 20 | release-1.1 (`--only mutants --seed`) |
| Outline | at most 26,336 um2, width twice height | 229.50 x 114.75 um, 26,335.1 um2 | release-1.1 |
| Starting utilization | 54% | 54.37% | release-1.1, floorplan check |
| Scan chains | at most 600 flops, one domain each | 48 chains, longest 292; all shift | release-1.1, own checks |
| M7 tracks kept for the top | one third | 33.5% (1,200 of 3,586) | release-1.1, floorplan check |
| SLVT share | at most 32% of cells | 1.3% | release-1.1, own checks |
| Insertion delay at SS, func | 320 to 350 ps nominal mean | seq_clk 329.5, pclk 329.3, cfg_clk 325.5; late derated 346.0, 345.7, 341.8 | release-1.1, clock report |
| Insertion delay at SS, capture | 320 to 350 ps nominal mean | seq_clk 328.9, pclk 324.2, cfg_clk 323.1; late derated 345.4, 340.4, 339.3 | release-1.1, clock report |
| Clock skew | 80 ps per domain | 54.5 ps worst (pclk, capture SS) | release-1.1, clock report |
| Gated SRAM clock pins | each behind its own gate | 17 of 17 | release-1.1, clock report |
| Static IR drop | 3% per rail | VDD 1.48%, VSS 1.09% | release-1.1 |
| Routing and DRC | no marker, no violation | none, none (default draw) | release-1.1 |
| Power at TT, workload | release 1.1: at most 165 mW | 135.9 mW (release 1.0: 173.7 mW) | release-1.1 |
| Hold buffers | release 1.1: at most release 1.0's 5,784 | 5,991 (open) | release-1.1 |
| Cells | about 85,000 placed (planned) | 90,504 with 5,991 hold buffers | release-1.1 |

The SRAM views are typical-only, so their timing carries a 10% derate and
rests on an abstract model. The DRC deck samples windows of the die (review-1
lists the 64 that no draw ran).

## Using it

Tools needed: OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
OpenROAD, Yosys (with `read_slang`), KLayout, Verilator, Icarus Verilog, and
the machine's `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench, coverage and mutant checks, side by side with the reset X check, the reset view check, the clock-pulse check, the flow through global placement, the early sign-off run on the placed database and the floorplan and scan check (`.ci/run` calls it) |
| `make` | Synthesis, floorplan, power grid, scan, placement and the floorplan check |
| `make cts`, `make global-route`, `make route`, `make eco`, `make final` | Clock tree and global route (each with a shift-mode hold session), detailed routing, the ECO on the routed database (threshold swaps for setup and slow edges, nothing moves), fill, the GDS and the final report |
| `make views` | Hand-off views from the final database: GDS, LEF, netlist, SPEF, and for each mode at SS and FF a stand-alone SDC and two timing models, one for setup and an early one for hold (`doc/integration.rst`) |
| `make ir-estimate` | A static IR estimate of the placed database, for comparing grids before routing |
| `make clock-report` | Insertion delay (nominal, late and early) and skew per domain, mode and corner on the tree stage's database (`scripts/clock_report` takes any database) |
| `make signoff` | Every stage to GDS, then `signoff run` and the project's own checks |
| `make release` | The same chain with `signoff run --release`, the release bars, with nothing open and the figures within 2% of `runs/signoff.csv` |
| `make record` | `signoff run --record` on the final layout, in a run of its own: writes `runs/signoff.csv`, which is committed before the release's run |
| `make check-handoff-sdc`, `make compare-models`, `make check-abstract` | Checks of the hand-off views in `build/views/`: the stand-alone SDC read with the hand-off netlist and SPEF against the flow's timing (within 1 ps), the timing models arc by arc against the flat timing (none more than 1 ps optimistic), and the LEF against the interface specification and floorplan |
| `make floorplan-image` | The floorplan picture above, from the final database |
| `make check-floorplan-demo`, `make clock-report-demo`, `make own-checks-demo`, `make check-handoff-sdc-demo`, `make compare-models-demo`, `make check-abstract-demo`, `make floorplan-image-demo`, `make reset-views-demo` | Each of the project's checks run once on a broken input (`tests/cases/`); each target passes only if the check fails there |
| `make reset-xcheck`, `make reset-views`, `make clock-pulses` | The four-state reset check, the reset view check (the `pclk` reset seen from `seq_clk` under 50 ps reset pulses with `pclk` stopped) and the clock-controller pulse check |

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
- Release 1.1 has 5,991 hold buffers. The plan for release 1.1 allows at
  most release 1.0's 5,784, so this is 207 over, and it stays open.
  - Most of the buffers feed scan `SI` pins.
  - The tree stage adds 4,438 of them (4,338 in release 1.0).
  - Global route's repair of shift paths between domains adds 73. That
    repair mended a -1.4 ps miss (`runs/power_3.rst`).
  - No stage aims at this count yet.
- Release 1.1's stages ran at commit 3e7f986, and its sign-off at 1aee41e,
  in the same folder. The second commit adds only the record, the
  Makefile's release and record targets, and run records. A second
  `make release` at 1aee41e alone, from an empty folder, gave the same
  layout: the same GDS digest, marker counts and ECO swaps. Its
  `signoff run --release` also ended in `SIGNOFF PASS`, and every own
  check passed (`runs/release_1_1.rst`).
- Register banks are not gated. The lane histories would save about
  2.7 mW (`runs/power_1.rst`).
- The SRAM clock pins are level with their registers or up to 28.7 ps ahead
  rather than the 50 ps lead first planned, and microcode bank 1 is 12.7 ps
  late; the specification's clocking section now describes this, with the
  SRAM path slacks (sequencer loop +234.9 ps at SS) and the reason. These
  figures are route-7's.
- In releases 1.0 and 1.0.1 the `seq_clk` tree's nominal mean arrival at
  SS is 311.1 ps in func and 311.6 ps in capture, 9 ps under the window of
  320 to 350 ps; commit 3271d33 lists it in `signoff/pending`. Release 1.1
  is inside the window in every domain (329.5, 329.3 and 325.5 ps in func).
- OpenSTA passes no clock through a gate whose SE is held at 1, so the
  flow's own shift-mode timing does not see the gated SRAM clock pins; the
  sign-off command times them (release 1.1: slack passed in every mode and
  corner), and the clock report holds SE at 0 to measure them.
- Seed 1's mutants 7 and 13 survive on the gated RTL. Mutant 7 is a write
  gate with its clock inverted: it writes the same word half a cycle later,
  which no zero-delay simulation sees. Mutant 13 is `read_q` stuck at 1 in
  the microcode unit. The bench is locked.
- The timing models agree with flat timing only at the loads and slews of
  the hand-off SDC and near them. Away from the hand-off loads they were
  checked once, on a tree-stage database, within 1 ps up to 40 fF. Their
  output slew tables are the writer's late ones in the early models too.
- DRC runs on sampled windows. On release 1.0's layout, eight draws covered
  212 of the 276 windows, and 64 were never drawn, 34 of them over SRAMs
  (review-1). Release 1.1's layout ran the default draw only.
- On release 1.0's RTL, mutant 12 of seed 1 (microcode bank 1 read enable
  stuck on) survived. It was judged equivalent by reasoning, and the
  command's proof did not finish.
- The ECO stage works by threshold swaps only (setup, and slow edges).
  Hold misses on the routed layout would need new cells and wires.
- CI (`.ci/run` from a clean clone with an empty HOME) took 13.4 minutes
  at commit 17224f6, beside a release build's global and detailed routing,
  against the 20-minute aim (20.7 minutes at 6af7781 beside the checks of
  the release views, 30 at be56abd beside detailed routing). The flow
  through global placement takes most of it; the sign-off RTL groups that
  run beside it end within about seven minutes.
