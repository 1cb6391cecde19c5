# The project's own checks on the final databases of both levels

.PHONY: own-checks check-flat check-flat-fault check-flat-unjoined-fault check-lock-fault check-gates-fault check-clocks joined-spef joined-spef-signoff check-slvt check-partitions check-reset-x check-scan check-vdda \
        check-power-sources check-power-sources-fault check-reset-x-netlist check-reset-x-netlist-fault

CHECKS_DIR := $(BUILD)/checks
STA ?= sta
CHECK_MACRO_LEFS = $(TOP_REGFILE_LEF) $(PG_MACRO_LEFS) macros/louvar_pll/louvar_pll.lef
CHECK_MACRO_LIBS = $(TOP_REGFILE_LIB) $(PG_MACRO_LIBS) macros/louvar_pll/louvar_pll_CORNER.lib
FLAT_CORNERS := SS FF
FLAT_COPIES := u_pg0 u_pg1 u_pg2 u_pg3
PARASITICS := $(BUILD)/parasitics
CHECK_FINAL = $(PG)/7_final.v $(TOP)/7_final.v $(foreach corner,$(FLAT_CORNERS),$(PARASITICS)/router_$(corner).spef)
CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) TOP_DIR=$(TOP) PG_DIR=$(PG) SDC_FILE=$(TOP_SDC) \
  MACRO_LEFS="$(CHECK_MACRO_LEFS)" MACRO_LIBS="$(CHECK_MACRO_LIBS)"

own-checks:
	status=0; \
	for check in check-flat check-flat-fault check-flat-unjoined-fault check-lock-fault check-gates-fault check-clocks check-slvt check-partitions check-reset-x check-scan check-vdda \
	    check-power-sources check-power-sources-fault check-reset-x-netlist check-reset-x-netlist-fault; do \
	  $(MAKE) --no-print-directory $$check || { echo "own-checks: $$check failed"; status=1; }; \
	done; \
	exit $$status

# Parasitics of the plane
# Each level's finish stage writes its SPEF once for each corner. Both levels' parts of every net
# that crosses a partition's boundary are joined at the partition pin into one SPEF of the plane
# for each corner, from the router's extraction and, after a sign-off run, from sign-off's.
$(PARASITICS)/router_%.spef: $(TOP)/7_final_%.spef $(PG)/7_final_%.spef $(call digest,scripts/join_spef.py)
	mkdir -p $(dir $@)
	$(PYTHON) scripts/join_spef.py --top $(TOP)/7_final_$*.spef --partition $(PG)/7_final_$*.spef \
	  --copies $(FLAT_COPIES) --corner $* --out $@

SIGNOFF_PARASITICS = $(BUILD)/signoff/$(1)/parasitics/$(2).spef
$(PARASITICS)/signoff_%.spef: $(call SIGNOFF_PARASITICS,louvar_sch,%) $(call SIGNOFF_PARASITICS,louvar_pg,%) \
    $(call digest,scripts/join_spef.py)
	mkdir -p $(dir $@)
	$(PYTHON) scripts/join_spef.py --top $(call SIGNOFF_PARASITICS,louvar_sch,$*) \
	  --partition $(call SIGNOFF_PARASITICS,louvar_pg,$*) --copies $(FLAT_COPIES) --corner $* --out $@

joined-spef: $(foreach corner,$(FLAT_CORNERS),$(PARASITICS)/router_$(corner).spef)
joined-spef-signoff: $(foreach corner,SS TT FF,$(PARASITICS)/signoff_$(corner).spef)

