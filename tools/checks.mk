# ============================================================================
# checks.mk : commands of the equivalence and scan shift checks
# ============================================================================

comma := ,
empty :=
space := $(empty) $(empty)
yaml_list = [$(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))]

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# Reference of the RTL as one flat module of word cells
#   $(call equiv_reference,top,file,libraries,black boxes,removed outputs,parameters,sources)
equiv_reference = gatesyn ref --top $(1) -o $(2) --findings $(2).findings \
                  $(addprefix --lib ,$(3)) $(addprefix --blackbox ,$(4)) \
                  $(addprefix --remove-port ,$(5)) $(addprefix -G ,$(6)) $(7)

# Job file from tools/equiv.yaml. Every path in it is relative to the folder
# that the check runs in, except the libraries.
#   $(call equiv_job,top,reference,netlist,libraries,clocks,hints,output folder)
equiv_job = sed -e "s|@TOP@|$(1)|g" -e "s|@REFERENCE@|$(2)|" -e "s|@NETLIST@|$(3)|" \
                -e "s|@LIBRARIES@|$(call yaml_list,$(4))|" -e "s|@CLOCKS@|$(call yaml_list,$(5))|" \
                -e "s|@HINTS@|$(6)|" -e "s|@OUTPUT@|$(7)|g" \
                -e "s|@BUDGET@|$(EQUIV_BUDGET)|" -e "s|@THREADS@|$(THREADS)|" tools/equiv.yaml

# The checker refuses paths through a symbolic link, and inputs in the
# folder it runs in, so it runs in the real build folder of the level.
#   $(call equiv_run,folder,job)
equiv_run = cd $(1) && $(EQUIV) $(2)

# Only exit 0 is a pass. Exit 2, no answer within the budget, fails too.
EQUIV_BUDGET  ?= 900
EQUIV_VERDICT  = Verdict:

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

# Cell models from the Liberty functions, SRAMs as empty shells
#   $(call cell_models,cells file,SRAM file,cell library,SRAM libraries)
cell_models = yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $(3); \
                           write_verilog -noattr $(1); \
                           read_liberty -lib $(4); \
                           write_verilog -noattr -blackboxes $(2)"

# Netlists carry no time unit, the testbench does.
#   $(call scan_simulate,defines,argument file,sources)
scan_simulate = $(SIM) --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps $(addprefix -D,$(1)) -f $(2) --top trg_scan_tb $(3)

# ----------------------------------------------------------------------------
# Hand-off read-back
# ----------------------------------------------------------------------------

# Timer warnings of an SDC object that matches nothing, which fail the
# hand-off read-back
PNR_UNMATCHED = not found|keeps nothing|does nothing|no match|unmatched
