# ------------------------------------------------------------------
# boxelder_eco.toml
# Sign-off configuration of the ECO revision
# ------------------------------------------------------------------

include  = ["signoff/boxelder.limits.toml", "signoff/power_sources.toml"]
design   = "build/eco/design_eco.json"
patience = 4

# The ECO stage edits the base revision's routed database and writes
# its results beside it
[vars]
base    = "build/flow/results"
results = "build/flow/eco/results"

[files]
synth = "build/flow/eco/synth/boxelder.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# ------------------------------------------------------------------
# Frozen base revision
# ------------------------------------------------------------------

# Only the ECO cells may be new. The four threshold flops join existing
# clock leaves, so they are the only new sinks of the tree.
[frozen]
start  = "$base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["met5", "via4"]
except = ["u_register_file.null_threshold*"]
reason = "the four flops of THRESHOLD are new sinks on the register file's existing clock gate"

[[goal]]
figure = "eco_cells_changed"
value  = "cells_added + cells_moved"
max    = 150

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

# The ECO flops are stitched into existing chains like the flops around
# them, so the scan ports and holds are those of the base revision.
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
