# ============================================================================
# Makefile : build, layout and checks of Bronzewing-TRG
# ============================================================================

LEVEL ?= trg_tile
BUILD ?= build/$(LEVEL)

include tools/tools.mk

.PHONY: all help synth floorplan place cts route finish abstract picture \
        check_floorplan clean_level

all: help

help:
	@echo "make synth|floorplan|place|cts|route|finish LEVEL=trg_tile|trg_top"
	@echo "make abstract LEVEL=trg_tile      tile LEF and timing views"
	@echo "make picture LEVEL=... STAGE=...  layout picture of a stage"
	@echo "make check_floorplan LEVEL=...    floorplan and scan targets"

# ============================================================================
# Tests, models and sign-off
# ============================================================================

# ============================================================================
# Flow
# ============================================================================

PDK_IHP         = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB        = $(PDK_IHP)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIBS       = $(PDK_IHP)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
                  $(PDK_IHP)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
PLATFORM_LEF    = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
TECH_LEF        = $(PLATFORM_LEF)/sg13g2_tech.lef
CELL_LEF        = $(PLATFORM_LEF)/sg13g2_stdcell.lef
SIGNOFF_SDC_DIR = /opt/signoff

FUNC_SDC        = constraints/$(LEVEL).func.sdc
SHIFT_SDC       = constraints/$(LEVEL).shift.sdc

# ----------------------------------------------------------------------------
# Settings by level
# ----------------------------------------------------------------------------

