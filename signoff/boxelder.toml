# ------------------------------------------------------------------
# boxelder.toml
# Sign-off configuration of the base revision
# ------------------------------------------------------------------

include  = ["signoff/boxelder.limits.toml", "signoff/power_sources.toml"]
design   = "design.json"
patience = 4

# Layout results; -D results=FOLDER judges another database
[vars]
results = "build/flow/results"

[files]
synth = "build/flow/synth/boxelder.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# The layout was made with a copy of the kit's LEF that gives each input a
# gate area for the antenna rules.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after global placement"

# ------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------

# Test mode bypasses the reset synchronizers, so the resets are judged in
# the functional mode alone.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asserted asynchronously, released through a two-stage reset synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.request", "u_ring_node.frame_error", "u_register_file.acknowledge", "u_stream_input.core_ready"]
reason = "request and acknowledge levels of the register access, and the core's ready level, each through two flip-flops"

# A core reset also clears the ring side's copy of the ready level at once,
# so that a frame sampled in the first ring clocks of the reset is answered
# 10. The copy is released through its own two flip-flops.
[[crossing]]
scheme = "reset"
from   = ["u_stream_input.core_ready"]
reason = "the core's ready level clears its two-flip-flop synchronizer in the ring domain asynchronously and is released through it"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.access_*", "u_register_file.read_data"]
reason = "held words, stable from before the request or acknowledge that qualifies them until after it is taken"

# ------------------------------------------------------------------
# SRAM pins
# ------------------------------------------------------------------

# The SRAM's Liberty limits addr and wmask to 0.04 ns of slew, which no
# standard cell meets at the slow corner. The SDC holds them to 0.75 ns.
[[timing.macro_pin]]
name   = ["u_*_memory.g_bank*.u_slice.u_sram.u_macro/addr*", "u_*_memory.g_bank*.u_slice.u_sram.u_macro/wmask*"]
reason = "0.04 ns input slew limit of the SRAM's Liberty, below any driver of the kit"

# ------------------------------------------------------------------
# Port budgets that the specification leaves open
# ------------------------------------------------------------------

# Scan ports in functional mode, and every port in scan shift, take 40%
# of their clock's period outside the block each way.
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
