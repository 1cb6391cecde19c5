# Hand-off views of the plane and their read-back

.PHONY: handoff handoff-check handoff-check-fault handoff-flat

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_CLOCKS_func := axi_clk clk_axi clk_core clk_ref link_clk
HANDOFF_CLOCKS_shift := axi_clk clk_test link_clk
lower = $(shell echo $(1) | tr A-Z a-z)

# Views of the memories and the PLL, as integration reads them
HANDOFF_MEMORY_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PG_MACRO_LEFS)
HANDOFF_MEMORY_LIBS := $(TOP_REGFILE_LIB) $(PG_MACRO_LIBS)
PLL_VIEWS := louvar_pll.v louvar_pll_model.sv louvar_pll.lef louvar_pll_ss.lib louvar_pll_tt.lib louvar_pll_ff.lib

# Sessions of the plane read both netlists and the plane's joined parasitics of each corner. SPEF
# gives each corner with its file.
HANDOFF_JOINED = $(HANDOFF)/louvar_sch_joined_$(call lower,$(1)).spef
HANDOFF_SPEF_louvar_sch = $(foreach corner,$(HANDOFF_CORNERS),$(corner) $(call HANDOFF_JOINED,$(corner)))
HANDOFF_SPEF_louvar_pg = $(foreach corner,$(HANDOFF_CORNERS),$(corner) $(HANDOFF)/louvar_pg.spef)
# $(call handoff_level,DESIGN)
handoff_level = HANDOFF_DESIGN=$(1) PLATFORM_DIR=$(PLATFORM_DIR) SPEF="$(HANDOFF_SPEF_$(1))" \
  $(if $(filter louvar_sch,$(1)),\
    NETLISTS="$(HANDOFF)/louvar_pg.v $(HANDOFF)/louvar_sch.v" \
    MACRO_LIBS="$(HANDOFF_MEMORY_LIBS) $(HANDOFF)/louvar_pll_CORNER.lib",\
    NETLISTS=$(HANDOFF)/louvar_pg.v MACRO_LIBS="$(PG_MACRO_LIBS)")

# Layout sessions run in OpenROAD and timing sessions in OpenSTA's own timer, as the flat check
# does.
# $(call handoff_session,SCRIPT,LOG,ENVIRONMENT)
handoff_session = mkdir -p $(dir $(2)) && \
  $(3) $(OPENROAD) -threads $(THREADS) -no_splash -exit -log $(2) $(1) > $(2).out 2>&1 \
  || { tail -20 $(2); false; } && \
  $(TOOLS_DIR)/check_log.sh $(2)

# $(call handoff_timing,SCRIPT,LOG,ENVIRONMENT)
handoff_timing = mkdir -p $(dir $(2)) && \
  $(3) $(STA) -threads $(THREADS) -no_splash -exit $(1) > $(2).out 2>&1 \
  || { tail -20 $(2).out; false; } && \
  { ! grep -E "^Warning (36[0-9]|471):" $(2).out || { echo "handoff: a constraint in $(2).out matches nothing"; false; }; }

HANDOFF_FILES := \
  louvar_sch.gds louvar_pg.gds louvar_sch.lef louvar_pg.lef \
  louvar_sch.v louvar_pg.v louvar_sch_stub.v louvar_sch.spef louvar_pg.spef \
  $(foreach corner,$(HANDOFF_CORNERS),$(notdir $(call HANDOFF_JOINED,$(corner)))) \
  $(foreach level,louvar_sch louvar_pg,$(foreach corner,$(HANDOFF_CORNERS),$(level)_$(call lower,$(corner)).lib)) \
  $(foreach level,louvar_sch louvar_pg,$(foreach mode,$(HANDOFF_MODES),$(level)_$(mode).sdc)) \
  $(PLL_VIEWS)

# The partition is finished first, so that a top built from a clean checkout takes the views of
# its final layout.
handoff:
	$(MAKE) $(PG)/7_final.odb
	$(MAKE) $(HANDOFF)/manifest.csv
	@echo "HANDOFF: $(words $(HANDOFF_FILES)) files and the manifest in $(HANDOFF)"

# Layouts and netlists
# The top's GDS already holds the partitions' layout.
$(HANDOFF)/louvar_sch.gds: $(FINAL_TOP)/7_final.odb
	mkdir -p $(dir $@)
	cp $(FINAL_TOP)/7_final.gds $@

