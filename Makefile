# Louvar-SCH: both levels from RTL to GDS, hand-off views and sign-off

include tools/tools.mk
.DEFAULT_GOAL := all

export FLOW_HOME ?= /opt/orfs/flow
export THREADS
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
PYTHON ?= python3
SIGNOFF ?= signoff
BUILD := build

# Sources by content
# Stages depend on the digests of their sources, not on the sources' dates. A digest is written
# again only when its file's content changes, so a new checkout of unchanged files rebuilds
# nothing that the build folder already holds.
DIGESTS := $(BUILD)/digest
digest = $(patsubst %,$(DIGESTS)/%.md5,$(1))
$(DIGESTS)/%.md5: % FORCE
	@mkdir -p $(dir $@)
	@md5sum $< > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

.PHONY: all model bench unit unit-fault signoff ci clean \
        synth-pg floorplan-pg pdn-pg scan-pg place-pg cts-pg route-pg finish-pg abstract-pg \
        picture-pg equivalence-pg check-floorplan-pg early-pg check-clock-gates-pg check-clock-gates-fault-pg

all: finish-pg

# Port group partition

PG := $(BUILD)/louvar_pg
PG_TOP := louvar_pg
PG_SDC := constraints/louvar_pg.sdc
PG_RTL = rtl/louvar_pkg.sv rtl/common/sram_256x128.sv $(sort $(wildcard rtl/pg/*.sv))
PG_MACROS := fakeram_256x128
PG_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
PG_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
PG_ENV = DESIGN=$(PG_TOP) BLOCK_DIR=$(PG) SDC_FILE=$(PG_SDC) FLOW_DIR=$(CURDIR)/flow \
  MACRO_LEFS="$(PG_MACRO_LEFS)" MACRO_LIBS="$(PG_MACRO_LIBS)"
# Every stage also depends on the router's hooks, which the stages source.
PG_FLOW := $(wildcard flow/common/*.tcl) flow/pg/settings.tcl $(wildcard tools/hooks/*.tcl)

$(PG)/synth/files.f: $(call digest,$(PG_RTL))
	mkdir -p $(dir $@)
	printf '%s\n' $(PG_RTL) > $@

$(PG)/synth/synth.v: $(PG)/synth/files.f $(call digest,$(PG_SDC) tools/synth.tcl)
	$(call synthesize,$(PG_TOP),$(PG)/synth/files.f,$(PG_SDC),$(PG)/synth,$(PG_MACROS),$(PG_MACRO_LIBS),rst)

$(PG)/1_floorplan.odb: $(PG)/synth/synth.v $(call digest,flow/pg/floorplan.tcl $(PG_FLOW))
	$(call layout,flow/pg/floorplan.tcl,$(PG)/logs/1_floorplan.log,$(PG_ENV))

$(PG)/2_pdn.odb: $(PG)/1_floorplan.odb $(call digest,flow/pg/pdn.tcl $(PG_FLOW))
	$(call layout,flow/pg/pdn.tcl,$(PG)/logs/2_pdn.log,$(PG_ENV))

$(PG)/3_scan.odb: $(PG)/2_pdn.odb $(call digest,flow/pg/scan.tcl $(PG_FLOW))
	$(call layout,flow/pg/scan.tcl,$(PG)/logs/3_scan.log,$(PG_ENV))

$(PG)/4_place.odb: $(PG)/3_scan.odb $(call digest,flow/pg/place.tcl $(PG_FLOW))
	$(call layout,flow/pg/place.tcl,$(PG)/logs/4_place.log,$(PG_ENV))

$(PG)/5_cts.odb: $(PG)/4_place.odb $(call digest,flow/pg/cts.tcl $(PG_FLOW))
	$(call layout,flow/pg/cts.tcl,$(PG)/logs/5_cts.log,$(PG_ENV))

$(PG)/6_route.odb: $(PG)/5_cts.odb $(call digest,flow/pg/route.tcl $(PG_FLOW))
	$(call layout,flow/pg/route.tcl,$(PG)/logs/6_route.log,$(PG_ENV))

$(PG)/7_final.odb: $(PG)/6_route.odb $(call digest,flow/pg/finish.tcl $(PG_FLOW) scripts/merge_gds.sh scripts/gds_empty_cells.py)
	$(call layout,flow/pg/finish.tcl,$(PG)/logs/7_finish.log,$(PG_ENV))
	scripts/merge_gds.sh $(PG_TOP) $(PG)/7_final.def $(PG)/7_final.gds $(PG_MACRO_LEFS)

# The abstract follows the latest stage that has been built.
PG_STAGES := 1_floorplan 2_pdn 3_scan 4_place 5_cts 6_route 7_final
PG_LATEST = $(lastword $(foreach stage,$(PG_STAGES),$(wildcard $(PG)/$(stage).odb)))

abstract-pg:
	test -n "$(PG_LATEST)" || $(MAKE) floorplan-pg
	$(MAKE) $(PG)/abstract/louvar_pg.lef PG_ABSTRACT_FROM=$(or $(PG_LATEST),$(PG)/1_floorplan.odb)

$(PG)/abstract/louvar_pg.lef: $(PG_ABSTRACT_FROM) $(call digest,flow/common/abstract.tcl $(PG_FLOW)) FORCE
	for corner in SS TT FF; do \
	  $(call layout,flow/common/abstract.tcl,$(PG)/logs/abstract_$$corner.log,$(PG_ENV) \
	    ABSTRACT_FROM=$(PG_ABSTRACT_FROM) ABSTRACT_CORNER=$$corner CORNERS=$$corner ABSTRACT_VIEW=1) || exit 1; \
	done

FORCE:

synth-pg: $(PG)/synth/synth.v
floorplan-pg: $(PG)/1_floorplan.odb
pdn-pg: $(PG)/2_pdn.odb
scan-pg: $(PG)/3_scan.odb
place-pg: $(PG)/4_place.odb
cts-pg: $(PG)/5_cts.odb
route-pg: $(PG)/6_route.odb
finish-pg: $(PG)/7_final.odb
	$(MAKE) abstract-pg

picture-pg: $(PG)/4_place.odb
	mkdir -p $(PG)/logs
	QT_QPA_PLATFORM=offscreen MACRO_LEFS="$(PG_MACRO_LEFS)" PICTURE_DEF=$(PG)/4_place.def PICTURE_PNG=doc/louvar_pg_placed.png \
	  $(OPENROAD) -no_splash -exit flow/common/picture.tcl > $(PG)/logs/picture.log 2>&1

equivalence-pg: $(PG)/4_place.odb
	$(call equivalence,$(PG_TOP),$(PG)/synth/files.f,$(PG_MACROS),$(PG_MACRO_LIBS),$(PG)/4_place.v,$(PG)/equivalence,scan_out)

check-floorplan-pg: $(PG)/4_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(PG)/4_place.def --settings flow/pg/settings.tcl \
	  --chains $(PG)/scan_chains.txt

# Every clock sink behind the gate that synthesis gave it, and the same check on a copy with one
# register moved under another gate, which must fail
check-clock-gates-pg: $(PG)/4_place.odb
	$(call layout,flow/common/clock_gates_check.tcl,$(PG)/logs/clock_gates_check.log,$(PG_ENV) CHECK_STAGE=4_place)

check-clock-gates-fault-pg: $(PG)/4_place.odb
	if $(call layout,tests/cases/clock_gate_moved.tcl,$(PG)/logs/clock_gates_fault.log,$(PG_ENV)); then \
	  echo "clock gate check passed a register moved under another gate"; exit 1; \
	fi
	grep -q "is clocked behind" $(PG)/logs/clock_gates_fault.log
	echo "CHECK CLOCK GATES FAULT PASS: a register moved under another gate fails"

early-pg: $(PG)/4_place.odb
	$(SIGNOFF) run signoff/louvar_pg.toml -j $(THREADS) --early $(PG)/4_place.def

# Top level

-include flow/louvar_sch.mk

# Project

# Checks of the project's own that sign-off needs, added to by each level
SIGNOFF_CHECKS += check-floorplan-pg own-checks
include flow/checks.mk
include flow/handoff.mk

# Report folders of the functional runs
CI_OUT := $(BUILD)/ci

model:
	$(PYTHON) model/louvar_model.py --check --report

bench:
	$(SIGNOFF) run signoff/louvar_sch.toml -j $(THREADS) --only lock,design,bench --out $(CI_OUT)/bench

# Unit benches of the egress port, datapath, control and port group, and the two changed
# copies of the RTL that they must fail
unit:
	$(PYTHON) tests/unit.py --out build/unit --jobs $(THREADS)

unit-fault:
	$(PYTHON) tests/cases/unit_fault.py

ci:
	$(PYTHON) model/louvar_model.py --check
	$(MAKE) unit
	$(MAKE) unit-fault
	$(SIGNOFF) run signoff/louvar_pg.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/louvar_pg
	$(SIGNOFF) run signoff/louvar_sch.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/louvar_sch
	$(MAKE) place-pg
	$(MAKE) equivalence-pg
	$(MAKE) early-pg
	$(MAKE) check-floorplan-pg
	$(MAKE) check-clock-gates-pg
	$(MAKE) check-clock-gates-fault-pg
	$(MAKE) finish-pg
	$(MAKE) synth-top
	$(SIGNOFF) run signoff/louvar_sch.toml -j $(THREADS) --early $(BUILD)/louvar_sch/synth/synth.v
	$(MAKE) place-top
	$(MAKE) check-clock-gates-top
	$(MAKE) check-clock-gates-fault-top
	$(MAKE) finish-top
	$(MAKE) check-clock-gates-copy-fault-top
	$(MAKE) check-short-edges-fault
	$(MAKE) check-short-edges
	$(MAKE) check-hold-buffers-fault
	$(MAKE) check-hold-buffers
	$(SIGNOFF) run signoff/louvar_sch.toml -j $(THREADS) --only equiv --out $(CI_OUT)/equiv_louvar_sch

# A release records its figures with SIGNOFF_FLAGS=--record.
SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) finish-pg
	$(SIGNOFF) run signoff/louvar_pg.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) finish-top
	$(SIGNOFF) run signoff/louvar_sch.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) $(SIGNOFF_CHECKS)

clean:
	rm -rf $(PG) $(BUILD)/louvar_sch $(BUILD)/signoff $(CI_OUT)
