# ==============================================================================
# resize.tcl
# Legal placement, port buffers and electrical repair
# ==============================================================================

set input_db 3_2_scan_stitch.odb
source $::env(BOXELDER_ROOT)/flow/scripts/load.tcl
read_sdc $root/constraints/func.sdc
source $platform/setRC.tcl
source $::env(BOXELDER_ROOT)/flow/scripts/legalize.tcl

# Repair works on legal positions, so that no cell moves far after it
legalize $block $tie_master

set_dont_use $dont_use
estimate_parasitics -placement
# Port buffers of a plain buffer cell; left to choose, the resizer takes a
# delay cell
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4

# scan_en reaches every flop and test_mode every clock gate. Held constant
# by the functional constraints, their nets would get no buffers at all.
# Without a fanout limit the repair strings scan_en into a chain of up to 50
# buffers along the rows; with one it builds a tree.
unset_case_analysis [get_ports {scan_en test_mode}]
set_max_fanout $max_fanout [current_design]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# The tie cells were split and the SRAM ones fixed beside their pins in the
# tap stage; a second split here would replace those with loose cells.

# The estimate read crosses the inter-row channel from the capture registers
# to the time filter in the spine, and the first placement missed by 1.7 ns
# on that path with unsized gates. A setup pass with a small margin sizes it
# (run 002); hold is repaired after the clock tree.
repair_timing -setup -setup_margin 0.1 -skip_pin_swap

report_design_area
write_db $run/3_3_resize.odb
