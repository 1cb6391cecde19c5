# Plane top louvar_sch: synthesis, layout stages and the top's own checks

.PHONY: synth-top floorplan-top pdn-top scan-top place-top cts-top route-top eco-top finish-top \
        picture-top check-keepout-top check-keepout-fault-top check-insertion-top early-top top-views \
        check-clock-gates-top check-clock-gates-fault-top check-clock-gates-copy-fault-top

TOP := $(BUILD)/louvar_sch
TOP_NAME := louvar_sch
TOP_SDC := constraints/louvar_sch.sdc
TOP_RTL = rtl/louvar_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv)) \
  rtl/pg/louvar_pg.sv macros/louvar_pll/louvar_pll.v macros/sram/fakeregfile_128x64.v
TOP_MACROS := louvar_pg louvar_pll fakeregfile_128x64

# Views of the partition, the PLL and the register file
PG_VIEWS := $(PG)/abstract
TOP_REGFILE_LEF := $(TOP)/views/fakeregfile_128x64.lef
TOP_MACRO_LEFS := $(TOP_REGFILE_LEF) $(PG_VIEWS)/louvar_pg.lef macros/louvar_pll/louvar_pll.lef
TOP_REGFILE_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
TOP_LIBS_SS := $(PG_VIEWS)/louvar_pg_ss.lib macros/louvar_pll/louvar_pll_ss.lib
TOP_LIBS_FF := $(PG_VIEWS)/louvar_pg_ff.lib macros/louvar_pll/louvar_pll_ff.lib
TOP_ENV = DESIGN=$(TOP_NAME) BLOCK_DIR=$(TOP) SDC_FILE=$(TOP_SDC) FLOW_DIR=$(CURDIR)/flow \
  MACRO_LEFS="$(TOP_MACRO_LEFS)" MACRO_LIBS="$(TOP_REGFILE_LIB)" \
  MACRO_LIBS_SS="$(TOP_LIBS_SS)" MACRO_LIBS_FF="$(TOP_LIBS_FF)"