$(HANDOFF)/louvar_pg.gds: $(PG)/7_final.odb
	mkdir -p $(dir $@)
	cp $(PG)/7_final.gds $@

$(HANDOFF)/louvar_sch.v: $(FINAL_TOP)/7_final.odb
	mkdir -p $(dir $@)
	cp $(FINAL_TOP)/7_final.v $@

$(HANDOFF)/louvar_pg.v: $(PG)/7_final.odb
	mkdir -p $(dir $@)
	cp $(PG)/7_final.v $@

$(HANDOFF)/louvar_sch_stub.v: $(HANDOFF)/louvar_sch.v $(call digest,scripts/handoff_stub.py)
	$(PYTHON) scripts/handoff_stub.py $< louvar_sch $@

$(addprefix $(HANDOFF)/,$(PLL_VIEWS)): $(HANDOFF)/%: $(call digest,macros/louvar_pll/%)
	mkdir -p $(dir $@)
	cp macros/louvar_pll/$* $@

# Abstracts
$(HANDOFF)/louvar_sch.lef: $(FINAL_TOP)/7_final.odb $(call digest,flow/handoff/abstract.tcl)
	$(call handoff_session,flow/handoff/abstract.tcl,$(HANDOFF_WORK)/logs/abstract_louvar_sch.log,\
	  PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(TOP_MACRO_LEFS)" HANDOFF_DEF=$(FINAL_TOP)/7_final.def HANDOFF_OUT=$@)
	$(PYTHON) scripts/handoff_lef.py $@ $(HANDOFF)/louvar_sch.v louvar_sch --obstructions M1 M2 M3 M4 M5 M6 M7 \
	  --supplies VDD VSS VDDA VSSA

$(HANDOFF)/louvar_pg.lef: $(PG)/7_final.odb $(call digest,flow/handoff/abstract.tcl)
	$(call handoff_session,flow/handoff/abstract.tcl,$(HANDOFF_WORK)/logs/abstract_louvar_pg.log,\
	  PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(PG_MACRO_LEFS)" HANDOFF_DEF=$(PG)/7_final.def HANDOFF_OUT=$@)
	$(PYTHON) scripts/handoff_lef.py $@ $(HANDOFF)/louvar_pg.v louvar_pg --obstructions M1 M2 M3 M4 M5 M6 \
	  --supplies VDD VSS

$(HANDOFF)/louvar_sch.lef: $(HANDOFF)/louvar_sch.v
$(HANDOFF)/louvar_pg.lef: $(HANDOFF)/louvar_pg.v

# Parasitics
# Sign-off extracts again with the kit's one set of rules and times SS, TT and FF on the same
# SPEF. The router's own SPEF has about 9% more capacitance than that extraction, so each level
# is extracted here as sign-off does, and the file serves every corner.
$(HANDOFF)/louvar_sch.spef: $(FINAL_TOP)/7_final.odb $(call digest,flow/handoff/extract.tcl)
	$(call handoff_session,flow/handoff/extract.tcl,$(HANDOFF_WORK)/logs/extract_louvar_sch.log,\
	  PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(TOP_MACRO_LEFS)" HANDOFF_DEF=$(FINAL_TOP)/7_final.def HANDOFF_OUT=$@)

$(HANDOFF)/louvar_pg.spef: $(PG)/7_final.odb $(call digest,flow/handoff/extract.tcl)
	$(call handoff_session,flow/handoff/extract.tcl,$(HANDOFF_WORK)/logs/extract_louvar_pg.log,\
	  PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(PG_MACRO_LEFS)" HANDOFF_DEF=$(PG)/7_final.def HANDOFF_OUT=$@)

# Each level is extracted once, and its SPEF serves every corner. The plane's SPEF of each corner
# joins the top's part and the partition's part of every boundary net at the partition pin, in
# each copy.
define handoff_joined
$(call HANDOFF_JOINED,$(1)): $(HANDOFF)/louvar_sch.spef $(HANDOFF)/louvar_pg.spef $(call digest,scripts/join_spef.py)
	$(PYTHON) scripts/join_spef.py --top $(HANDOFF)/louvar_sch.spef --partition $(HANDOFF)/louvar_pg.spef \
	  --copies $(FLAT_COPIES) --corner $(1) --out $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_joined,$(corner))))

HANDOFF_INPUTS_louvar_sch := $(addprefix $(HANDOFF)/,louvar_pg.v louvar_sch.v \
  louvar_pll.lef louvar_pll_ss.lib louvar_pll_tt.lib louvar_pll_ff.lib) \
  $(foreach corner,$(HANDOFF_CORNERS),$(call HANDOFF_JOINED,$(corner)))
HANDOFF_INPUTS_louvar_pg := $(addprefix $(HANDOFF)/,louvar_pg.v louvar_pg.spef)
HANDOFF_SDC_louvar_sch := $(TOP_SDC)
HANDOFF_SDC_louvar_pg := $(PG_SDC)

# Constraints
# Written by the timer in a session with the slow and fast corners, so that each port budget's
# reference register is the one nearest the mean clock arrival at both.
define handoff_constraints
$(HANDOFF)/$(1)_$(2).sdc: $(HANDOFF_INPUTS_$(1)) $(call digest,$(HANDOFF_SDC_$(1)) flow/handoff/load.tcl \
    flow/handoff/constraints.tcl scripts/handoff_sdc.py)
	$$(call handoff_timing,flow/handoff/constraints.tcl,$(HANDOFF_WORK)/logs/constraints_$(1)_$(2).log,\
	  $$(call handoff_level,$(1)) CORNERS="SS FF" \
	  SDC_FILE=$(HANDOFF_SDC_$(1)) HANDOFF_MODE=$(2) HANDOFF_OUT=$(HANDOFF_WORK)/$(1)_$(2).written.sdc)
	$(PYTHON) scripts/handoff_sdc.py $(HANDOFF_WORK)/$(1)_$(2).written.sdc $$@
	$(PYTHON) scripts/handoff_sdc.py --no-drivers $(HANDOFF_WORK)/$(1)_$(2).written.sdc \
	  $(HANDOFF_WORK)/$(1)_$(2).views.sdc
endef
$(foreach level,louvar_sch louvar_pg,$(foreach mode,$(HANDOFF_MODES),\
  $(eval $(call handoff_constraints,$(level),$(mode)))))

# Timing models
# One corner a session, from the functional constraints without drivers, because the timing
# model would count an input's driving cell into each of its arcs.
define handoff_liberty
$(HANDOFF)/$(1)_$(call lower,$(2)).lib: $(HANDOFF)/$(1)_func.sdc $(call digest,flow/handoff/liberty.tcl)
	$$(call handoff_timing,flow/handoff/liberty.tcl,$(HANDOFF_WORK)/logs/liberty_$(1)_$(2).log,\
	  $$(call handoff_level,$(1)) CORNERS=$(2) \
	  SDC_FILE=$(HANDOFF_WORK)/$(1)_func.views.sdc HANDOFF_OUT=$$@)
endef
$(foreach level,louvar_sch louvar_pg,$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_liberty,$(level),$(corner)))))

