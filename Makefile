# ============================================================================
# Makefile : build, layout and checks of Bronzewing-TRG
# ============================================================================

LEVEL ?= trg_tile
BUILD ?= build/$(LEVEL)

# The flow's results repeat exactly only at one thread count, and every
# layout of the run records was built with 8.
THREADS ?= 8

include tools/tools.mk

.PHONY: all help synth floorplan place cts route eco finish abstract picture images \
        check_floorplan clean_level

all: help

help:
	@echo "make synth|floorplan|place|cts|route|finish LEVEL=trg_tile|trg_top"
	@echo "make eco LEVEL=trg_top           fast-corner hold repair of the routed top"
	@echo "make abstract LEVEL=trg_tile      tile LEF and timing views"
	@echo "make fit_parasitics               wire and via values fitted to sign-off"
	@echo "make picture LEVEL=... STAGE=...  layout picture of a stage"
	@echo "make check_floorplan LEVEL=...    floorplan and scan targets"
	@echo "make handoff                      hand-off views, after make signoff"
	@echo "make check_handoff                hand-off SDC read back against sign-off"

# ============================================================================
# Tests, models and sign-off
# ============================================================================

# The sign-off command judges; each run gets its own out folder, since a
# run empties its folder first.
SIGNOFF     = signoff run
SIGNOFF_OUT = build/signoff
SIGNOFF_J  ?= 4
# --record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
LEVELS      = trg_tile trg_top
CONFIGS     = $(LEVELS)

.PHONY: test ci model_test cases cases_check xcheck scan_mode function flow_all \
        early layout_checks signoff release ci_layout ci_flow_trg_top ci_route_trg_top ci_checks_trg_tile \
        counter_test \
        $(foreach check,function early layout_checks release ci_own,$(addprefix $(check)_,$(CONFIGS)))

# Model unit tests, the committed cases, the four-state reset check, the
# clock gates in scan mode, the holdoff counter from forced states
test: model_test cases_check xcheck scan_mode counter_test

model_test:
	$(PYTHON) -m pytest -q tests/test_model.py

cases:
	$(PYTHON) model/gen_cases.py > /dev/null

# The committed cases must be exactly what the generator writes. They are
# written to a folder of their own and compared, so that the benches can read
# the committed ones meanwhile.
cases_check:
	@rm -rf build/cases
	$(PYTHON) model/gen_cases.py --out $(CURDIR)/build/cases > /dev/null
	diff -r --brief build/cases tests/cases

SCAN_MODE_LOGS ?= build/scan_mode

xcheck:
	$(SIM) -f tb/trg_top_rtl.f tb/trg_xcheck_tb.sv --top trg_xcheck_tb

# The scan mode test of each testbench, with tb/trg_gate_check.sv bound into
# every clock gate cell. The sign-off benches take no bind and at most twelve
# runs, so sign-off runs these as extra benches, in coverage and mutants.
SCAN_MODE_RUNS = trg_tile:trg_tile_tb:tile_scan_mode trg_top:trg_tb:scan_mode