RTL_trg_tile             = $(sort $(wildcard rtl/trg_tile*.sv)) rtl/trg_clock_gate.sv
RTL_trg_top              = $(sort $(wildcard rtl/*.sv))
# N stays at the RTL's default unless given for a trial synthesis.
SYNTH_PARAMS_trg_tile    = $(if $(N),N=$(N))
SYNTH_PARAMS_trg_top     =
SYNTH_BLACKBOXES_trg_top = trg_tile
BLOCK_LIBS_trg_top       = $(wildcard build/trg_tile/views/trg_tile_slow.lib)

# A level may override these in flow/<level>/config.mk.
-include flow/$(LEVEL)/config.mk

RTL              ?= $(RTL_$(LEVEL))
SYNTH_PARAMS     ?= $(SYNTH_PARAMS_$(LEVEL))
SYNTH_BLACKBOXES ?= $(SYNTH_BLACKBOXES_$(LEVEL))
SYNTH_LIBS       ?= $(CELL_LIB) $(SRAM_LIBS) $(BLOCK_LIBS_$(LEVEL))

STAMP = $(PYTHON) scripts/stamp.py

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth:
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@$(STAMP) $(BUILD)/stamps/synth.stamp \
	    --inputs $(RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk $(SYNTH_LIBS) \
	    --values "$(SYNTH_PARAMS)" "$(SYNTH_BLACKBOXES)" \
	    --outputs $(BUILD)/synth.v \
	    -- env SYNTH_TOP=$(LEVEL) SYNTH_RTL="$(RTL)" SYNTH_PARAMS="$(SYNTH_PARAMS)" \
	       SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" SYNTH_LIBS="$(SYNTH_LIBS)" \
	       SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF)" SYNTH_SDC=$(FUNC_SDC) \
	       SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) SYNTH_NETLIST=$(BUILD)/synth.v \
	       SYNTH_REPORTS=$(BUILD)/reports THREADS=$(THREADS) \
	       sh -c '$(SYNTH) > $(BUILD)/logs/synth.log 2>&1 || { tail -30 $(BUILD)/logs/synth.log; exit 1; }'
	@$(PYTHON) scripts/cell_count.py --lef $(CELL_LEF) --top $(LEVEL) $(BUILD)/synth.v \
	    | tee $(BUILD)/reports/synth_count.rpt

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# Each stage reads the database of the one before it and runs again only
# when the content of its scripts, settings, constraints or input changes.
STAGES           = floorplan place cts route finish
INPUT_floorplan  = $(BUILD)/synth.v
INPUT_place      = $(BUILD)/floorplan.odb
INPUT_cts        = $(BUILD)/place.odb
INPUT_route      = $(BUILD)/cts.odb
INPUT_finish     = $(BUILD)/route.odb
BEFORE_floorplan = synth
BEFORE_place     = floorplan
BEFORE_cts       = place
BEFORE_route     = cts
BEFORE_finish    = route
PICTURE_STAGES   = place route finish

FLOW_COMMON = $(sort $(wildcard flow/common/*.tcl))
# The top's stages also follow the tile's views.
VIEWS_trg_top = $(sort $(wildcard build/trg_tile/views/*))
# Settings and procedures of the level, without its stage scripts
FLOW_LEVEL  = $(filter-out $(foreach stage,$(STAGES) abstract,flow/$(LEVEL)/$(stage).tcl), \
                           $(sort $(wildcard flow/$(LEVEL)/*.tcl)))

define stage_rule
$(1): $(BEFORE_$(1))
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@$(STAMP) $(BUILD)/stamps/$(1).stamp \
	    --inputs $(FLOW_COMMON) $(FLOW_LEVEL) flow/$(LEVEL)/$(1).tcl \
	             $(FUNC_SDC) $(SHIFT_SDC) tools/tools.mk $(INPUT_$(1)) \
	             $(wildcard flow/$(LEVEL)/config.mk) $(VIEWS_$(LEVEL)) \
	    --outputs $(BUILD)/$(1).odb $(BUILD)/$(1).def \
	    -- env LEVEL=$(LEVEL) BUILD=$(BUILD) THREADS=$(THREADS) \
	       sh -c '$(PNR) $(PNR_LOG) $(BUILD)/logs/$(1).log flow/$(LEVEL)/$(1).tcl > /dev/null \
	              || { tail -30 $(BUILD)/logs/$(1).log; exit 1; }; \
	              cat $(BUILD)/reports/$(1)_summary.rpt'
	$(if $(filter $(1),$(PICTURE_STAGES)),@$(MAKE) --no-print-directory picture LEVEL=$(LEVEL) STAGE=$(1))
endef
$(foreach stage,$(STAGES),$(eval $(call stage_rule,$(stage))))

STAGE ?= place
picture:
	@mkdir -p $(BUILD)/reports
	@$(STAMP) $(BUILD)/stamps/$(STAGE)_picture.stamp \
	    --inputs scripts/picture.tcl $(BUILD)/$(STAGE).def \
	    --outputs $(BUILD)/reports/$(STAGE).png \
	    -- env LEVEL=$(LEVEL) BUILD=$(BUILD) STAGE=$(STAGE) \
	       sh -c '$(VIEW) -log $(BUILD)/logs/$(STAGE)_picture.log scripts/picture.tcl > /dev/null \
	              || { tail -30 $(BUILD)/logs/$(STAGE)_picture.log; exit 1; }'

# ----------------------------------------------------------------------------
# Views of a hardened level
# ----------------------------------------------------------------------------

# Each corner's timing view is written in a session of its own, since a
# session with several corners gives every view the slow clock-to-output.
VIEW_CORNERS = slow typ fast
ABSTRACT_FROM ?= finish

abstract: $(ABSTRACT_FROM)
	@mkdir -p $(BUILD)/views $(BUILD)/logs
	@for corner in $(VIEW_CORNERS); do \
	    lef=; [ $$corner = slow ] && lef=$(BUILD)/views/$(LEVEL).lef; \
	    $(STAMP) $(BUILD)/stamps/abstract_$$corner.stamp \
	        --inputs $(FLOW_COMMON) $(FLOW_LEVEL) flow/$(LEVEL)/abstract.tcl \
	                 $(FUNC_SDC) $(BUILD)/$(ABSTRACT_FROM).odb \
	        --values $(ABSTRACT_FROM) \
	        --outputs $(BUILD)/views/$(LEVEL)_$$corner.lib $$lef \
	        -- env LEVEL=$(LEVEL) BUILD=$(BUILD) THREADS=$(THREADS) \
	           VIEW_CORNER=$$corner VIEW_SOURCE=$(ABSTRACT_FROM) \
	           sh -c "$(PNR) $(PNR_LOG) $(BUILD)/logs/abstract_$$corner.log flow/$(LEVEL)/abstract.tcl > /dev/null \
	                  || { tail -30 $(BUILD)/logs/abstract_$$corner.log; exit 1; }" || exit 1; \
	done

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

CHECK_STAGE ?= place
check_floorplan:
	$(PYTHON) scripts/check_floorplan.py --level $(LEVEL) \
	    --def $(BUILD)/$(CHECK_STAGE).def --lef $(TECH_LEF) $(CELL_LEF) \
	    --macro-lefs $(wildcard $(PDK_IHP)/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
	                            $(PDK_IHP)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
	                            build/trg_tile/views/trg_tile.lef) \
	    --settings flow/$(LEVEL)

clean_level:
	rm -rf $(BUILD)
