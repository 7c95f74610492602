# ============================================================================
# berea_cpe.toml : sign-off configuration of the engine block
# ============================================================================

include  = "signoff/berea_cpe.limits.toml"
design   = "design.json"
patience = 2

[files]
synth = "build/flow/results/asap7/berea_cpe/base/1_2_yosys.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/berea_cpe.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/berea_cpe.sdc"]

# ----------------------------------------------------------------------------
# Ports beyond the stream interfaces
# ----------------------------------------------------------------------------
# Shift mode keeps the functional port budgets, drivers and loads.
[[timing.port]]
name      = ["ingress_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.465]
output_ns = [0.0, 0.465]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = ["egress_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.517]
output_ns = [0.0, 0.517]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = ["completion_*"]
modes     = ["shift"]
output_ns = [0.0, 0.414]
load_ff   = 4

# Clock, reset and scan pins come from the tile's own logic, and reset and
# scan take half the period in either mode.
[[timing.port]]
name       = ["clk", "rst_n", "scan_*"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_enable = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into eight chains after floorplan"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"