TOP_FLOW := $(wildcard flow/common/*.tcl) flow/top/setup.tcl flow/top/settings.tcl $(wildcard tools/hooks/*.tcl)
TOP_KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

# The partition's views come from its latest stage; they are made once if missing.
top-views:
	test -f $(PG_VIEWS)/louvar_pg.lef || $(MAKE) abstract-pg

# The kit's register file view leaves a 0.1 um gap on M4 between its pins and its obstruction.
# The router runs pin wires into that gap and breaks spacing to the obstruction, so the run-time
# copy closes it, as the kit's fakeram views do.
$(TOP_REGFILE_LEF): $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
	mkdir -p $(dir $@)
	sed '/^  OBS/,/^  END/ s/RECT 0.1 0 8.260 33.600/RECT 0 0 8.360 33.600/' $< > $@
	test `grep -c 'RECT 0 0 8.360 33.600' $@` -eq 4

$(TOP)/synth/files.f: $(call digest,$(TOP_RTL))
	mkdir -p $(dir $@)
	printf '%s\n' $(TOP_RTL) > $@

# Synthesis starts the clocks at the clock muxes' outputs (see the constraints), so that register
# enables behind them can become clock gates.
$(TOP)/synth/synth.v: export SDC_CLOCK_ROOTS = mux_outputs
$(TOP)/synth/synth.v: $(TOP)/synth/files.f $(call digest,$(TOP_SDC) tools/synth.tcl) | top-views $(TOP_REGFILE_LEF)
	$(call synthesize,$(TOP_NAME),$(TOP)/synth/files.f,$(TOP_SDC),$(TOP)/synth,$(TOP_MACROS),$(TOP_REGFILE_LIB) $(TOP_LIBS_SS),rst_n rst_axi_n,clock_mux test_reset_gate)

# The partition's views are made by its own targets. The top follows their content by the
# absolute path, which names no rule, so that asking for the top does not rebuild them.
$(TOP)/1_floorplan.odb: $(TOP)/synth/synth.v $(call digest,flow/top/floorplan.tcl $(TOP_FLOW)) $(TOP_REGFILE_LEF) \
  $(call digest,$(abspath $(PG_VIEWS)/louvar_pg.lef $(PG_VIEWS)/louvar_pg_ss.lib $(PG_VIEWS)/louvar_pg_ff.lib))
	$(call layout,flow/top/floorplan.tcl,$(TOP)/logs/1_floorplan.log,$(TOP_ENV))

$(TOP)/2_pdn.odb: $(TOP)/1_floorplan.odb $(call digest,flow/top/pdn.tcl $(TOP_FLOW))
	$(call layout,flow/top/pdn.tcl,$(TOP)/logs/2_pdn.log,$(TOP_ENV))
	$(PYTHON) scripts/check_power_sources.py --grid $(TOP)/power_sources.toml --config signoff/louvar_sch.toml \
	  || { rm -f $@; false; }

$(TOP)/3_scan.odb: $(TOP)/2_pdn.odb $(call digest,flow/top/scan.tcl $(TOP_FLOW))
	$(call layout,flow/top/scan.tcl,$(TOP)/logs/3_scan.log,$(TOP_ENV))

$(TOP)/4_place.odb: $(TOP)/3_scan.odb $(call digest,flow/top/place.tcl $(TOP_FLOW))
	$(call layout,flow/top/place.tcl,$(TOP)/logs/4_place.log,$(TOP_ENV))

$(TOP)/5_cts.odb: $(TOP)/4_place.odb $(call digest,flow/top/cts.tcl $(TOP_FLOW))
	$(call layout,flow/top/cts.tcl,$(TOP)/logs/5_cts.log,$(TOP_ENV))

$(TOP)/6_route.odb: $(TOP)/5_cts.odb $(call digest,flow/top/route.tcl $(TOP_FLOW))
	$(call layout,flow/top/route.tcl,$(TOP)/logs/6_route.log,$(TOP_ENV))

$(TOP)/6_eco.odb: $(TOP)/6_route.odb $(call digest,flow/top/eco.tcl $(TOP_FLOW))
	$(call layout,flow/top/eco.tcl,$(TOP)/logs/6_eco.log,$(TOP_ENV))

$(TOP)/7_final.odb: $(TOP)/6_eco.odb $(call digest,flow/top/finish.tcl $(TOP_FLOW) scripts/merge_gds.sh scripts/gds_empty_cells.py)
	$(call layout,flow/top/finish.tcl,$(TOP)/logs/7_finish.log,$(TOP_ENV))
	MERGE_GDS=$(PG)/7_final.gds MERGE_EMPTY='fakeram.*|fakeregfile.*|louvar_pll' \
	  scripts/merge_gds.sh $(TOP_NAME) $(TOP)/7_final.def $(TOP)/7_final.gds $(TOP_MACRO_LEFS)

synth-top: $(TOP)/synth/synth.v
floorplan-top: $(TOP)/1_floorplan.odb
pdn-top: $(TOP)/2_pdn.odb
scan-top: $(TOP)/3_scan.odb
place-top: $(TOP)/4_place.odb
cts-top: $(TOP)/5_cts.odb
route-top: $(TOP)/6_route.odb
eco-top: $(TOP)/6_eco.odb
finish-top: $(TOP)/7_final.odb

# Checks of the top's own targets

picture-top: $(TOP)/4_place.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP)/4_place.def PICTURE_PNG=doc/louvar_sch_placed.png \
	  MACRO_LEFS="$(TOP_MACRO_LEFS)" $(OPENROAD) -no_splash -exit flow/common/picture.tcl > $(TOP)/logs/picture.log 2>&1

# Every clock sink behind the gate that synthesis gave it, and the same check on a copy with one
# register moved under another gate, which must fail
check-clock-gates-top: $(TOP)/4_place.odb
	$(call layout,flow/common/clock_gates_check.tcl,$(TOP)/logs/clock_gates_check.log,$(TOP_ENV) CHECK_STAGE=4_place)

check-clock-gates-fault-top: $(TOP)/4_place.odb
	if $(call layout,tests/cases/clock_gate_moved.tcl,$(TOP)/logs/clock_gates_fault.log,$(TOP_ENV)); then \
	  echo "clock gate check passed a register moved under another gate"; exit 1; \
	fi
	grep -q "is clocked behind" $(TOP)/logs/clock_gates_fault.log
	echo "CHECK CLOCK GATES FAULT PASS: a register moved under another gate fails"

# A copy of a gate that takes another gate's enable must fail the same check.
check-clock-gates-copy-fault-top: $(TOP)/5_cts.odb
	if $(call layout,tests/cases/clock_gate_copy_enable.tcl,$(TOP)/logs/clock_gates_copy_fault.log,$(TOP_ENV)); then \
	  echo "clock gate check passed a gate copy with another gate's enable"; exit 1; \
	fi
	grep -q "differ on ENA" $(TOP)/logs/clock_gates_copy_fault.log
	echo "CHECK CLOCK GATES COPY FAULT PASS: a gate copy with another gate's enable fails"

TOP_LATEST = $(lastword $(foreach stage,4_place 6_route 6_eco 7_final,$(wildcard $(TOP)/$(stage).def)))

check-keepout-top:
	test -n "$(TOP_LATEST)"
	$(OPENROAD) -python -exit scripts/check_pll_keepout.py --def $(TOP_LATEST) \
	  --lef $(TOP_KIT_LEFS) $(TOP_MACRO_LEFS)

SIGNOFF_CHECKS += check-keepout-top check-keepout-fault-top

# Each planted fault must fail the keep-out check.
check-keepout-fault-top:
	test -n "$(TOP_LATEST)"
	for fault in cell wire short; do \
	  $(OPENROAD) -python -exit tests/cases/pll_keepout_fault.py --def $(TOP_LATEST) \
	    --lef $(TOP_KIT_LEFS) $(TOP_MACRO_LEFS) --fault $$fault --out $(TOP)/keepout_$$fault.def || exit 1; \
	  if $(OPENROAD) -python -exit scripts/check_pll_keepout.py --def $(TOP)/keepout_$$fault.def \
	      --lef $(TOP_KIT_LEFS) $(TOP_MACRO_LEFS); then \
	    echo "keep-out check passed a planted $$fault fault"; exit 1; \
	  fi; \
	done

# Insertion delay and skew from the PLL output to every flop and memory of both levels, flat
check-insertion-top: $(TOP)/7_final.odb $(PG)/7_final.odb
	$(call layout,scripts/insertion_delay.tcl,$(TOP)/logs/insertion_delay.log,\
	  PLATFORM_DIR=$(PLATFORM_DIR) TOP_DIR=$(TOP) PG_DIR=$(PG) SDC_FILE=$(TOP_SDC) \
	  MACRO_LEFS="$(TOP_REGFILE_LEF) $(PG_MACRO_LEFS) macros/louvar_pll/louvar_pll.lef" \
	  MACRO_LIBS="$(TOP_REGFILE_LIB) $(PG_MACRO_LIBS) macros/louvar_pll/louvar_pll_ss.lib")
	grep -A12 "^clk_core:" $(TOP)/logs/insertion_delay.log

early-top: $(TOP)/synth/synth.v
	$(SIGNOFF) run signoff/louvar_sch.toml --early $(TOP)/synth/synth.v

# Global-routing margin of the top
# The routing stage's first route is repeated on the clock-tree database with MARGIN_CUTS percent
# more of every layer's capacity taken, each in a session of its own, and a last session writes
# reports/margin.txt. The stage's databases are only read.
.PHONY: margin-top margin-top-fault
MARGIN_CUTS := 0 5 10

$(TOP)/reports/margin.txt: $(TOP)/5_cts.odb $(call digest,flow/top/margin.tcl $(TOP_FLOW))
	rm -f $@
	for cut in $(MARGIN_CUTS); do \
	  $(call layout,flow/top/margin.tcl,$(TOP)/logs/margin_cut$$cut.log,$(TOP_ENV) MARGIN_CUT=$$cut) || exit 1; \
	done
	$(call layout,flow/top/margin.tcl,$(TOP)/logs/margin.log,$(TOP_ENV) MARGIN_CUTS="$(MARGIN_CUTS)")

margin-top: $(TOP)/reports/margin.txt
	cat $<

# The margin script must stop when it finds no band: once without the partitions, once with them
# raised to leave less than a gcell under the register files.
margin-top-fault: $(TOP)/5_cts.odb
	for fault in partitions rows; do \
	  folder=$(TOP)/margin_fault/$$fault; \
	  $(call layout,tests/cases/margin_fault.tcl,$$folder/logs/case.log,\
	    $(TOP_ENV) MARGIN_FAULT=$$fault MARGIN_FAULT_DIR=$$folder) || exit 1; \
	  if $(call layout,flow/top/margin.tcl,$$folder/logs/margin.log,$(TOP_ENV) BLOCK_DIR=$$folder MARGIN_CUT=0); then \
	    echo "margin script gave figures without a band ($$fault)"; exit 1; \
	  fi; \
	  grep -h "margin: .*\(instances of\|gcell rows\)" $$folder/logs/margin.log || exit 1; \
	done
	echo "CHECK MARGIN FAULT PASS: the margin script stops on a database without a band"