# Manifest
# The run of each level is the last one of the committed runs table.
$(HANDOFF)/manifest.csv: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES)) $(call digest,scripts/handoff_manifest.py)
	$(PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF) --out $@ $(HANDOFF_FILES)

# Read-back
# Flat timing from the hand-off files alone, against the flat check of the layouts' own files. The
# hand-off parasitics are sign-off's extraction, while the flat check reads the router's, which
# has about 9% more capacitance: on top-19 that moved the worst setup slack by 34 ps in shift, on
# the bound of rst_n, and hold by up to 2 ps. The hand-off netlists and constraints are therefore also
# read back on the router's parasitics. There they must come within 5 ps of the flat check,
# because a stand-alone SDC holds one reference register a mode for the port budgets, where the
# flat check takes the one nearest the mean at its own corner (3.5 ps of shift hold at FF on
# top-19). The hand-off set alone must come within 40 ps.
HANDOFF_SESSIONS := func:SS func:FF shift:SS shift:FF
HANDOFF_TOLERANCE := 40
HANDOFF_EXACT_TOLERANCE := 5
READBACK := $(HANDOFF_WORK)/readback
READBACK_EXACT := $(HANDOFF_WORK)/readback_layout_spef

# $(call handoff_readback,MODE,CORNER,FOLDER,PARASITICS)
define handoff_readback
$(3)/readback_$(1)_$(2).log.out: $(HANDOFF)/manifest.csv $(CHECK_FINAL) \
    $(call digest,flow/handoff/load.tcl flow/handoff/read_back.tcl)
	-$$(call handoff_timing,flow/handoff/read_back.tcl,$(3)/readback_$(1)_$(2).log,\
	  $$(call handoff_level,louvar_sch) $(4) CORNERS=$(2) HANDOFF_FLAT_LOG=$(CHECKS_DIR)/flat_$(1)_$(2).log.out \
	  SDC_FILE=$(HANDOFF)/louvar_sch_$(1).sdc HANDOFF_MODE=$(1) HANDOFF_CLOCKS="$(HANDOFF_CLOCKS_$(1))")
	grep -h "^READBACK\|^FIGURE" $$@
