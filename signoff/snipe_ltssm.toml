# Snipe-LTSSM sign-off

include = "signoff/snipe_ltssm.limits.toml"
design = "design.json"
# Over 80,000 placed cells: every tool gets four times its usual time
patience = 4

# A layout built in another folder is judged with -D layout=FOLDER
[vars]
layout = "build/flow"

[files]
synth = "build/flow/1_synth.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# SRAMs, with the platform's views and our own models
[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis, so the synthesized netlist has no chains"

# Crossings: test outputs
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func", "capture"]
reason = "the tester strobes scan_out only in shift mode, when every chain runs on scan_clk; in func and capture a chain's last flop drives it from its own domain and nobody samples it"

# Crossings: synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.u_command.cmd_req*", "u_sequencer.u_command.snap_req*", "u_sequencer.u_bridge.ack*",
        "u_regport.seq_req*", "u_regport.pclk_req*", "u_pclk_core.u_regs.*ack*", "u_pclk_core.u_regs.*taken*"]
reason = "four-phase level requests and acknowledges, and the pclk side's level that it still holds a request, each synchronized once where it arrives"

[[crossing]]
scheme = "synchroniser"
from = ["u_pclk_core.*"]
to = ["u_condition.u_sync_*"]
reason = "lane status bits, deskew aligned, the command and snapshot acknowledges and the command stage's taken level are levels held in pclk registers"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocks.*.released*"]
reason = "a domain's release report is a level that stays high until its reset port falls"

# Crossings: held data
[[crossing]]
scheme = "qualified"
from = ["u_sequencer.u_command.cmd_*", "u_sequencer.u_command.snap_*"]
reason = "the command bus and snapshot lane are held from before the request rises until the acknowledge falls"

[[crossing]]
scheme = "qualified"
from = ["u_pclk_core.u_snap_stage.*"]
reason = "snapshot data is loaded on the edge that raises the acknowledge and held until the request falls, and the sequencer takes it on the edge after its two-flop synchronizer shows the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_regport.*", "u_sequencer.u_bridge.*", "u_pclk_core.u_regs.*"]
reason = "register bridge fields and read data are held for the whole four-phase handshake"

# Crossings: resets and test inputs
[[crossing]]
scheme = "reset"
from = ["seq_rst_n", "pclk_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each raw reset reaches only reset synchronizers, its own domain's and one in each other domain"

[[crossing]]
scheme = "other"
from = ["seq_rst_n", "pclk_rst_n", "cfg_rst_n"]
modes = ["shift", "capture"]
reason = "the tester holds every reset port high through shift and capture, so no reset edge meets a test clock"

[[crossing]]
scheme = "static"
from = ["test_at_speed"]
reason = "the tester sets test_at_speed before a pattern and holds it through shift and capture"
