# ============================================================================
# lf_engine.toml
# Sign-off configuration of the filter-engine partition
# ============================================================================

include  = "signoff/lf_engine.limits.toml"
design   = "designs/lf_engine.json"
patience = 2

[files]
synth = "build/lf_engine/1_synth.v"
def   = "build/lf_engine/final.def"
gds   = "build/lf_engine/final.gds"

# ============================================================================
# Modes
# ============================================================================

# One SDC serves both modes. It reads SIGNOFF_MODE for the case analysis on
# scan_enable and test_mode and for the shift period.
[[mode]]
name = "func"
sdc  = ["flow/constraints/lf_engine.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/lf_engine.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# Every partition port is registered at its pin on both sides, and each side
# may use 40% of the period, so the outside takes 60% in either mode.
[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10.0

# ============================================================================
# Macros
# ============================================================================

# The kit's fakeram models OR a write into the old word, and its 256x256 model
# is an empty stub. The project's own models replace every one. The top's
# memories are listed too, because the top's RTL stands around this block in
# the testbench.
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# ============================================================================
# Power
# ============================================================================

# The partition is fed over its M6 pins. The top's M7 straps cross every pin
# each 10.8 um, so only the drop along a pin between two crossings is left out.

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_enable = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched during layout, and the RTL ties the scan outputs low"

# ============================================================================
# Partition bench
# ============================================================================

# One engine alone, driven at its pins from the model's port vectors. The runs
# on the wide case, a frame five superblocks wide, bring the west strip and the
# returned strip into one buffer at opposite paces.
[[extra_bench]]
top      = "lf_engine_pins_tb"
files    = ["tb/lf_engine_pins_tb.sv"]
plusargs = [
  "+test=stream",
  "+test=stall +seed=1",
  "+test=stall +seed=2",
  "+test=long_stall",
  "+test=line_write_hold",
  "+test=busy",
  "+test=late_west",
  "+test=paced_west",
  "+test=reset",
  "+test=return_collision",
  "+test=west_speedup +case=wide",
  "+test=paced_return +case=wide",
]
