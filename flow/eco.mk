# Release 1.3: functional ECO of the routed top

.PHONY: eco-source eco-synth eco-base eco-base-fault

ECO := $(BUILD)/louvar_sch_eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(wildcard eco/*.diff)
ECO_FROZEN := $(sort $(wildcard rtl/*.sv rtl/*/*.sv tb/*.sv model/*.py model/Makefile))

# Patched copy of the frozen tree
# The frozen RTL, model and bench stay as they are; the patches apply to a copy.
$(ECO_SRC)/applied: $(call digest,$(ECO_PATCHES) $(ECO_FROZEN))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for diff in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $$diff || exit 1; \
	done
	touch $@

eco-source: $(ECO_SRC)/applied

# Synthesis of the patched RTL by the top's own synthesis script: the ECO's functional netlist
ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))

$(ECO)/synth/files.f: $(ECO_SRC)/applied
	mkdir -p $(dir $@)
	printf '%s\n' $(ECO_RTL) > $@

$(ECO)/synth/synth.v: export SDC_CLOCK_ROOTS = mux_outputs
$(ECO)/synth/synth.v: $(ECO)/synth/files.f $(call digest,$(TOP_SDC) tools/synth.tcl) | top-views $(TOP_REGFILE_LEF)
	$(call synthesize,$(TOP_NAME),$(ECO)/synth/files.f,$(TOP_SDC),$(ECO)/synth,$(TOP_MACROS),$(TOP_REGFILE_LIB) $(TOP_LIBS_SS),rst_n rst_axi_n,clock_mux test_reset_gate)

eco-synth: $(ECO)/synth/synth.v

# Base of the ECO
# The routed top of release 1.2.1, rebuilt by the frozen scripts, must be exactly top-30.
ECO_BASE_DEF_MD5 := 0fa5ba6b43916866c8cfd82f9e65521f
# $(call check_base,DEF)
check_base = echo "$(ECO_BASE_DEF_MD5)  $(1)" | md5sum -c --status \
  || { echo "eco: $(1) is not top-30's final DEF (md5 $$(md5sum < $(1) | cut -d' ' -f1))"; false; }

$(ECO)/base.txt: $(TOP)/7_final.odb
	mkdir -p $(dir $@)
	$(call check_base,$(TOP)/7_final.def)
	md5sum $(TOP)/7_final.def > $@

# A copy of the base with one placed cell moved by a site must fail the same check.
eco-base-fault: $(TOP)/7_final.odb
	mkdir -p $(ECO)/base_fault
	$(PYTHON) tests/cases/eco_base_fault.py $(TOP)/7_final.def $(ECO)/base_fault/7_final.def
	if $(call check_base,$(ECO)/base_fault/7_final.def); then \
	  echo "base check passed a changed DEF"; exit 1; \
	fi
	echo "ECO BASE FAULT PASS: a base with one cell moved fails"

eco-base: $(ECO)/base.txt

# Registers that the patch must cover, found by comparing the two syntheses
include flow/eco_registers.mk

# Layout ECO
# Steps of their own name in a folder of their own; the base's routed repair keeps the name eco.
ECO_ENV = $(TOP_ENV) BLOCK_DIR=$(ECO) ECO_BASE_DIR=$(TOP)
ECO_FLOW := $(TOP_FLOW) flow/eco/setup.tcl

# The steps follow the base and the register list by content.
$(ECO)/4_route.odb: $(call digest,$(ECO)/base.txt $(ECO)/registers.txt flow/eco/patch.tcl flow/eco/logic.tcl $(ECO_FLOW))
	$(call layout,flow/eco/patch.tcl,$(ECO)/logs/4_route.log,$(ECO_ENV))

$(ECO)/5_repair.odb: $(ECO)/4_route.odb $(call digest,flow/eco/repair.tcl $(ECO_FLOW))
	$(call layout,flow/eco/repair.tcl,$(ECO)/logs/5_repair.log,$(ECO_ENV))

$(ECO)/7_final.odb: $(ECO)/5_repair.odb $(call digest,flow/eco/finish.tcl $(ECO_FLOW) scripts/merge_gds.sh scripts/gds_empty_cells.py)
	$(call layout,flow/eco/finish.tcl,$(ECO)/logs/7_final.log,$(ECO_ENV))
	cp $(TOP)/clock_gates.txt $(TOP)/scan_chains.txt $(ECO)/
	MERGE_GDS=$(PG)/7_final.gds MERGE_EMPTY='fakeram.*|fakeregfile.*|louvar_pll' \
	  scripts/merge_gds.sh $(TOP_NAME) $(ECO)/7_final.def $(ECO)/7_final.gds $(TOP_MACRO_LEFS)

.PHONY: eco-patch eco-repair eco-finish
eco-patch: $(ECO)/4_route.odb
eco-repair: $(ECO)/5_repair.odb
eco-finish: $(ECO)/7_final.odb

# Checks of the ECO's own that sign-off needs
SIGNOFF_CHECKS += eco-base-fault eco-registers-fault
