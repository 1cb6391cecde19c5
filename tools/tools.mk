# Tool commands and the rules that call them

THREADS ?= 4
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQCHECK ?= eqcheck
TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Slow-corner Liberty of every flavour, for equivalence and the simulator's netlist runs
TOOLS_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
TOOLS_SS_LIBS = $(foreach vt,RVT LVT SLVT,\
  $(TOOLS_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(TOOLS_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(TOOLS_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(TOOLS_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(TOOLS_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

# Synthesis
# $(call synthesize,TOP,FILE_LIST,SDC,OUT,BLACKBOXES,MACRO_LIBS,RESETS[,KEEP_MODULES])
synthesize = mkdir -p $(4) && \
  TOP=$(1) FILES=$(2) SDC=$(3) OUT=$(4) BLACKBOXES="$(strip $(5))" MACRO_LIBS="$(strip $(6))" RESETS="$(strip $(7))" \
  KEEP_MODULES="$(strip $(8))" \
  $(SYNTH) $(TOOLS_DIR)/synth.tcl > $(4)/synth.log 2>&1 \
  || { tail -40 $(4)/synth.log; false; } && \
  { grep -h "FLOW-040" $(4)/synth.log | tail -1 || true; }

# Layout stage in the router with the project's hooks. The script reads its settings from the
# environment and exits non-zero on a failed check.
# $(call layout,SCRIPT,LOG,ENVIRONMENT)
layout = mkdir -p $(dir $(2)) && \
  $(3) FLOW_HOOKS=$(TOOLS_DIR)/hooks $(PNR) -threads $(THREADS) -no_splash -exit -log $(2) $(1) > $(2).out 2>&1 \
  || { tail -40 $(2); false; } && \
  $(TOOLS_DIR)/check_log.sh $(2)

# Equivalence of a netlist with the RTL
# $(call equivalence,TOP,FILE_LIST,BLACKBOXES,MACRO_LIBS,NETLIST,WORK,SCAN_OUTPUTS)
equivalence = $(TOOLS_DIR)/equivalence.sh $(1) $(2) "$(strip $(3))" "$(strip $(4))" $(5) $(6) "$(strip $(7))"

# Registers whose next state differs between two netlists of one level, against an expected list
# $(call register_changes,TOP,FROZEN_NETLIST,PATCHED_NETLIST,CLOCKS,BLACKBOXES,MACRO_LIBS,EXPECTED,OUT,WORK)
register_changes = $(TOOLS_DIR)/register_changes.sh $(1) $(2) $(3) "$(strip $(4))" "$(strip $(5))" \
  "$(strip $(TOOLS_SS_LIBS) $(6))" $(7) $(8) $(9)

check-tools:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQCHECK); do \
	  command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	done
