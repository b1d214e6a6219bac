# ==============================================================================
# Makefile
# Physical flow of boxelder from synthesis to GDS
# ==============================================================================

ROOT        := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW        := $(ROOT)/flow
SCRIPTS     := $(FLOW)/scripts
BUILD       := $(ROOT)/build/flow
VIEWS       := $(BUILD)/views
STAMPS      := $(BUILD)/stamps
RESULTS     := $(BUILD)/results

FLOW_HOME   ?= /opt/orfs/flow
PDK_ROOT    ?= /opt/pdk
PYTHON_EXE  ?= python3
OPENROAD    ?= openroad
# The physical stages give other results at another thread count, so each
# runs at this count, whatever the environment or the command line says,
# and the count is part of each stage's stamp.
override NUM_CORES := 12

ARRANGEMENT ?= sliced
RUN         := $(BUILD)/$(ARRANGEMENT)

VERILOG     ?= $(sort $(wildcard $(ROOT)/rtl/*.sv))

SRAM        := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT    := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

export BOXELDER_ROOT    := $(ROOT)
export BOXELDER_VIEWS   := $(VIEWS)
export BOXELDER_VERILOG := $(VERILOG)
export BOXELDER_RUN     := $(RUN)
export ARRANGEMENT
export NUM_CORES
export FLOW_HOME
export PDK_ROOT

.PHONY: all views synth floorplan place cts route final images check channels clean FORCE
all: final

# ==============================================================================
# Content stamps
# ==============================================================================

# A stamp file is rewritten only when the content of a stage's inputs
# changes, so a stage reruns when an input changes and never on a date alone.
# A missing input stops the build: its hash would otherwise differ from the
# next build's and rerun the stage.
define stamp
@mkdir -p $(dir $@)
@sha256sum $(1) > $@.files.$$$$ || { rm -f $@.files.$$$$; echo "stamp $(notdir $@): an input is missing"; exit 1; }; \
  { printf '%s\n' $(2); cat $@.files.$$$$; } | sha256sum > $@.$$$$; rm $@.files.$$$$; \
  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "inputs changed: $(notdir $@)"; fi
endef

# ==============================================================================
# SRAM views
# ==============================================================================

VIEW_FILES  := $(VIEWS)/$(SRAM).lef $(VIEWS)/$(SRAM).lib $(VIEWS)/$(SRAM)_fast.lib $(VIEWS)/$(SRAM).gds

views: $(VIEW_FILES)

# The kit's LEF gives the inputs no gate area, so the antenna checker
# cannot see them. Each input gets the area of a small gate.
$(VIEWS)/$(SRAM).lef: $(SRAM_KIT)/lef/$(SRAM).lef
	@mkdir -p $(dir $@)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# The flow's copy of the Liberty drops the 0.04 ns input slew limit, which
# stops repair at the slow corner. The SDC sets the limit that is held.
$(VIEWS)/$(SRAM).lib: $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(dir $@)
	sed '/max_transition *: *0.04 *;/d' $< > $@

# The same view serves the fast corner, under a library name of its own,
# because a session that loads both corners keeps one library a name.
$(VIEWS)/$(SRAM)_fast.lib: $(VIEWS)/$(SRAM).lib
	sed 's/^library *(\(.*\))/library (\1_fast)/' $< > $@

$(VIEWS)/$(SRAM).gds: $(SRAM_KIT)/gds/$(SRAM).gds
	@mkdir -p $(dir $@)
	cp $< $@

# ==============================================================================
# Synthesis, in OpenROAD-flow-scripts
# ==============================================================================

# ABC's result depends on the number of threads that synthesis is given
# (37,513 cells at two, 37,550 at five in run 012), so synthesis runs at a
# fixed count, whatever NUM_CORES is.
SYNTH_CORES  := 5

ORFS_WORK    := $(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/sky130hd/boxelder/base
ORFS_MAKE    := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW)/config.mk \
                WORK_HOME=$(ORFS_WORK) NUM_CORES=$(SYNTH_CORES)

SYNTH_NETLIST := $(BUILD)/synth/boxelder.v

synth: $(SYNTH_NETLIST)

$(STAMPS)/synth: $(VIEW_FILES) FORCE
	$(call stamp,$(VERILOG) $(FLOW)/config.mk $(FLOW)/synth.tcl $(VIEWS)/$(SRAM).lib,$(notdir $(VERILOG)) cores=$(SYNTH_CORES))

$(SYNTH_NETLIST): $(STAMPS)/synth $(VIEW_FILES)
	@mkdir -p $(dir $@) $(BUILD)/logs
	$(ORFS_MAKE) clean_synth
	$(ORFS_MAKE) $(ORFS_RESULTS)/1_2_yosys.v > $(BUILD)/logs/synth.log 2>&1
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/sky130hd/boxelder/base/synth_stat.txt $(BUILD)/synth/synth_stat.txt

# ==============================================================================
# Physical stages, one OpenROAD session each
# ==============================================================================

export BOXELDER_SYNTH := $(SYNTH_NETLIST)

COMMON      := $(SCRIPTS)/load.tcl $(FLOW)/settings.tcl $(VIEW_FILES)
TIMED       := $(ROOT)/constraints/func.sdc $(SCRIPTS)/timing_report.tcl
RUN_STAMPS  := $(STAMPS)/$(ARRANGEMENT)

# $(1) stage, $(2) script
define run_stage
@mkdir -p $(RUN)/logs
@echo "$(ARRANGEMENT): $(1)"
@start=$$(date +%s); \
  cd $(RUN) && $(OPENROAD) -threads $(NUM_CORES) -no_init -exit $(SCRIPTS)/$(2).tcl > $(RUN)/logs/$(1).log 2>&1 \
  || { tail -30 $(RUN)/logs/$(1).log; exit 1; }; \
  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(RUN)/logs/times.txt
endef

# $(1) stage, $(2) script, $(3) input, $(4) other files that the stage reads
define stage_rules
$(RUN_STAMPS)/$(1): $(3) FORCE
	$$(call stamp,$(COMMON) $(SCRIPTS)/$(2).tcl $(3) $(4),$(ARRANGEMENT) threads=$(NUM_CORES))
$(RUN)/$(1).odb: $(RUN_STAMPS)/$(1)
	$$(call run_stage,$(1),$(2))
endef

$(eval $(call stage_rules,2_1_floorplan,floorplan,$(SYNTH_NETLIST)))
$(eval $(call stage_rules,2_2_scan_replace,scan_replace,$(RUN)/2_1_floorplan.odb))
$(eval $(call stage_rules,2_3_macro_place,macro_place,$(RUN)/2_2_scan_replace.odb))
$(eval $(call stage_rules,2_4_tapcell,tapcell,$(RUN)/2_3_macro_place.odb))
$(eval $(call stage_rules,2_5_pins,pins,$(RUN)/2_4_tapcell.odb))
$(eval $(call stage_rules,2_6_pdn,pdn,$(RUN)/2_5_pins.odb))
$(eval $(call stage_rules,3_1_global_place,global_place,$(RUN)/2_6_pdn.odb,$(TIMED)))
$(eval $(call stage_rules,3_1_fence,fence,$(RUN)/3_1_global_place.odb,$(TIMED) $(SCRIPTS)/legalize.tcl))
$(eval $(call stage_rules,3_2_scan_stitch,scan_stitch,$(RUN)/3_1_fence.odb,$(TIMED)))
$(eval $(call stage_rules,3_3_resize,resize,$(RUN)/3_2_scan_stitch.odb,$(TIMED) $(SCRIPTS)/legalize.tcl))
$(eval $(call stage_rules,3_place,detail_place,$(RUN)/3_3_resize.odb,$(TIMED) $(SCRIPTS)/legalize.tcl))
$(eval $(call stage_rules,4_cts,clock_tree,$(RUN)/3_place.odb,$(TIMED) $(SCRIPTS)/legalize.tcl $(SCRIPTS)/repair.tcl $(SCRIPTS)/clock_embed.tcl))
$(eval $(call stage_rules,5_1_global_route,global_route,$(RUN)/4_cts.odb,$(TIMED) $(SCRIPTS)/legalize.tcl $(SCRIPTS)/repair.tcl $(SCRIPTS)/overflow.tcl $(SCRIPTS)/merge_guides.py $(FLOW)/route_limits.tcl))
$(eval $(call stage_rules,5_2_route,detail_route,$(RUN)/5_1_global_route.odb,$(SCRIPTS)/overflow.tcl $(FLOW)/route_limits.tcl))
$(eval $(call stage_rules,5_3_repair,route_repair,$(RUN)/5_2_route.odb,$(TIMED) $(SCRIPTS)/views_parasitics.tcl $(SCRIPTS)/reroute.tcl $(SCRIPTS)/legalize.tcl $(FLOW)/route_limits.tcl))
$(eval $(call stage_rules,5_4_antenna,route_antennas,$(RUN)/5_3_repair.odb,$(FLOW)/route_limits.tcl))
$(eval $(call stage_rules,6_final,final,$(RUN)/5_4_antenna.odb,$(TIMED)))

# Feed points for static IR drop, committed and read by sign-off
POWER_SOURCES := $(ROOT)/signoff/power_sources.toml

$(POWER_SOURCES): $(RUN)/2_6_pdn.odb $(SCRIPTS)/power_sources.tcl
	cd $(RUN) && $(OPENROAD) -no_init -exit $(SCRIPTS)/power_sources.tcl > $(RUN)/logs/power_sources.log 2>&1 \
	    || { tail -20 $(RUN)/logs/power_sources.log; exit 1; }

floorplan: $(RUN)/2_6_pdn.odb
place:     $(RUN)/3_place.odb
cts:       $(RUN)/4_cts.odb
route:     $(RUN)/5_4_antenna.odb
final:     $(RESULTS)/6_final.gds $(POWER_SOURCES)

# ==============================================================================
# GDS and the results that sign-off reads
# ==============================================================================

# The technology file's LEF paths count from the DEF's folder, so it is
# written next to the DEF. A DEF streamed from elsewhere loses its vias.
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
GDS_INPUTS   := $(wildcard $(PLATFORM_DIR)/gds/*.gds) $(VIEWS)/$(SRAM).gds

# $(1) folder of the DEF, $(2) GDS, $(3) log
define stream_gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(PLATFORM_DIR)/sky130hd.lyt \
	    --output $(1)/klayout.lyt \
	    --lef-files $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(VIEWS)/$(SRAM).lef \
	    --reference-dir $(1) \
	    --map-files $(wildcard $(PLATFORM_DIR)/*map)
	klayout -zz -rd design_name=boxelder \
	    -rd in_def=$(1)/6_final.def \
	    -rd in_files="$(GDS_INPUTS)" \
	    -rd seal_file="" \
	    -rd out_file=$(2) \
	    -rd tech_file=$(1)/klayout.lyt \
	    -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(3) 2>&1 \
	    || { tail -20 $(3); exit 1; }
endef

$(RUN)/6_final.gds: $(RUN)/6_final.odb
	$(call stream_gds,$(RUN),$@,$(RUN)/logs/gds.log)

$(RESULTS)/6_final.gds: $(RUN)/6_final.gds
	@mkdir -p $(RESULTS)
	cp $(RUN)/6_final.odb $(RUN)/6_final.def $(RUN)/6_final.v $(RESULTS)/
	cp $< $@

# ==============================================================================
# Floorplan and scan targets, layout pictures
# ==============================================================================

check: $(RUN)/3_place.odb
	$(PYTHON_EXE) $(FLOW)/check_floorplan.py --odb $< --arrangement $(ARRANGEMENT)

# Channel table on the placed design, with the router's guides once routed
CHANNEL_GUIDES := $(wildcard $(RUN)/route.guide)

channels: $(RUN)/3_place.odb
	@mkdir -p $(dir $(RUN))reports/$(ARRANGEMENT)
	$(OPENROAD) -no_init -python -exit -threads 4 $(FLOW)/channel_table.py --odb $< --strips \
	    $(if $(CHANNEL_GUIDES),--guides $(CHANNEL_GUIDES)) --out $(dir $(RUN))reports/$(ARRANGEMENT)/channels.rst

images: $(RUN)/3_place.odb $(RESULTS)/6_final.gds
	$(PYTHON_EXE) $(SCRIPTS)/layout_image.py $(RUN)/3_place.def $(BUILD)/$(ARRANGEMENT)_placed.png
	$(PYTHON_EXE) $(SCRIPTS)/layout_image.py $(RUN)/3_place.def $(BUILD)/$(ARRANGEMENT)_congestion.png \
	    $(dir $(RUN))reports/$(ARRANGEMENT)/congestion.rpt
	$(PYTHON_EXE) $(SCRIPTS)/gds_image.py $(RESULTS)/6_final.gds $(BUILD)/$(ARRANGEMENT)_routed.png

clean:
	rm -rf $(BUILD)

# ==============================================================================
# ECO revision
# ==============================================================================

# The patched copy under build/eco is synthesized in a work folder of its
# own, with the base revision's settings. The ECO stage then edits a copy of
# the base revision's final database and never places or routes it again.
ECO_COPY       := $(ROOT)/build/eco
ECO_BUILD      := $(BUILD)/eco
ECO_RESULTS    := $(ECO_BUILD)/results
ECO_VERILOG    := $(sort $(wildcard $(ECO_COPY)/rtl/*.sv))
ECO_ORFS_WORK  := $(ECO_BUILD)/orfs
ECO_ORFS_MAKE  := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW)/config.mk \
                  WORK_HOME=$(ECO_ORFS_WORK) NUM_CORES=$(SYNTH_CORES) BOXELDER_VERILOG="$(ECO_VERILOG)"
ECO_NETLIST    := $(ECO_BUILD)/synth/boxelder.v
ECO_START      ?= $(RESULTS)/6_final.odb
# Pinned for the same reason as NUM_CORES
override ECO_THREADS := 3

.PHONY: eco-synth eco

eco-synth: $(ECO_NETLIST)

$(STAMPS)/eco_synth: $(VIEW_FILES) FORCE
	@test -n "$(ECO_VERILOG)" || { echo "no patched RTL in $(ECO_COPY): run make eco first"; exit 1; }
	$(call stamp,$(ECO_VERILOG) $(FLOW)/config.mk $(FLOW)/synth.tcl $(VIEWS)/$(SRAM).lib,$(notdir $(ECO_VERILOG)) cores=$(SYNTH_CORES))

$(ECO_NETLIST): $(STAMPS)/eco_synth $(VIEW_FILES)
	@mkdir -p $(dir $@) $(ECO_BUILD)/logs
	$(ECO_ORFS_MAKE) clean_synth
	$(ECO_ORFS_MAKE) $(ECO_ORFS_WORK)/results/sky130hd/boxelder/base/1_2_yosys.v > $(ECO_BUILD)/logs/synth.log 2>&1
	cp $(ECO_ORFS_WORK)/results/sky130hd/boxelder/base/1_2_yosys.v $@
	cp $(ECO_ORFS_WORK)/reports/sky130hd/boxelder/base/synth_stat.txt $(ECO_BUILD)/synth/synth_stat.txt

# Stage on the base revision's final database, with no re-placement or
# re-route of the rest. ECO_START may name a placed database, which the
# stage then patches, places and stitches without routing.
ECO_RUN            := $(ECO_BUILD)/$(ARRANGEMENT)
# Last detailed-route iteration of the stage (counted from 0). On run 025's
# probe database the route of the changed nets ended iteration 5 with 92
# violations, 91 of them the base route's own and 1 in the ECO region.
ECO_ROUTE_ITER     ?= 9

$(ECO_RESULTS)/6_final.odb: $(ECO_START) $(ECO_NETLIST) $(SYNTH_NETLIST) $(SCRIPTS)/eco.tcl $(SCRIPTS)/eco_repair.tcl $(SCRIPTS)/views_parasitics.tcl $(SCRIPTS)/reroute.tcl $(SCRIPTS)/eco_patch.py $(COMMON)
	@mkdir -p $(ECO_RUN)/logs $(ECO_RESULTS)
	cd $(ECO_RUN) && BOXELDER_RUN=$(ECO_RUN) BOXELDER_ECO_START=$(abspath $(ECO_START)) \
	    BOXELDER_ECO_SYNTH=$(ECO_NETLIST) BOXELDER_ECO_RESULTS=$(ECO_RESULTS) \
	    BOXELDER_ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITER) \
	    $(OPENROAD) -threads $(ECO_THREADS) -no_init -exit $(SCRIPTS)/eco.tcl > $(ECO_RUN)/logs/eco.log 2>&1 \
	    || { tail -30 $(ECO_RUN)/logs/eco.log; exit 1; }

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(call stream_gds,$(ECO_RESULTS),$@,$(ECO_RUN)/logs/gds.log)

eco: $(ECO_RESULTS)/6_final.gds
