# ==============================================================================
# config.mk
# Synthesis settings of boxelder for OpenROAD-flow-scripts
# ==============================================================================

# BOXELDER_ROOT, BOXELDER_VIEWS and BOXELDER_VERILOG come from flow/Makefile.

export DESIGN_NAME        = boxelder
export DESIGN_NICKNAME    = boxelder
export PLATFORM           = sky130hd

export VERILOG_FILES      = $(BOXELDER_VERILOG)
export SDC_FILE           = $(BOXELDER_ROOT)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# ==============================================================================
# SRAM views, run-time copies of the kit's
# ==============================================================================

export ADDITIONAL_LEFS    = $(BOXELDER_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
export ADDITIONAL_LIBS    = $(BOXELDER_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lib
export ADDITIONAL_GDS     = $(BOXELDER_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.gds

# ==============================================================================
# Synthesis
# ==============================================================================

# Flat, so that ABC sees whole multiply and adder trees. Registers keep their
# hierarchical names, which the floorplan and scan scripts rely on.
export SYNTH_HIERARCHICAL     = 0

# The RTL has its own log-depth adders and Booth multipliers. ABC runs
# inside synth and then with the area script, whose mapping is driven by
# delay, so the prefix adders keep their depth. The speed script gives 22%
# fewer cells but folds those adders into ripple chains of maj3 cells that
# miss the slow corner by 1.6 ns before any wire (run 001).
# The stock adder map takes the full adders of the multipliers' carry-save
# trees into the kit's full-adder cells: about 37,500 cells against 55,284,
# and a quarter fewer nets, which routing at the freeze outline needs (run
# 011). It also turns every adder into a ripple chain of full adders, so
# flow/synth.tcl keeps the units whose adders lie on critical paths out of
# the extraction.
export ABC_AREA               = 1
export ADDER_MAP_FILE         = $(PLATFORM_DIR)/cells_adders_hd.v
export SYNTH_SCRIPT           = $(BOXELDER_ROOT)/flow/synth.tcl
export SYNTH_ARGS             =
export ABC_CLOCK_PERIOD_IN_PS = 13333

# Enable flops would become sedfxtp at scan replacement, which is slow, so
# enables are mapped to a mux in front of a plain flop.
export DONT_USE_CELLS        += sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1
