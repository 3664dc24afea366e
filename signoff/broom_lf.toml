# ============================================================================
# broom_lf.toml
# Sign-off configuration of the Broom-LF top
# ============================================================================

# The feed points are generated from the top's grid by
# signoff/power_sources.tcl (make power-sources).
include  = ["signoff/broom_lf.limits.toml", "signoff/broom_lf_sources.toml"]
design   = "design.json"
patience = 3

[files]
synth = "build/broom_lf/1_synth.v"
def   = "build/broom_lf/final.def"
gds   = "build/broom_lf/final.gds"

# ============================================================================
# Modes
# ============================================================================

# One SDC serves both modes. It reads SIGNOFF_MODE for the case analysis on
# scan_enable and test_mode and for the shift periods.
[[mode]]
name = "func"
sdc  = ["flow/constraints/broom_lf.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/broom_lf.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# Scan ports are timed in capture too, where the chain ends drive the pins,
# with the shift budget of a quarter of the period.
[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "lf_engine"
lef  = "build/lf_engine/lf_engine.lef"
gds  = "build/lf_engine/final.gds"
lib  = { slow = "build/lf_engine/lf_engine_SS.lib", typical = "build/lf_engine/lf_engine_TT.lib", fast = "build/lf_engine/lf_engine_FF.lib" }

# The kit's fakeram models OR a write into the old word, and its 256x256 model
# is an empty stub. The project's own models replace every one.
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
# Bench
# ============================================================================

# The design's twelve runs, and the runs of the second design review as a
# second bench of the same top. The design's bench is full, so reset_sweep,
# level_steps and the runs of a reset of one domain alone stand here too.
[[extra_bench]]
top      = "broom_lf_tb"
files    = ["tb/broom_lf_tb.sv"]
plusargs = ["+test=column_order", "+test=late_packet", "+test=skip_edges", "+test=reset_lost_packet",
            "+test=reset_timing", "+test=reset_sweep", "+test=level_steps", "+test=core_reset_drained",
            "+test=entropy_reset_closing", "+test=entropy_reset_at_start", "+test=core_reset_cut_packet",
            "+test=core_reset_cut_closing", "+test=reset_both_apart", "+test=core_reset_ignored",
            "+test=entropy_reset_ignored", "+test=reset_lead"]

# ============================================================================
# Crossings
# ============================================================================

# Shift holds both resets released and leaves the synchronizers out of the
# chains, so the same structure stands there, under an entry of its own.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "entropy_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each into two-flop reset synchronizers of both clocks"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "entropy_rst_n"]
modes  = ["shift"]
reason = "asynchronous reset pins in shift, with no bypass of the synchronizers"

# Outside shift the SDC times scan_in for hold only, so the check takes it
# as asynchronous there.
[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_engine*.scan_in"]
modes  = ["func"]
reason = "scan_in reaches the partitions' chains, which take it only while scan_enable is 1; func mode holds scan_enable at 0, and the partition's equivalence check with scan_enable at 0 shows that scan_in then reaches no register"

[[crossing]]
scheme = "synchroniser"
from   = ["*u_reset.u_core_sync.u_second*"]
reason = "synchronized core reset into a two-flop synchronizer of the entropy clock, which holds the FIFO write side in reset"

[[crossing]]
scheme = "synchroniser"
from   = ["*u_fifo.write_gray*", "*u_fifo.read_gray*"]
reason = "Gray-coded pointers of the mode-info FIFO, one two-flop synchronizer a bit"

[[crossing]]
scheme = "qualified"
from   = ["*u_fifo.storage*"]
reason = "FIFO words, loaded into the head register only once the synchronized write pointer shows them"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_enable = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched during layout, and the RTL ties the scan outputs low"