# Flat timing of both levels, one session for each mode and corner
# These sessions run in OpenSTA's own timer, whose commands the sign-off helper for port budgets
# reads. In the router the helper reads report_arrival, whose late arrival at a register's clock
# pin in shift mode also held data from ref_clk (an input timed against clk_test there) through
# the clock muxes' redundant term: it put the mean clock arrival at 2,000 ps and took the latest
# register as the reference of every port (run top-17). OpenROAD links the two netlists with a
# module net beside the flat net of each boundary net, files that net's parasitics under the flat
# net and looks them up under the module net, so no SPEF reaches a boundary net there.
# $(call flat_session,LOG,ENVIRONMENT)
flat_session = mkdir -p $(dir $(1)) && \
  $(2) $(STA) -threads $(THREADS) -no_splash -exit flow/checks/flat_session.tcl > $(1).out 2>&1 \
  || { tail -40 $(1).out; false; } && \
  { ! grep -E "^Warning (36[0-9]|471):" $(1).out || { echo "flat check: a constraint in $(1).out matches nothing"; false; }; }

check-flat: $(CHECK_FINAL)
	mkdir -p $(CHECKS_DIR)
	status=0; \
	for session in func:SS func:FF shift:SS shift:FF; do \
	  mode=$${session%:*}; corner=$${session#*:}; budgets=; test $$mode = func && budgets=budgets; \
	  $(call flat_session,$(CHECKS_DIR)/flat_$${mode}_$${corner}.log,\
	    $(CHECK_ENV) FLAT_SPEF=$(PARASITICS)/router_$$corner.spef CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	    CHECKS="slack lock gates $$budgets") || status=1; \
	  grep -h "^FIGURE\|^FAIL\|^FLAT\|^PATH\|^BUDGET" $(CHECKS_DIR)/flat_$${mode}_$${corner}.log.out; \
	done; \
	test $$status -eq 0 && echo "CHECK FLAT TIMING PASS" || { echo "CHECK FLAT TIMING FAIL"; exit 1; }

# The flat check must fail on constraints with a 900 ps core clock, which the layout misses.
check-flat-fault: $(CHECK_FINAL)
	mkdir -p $(CHECKS_DIR)/cases
	$(PYTHON) tests/cases/clock_fault_sdc.py $(TOP_SDC) $(CHECKS_DIR)/cases/fast_clock.sdc --period 900
	if $(call flat_session,$(CHECKS_DIR)/flat_fault.log,\
	    $(CHECK_ENV) SDC_FILE=$(CHECKS_DIR)/cases/fast_clock.sdc FLAT_SPEF=$(PARASITICS)/router_SS.spef \
	    CHECK_MODE=func CHECK_CORNER=SS CHECKS=slack); then \
	  echo "flat check passed a 900 ps core clock"; exit 1; \
	fi
	grep -h "^FIGURE\|^FAIL\|^FLAT" $(CHECKS_DIR)/flat_fault.log.out
	grep -q "^FLAT func_SS FAIL" $(CHECKS_DIR)/flat_fault.log.out
	echo "CHECK FLAT FAULT PASS: the flat check fails a 900 ps core clock"

# The flat check must fail on the plane SPEF with each boundary net left in its two parts, as
# each level's own SPEF gives it. These sessions also give the clock arrival and port-group slack
# that the unjoined parasitics give.
UNJOINED := $(CHECKS_DIR)/cases/unjoined
check-flat-unjoined-fault: $(PG)/7_final.v $(TOP)/7_final.v \
    $(foreach corner,$(FLAT_CORNERS),$(TOP)/7_final_$(corner).spef $(PG)/7_final_$(corner).spef)
	mkdir -p $(UNJOINED)
	for corner in $(FLAT_CORNERS); do \
	  $(PYTHON) tests/cases/unjoined_spef.py --top $(TOP)/7_final_$$corner.spef --partition $(PG)/7_final_$$corner.spef \
	    --copies $(FLAT_COPIES) --out $(UNJOINED)/router_$$corner.spef || exit 1; \
	  if $(call flat_session,$(UNJOINED)/flat_func_$${corner}.log,\
	      $(CHECK_ENV) FLAT_SPEF=$(UNJOINED)/router_$$corner.spef CHECK_MODE=func CHECK_CORNER=$$corner \
	      CHECKS="slack budgets clocks"); then \
	    echo "flat check passed unjoined parasitics at $$corner"; exit 1; \
	  fi; \
	  grep -h "^FIGURE\|^FAIL\|^FLAT" $(UNJOINED)/flat_func_$${corner}.log.out; \
	  grep -q "^FAIL [0-9]* drivers with loads outside their parasitics" $(UNJOINED)/flat_func_$${corner}.log.out || exit 1; \
	done
	echo "CHECK FLAT UNJOINED FAULT PASS: the flat check fails the unjoined parasitics at $(FLAT_CORNERS)"

# The lock report must fail on constraints without the lock bound.
check-lock-fault: $(CHECK_FINAL)
	mkdir -p $(CHECKS_DIR)/cases
	$(PYTHON) tests/cases/clock_fault_sdc.py $(TOP_SDC) $(CHECKS_DIR)/cases/no_lock_bound.sdc --no-lock-bound
	if $(call flat_session,$(CHECKS_DIR)/lock_fault.log,\
	    $(CHECK_ENV) FLAT_SPEF=$(PARASITICS)/router_SS.spef SDC_FILE=$(CHECKS_DIR)/cases/no_lock_bound.sdc \
	    CHECK_MODE=func CHECK_CORNER=SS CHECKS=lock); then \
	  echo "lock report passed constraints without the lock bound"; exit 1; \
	fi
	grep -h "^FAIL lock" $(CHECKS_DIR)/lock_fault.log.out
	echo "CHECK LOCK FAULT PASS: constraints without the lock bound fail"

# The gate report must fail on constraints with an 850 ps core clock, which the gates' enables miss.
check-gates-fault: $(CHECK_FINAL)
	mkdir -p $(CHECKS_DIR)/cases
	$(PYTHON) tests/cases/clock_fault_sdc.py $(TOP_SDC) $(CHECKS_DIR)/cases/gate_clock.sdc --period 850
	if $(call flat_session,$(CHECKS_DIR)/gates_fault.log,\
	    $(CHECK_ENV) FLAT_SPEF=$(PARASITICS)/router_SS.spef SDC_FILE=$(CHECKS_DIR)/cases/gate_clock.sdc \
	    CHECK_MODE=func CHECK_CORNER=SS CHECKS=gates); then \
	  echo "gate report passed an 850 ps core clock"; exit 1; \
	fi
	grep -h "^FAIL gate setup" $(CHECKS_DIR)/gates_fault.log.out
	echo "CHECK GATES FAULT PASS: the gates' enables fail an 850 ps core clock"

# Insertion delay, skew and port-register skew, in flat sessions of the functional mode
check-clocks: $(CHECK_FINAL)
	mkdir -p $(CHECKS_DIR)
	status=0; \
	for corner in SS FF; do \
	  $(call flat_session,$(CHECKS_DIR)/clocks_$${corner}.log,\
	    $(CHECK_ENV) FLAT_SPEF=$(PARASITICS)/router_$$corner.spef CHECK_MODE=func CHECK_CORNER=$$corner \
	    CHECKS=clocks) || status=1; \
	  grep -h "^FIGURE\|^FAIL\|^FLAT\|^note\|^  " $(CHECKS_DIR)/clocks_$${corner}.log.out; \
	done; \
	test $$status -eq 0 && echo "CHECK CLOCKS PASS" || { echo "CHECK CLOCKS FAIL"; exit 1; }

# SLVT share over both levels
check-slvt: $(PG)/7_final.v $(TOP)/7_final.v
	$(PYTHON) scripts/check_slvt.py --top $(TOP)/7_final.v --partition $(PG)/7_final.v

# Partition utilization and the channels between partitions
check-partitions: $(PG)/7_final.def $(TOP)/7_final.def
	$(PYTHON) scripts/check_partitions.py --top-def $(TOP)/7_final.def --partition-def $(PG)/7_final.def \
	  --partition-lef $(PG_VIEWS)/louvar_pg.lef --macro-lefs $(CHECK_MACRO_LEFS)

# Four-state reset of the top's RTL
include tools/simulate.mk
include flow/reset_x.mk

RESET_X_FILES = rtl/louvar_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv)) \
  $(sort $(wildcard rtl/pg/*.sv)) macros/louvar_pll/louvar_pll_model.sv macros/sram/fakeram_256x128.v \
  macros/sram/fakeregfile_128x64.v flow/checks/reset_x_tb.sv

check-reset-x: $(RESET_X_FILES)
	mkdir -p $(CHECKS_DIR)
	printf '%s\n' $(RESET_X_FILES) > $(CHECKS_DIR)/reset_x.f
	$(call simulate,$(CHECKS_DIR)/reset_x.f,reset_x_tb,$(CHECKS_DIR)/reset_x.log)

# Shift through every chain of the routed netlists. The kit models RVT cells only, so the LVT
# and SLVT models are renamed copies, and fill, decap and tap cells get empty modules.
SCAN_DIR := $(CHECKS_DIR)/scan
CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)

check-scan: $(PG)/7_final.v $(TOP)/7_final.v flow/checks/scan_shift_tb.sv
	mkdir -p $(SCAN_DIR)
	$(PYTHON) scripts/scan_chains.py --top $(TOP)/7_final.v --partition $(PG)/7_final.v --out $(SCAN_DIR)/chains.svh
	for model in $(CELL_MODELS); do \
	  cp $$model $(SCAN_DIR)/; \
	  for flavour in L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(SCAN_DIR)/$$(basename $$model .v)_$$flavour.v; \
	  done; \
	done
	grep -ohE "^\s+(FILLER|DECAP|TAPCELL)\w+" $(PG)/7_final.v $(TOP)/7_final.v | sort -u \
	  | awk '{ print "module " $$1 "; endmodule" }' > $(SCAN_DIR)/physical.v
	ls $(SCAN_DIR)/asap7sc7p5t_*.v > $(SCAN_DIR)/scan.f
	printf '%s\n' $(SCAN_DIR)/physical.v macros/sram/fakeram_256x128.v macros/sram/fakeregfile_128x64.v \
	  macros/louvar_pll/louvar_pll_model.sv $(PG)/7_final.v $(TOP)/7_final.v +incdir+$(SCAN_DIR) \
	  flow/checks/scan_shift_tb.sv >> $(SCAN_DIR)/scan.f
	$(call simulate_netlist,$(SCAN_DIR)/scan.f,scan_shift_tb,$(SCAN_DIR)/scan.log)

# Drop on the PLL supply from the top's sign-off run, and its isolation from the core grid
SIGNOFF_IR := $(BUILD)/signoff/louvar_sch/ir

check-vdda:
	$(PYTHON) scripts/check_vdda.py --ir-dir $(SIGNOFF_IR) --net VDDA
	$(OPENROAD) -python -exit scripts/check_pll_keepout.py --def $(TOP)/7_final.def \
	  --lef $(TOP_KIT_LEFS) $(TOP_MACRO_LEFS)

# The sign-off configuration holds a copy of the top's feed points. It must equal what the power
# grid stage wrote, and a copy with one point moved must fail.
check-power-sources: $(TOP)/2_pdn.odb
	$(PYTHON) scripts/check_power_sources.py --grid $(TOP)/power_sources.toml --config signoff/louvar_sch.toml

check-power-sources-fault: $(TOP)/2_pdn.odb
	mkdir -p $(CHECKS_DIR)
	$(PYTHON) tests/cases/power_sources_fault.py --grid $(TOP)/power_sources.toml --out $(CHECKS_DIR)/power_sources_fault.toml
	if $(PYTHON) scripts/check_power_sources.py --grid $(CHECKS_DIR)/power_sources_fault.toml \
	    --config signoff/louvar_sch.toml > $(CHECKS_DIR)/power_sources_fault.log; then \
	  echo "power source check passed a moved feed point"; exit 1; \
	fi
	grep "^FAIL" $(CHECKS_DIR)/power_sources_fault.log
	echo "CHECK POWER SOURCES FAULT PASS: a moved feed point fails"
