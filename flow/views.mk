# ==============================================================================
# views.mk
# Hand-off views of one revision from its final database
# ==============================================================================

ROOT        := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SCRIPTS     := $(ROOT)/flow/scripts

FLOW_HOME   ?= /opt/orfs/flow
PDK_ROOT    ?= /opt/pdk
OPENROAD    ?= openroad

REVISION    ?= base
FINAL       ?= $(ROOT)/build/flow/results
SRAM_VIEWS  ?= $(ROOT)/build/flow/views
OUTPUT      := $(ROOT)/build/views/$(REVISION)
DATABASE    := $(abspath $(FINAL))/6_final.odb

SRAM        := sky130_sram_2kbyte_1rw1r_32x512_8
CORNERS     := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
MODES       := func shift

# EXTRACT=0 leaves the SPEF out, and the timing models and SDC then rest on
# the flow's placement estimate.
EXTRACT     ?= 1

export BOXELDER_ROOT  := $(ROOT)
export BOXELDER_VIEWS := $(abspath $(SRAM_VIEWS))
export VIEWS_DB       := $(DATABASE)
export VIEWS_OUTPUT   := $(OUTPUT)
export FLOW_HOME
export PDK_ROOT

SPEF        := $(if $(filter 1,$(EXTRACT)),$(CORNERS:%=$(OUTPUT)/boxelder_%.spef))
LIBERTY     := $(CORNERS:%=$(OUTPUT)/boxelder_%.lib)
SDC         := $(MODES:%=$(OUTPUT)/boxelder_%.sdc)
VIEWS       := $(OUTPUT)/boxelder.gds $(OUTPUT)/boxelder.lef $(OUTPUT)/boxelder.v $(SPEF) $(LIBERTY) $(SDC)
COMMON      := $(DATABASE) $(SCRIPTS)/views_load.tcl $(ROOT)/flow/settings.tcl $(SRAM_VIEWS)/$(SRAM).lib

.PHONY: all
.DELETE_ON_ERROR:

all: $(OUTPUT)/README

# $(1) log name, $(2) script; one thread a session
define session
@mkdir -p $(OUTPUT)/logs
@echo "$(REVISION): $(1)"
@cd $(OUTPUT) && $(OPENROAD) -threads 1 -no_init -no_splash -exit $(SCRIPTS)/$(2).tcl > logs/$(1).log 2>&1 \
  || { tail -20 logs/$(1).log; exit 1; }
endef

# ==============================================================================
# Layout and netlists
# ==============================================================================

$(OUTPUT)/boxelder.gds: $(FINAL)/6_final.gds
	@mkdir -p $(OUTPUT)/notes
	cp $< $@
	printf '%-28s %s\n' boxelder.gds "Copy of the flow's GDS, SRAM layouts merged" > $(OUTPUT)/notes/boxelder.gds

$(OUTPUT)/boxelder.v: $(OUTPUT)/boxelder.lef
$(OUTPUT)/boxelder.lef: $(COMMON) $(SCRIPTS)/views_abstract.tcl
	$(call session,abstract,views_abstract)

# ==============================================================================
# Parasitics, timing models and constraints by corner and mode
# ==============================================================================

$(OUTPUT)/boxelder_%.spef: export VIEWS_CORNER = $*
$(OUTPUT)/boxelder_%.spef: $(DATABASE) $(ROOT)/flow/settings.tcl $(SCRIPTS)/views_parasitics.tcl
	$(call session,parasitics_$*,views_parasitics)

$(OUTPUT)/boxelder_%.lib: export VIEWS_CORNER = $*
$(OUTPUT)/boxelder_%.lib: $(COMMON) $(SCRIPTS)/views_timing.tcl $(ROOT)/constraints/func.sdc $(if $(SPEF),$(OUTPUT)/boxelder_%.spef)
	$(call session,timing_$*,views_timing)

$(OUTPUT)/boxelder_%.sdc: export VIEWS_CORNER = ss_100C_1v60
$(OUTPUT)/boxelder_%.sdc: export VIEWS_MODE = $*
$(OUTPUT)/boxelder_%.sdc: $(COMMON) $(SCRIPTS)/views_sdc.tcl $(ROOT)/constraints/%.sdc $(filter %_ss_100C_1v60.spef,$(SPEF))
	$(call session,sdc_$*,views_sdc)

# ==============================================================================
# Index of the folder
# ==============================================================================

$(OUTPUT)/README: $(VIEWS)
	{ echo "Hand-off views of boxelder, $(REVISION) revision"; \
	  echo "Database $(DATABASE)"; \
	  echo "sha256   $$(sha256sum $(DATABASE) | cut -c1-64)"; \
	  echo "Commit   $$(git -C $(ROOT) rev-parse --short HEAD)$$(git -C $(ROOT) diff --quiet HEAD || echo ', with uncommitted changes')"; \
	  echo; \
	  cat $(OUTPUT)/notes/*; } > $@
	@cat $@