scan_mode:
	@mkdir -p $(SCAN_MODE_LOGS)
	@status=0; \
	 for run in $(SCAN_MODE_RUNS); do \
	     level=$${run%%:*}; bench=$${run#*:}; bench=$${bench%%:*}; name=$${run##*:}; \
	     log=$(abspath $(SCAN_MODE_LOGS))/$$name.log; \
	     $(SIM) -f tb/$${level}_rtl.f tb/trg_tb_pkg.sv tb/trg_gate_check.sv tb/$$bench.sv \
	           --top $$bench +test=$$name > $$log 2>&1; \
	     grep -h -e "^$$name:" -e "gated clock held" -e "^BENCH" $$log; \
	     tail -1 $$log | grep -qx "BENCH PASS" || status=1; \
	 done; \
	 if [ $$status -ne 0 ]; then echo "scan_mode: FAIL"; exit 1; fi; echo "scan_mode: PASS"

# The holdoff counter's upper bits from forced states. A real holdoff
# reaches them only after up to 4.3e9 cycles, and the sign-off command's
# mutant build leaves the registers without names, so the bench that forces
# them runs here and not among the sign-off benches.
counter_test:
	@mkdir -p build/counter
	@$(SIM) -f tb/trg_top_rtl.f tb/trg_tb_pkg.sv tb/trg_holdoff_counter_tb.sv \
	     --top trg_holdoff_counter_tb +test=holdoff_counter > build/counter/sim.log 2>&1; status=$$?; \
	 grep -h "^holdoff_counter\|^BENCH" build/counter/sim.log; \
	 if [ $$status -ne 0 ] || [ "$$(tail -1 build/counter/sim.log)" != "BENCH PASS" ]; then \
	     echo "counter_test: FAIL"; exit 1; fi; echo "counter_test: PASS"

# Benches, coverage and mutants of each configuration, each a target of its
# own so that make -j runs them side by side
function: $(addprefix function_,$(CONFIGS))

$(addprefix function_,$(CONFIGS)): function_%:
	$(SIGNOFF) signoff/$*.toml --only lock,design,bench,coverage,mutants \
	    --out $(SIGNOFF_OUT)/$*.function -j $(SIGNOFF_J)

# Both levels at full size through detailed routing, the tile first
flow_all:
	$(MAKE) synth floorplan place cts route finish abstract LEVEL=trg_tile
	$(MAKE) synth floorplan place cts route eco finish LEVEL=trg_top

# Constraints and taps on each placed layout
early: $(addprefix early_,$(LEVELS))

EARLY_DEF_trg_tile = build/trg_tile/place.def
EARLY_DEF_trg_top  = build/trg_top/place.def

$(addprefix early_,$(CONFIGS)): early_%:
	$(SIGNOFF) signoff/$*.toml --early $(EARLY_DEF_$*) \
	    --out $(SIGNOFF_OUT)/$*.early -j $(SIGNOFF_J)

# Unconstrained endpoints, unmatched constraints, illegal macros, unconnected
# supplies, unrouted nets, router violations and negative slack, on the
# routed layouts; misses listed in signoff/pending leave the run open.
layout_checks: $(addprefix layout_checks_,$(CONFIGS))

$(addprefix layout_checks_,$(CONFIGS)): layout_checks_%:
	$(SIGNOFF) signoff/$*.toml \
	    --only placement,macros,grid,routing,antenna,sdc,constrained,exceptions,slack \
	    --out $(SIGNOFF_OUT)/$*.layout -j $(SIGNOFF_J)

# The landing check, as .ci/run calls it. The tests and the benches of every
# configuration run beside the layout flow. Each level's checks start as
# soon as the layout that they read is written: the tile's beside the top's
# flow, and the top's early checks beside its clock tree and routing.
ci:
	$(MAKE) --no-print-directory -j 5 test function_trg_tile function_trg_top ci_layout

ci_layout:
	$(MAKE) --no-print-directory synth floorplan place cts route finish abstract LEVEL=trg_tile
	$(MAKE) --no-print-directory -j 2 ci_checks_trg_tile ci_flow_trg_top

ci_flow_trg_top:
	$(MAKE) --no-print-directory synth floorplan place LEVEL=trg_top
	$(MAKE) --no-print-directory -j 2 early_trg_top ci_route_trg_top

ci_route_trg_top:
	$(MAKE) --no-print-directory cts route eco finish LEVEL=trg_top
	$(MAKE) --no-print-directory -j 2 layout_checks_trg_top ci_own_trg_top

ci_checks_trg_tile:
	$(MAKE) --no-print-directory -j 3 early_trg_tile layout_checks_trg_tile ci_own_trg_tile

$(addprefix ci_own_,$(CONFIGS)): ci_own_%:
	$(MAKE) --no-print-directory check_floorplan LEVEL=$*
	$(MAKE) --no-print-directory equiv LEVEL=$*
	$(MAKE) --no-print-directory scan_sim LEVEL=$*

# Every level from a clean build to GDS, the whole sign-off run of each
# level, the tile's first, since the top's levels check reads it, then the
# project's own checks on the same layouts.
signoff: flow_all
	@status=0; \
	 for config in $(CONFIGS); do \
	     $(SIGNOFF) signoff/$$config.toml --out $(SIGNOFF_OUT)/$$config -j $(SIGNOFF_J) $(SIGNOFF_ARGS) || status=1; \
	 done; \
	 $(MAKE) --no-print-directory own_checks || status=1; \
	 for config in $(CONFIGS); do \
	     $(MAKE) --no-print-directory check_floorplan LEVEL=$$config || status=1; \
	     $(MAKE) --no-print-directory equiv LEVEL=$$config || status=1; \
	     $(MAKE) --no-print-directory scan_sim LEVEL=$$config || status=1; \
	 done; \
	 $(MAKE) --no-print-directory xcheck || status=1; \
	 $(MAKE) --no-print-directory scan_mode || status=1; \
	 $(MAKE) --no-print-directory counter_test || status=1; \
	 $(MAKE) --no-print-directory check_hold_cells || status=1; \
	 if [ $$status -ne 0 ]; then echo "signoff: FAIL"; exit 1; fi; echo "signoff: PASS"

# The release bars on the layouts that make signoff built and signed off.
# Each configuration's release run has a folder of its own, so that the
# top's levels check still finds the tile's whole run of make signoff.
release: $(addprefix release_,$(CONFIGS))

$(addprefix release_,$(CONFIGS)): release_%:
	$(SIGNOFF) signoff/$*.toml --release --out $(SIGNOFF_OUT)/$*.release -j $(SIGNOFF_J) $(SIGNOFF_ARGS)

# ============================================================================
# Flow
# ============================================================================

PDK_IHP         = $(PDK_ROOT)/ihp-sg13g2/libs.ref
# Liberty files are the platform's copies where it has them, as sign-off
# reads them, else the kit's.
PLATFORM_LIB    = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
liberty_file    = $(or $(wildcard $(PLATFORM_LIB)/$(notdir $(1))),$(1))
CELL_LIB        = $(call liberty_file,$(PDK_IHP)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib)
SRAM_LIBS       = $(call liberty_file,$(PDK_IHP)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib) \
                  $(call liberty_file,$(PDK_IHP)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib)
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
TOP_MODULE ?= $(LEVEL)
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
	    -- env SYNTH_TOP=$(TOP_MODULE) SYNTH_RTL="$(RTL)" SYNTH_PARAMS="$(SYNTH_PARAMS)" \
	       SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" SYNTH_LIBS="$(SYNTH_LIBS)" \
	       SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF)" SYNTH_SDC=$(FUNC_SDC) \
	       SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) SYNTH_NETLIST=$(BUILD)/synth.v \
	       SYNTH_REPORTS=$(BUILD)/reports THREADS=$(THREADS) \
	       sh -c '$(SYNTH) > $(BUILD)/logs/synth.log 2>&1 || { tail -30 $(BUILD)/logs/synth.log; exit 1; }'
	@$(PYTHON) scripts/cell_count.py --lef $(CELL_LEF) --top $(TOP_MODULE) $(BUILD)/synth.v \
	    | tee $(BUILD)/reports/synth_count.rpt

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# Each stage reads the database of the one before it and runs again only
# when the content of its scripts, settings, constraints or input changes.
# The top repairs hold on its routed database at the fast corner alone
# (eco) before it is finished; the tile is finished from its route.
STAGES          ?= floorplan place cts route eco finish
FINISH_FROM_trg_tile = route
FINISH_FROM_trg_top  = eco
INPUT_floorplan  = $(BUILD)/synth.v
INPUT_place      = $(BUILD)/floorplan.odb
INPUT_cts        = $(BUILD)/place.odb
INPUT_route      = $(BUILD)/cts.odb
INPUT_eco        = $(BUILD)/route.odb
INPUT_finish     = $(BUILD)/$(FINISH_FROM_$(LEVEL)).odb
BEFORE_floorplan = synth
BEFORE_place     = floorplan
BEFORE_cts       = place
BEFORE_route     = cts
BEFORE_eco       = route
BEFORE_finish    = $(FINISH_FROM_$(LEVEL))
PICTURE_STAGES  ?= place route finish

