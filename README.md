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

![Floorplan of the final database: cells colored by unit, the SRAMs and the top's M7 bands](runs/release_1_3_floorplan.png)

The floorplan of release 1.3's final database, drawn by `make floorplan-image`
in the release-1.3 folder. Light and dark blue are the even and odd lane
slices, purple the deskew logic, green the rest of the `pclk` core, orange
the sequencer, dark orange the condition unit, yellow the results unit, red
the register port and magenta the clock controllers. Grey marks the 9,684
buffers that repair, the clock tree and hold fixing added. The 19 SRAMs are
dark grey, and the 24 hatched stripes are the M7 bands that the top level
keeps. Routing, fill and taps are not drawn; `runs/release_1_3.png` shows the
routed layout. The floorplans of releases 1.0, 1.1 and 1.2 are
`runs/release_1_floorplan.png`, `runs/release_1_1_floorplan.png` and
`runs/release_1_2_floorplan.png`.

Releases are named by commit; the repository keeps no tags.

| Release | Commit | What it is | Record |
|---|---|---|---|
| 1.0 | 9c13183 | Layout and views; build inputs as at d6e3972 | `runs/release_1.rst`, rebuilt in `runs/release_1_0_1.rst` |
| 1.0.1 | 3271d33 | Release 1.0's layout; new timing models and clock report | `runs/release_1_0_1.rst` |
| 1.1 | 1aee41e | Power release: SRAM clock gates, new layout and views | `runs/release_1_1.rst` |
| 1.2 | a465533 | Repairs: EIEOS by rate, deskew markers, lane adds, results access, reset views, `scan_en` timing; new layout and views | `runs/release_1_2.rst` |
| 1.3 | 6b9b8be | Repairs: handshakes across resets and `pclk` stops, deskew markers that only some lanes receive; wider core; new layout and views | `runs/release_1_3.rst` |

**Release 1.3 is signed off** and is the one to use. It is commit 6b9b8be,
and its record is `runs/release_1_3.rst`.

- It repairs the RTL where release 1.2 broke the interface specification or
  the requirements:
  - a register read that a `pclk` or `seq_clk` reset cuts after the answer
    returns the register or an error with `ERRORS[1]`, never a wrong value;
  - after a `seq_clk` or `cfg_clk` reset while `pclk` is stopped, no command,
    snapshot or register access is answered by the handshake from before the
    reset, and a command issued meanwhile is applied or dropped with
    `CMD_OVERRUN`;
  - the deskew aligns on the first kind of marker (EIEOS, SDS, other) that
    every active lane has written, so an EIEOS that only some lanes receive
    no longer pairs with the next marker of the others.
- The repairs add 148 um2 of cells. The die stays as it was frozen, and the
  core now reaches within 1.08 um of the west and east die edges, so the
  starting utilization stays near 54%.
- Every stage, from synthesis to GDS, ran with the RTL, constraints and flow
  of commit 44b8bc1. A run of its own (`make record`) wrote
  `runs/signoff.csv`, and `make release` at 6b9b8be, in the same folder,
  rebuilt nothing and ended in **`SIGNOFF PASS`** under the release bars,
  with every own check passing.
- No ECO or metal-change script was needed for release 1.2 or 1.3, so none
  is in the tree.
- The figures in the table below are release 1.3's unless a row names
  another run.

Releases 1.0 (commit 9c13183), 1.0.1 (commit 3271d33, its views), 1.1
(commit 1aee41e) and 1.2 (commit a465533) stay buildable from their own
commits. A rebuild of 9c13183 from an empty
folder repeated release 1.0's layout and passed sign-off under the release
bars (`runs/release_1_0_1.rst`).

The RTL is frozen at commit f7385d2 (`doc/plan.rst`, section RTL freeze); a
later RTL change needs a reason from a report, a review or a failing test.
Releases 1.1, 1.2 and 1.3 changed it for such reasons, which that section
lists. The outline that the 54% starting utilization gave is 229.50 x
114.75 um (die), which the locked limits hold as a goal (at most
26,336 um2). Since release 1.3 the core is 227.34 x 110.43 um.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| seq_clk and pclk setup at SS, 5% OCV | 1.176 and 1.0 ns periods | +16.7 ps, routed and extracted | release-1.3 |
| Hold at SS, TT and FF, three modes | no violation | +8.0 ps (FF) | release-1.3 |
| Receive throughput | at least 512 bits per cycle | 512 | release-1.3, bench `test=workload` |
| PIPE to DLL latency | at most 7 pclk cycles | 6, in every run | release-1.3, bench |
| Coverage, all bench runs | 90% of lines and branches | 99.48% lines, 98.89% branches | release-1.3 |
| Mutants, default draw | 26 of 30, and 14 of 20 in control logic | 30 of 30, 20 of 20 | release-1.3 |
| Mutants, seeds 1 and 2 | the same bars | 27 of 30 and 20 of 20; 29 of 30 and 20 of 20 | release 1.3's RTL and bench at 0774ba8 (`--only coverage,mutants --seed`) |
| Outline | at most 26,336 um2, width twice height | 229.50 x 114.75 um, 26,335.1 um2 (core 227.34 x 110.43 um) | release-1.3 |
| Starting utilization | 54% | 54.71% | release-1.3, floorplan check |
| Scan chains | at most 600 flops, one domain each | 48 chains, longest 297; all shift | release-1.3, own checks |
| M7 tracks kept for the top | one third | 33.5% (1,200 of 3,586) | release-1.3, floorplan check |
| SLVT share | at most 32% of cells | 1.3% | release-1.3, own checks |
| Insertion delay at SS, func | 320 to 350 ps nominal mean | seq_clk 349.3, pclk 347.3, cfg_clk 329.0; late derated 366.8, 364.7, 345.5 | release-1.3, clock report |
| Insertion delay at SS, capture | 320 to 350 ps nominal mean | seq_clk 341.3, pclk 338.4, cfg_clk 328.7; late derated 358.3, 355.3, 345.1 | release-1.3, clock report |
| Clock skew | 80 ps per domain | 43.1 ps worst (pclk, SS) | release-1.3, clock report |
| Gated SRAM clock pins | each behind its own gate | 17 of 17 | release-1.3, clock report |
| Static IR drop | 3% per rail | VDD 1.64%, VSS 1.16% | release-1.3 |
| Routing and DRC | no marker, no violation | none, none (default draw) | release-1.3 |
| Power at TT, workload | at most 165 mW (release 1.1's target) | 136.2 mW (release 1.0: 173.7 mW) | release-1.3 |
| Hold buffers | at most release 1.0's 5,784 (release 1.1's target) | 5,775 | release-1.3 |
| Placed cells | about 50,000 (requirements) | 92,046, with 5,775 hold buffers (missed, see Open items) | release-1.3 |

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
- The block has 92,046 placed cells (release 1.3, standard cells without
  taps, fill and SRAMs), against the requirements' figure of about 50,000,
  some 84% over. The specification (section Core size and history depth)
  gives the reason: ASAP7's cells are small, so the same logic takes near
  twice the estimated count, and `HISTORY_DEPTH` is already 2, the lowest
  depth that the requirements accept. No function is removed to reach a
  count, so this stays missed.
- Two copies of one ordered set that some lanes receive only in part, such
  as two EIEOS in a row of which some lanes get only the second, have the
  same marker kind, so the lanes can pair different copies. The words are
  identical, and the marker check counts a realign event at the next marker
  that the lanes do not write together (interface specification, Receive
  path and deskew). No bench case sends that stream, and of the kind
  priorities only EIEOS before other is tested.
- The bench reaches the handshake races of release 1.3 (resets and `pclk`
  stops at chosen edges) by sweeping fixed offsets from the ports. On the RTL
  of release 1.2 the sweeps hit the races (for example 99 of 121 reset
  offsets in the `SKP_INTERVAL` read race), but on the repaired RTL a hit and
  a miss look the same, and a later change of handshake latency could move a
  window out of its sweep. The `seq_reset` and `pclk_reset` runs switch the
  transmit checker off for their handshake rounds, and an older mid-access
  read in `pclk_reset` still accepts zero without an error.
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
- Four mutants survive on release 1.3's RTL and bench, each within its
  draw's bar (`--only coverage,mutants --seed N`). Seed 1's mutant 8 is lane
  8's write gate with its clock inverted, which writes the same word half a
  cycle earlier, and no zero-delay simulation tells that apart. Seed 1's
  mutant 14 is the microcode SRAM's `read_q` stuck at 1, which re-reads the
  port's last address in idle cycles whose read data nothing uses. Seed 1's
  mutant 15, new in this draw, is bit 2 of lane 6's history count stuck at
  0. The count stops at `HISTORY_DEPTH`, 2, so that bit is never 1 and the
  mutant is equivalent; sign-off's proof did not settle it. Seed 2's mutant
  23 is the `pclk` domain's view of `cfg_rst_n` without the reset of its raw
  copy. It falls one `pclk` edge later, which changes only whether a write in
  flight at a `cfg_clk` reset takes effect, and the specification allows
  either.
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
- CI (`.ci/run` from a clean clone with an empty HOME) took 12.7 minutes
  at commit 4ecaf8f on an idle machine, against the 20-minute aim (16.0
  minutes at 0774ba8 at low priority beside a detailed route, 15.1 at
  60ae272, 30 at be56abd beside detailed routing). The flow
  through global placement takes most of it; the sign-off RTL groups that
  run beside it end within about seven minutes.