endef
$(foreach session,$(HANDOFF_SESSIONS),\
  $(eval $(call handoff_readback,$(firstword $(subst :, ,$(session))),$(lastword $(subst :, ,$(session))),$(READBACK))) \
  $(eval $(call handoff_readback,$(firstword $(subst :, ,$(session))),$(lastword $(subst :, ,$(session))),$(READBACK_EXACT),\
    SPEF="$(foreach corner,$(FLAT_CORNERS),$(corner) $(PARASITICS)/router_$(corner).spef)")))

# The flat check's figures are compared whether or not its slack passes.
handoff-flat:
	$(MAKE) check-flat || echo "note: the flat check failed; its figures are still compared"

# The read-back takes the flat check's list of endpoints that the project's constraints leave
# unconstrained, so the flat check runs first.
HANDOFF_READBACKS := $(foreach folder,$(READBACK) $(READBACK_EXACT),\
  $(foreach session,$(HANDOFF_SESSIONS),$(folder)/readback_$(subst :,_,$(session)).log.out))

handoff-check:
	$(MAKE) handoff-flat
	$(MAKE) $(HANDOFF_READBACKS)
	$(PYTHON) scripts/handoff_compare.py --flat $(CHECKS_DIR) --readback $(READBACK) \
	  --tolerance $(HANDOFF_TOLERANCE) --exact $(READBACK_EXACT) --exact-tolerance $(HANDOFF_EXACT_TOLERANCE) \
	  --sessions $(subst :,_,$(HANDOFF_SESSIONS)) --table $(READBACK)/table.txt

# The read-back must fail on constraints that leave out clk_axi and the clock forwarded from it.
handoff-check-fault: $(HANDOFF)/manifest.csv
	mkdir -p $(READBACK)/fault
	$(PYTHON) tests/cases/handoff_clock_fault.py $(HANDOFF)/louvar_sch_func.sdc $(READBACK)/fault/no_clk_axi.sdc \
	  --clock clk_axi
	if $(call handoff_timing,flow/handoff/read_back.tcl,$(READBACK)/fault/readback.log,\
	    $(call handoff_level,louvar_sch) CORNERS=SS \
	    SDC_FILE=$(READBACK)/fault/no_clk_axi.sdc HANDOFF_MODE=func HANDOFF_CLOCKS="$(HANDOFF_CLOCKS_func)"); then \
	  echo "read-back passed constraints without clk_axi"; exit 1; \
	fi
	grep -h "^READBACK\|^FIGURE" $(READBACK)/fault/readback.log.out
	grep -q "^READBACK FAIL: clock clk_axi is not defined" $(READBACK)/fault/readback.log.out
	echo "HANDOFF READ-BACK FAULT PASS: the read-back fails constraints without clk_axi"
	# The comparison must fail on a read-back log that holds a name matching nothing.
	rm -rf $(READBACK)/fault/unmatched && mkdir -p $(READBACK)/fault/unmatched
	cp $(READBACK)/readback_*.log.out $(READBACK)/fault/unmatched/
	sed -i '1i Warning 363: read_back.tcl line 1, pin '"'"'no_such_pin'"'"' not found.' \
	  $(READBACK)/fault/unmatched/readback_func_SS.log.out
	if $(PYTHON) scripts/handoff_compare.py --flat $(CHECKS_DIR) --readback $(READBACK)/fault/unmatched \
	    --tolerance $(HANDOFF_TOLERANCE) --exact $(READBACK_EXACT) --exact-tolerance $(HANDOFF_EXACT_TOLERANCE) \
	    --sessions $(subst :,_,$(HANDOFF_SESSIONS)) > $(READBACK)/fault/unmatched/compare.txt; then \
	  echo "read-back comparison passed a log with a name that matches nothing"; exit 1; \
	fi
	grep -q "warnings of names that match nothing" $(READBACK)/fault/unmatched/compare.txt
	echo "HANDOFF READ-BACK FAULT PASS: the comparison fails a log with a name that matches nothing"