FLOW_COMMON = $(sort $(wildcard flow/common/*.tcl))
# The top's stages also follow the tile's views, and its final layout the
# tile's GDS and the script that streams it.
VIEWS_trg_top  = $(sort $(wildcard build/trg_tile/views/*))
LAYOUT_trg_top = $(wildcard build/trg_tile/final.gds) scripts/stream_gds.py
# Settings and procedures of the level, without its stage scripts
FLOW_LEVEL  = $(filter-out $(foreach stage,$(STAGES) abstract,flow/$(LEVEL)/$(stage).tcl), \
                           $(sort $(wildcard flow/$(LEVEL)/*.tcl)))

define stage_rule
$(1): $(BEFORE_$(1))
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@$(STAMP) $(BUILD)/stamps/$(1).stamp \
	    --inputs $(FLOW_COMMON) $(FLOW_LEVEL) $(FLOW_SHARED) flow/$(LEVEL)/$(1).tcl \
	             $(FUNC_SDC) $(SHIFT_SDC) tools/tools.mk $(INPUT_$(1)) \
	             $(wildcard flow/$(LEVEL)/config.mk) $(VIEWS_$(LEVEL)) \
	             $(if $(filter finish,$(1)),$(LAYOUT_$(LEVEL))) \
	             $(if $(filter route,$(1)),$(wildcard signoff/pending)) \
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

# Pictures of the documents, from the final layouts, made small and with a
# colour map so that they can be committed
IMAGE_WIDTH_trg_top  = 640
IMAGE_WIDTH_trg_tile = 480
images:
	@for level in $(LEVELS); do \
	    $(MAKE) --no-print-directory picture LEVEL=$$level STAGE=finish || exit 1; \
	done
	convert build/trg_top/reports/finish.png -resize $(IMAGE_WIDTH_trg_top)x -colors 256 doc/images/trg_top.png
	convert build/trg_tile/reports/finish.png -resize $(IMAGE_WIDTH_trg_tile)x -colors 256 doc/images/trg_tile.png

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
	    lef=; [ $$corner = slow ] && lef="$(BUILD)/views/$(LEVEL).lef $(BUILD)/views/$(LEVEL).chains $(BUILD)/views/$(LEVEL).clock"; \
	    $(STAMP) $(BUILD)/stamps/abstract_$$corner.stamp \
	        --inputs $(FLOW_COMMON) $(FLOW_LEVEL) flow/$(LEVEL)/abstract.tcl tools/timing.tcl \
	                 $(FUNC_SDC) $(BUILD)/$(ABSTRACT_FROM).odb \
	        --values $(ABSTRACT_FROM) \
	        --outputs $(BUILD)/views/$(LEVEL)_$$corner.lib $$lef \
	        -- env LEVEL=$(LEVEL) BUILD=$(BUILD) THREADS=$(THREADS) \
	           VIEW_CORNER=$$corner VIEW_SOURCE=$(ABSTRACT_FROM) \
	           sh -c "$(PNR) $(PNR_LOG) $(BUILD)/logs/abstract_$$corner.log flow/$(LEVEL)/abstract.tcl > /dev/null \
	                  || { tail -30 $(BUILD)/logs/abstract_$$corner.log; exit 1; }" || exit 1; \
	done

# ----------------------------------------------------------------------------
# Parasitics fitted to sign-off
# ----------------------------------------------------------------------------

# Samples the routed layout of each level and fits the flow's wire and via
# values to the parasitics of a sign-off run of that layout. The result,
# flow/common/parasitics.tcl, is committed with the script that wrote it.
FIT_SIGNOFF_trg_tile ?= $(SIGNOFF_OUT)/trg_tile
FIT_SIGNOFF_trg_top  ?= $(SIGNOFF_OUT)/trg_top

.PHONY: fit_parasitics
fit_parasitics:
	@for level in $(LEVELS); do \
	    mkdir -p build/$$level/logs; \
	    env LEVEL=$$level BUILD=build/$$level THREADS=$(THREADS) \
	        sh -c '$(PNR) $(PNR_LOG) build/'$$level'/logs/parasitic_samples.log scripts/parasitic_samples.tcl > /dev/null' \
	        || { tail -20 build/$$level/logs/parasitic_samples.log; exit 1; }; \
	done
	$(PYTHON) scripts/fit_parasitics.py \
	    $(foreach level,$(LEVELS),--level $(level) build/$(level)/final.def $(FIT_SIGNOFF_$(level)) build/$(level)/rcfit) \
	    --lef $(TECH_LEF) --out flow/common/parasitics.tcl

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

CHECK_STAGE ?= place
TILE_CHAINS_trg_top = build/trg_tile/views/trg_tile.chains
CHECK_SETTINGS ?= flow/$(LEVEL)
check_floorplan:
	$(PYTHON) scripts/check_floorplan.py --level $(TOP_MODULE) \
	    --def $(BUILD)/$(CHECK_STAGE).def --lef $(TECH_LEF) $(CELL_LEF) \
	    --macro-lefs $(wildcard $(PDK_IHP)/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
	                            $(PDK_IHP)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
	                            build/trg_tile/views/trg_tile.lef) \
	    --settings $(CHECK_SETTINGS) $(CHECK_ARGS) \
	    $(if $(wildcard $(BUILD)/final.def),--routed-def $(BUILD)/final.def) \
	    $(if $(TILE_CHAINS_$(LEVEL)),--tile-chains $(TILE_CHAINS_$(LEVEL)))

clean_level:
	rm -rf $(BUILD)

# Cell area by purpose, hold cells by class, and power by group, from each
# level's final layout and the instance power of its whole sign-off run.
# The top counts each tile at the power of the tile's own run.
BREAKDOWN_RUN_trg_tile ?= $(SIGNOFF_OUT)/trg_tile
BREAKDOWN_RUN_trg_top  ?= $(SIGNOFF_OUT)/trg_top
BREAKDOWN_LEFS = $(TECH_LEF) $(CELL_LEF) $(PDK_IHP)/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
                 $(PDK_IHP)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef build/trg_tile/views/trg_tile.lef

.PHONY: breakdown check_hold_cells
breakdown:
	@for level in $(LEVELS); do \
	    run=$(BREAKDOWN_RUN_trg_tile); [ $$level = trg_top ] && run=$(BREAKDOWN_RUN_trg_top); \
	    $(PYTHON) scripts/breakdown.py --level $$level --def build/$$level/final.def --lef $(BREAKDOWN_LEFS) \
	        --power $$run/power/instances.tsv --groups $$run/power/clocks.log \
	        --out build/$$level/reports/breakdown.rpt || exit 1; \
	done

# Hold buffers and delay cells of each level, at most half of release 1.3's
# count on the folded design (run r22: 1,097 in the tile, 4,215 at the top).
# A miss that signoff/pending lists stays open and does not fail.
HOLD_CELLS_trg_tile = 548
HOLD_CELLS_trg_top  = 2107
check_hold_cells:
	@status=0; for level in $(LEVELS); do \
	    $(PYTHON) scripts/breakdown.py --level $$level --def build/$$level/final.def --lef $(BREAKDOWN_LEFS) \
	        --hold-limit $$( [ $$level = trg_top ] && echo $(HOLD_CELLS_trg_top) || echo $(HOLD_CELLS_trg_tile) ) \
	        --pending signoff/pending --out build/$$level/reports/hold_cells.rpt > /dev/null || status=1; \
	    tail -1 build/$$level/reports/hold_cells.rpt; \
	 done; \
	 if [ $$status -ne 0 ]; then echo "check_hold_cells: FAIL"; exit 1; fi; echo "check_hold_cells: PASS"

# ============================================================================
# Equivalence and scan shift checks
# ============================================================================

include tools/checks.mk

.PHONY: equiv scan_sim

# The netlist checked is NETLIST, or that of STAGE when it is given, or else
# the latest that the flow has written. STAGE has a default for pictures, so
# only a STAGE from the command line or the environment counts here.
given_stage    = $(if $(filter command line environment override,$(origin STAGE)),$(STAGE))
latest_netlist = $(firstword $(foreach stage,$(1),$(wildcard $(BUILD)/$(stage).v)))
check_netlist  = $(or $(NETLIST),$(if $(given_stage),$(BUILD)/$(given_stage).v),$(call latest_netlist,$(1)))

EQUIV_NETLIST = $(call check_netlist,final route cts place floorplan synth)
SCAN_NETLIST  = $(call check_netlist,final route cts place)

EQUIV_CLOCKS_trg_tile = clk_acq
EQUIV_CLOCKS_trg_top  = clk_acq clk_reg

SCAN_RESETS_trg_tile  = rst_acq_n
SCAN_RESETS_trg_top   = rst_acq_n rst_reg_n
SCAN_DEFINES_trg_top  = SCAN_TOP
SCAN_BLOCKS_trg_top   = trg_tile=build/trg_tile/final.v
SCAN_LEFS_trg_tile    = $(CELL_LEF)
SCAN_LEFS_trg_top     = $(CELL_LEF) $(PDK_IHP)/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
                        $(PDK_IHP)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
                        build/trg_tile/views/trg_tile.lef

# ----------------------------------------------------------------------------
# Equivalence of a stage netlist with the RTL
# ----------------------------------------------------------------------------

# The scan outputs are 0 in the RTL, so they are taken off both designs, and
# scan_en is held at 0. The hints are the stages of the level's synthesis.
EQUIV_DIR = $(BUILD)/equiv

equiv:
	@test -f "$(EQUIV_NETLIST)" || { echo "equiv: no netlist of $(LEVEL)"; exit 1; }
	@test -f $(BUILD)/stages/hints.lec || { echo "equiv: no stages in $(BUILD)/stages, run make synth"; exit 1; }
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)
	@echo "equiv: $(LEVEL) RTL against $(EQUIV_NETLIST)"
	@$(call equiv_reference,$(TOP_MODULE),$(EQUIV_DIR)/reference.v,$(CELL_LIB) $(SRAM_LIBS),$(SYNTH_BLACKBOXES),scan_out,$(SYNTH_PARAMS),$(RTL)) \
	    > $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	@$(PYTHON) scripts/remove_ports.py --top $(TOP_MODULE) --port scan_out $(EQUIV_NETLIST) $(EQUIV_DIR)/netlist.v
	@$(call equiv_job,$(TOP_MODULE),equiv/reference.v,equiv/netlist.v,$(realpath $(SYNTH_LIBS)),$(EQUIV_CLOCKS_$(LEVEL)),stages,equiv) \
	    > $(EQUIV_DIR)/job.yaml
	@start=$$(date +%s); \
	 ( $(call equiv_run,$(realpath $(BUILD)),equiv/job.yaml) ) > $(EQUIV_DIR)/run.log 2>&1; status=$$?; \
	 { echo "netlist  $(EQUIV_NETLIST)"; echo "exit     $$status"; \
	   echo "seconds  $$(( $$(date +%s) - start ))"; \
	   grep -h "$(EQUIV_VERDICT)" $(EQUIV_DIR)/run.log | sed 's/.*$(EQUIV_VERDICT) *//'; } > $(EQUIV_DIR)/equiv.rpt; \
	 cat $(EQUIV_DIR)/equiv.rpt; \
	 if [ $$status -ne 0 ]; then echo "equiv: FAIL"; exit 1; fi; echo "equiv: PASS"

# ----------------------------------------------------------------------------
# Scan shift simulation of a stitched netlist
# ----------------------------------------------------------------------------

# The chains are traced in the netlist (and the tile's, for the top), and the
# testbench shifts through all of them at once on the gate netlist. SCAN_ARGS
# adds plusargs (+scan_mode=0 runs the test with the test mode off).
SCAN_DIR = $(BUILD)/scan_sim
SCAN_SOURCES = $(SCAN_DIR)/cells.v $(SCAN_DIR)/srams.v tb/models/sg13g2_slgcp_1.v \
               $(foreach block,$(SCAN_BLOCKS_$(LEVEL)),$(lastword $(subst =, ,$(block)))) \
               $(SCAN_NETLIST) tb/trg_scan_tb.sv

scan_sim:
	@test -f "$(SCAN_NETLIST)" || { echo "scan_sim: no stitched netlist of $(LEVEL)"; exit 1; }
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	@echo "scan_sim: $(SCAN_NETLIST)"
	@$(PYTHON) scripts/scan_chains.py --netlist $(SCAN_NETLIST) --top $(TOP_MODULE) \
	    --lef $(SCAN_LEFS_$(LEVEL)) $(addprefix --block ,$(SCAN_BLOCKS_$(LEVEL))) \
	    --reset-ports $(SCAN_RESETS_$(LEVEL)) --out $(SCAN_DIR)
	@$(call cell_models,$(SCAN_DIR)/cells.v,$(SCAN_DIR)/srams.v,$(CELL_LIB),$(SRAM_LIBS)) \
	    > $(SCAN_DIR)/models.log 2>&1 || { tail -20 $(SCAN_DIR)/models.log; exit 1; }
	@start=$$(date +%s); \
	 $(call scan_simulate,$(SCAN_DEFINES_$(LEVEL)),$(SCAN_DIR)/chains.f +expect=$(SCAN_DIR) $(SCAN_ARGS),$(SCAN_SOURCES)) \
	    > $(SCAN_DIR)/sim.log 2>&1; status=$$?; \
	 grep -h "^scan:\|^ *[0-9]\|^chain" $(SCAN_DIR)/sim.log; \
	 echo "scan_sim: $$(( $$(date +%s) - start )) s"; \
	 if [ $$status -ne 0 ] || ! grep -q "^scan: PASS" $(SCAN_DIR)/sim.log; then echo "scan_sim: FAIL"; exit 1; fi

# ============================================================================
# Own checks across the hierarchy
# ============================================================================

# Targets that the sign-off command does not measure across the levels. Each
# check reads the top at STAGE when it is given, else at its latest stage,
# and fails when it misses or cannot run.
OWN_CHECKS     = check_timing_flat check_clock_latency check_ir_split check_outline check_latency
OWN_TOP        = build/trg_top
OWN_OUT        = $(OWN_TOP)/checks
OWN_CORNERS    = slow typ fast
OWN_TIMER      = env LEVEL=trg_top BUILD=$(OWN_TOP) STAGE=$(given_stage) $(PNR) $(PNR_LOG)
OWN_DEF_STAGE  = $(or $(given_stage),$(firstword $(foreach stage,final finish route cts place floorplan, \
                      $(if $(wildcard $(OWN_TOP)/$(stage).def),$(stage)))))
TILE_REPORT   ?= $(SIGNOFF_OUT)/trg_tile/report.json
TOP_REPORT    ?= $(SIGNOFF_OUT)/trg_top/report.json

.PHONY: own_checks own_parasitics $(OWN_CHECKS)

own_checks:
	@status=0; for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "own_checks: FAIL"; exit 1; fi; echo "own_checks: PASS"

# Parasitics of a top stage that the finish stage has not extracted
own_parasitics:
	@mkdir -p $(OWN_OUT)
	@$(OWN_TIMER) $(OWN_OUT)/parasitics.log scripts/hierarchy_parasitics.tcl > /dev/null \
	    || { tail -20 $(OWN_OUT)/parasitics.log; exit 1; }

# Flat timing of the top with its four tiles, then the top on the tile's
# timing views, one corner a session. Both read the stand-alone SDC of the
# corner, and every path through a tile pin is compared between them.
check_timing_flat: own_parasitics
	@rm -f $(OWN_OUT)/boundary_*.tsv $(OWN_OUT)/hierarchy_timing*.rpt $(OWN_OUT)/ports_func_*.sdc
	@start=$$(date +%s); status=0; \
	 for corner in $(OWN_CORNERS); do \
	    sdc=$(OWN_OUT)/ports_func_$$corner.sdc; \
	    log=$(OWN_OUT)/ports_func_$$corner.log; \
	    env SDC_MODE=func TIMING_CORNER=$$corner SDC_OUT=$$sdc $(OWN_TIMER) $$log \
	        scripts/handoff_sdc.tcl > /dev/null || { status=1; tail -20 $$log; continue; }; \
	    for view in flat model; do \
	        report=$(OWN_OUT)/hierarchy_timing_$${view}_$$corner.rpt; \
	        log=$(OWN_OUT)/timing_$${view}_$$corner.log; \
	        env TIMING_VIEW=$$view TIMING_CORNER=$$corner TIMING_SDC=$$sdc $(OWN_TIMER) $$log \
	            scripts/check_hierarchy_timing.tcl > /dev/null || status=1; \
	        echo "---- $$view, $$corner corner"; \
	        if [ -f $$report ]; then cat $$report; else tail -20 $$log; fi; \
	    done; \
	 done; \
	 echo "---- tile models against flat timing"; \
	 $(PYTHON) scripts/compare_boundary.py --checks $(OWN_OUT) $(addprefix --corner ,$(OWN_CORNERS)) \
	     --out $(OWN_OUT)/hierarchy_timing.rpt || status=1; \
	 echo "check_timing_flat: $$(( $$(date +%s) - start )) s"; \
	 if [ $$status -ne 0 ]; then echo "check_timing_flat: FAIL"; exit 1; fi; echo "check_timing_flat: PASS"

check_clock_latency: own_parasitics
	@rm -f $(OWN_OUT)/clock_latency_*.rpt
	@start=$$(date +%s); status=0; \
	 for corner in $(OWN_CORNERS); do \
	    report=$(OWN_OUT)/clock_latency_$$corner.rpt; \
	    log=$(OWN_OUT)/clock_latency_$$corner.log; \
	    env TIMING_CORNER=$$corner $(OWN_TIMER) $$log scripts/check_clock_latency.tcl > /dev/null || status=1; \
	    echo "---- $$corner corner"; \
	    if [ -f $$report ]; then cat $$report; else tail -20 $$log; fi; \
	 done; \
	 echo "check_clock_latency: $$(( $$(date +%s) - start )) s"; \
	 if [ $$status -ne 0 ]; then echo "check_clock_latency: FAIL"; exit 1; fi; echo "check_clock_latency: PASS"

check_ir_split:
	@mkdir -p $(OWN_OUT)
	@$(PYTHON) scripts/check_ir_split.py --report trg_tile=$(TILE_REPORT) --report trg_top=$(TOP_REPORT) \
	    --out $(OWN_OUT)/ir_split.rpt || { echo "check_ir_split: FAIL"; exit 1; }
	@echo "check_ir_split: PASS"

check_outline:
	@mkdir -p $(OWN_OUT)
	@$(PYTHON) scripts/check_outline.py --def $(OWN_TOP)/$(OWN_DEF_STAGE).def \
	    --lef build/trg_tile/views/trg_tile.lef --out $(OWN_OUT)/outline.rpt \
	    || { echo "check_outline: FAIL"; exit 1; }
	@echo "check_outline: PASS"

check_latency:
	@mkdir -p $(OWN_OUT)
	@$(PYTHON) scripts/check_latency.py --report $(TOP_REPORT) --out $(OWN_OUT)/latency.rpt \
	    || { echo "check_latency: FAIL"; exit 1; }
	@echo "check_latency: PASS"

# ============================================================================
# Hand-off
# ============================================================================

# The views that the chip takes, copied from the signed-off layouts and the
# parasitics that sign-off extracted, after make signoff. The top gets an SDC
# for each mode and corner, since its port delays hold that corner's mean
# clock arrival.
HANDOFF          ?= build/handoff
HANDOFF_MODES     = func shift
HANDOFF_CORNERS   = slow typ fast
SIGNOFF_CORNERS   = slow=slow_1p08V_125C typ=typ_1p20V_25C fast=fast_1p32V_m40C
HANDOFF_TOP      ?= trg_top
HANDOFF_ARGS      = --out $(HANDOFF) --build build --signoff $(SIGNOFF_OUT) --top-config $(HANDOFF_TOP) \
                    $(addprefix --corner ,$(SIGNOFF_CORNERS))
HANDOFF_TIMER     = $(PNR) $(PNR_LOG)
READBACK          = $(HANDOFF)/check
MISSPELLED        = scan_enable

.PHONY: handoff check_handoff

handoff:
	@$(PYTHON) scripts/handoff.py copy $(HANDOFF_ARGS)
	@mkdir -p $(HANDOFF)/logs
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    log=$(HANDOFF)/logs/sdc_$${mode}_$$corner.log; \
	    env LEVEL=trg_top BUILD=build/$(HANDOFF_TOP) SDC_MODE=$$mode TIMING_CORNER=$$corner STAGE=final \
	        SDC_OUT=$(HANDOFF)/trg_top/trg_top.$$mode.$$corner.sdc \
	        TIMING_PARASITICS=$(HANDOFF)/trg_top/trg_top_$$corner.spef \
	        $(HANDOFF_TIMER) $$log scripts/handoff_sdc.tcl > /dev/null \
	        || { tail -20 $$log; echo "handoff: FAIL"; exit 1; }; \
	    grep -h "^wrote" $$log; \
	 done; done
	@$(PYTHON) scripts/handoff.py manifest $(HANDOFF_ARGS)

# Each SDC is read back in a session of its own on the hand-off netlist,
# parasitics and tile views, and must load clean and give sign-off's slack.
# A copy with a misspelled port must show as unmatched, or the check fails.
# The tile's netlist is read with its parasitics alone.
check_handoff:
	@rm -rf $(READBACK) && mkdir -p $(READBACK)
	@start=$$(date +%s); status=0; \
	 sed 's/\[get_ports scan_en\]/[get_ports $(MISSPELLED)]/' $(HANDOFF)/trg_top/trg_top.func.slow.sdc \
	     > $(READBACK)/misspelled.sdc || status=1; \
	 env LEVEL=trg_top BUILD=build/$(HANDOFF_TOP) SDC_MODE=func TIMING_CORNER=slow HANDOFF=$(HANDOFF) \
	     READBACK_LOAD_ONLY=1 READBACK_SDC=$(READBACK)/misspelled.sdc READBACK_RESULT=$(READBACK)/misspelled.txt \
	     $(HANDOFF_TIMER) $(READBACK)/misspelled.log scripts/check_handoff.tcl > /dev/null || status=1; \
	 for corner in $(HANDOFF_CORNERS); do \
	    env LEVEL=trg_tile BUILD=build/trg_tile TIMING_CORNER=$$corner HANDOFF=$(HANDOFF) \
	        READBACK_RESULT=$(READBACK)/parasitics_$$corner.txt \
	        $(HANDOFF_TIMER) $(READBACK)/parasitics_$$corner.log scripts/check_handoff.tcl > /dev/null || status=1; \
	    for mode in $(HANDOFF_MODES); do \
	        env LEVEL=trg_top BUILD=build/$(HANDOFF_TOP) SDC_MODE=$$mode TIMING_CORNER=$$corner HANDOFF=$(HANDOFF) \
	            READBACK_SDC=$(HANDOFF)/trg_top/trg_top.$$mode.$$corner.sdc \
	            READBACK_RESULT=$(READBACK)/$${mode}_$$corner.txt \
	            $(HANDOFF_TIMER) $(READBACK)/$${mode}_$$corner.log scripts/check_handoff.tcl > /dev/null || status=1; \
	    done; \
	 done; \
	 $(PYTHON) scripts/check_handoff.py --handoff $(HANDOFF) --results $(READBACK) \
	     --report $(SIGNOFF_OUT)/$(HANDOFF_TOP)/report.json $(addprefix --mode ,$(HANDOFF_MODES)) $(addprefix --corner ,$(SIGNOFF_CORNERS)) \
	     --unmatched '$(PNR_UNMATCHED)' \
	     --canary $(READBACK)/misspelled.log --misspelled $(MISSPELLED) \
	     --out $(READBACK)/readback.rpt || status=1; \
	 echo "check_handoff: $$(( $$(date +%s) - start )) s"; \
	 if [ $$status -ne 0 ]; then echo "check_handoff: FAIL"; exit 1; fi; echo "check_handoff: PASS"
