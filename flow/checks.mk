# The project's own checks on the final databases of both levels

.PHONY: own-checks check-flat check-flat-fault check-flat-derate-fault check-flat-unjoined-fault check-drop-read-fault check-lock-fault check-gates-fault \
        check-clocks joined-spef joined-spef-signoff check-slvt check-slvt-fault check-partitions check-partitions-fault \
        check-reset-x check-reset-x-fault check-scan check-scan-fault check-vdda check-vdda-fault \
        check-keepout-final check-keepout-final-fault check-clock-gates-final check-clock-gates-final-fault \
        check-power-sources check-power-sources-fault check-reset-x-netlist check-reset-x-netlist-fault \
        check-reset-x-axi-fault check-axi-powerup check-axi-powerup-fault check-short-edges check-short-edges-fault \
        check-hold-buffers check-hold-buffers-fault

# Final layout of the top, which the checks and the hand-off read, and its sign-off run
FINAL_TOP := $(TOP)
FINAL_TOP_SIGNOFF := louvar_sch

CHECKS_DIR := $(BUILD)/checks
STA ?= sta
CHECK_MACRO_LEFS = $(TOP_REGFILE_LEF) $(PG_MACRO_LEFS) macros/louvar_pll/louvar_pll.lef
CHECK_MACRO_LIBS = $(TOP_REGFILE_LIB) $(PG_MACRO_LIBS) macros/louvar_pll/louvar_pll_CORNER.lib
FLAT_CORNERS := SS FF
FLAT_COPIES := u_pg0 u_pg1 u_pg2 u_pg3
PARASITICS := $(BUILD)/parasitics
CHECK_FINAL = $(PG)/7_final.v $(FINAL_TOP)/7_final.v $(foreach corner,$(FLAT_CORNERS),$(PARASITICS)/router_$(corner).spef)
CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) TOP_DIR=$(FINAL_TOP) PG_DIR=$(PG) SDC_FILE=$(TOP_SDC) \
  MACRO_LEFS="$(CHECK_MACRO_LEFS)" MACRO_LIBS="$(CHECK_MACRO_LIBS)"

own-checks:
	status=0; \
	for check in check-flat check-flat-fault check-flat-derate-fault check-flat-unjoined-fault check-drop-read-fault check-lock-fault check-gates-fault \
	    check-clocks check-slvt check-slvt-fault check-partitions check-partitions-fault check-reset-x check-reset-x-fault \
	    check-reset-x-axi-fault check-axi-powerup check-axi-powerup-fault \
	    check-scan check-scan-fault check-vdda check-vdda-fault check-keepout-final check-keepout-final-fault \
	    check-clock-gates-final check-clock-gates-final-fault check-power-sources check-power-sources-fault \
	    check-reset-x-netlist check-reset-x-netlist-fault check-short-edges check-short-edges-fault \
	    check-hold-buffers check-hold-buffers-fault; do \
	  $(MAKE) --no-print-directory $$check || { echo "own-checks: $$check failed"; status=1; }; \
	done; \
	exit $$status

# Parasitics of the plane
# Each level's finish stage writes its SPEF once for each corner. Both levels' parts of every net
# that crosses a partition's boundary are joined at the partition pin into one SPEF of the plane
# for each corner, from the router's extraction and, after a sign-off run, from sign-off's.
$(PARASITICS)/router_%.spef: $(FINAL_TOP)/7_final_%.spef $(PG)/7_final_%.spef $(call digest,scripts/join_spef.py)
	mkdir -p $(dir $@)
	$(PYTHON) scripts/join_spef.py --top $(FINAL_TOP)/7_final_$*.spef --partition $(PG)/7_final_$*.spef \
	  --copies $(FLAT_COPIES) --corner $* --out $@

SIGNOFF_PARASITICS = $(BUILD)/signoff/$(1)/parasitics/$(2).spef
$(PARASITICS)/signoff_%.spef: $(call SIGNOFF_PARASITICS,$(FINAL_TOP_SIGNOFF),%) $(call SIGNOFF_PARASITICS,louvar_pg,%) \
    $(call digest,scripts/join_spef.py)
	mkdir -p $(dir $@)
	$(PYTHON) scripts/join_spef.py --top $(call SIGNOFF_PARASITICS,$(FINAL_TOP_SIGNOFF),$*) \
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

# The functional sessions also time the drop counters' read path into the AXI read data.
check-flat: $(CHECK_FINAL)
	mkdir -p $(CHECKS_DIR)
	status=0; \
	for session in func:SS func:FF shift:SS shift:FF; do \
	  mode=$${session%:*}; corner=$${session#*:}; functional=; test $$mode = func && functional="budgets drop_read"; \
	  $(call flat_session,$(CHECKS_DIR)/flat_$${mode}_$${corner}.log,\
	    $(CHECK_ENV) FLAT_SPEF=$(PARASITICS)/router_$$corner.spef CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	    CHECKS="slack lock gates $$functional") || status=1; \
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

# The flat check must fail on constraints without the 10% derate on the port groups' SRAMs, late
# and early at all 16 of them.
check-flat-derate-fault: $(CHECK_FINAL)
	mkdir -p $(CHECKS_DIR)/cases
	$(PYTHON) tests/cases/sram_derate_sdc.py $(TOP_SDC) $(CHECKS_DIR)/cases/no_sram_derate.sdc
	if $(call flat_session,$(CHECKS_DIR)/derate_fault.log,\
	    $(CHECK_ENV) SDC_FILE=$(CHECKS_DIR)/cases/no_sram_derate.sdc FLAT_SPEF=$(PARASITICS)/router_SS.spef \
	    CHECK_MODE=func CHECK_CORNER=SS CHECKS=); then \
	  echo "flat check passed constraints without the SRAM derate"; exit 1; \
	fi
	grep -h "^FIGURE flat_sram\|^FAIL SRAM\|^FLAT" $(CHECKS_DIR)/derate_fault.log.out
	grep -q "^FAIL SRAM derate off 1.10 late at 16 and off 0.90 early at 16 of 16 SRAMs in func_SS" $(CHECKS_DIR)/derate_fault.log.out
	echo "CHECK FLAT DERATE FAULT PASS: constraints without the SRAM derate fail at all 16 SRAMs"

# The flat check must fail on the plane SPEF with each boundary net left in its two parts, as
# each level's own SPEF gives it. These sessions also give the clock arrival and port-group slack
# that the unjoined parasitics give.
UNJOINED := $(CHECKS_DIR)/cases/unjoined
check-flat-unjoined-fault: $(PG)/7_final.v $(FINAL_TOP)/7_final.v \
    $(foreach corner,$(FLAT_CORNERS),$(FINAL_TOP)/7_final_$(corner).spef $(PG)/7_final_$(corner).spef)
	mkdir -p $(UNJOINED)
	for corner in $(FLAT_CORNERS); do \
	  $(PYTHON) tests/cases/unjoined_spef.py --top $(FINAL_TOP)/7_final_$$corner.spef --partition $(PG)/7_final_$$corner.spef \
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

# The read path report must fail on constraints that cut the drop counters from the read data.
check-drop-read-fault: $(CHECK_FINAL)
	mkdir -p $(CHECKS_DIR)/cases
	$(PYTHON) tests/cases/clock_fault_sdc.py $(TOP_SDC) $(CHECKS_DIR)/cases/drop_read_cut.sdc --cut-drop-read
	if $(call flat_session,$(CHECKS_DIR)/drop_read_fault.log,\
	    $(CHECK_ENV) FLAT_SPEF=$(PARASITICS)/router_SS.spef SDC_FILE=$(CHECKS_DIR)/cases/drop_read_cut.sdc \
	    CHECK_MODE=func CHECK_CORNER=SS CHECKS=drop_read); then \
	  echo "read path report passed constraints without a path from the drop counters"; exit 1; \
	fi
	grep -h "^FAIL\|^FLAT" $(CHECKS_DIR)/drop_read_fault.log.out
	grep -q "^FAIL no timed setup path from the drop counters" $(CHECKS_DIR)/drop_read_fault.log.out
	echo "CHECK DROP READ FAULT PASS: constraints that cut the drop counters' read path fail"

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

# SLVT share over both levels, and a partition with 60% of its RVT and LVT cells made SLVT, which
# must fail
check-slvt: $(PG)/7_final.v $(FINAL_TOP)/7_final.v
	$(PYTHON) scripts/check_slvt.py --top $(FINAL_TOP)/7_final.v --partition $(PG)/7_final.v

check-slvt-fault: $(PG)/7_final.v $(FINAL_TOP)/7_final.v
	mkdir -p $(CHECKS_DIR)/cases
	$(PYTHON) tests/cases/vt_swap.py $(PG)/7_final.v $(CHECKS_DIR)/cases/louvar_pg_slvt.v --share 0.6
	if $(PYTHON) scripts/check_slvt.py --top $(FINAL_TOP)/7_final.v --partition $(CHECKS_DIR)/cases/louvar_pg_slvt.v \
	    > $(CHECKS_DIR)/cases/slvt_fault.log; then \
	  echo "SLVT check passed a partition with 60% of its RVT and LVT cells made SLVT"; exit 1; \
	fi
	grep -h "^FIGURE slvt_share\|^CHECK" $(CHECKS_DIR)/cases/slvt_fault.log
	grep -q "^CHECK SLVT FAIL" $(CHECKS_DIR)/cases/slvt_fault.log
	echo "CHECK SLVT FAULT PASS: a partition with 60% of its RVT and LVT cells made SLVT fails"

# Partition utilization and the channels between partitions
check-partitions: $(PG)/7_final.def $(FINAL_TOP)/7_final.def
	$(PYTHON) scripts/check_partitions.py --top-def $(FINAL_TOP)/7_final.def --partition-def $(PG)/7_final.def \
	  --partition-lef $(PG_VIEWS)/louvar_pg.lef --macro-lefs $(CHECK_MACRO_LEFS)

# A top with the last partition moved 20 um east, and a partition with its top 100 rows dropped,
# must each fail.
PARTITIONS_FAULT := $(CHECKS_DIR)/cases/partitions

check-partitions-fault: $(PG)/7_final.def $(FINAL_TOP)/7_final.def
	mkdir -p $(PARTITIONS_FAULT)
	$(PYTHON) tests/cases/floorplan_fault.py $(FINAL_TOP)/7_final.def $(PARTITIONS_FAULT)/moved.def --move u_pg3 20
	$(PYTHON) tests/cases/floorplan_fault.py $(PG)/7_final.def $(PARTITIONS_FAULT)/rows.def --drop-rows 100
	if $(PYTHON) scripts/check_partitions.py --top-def $(PARTITIONS_FAULT)/moved.def --partition-def $(PG)/7_final.def \
	    --partition-lef $(PG_VIEWS)/louvar_pg.lef --macro-lefs $(CHECK_MACRO_LEFS) > $(PARTITIONS_FAULT)/moved.log; then \
	  echo "partition check passed a partition moved 20 um east"; exit 1; \
	fi
	grep -h "^FAIL\|^CHECK" $(PARTITIONS_FAULT)/moved.log
	grep -q "^FAIL channel 2 to 3" $(PARTITIONS_FAULT)/moved.log
	if $(PYTHON) scripts/check_partitions.py --top-def $(FINAL_TOP)/7_final.def --partition-def $(PARTITIONS_FAULT)/rows.def \
	    --partition-lef $(PG_VIEWS)/louvar_pg.lef --macro-lefs $(CHECK_MACRO_LEFS) > $(PARTITIONS_FAULT)/rows.log; then \
	  echo "partition check passed a partition with 100 rows dropped"; exit 1; \
	fi
	grep -h "^FAIL\|^CHECK" $(PARTITIONS_FAULT)/rows.log
	grep -q "^FAIL partition utilization" $(PARTITIONS_FAULT)/rows.log
	echo "CHECK PARTITIONS FAULT PASS: a moved partition and a partition with rows dropped fail"

# Four-state reset of the top's RTL
include tools/simulate.mk
include flow/reset_x.mk

RESET_X_RTL := rtl
CHECK_RTL_FILES = $(patsubst rtl/%,$(RESET_X_RTL)/%,rtl/louvar_pkg.sv $(sort $(wildcard rtl/common/*.sv)) \
  $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/pg/*.sv))) \
  macros/louvar_pll/louvar_pll_model.sv macros/sram/fakeram_256x128.v macros/sram/fakeregfile_128x64.v
RESET_X_FILES = $(CHECK_RTL_FILES) flow/checks/reset_x_tb.sv

check-reset-x: $(RESET_X_FILES)
	mkdir -p $(CHECKS_DIR)
	printf '%s\n' $(RESET_X_FILES) > $(CHECKS_DIR)/reset_x.f
	$(call simulate,$(CHECKS_DIR)/reset_x.f,reset_x_tb,$(CHECKS_DIR)/reset_x.log)

# An egress unit that never clears eg_valid must fail. The RTL as it is must pass first.
RESET_X_FAULT := $(CHECKS_DIR)/cases/reset_x

check-reset-x-fault: check-reset-x
	$(PYTHON) tests/cases/reset_x_fault.py $(CHECKS_DIR)/reset_x.f $(RESET_X_FAULT) --source $(RESET_X_RTL)/top/egress.sv
	if ( $(call simulate,$(RESET_X_FAULT)/reset_x_fault.f,reset_x_tb,$(RESET_X_FAULT)/reset_x.log) ); then \
	  echo "reset check passed an egress unit that never clears eg_valid"; exit 1; \
	fi
	grep -q "CHECK RESET X FAIL: [0-9]* unknown samples on control outputs" $(RESET_X_FAULT)/reset_x.log
	echo "CHECK RESET X FAULT PASS: an egress unit that never clears eg_valid fails"

# An AXI slave whose ready and valid outputs, handshakes and writes ignore live must fail on
# those outputs while the AXI domain is in reset.
RESET_X_AXI_FAULT := $(CHECKS_DIR)/cases/reset_x_axi

check-reset-x-axi-fault: check-reset-x
	$(PYTHON) tests/cases/axi_live_fault.py $(CHECKS_DIR)/reset_x.f $(RESET_X_AXI_FAULT) --source $(RESET_X_RTL)/top/ctrl_axi.sv
	if ( $(call simulate,$(RESET_X_AXI_FAULT)/reset_x.f,reset_x_tb,$(RESET_X_AXI_FAULT)/reset_x.log) ); then \
	  echo "reset check passed an AXI slave that ignores live"; exit 1; \
	fi
	grep -q "CHECK RESET X FAIL: [0-9]* samples with an AXI ready or valid output unknown or high while the AXI domain is in reset" \
	  $(RESET_X_AXI_FAULT)/reset_x.log
	echo "CHECK RESET X AXI FAULT PASS: an AXI slave that ignores live fails"

# The AXI slave from the power-up state of its ready and valid flops, with a read of ID and,
# in a second run, a write of PLL_CFG presented from the release of rst_n
AXI_POWERUP_DIR := $(CHECKS_DIR)/axi_powerup
AXI_POWERUP_FILES = $(CHECK_RTL_FILES) flow/checks/axi_powerup_tb.sv
AXI_POWERUP_CASES := read write

check-axi-powerup: $(AXI_POWERUP_FILES)
	mkdir -p $(AXI_POWERUP_DIR)
	printf '%s\n' $(AXI_POWERUP_FILES) > $(AXI_POWERUP_DIR)/axi_powerup.f
	failed=0; \
	for case in $(AXI_POWERUP_CASES); do \
	  { cat $(AXI_POWERUP_DIR)/axi_powerup.f; echo +case=$$case; } > $(AXI_POWERUP_DIR)/$$case.f; \
	  ( $(call simulate,$(AXI_POWERUP_DIR)/$$case.f,axi_powerup_tb,$(AXI_POWERUP_DIR)/$$case.log) ) || failed=1; \
	  grep -q "^CHECK AXI POWERUP PASS: $$case case" $(AXI_POWERUP_DIR)/$$case.log || failed=1; \
	done; \
	exit $$failed

# The same runs on an AXI slave that ignores live must fail in both cases.
AXI_POWERUP_FAULT := $(AXI_POWERUP_DIR)/fault

check-axi-powerup-fault: check-axi-powerup
	$(PYTHON) tests/cases/axi_live_fault.py $(AXI_POWERUP_DIR)/axi_powerup.f $(AXI_POWERUP_FAULT) \
	  --source $(RESET_X_RTL)/top/ctrl_axi.sv
	for case in $(AXI_POWERUP_CASES); do \
	  { cat $(AXI_POWERUP_FAULT)/axi_powerup.f; echo +case=$$case; } > $(AXI_POWERUP_FAULT)/$$case.f; \
	  if ( $(call simulate,$(AXI_POWERUP_FAULT)/$$case.f,axi_powerup_tb,$(AXI_POWERUP_FAULT)/$$case.log) ); then \
	    echo "power-up check passed an AXI slave that ignores live in the $$case case"; exit 1; \
	  fi; \
	  grep -q "CHECK AXI POWERUP FAIL: [0-9]* samples with an AXI ready or valid output unknown or high" \
	    $(AXI_POWERUP_FAULT)/$$case.log || exit 1; \
	done
	echo "CHECK AXI POWERUP FAULT PASS: an AXI slave that ignores live fails the read and the write case"

# Shift through every chain of the routed netlists. The kit models RVT cells only, so the LVT
# and SLVT models are renamed copies, and fill, decap and tap cells get empty modules.
SCAN_DIR := $(CHECKS_DIR)/scan
CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)

check-scan: $(PG)/7_final.v $(FINAL_TOP)/7_final.v flow/checks/scan_shift_tb.sv
	mkdir -p $(SCAN_DIR)
	$(PYTHON) scripts/scan_chains.py --top $(FINAL_TOP)/7_final.v --partition $(PG)/7_final.v --out $(SCAN_DIR)/chains.svh
	for model in $(CELL_MODELS); do \
	  cp $$model $(SCAN_DIR)/; \
	  for flavour in L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(SCAN_DIR)/$$(basename $$model .v)_$$flavour.v; \
	  done; \
	done
	grep -ohE "^\s+(FILLER|DECAP|TAPCELL)\w+" $(PG)/7_final.v $(FINAL_TOP)/7_final.v | sort -u \
	  | awk '{ print "module " $$1 "; endmodule" }' > $(SCAN_DIR)/physical.v
	ls $(SCAN_DIR)/asap7sc7p5t_*.v > $(SCAN_DIR)/scan.f
	printf '%s\n' $(SCAN_DIR)/physical.v macros/sram/fakeram_256x128.v macros/sram/fakeregfile_128x64.v \
	  macros/louvar_pll/louvar_pll_model.sv $(PG)/7_final.v $(FINAL_TOP)/7_final.v +incdir+$(SCAN_DIR) \
	  flow/checks/scan_shift_tb.sv >> $(SCAN_DIR)/scan.f
	$(call simulate_netlist,$(SCAN_DIR)/scan.f,scan_shift_tb,$(SCAN_DIR)/scan.log)

# A top netlist with one scan flop's scan input tied low must fail against the chains of the
# netlist as built, which must pass first.
SCAN_FAULT := $(SCAN_DIR)/fault

check-scan-fault: check-scan
	mkdir -p $(SCAN_FAULT)
	$(PYTHON) tests/cases/scan_fault.py $(FINAL_TOP)/7_final.v $(SCAN_FAULT)/louvar_sch.v
	sed 's|^$(FINAL_TOP)/7_final.v$$|$(SCAN_FAULT)/louvar_sch.v|' $(SCAN_DIR)/scan.f > $(SCAN_FAULT)/scan.f
	grep -qx "$(SCAN_FAULT)/louvar_sch.v" $(SCAN_FAULT)/scan.f
	if ( $(call simulate_netlist,$(SCAN_FAULT)/scan.f,scan_shift_tb,$(SCAN_FAULT)/scan.log) ); then \
	  echo "scan check passed a chain with a scan input tied low"; exit 1; \
	fi
	grep -q "CHECK SCAN FAIL: [0-9]* faults" $(SCAN_FAULT)/scan.log
	echo "CHECK SCAN FAULT PASS: a chain with a scan input tied low fails"

# Drop on the PLL supply from the top's sign-off run
SIGNOFF_IR := $(BUILD)/signoff/$(FINAL_TOP_SIGNOFF)/ir

check-vdda:
	$(PYTHON) scripts/check_vdda.py --ir-dir $(SIGNOFF_IR) --net VDDA

# A drop report over the limit, and one whose net also feeds a core cell, must each fail.
VDDA_FAULT := $(CHECKS_DIR)/cases/vdda

check-vdda-fault:
	$(PYTHON) tests/cases/vdda_report.py $(VDDA_FAULT)/drop --drop-mv 15
	if $(PYTHON) scripts/check_vdda.py --ir-dir $(VDDA_FAULT)/drop --net VDDA > $(VDDA_FAULT)/drop.log; then \
	  echo "VDDA check passed a 15 mV drop"; exit 1; \
	fi
	grep -q "^CHECK VDDA FAIL" $(VDDA_FAULT)/drop.log
	$(PYTHON) tests/cases/vdda_report.py $(VDDA_FAULT)/stranger --drop-mv 2 --stranger
	if $(PYTHON) scripts/check_vdda.py --ir-dir $(VDDA_FAULT)/stranger --net VDDA > $(VDDA_FAULT)/stranger.log; then \
	  echo "VDDA check passed a core cell on the PLL supply"; exit 1; \
	fi
	grep -q "the net also feeds" $(VDDA_FAULT)/stranger.log
	echo "CHECK VDDA FAULT PASS: a 15 mV drop and a core cell on the PLL supply fail"

# PLL keep-out and the PLL supply's isolation from the core grid on the final top, and a
# planted fault of each kind, which must fail
KEEPOUT_FAULT := $(CHECKS_DIR)/cases/keepout

check-keepout-final: $(FINAL_TOP)/7_final.def
	$(OPENROAD) -python -exit scripts/check_pll_keepout.py --def $(FINAL_TOP)/7_final.def \
	  --lef $(TOP_KIT_LEFS) $(TOP_MACRO_LEFS)

check-keepout-final-fault: $(FINAL_TOP)/7_final.def
	mkdir -p $(KEEPOUT_FAULT)
	for fault in cell wire short; do \
	  $(OPENROAD) -python -exit tests/cases/pll_keepout_fault.py --def $(FINAL_TOP)/7_final.def \
	    --lef $(TOP_KIT_LEFS) $(TOP_MACRO_LEFS) --fault $$fault --out $(KEEPOUT_FAULT)/$$fault.def || exit 1; \
	  if $(OPENROAD) -python -exit scripts/check_pll_keepout.py --def $(KEEPOUT_FAULT)/$$fault.def \
	      --lef $(TOP_KIT_LEFS) $(TOP_MACRO_LEFS) > $(KEEPOUT_FAULT)/$$fault.log 2>&1; then \
	    echo "keep-out check passed a planted $$fault fault"; exit 1; \
	  fi; \
	  grep -q "^PLL KEEPOUT FAIL" $(KEEPOUT_FAULT)/$$fault.log || exit 1; \
	done
	echo "CHECK KEEPOUT FAULT PASS: a planted cell, wire and short each fail"

# Every clock sink of the final top behind the gate that synthesis gave it, and a copy with one
# register moved under another gate, which must fail
CLOCK_GATES_FINAL_ENV = $(TOP_ENV) BLOCK_DIR=$(FINAL_TOP) CHECK_STAGE=7_final

check-clock-gates-final: $(FINAL_TOP)/7_final.odb
	$(call layout,flow/common/clock_gates_check.tcl,$(CHECKS_DIR)/clock_gates_final.log,$(CLOCK_GATES_FINAL_ENV))

check-clock-gates-final-fault: $(FINAL_TOP)/7_final.odb
	if $(call layout,tests/cases/clock_gate_moved.tcl,$(CHECKS_DIR)/clock_gates_final_fault.log,$(CLOCK_GATES_FINAL_ENV)); then \
	  echo "clock gate check passed a register moved under another gate"; exit 1; \
	fi
	grep -q "is clocked behind" $(CHECKS_DIR)/clock_gates_final_fault.log
	echo "CHECK CLOCK GATES FINAL FAULT PASS: a register moved under another gate fails"

# The top's sign-off configuration holds a copy of its feed points. It must equal what the power
# grid stage wrote, and must fail against a copy with one point moved.
POWER_SOURCE_CONFIGS := signoff/louvar_sch.toml

check-power-sources: $(TOP)/2_pdn.odb
	status=0; \
	for config in $(POWER_SOURCE_CONFIGS); do \
	  echo "$$config:"; \
	  $(PYTHON) scripts/check_power_sources.py --grid $(TOP)/power_sources.toml --config $$config || status=1; \
	done; \
	exit $$status

check-power-sources-fault: $(TOP)/2_pdn.odb
	mkdir -p $(CHECKS_DIR)
	$(PYTHON) tests/cases/power_sources_fault.py --grid $(TOP)/power_sources.toml --out $(CHECKS_DIR)/power_sources_fault.toml
	for config in $(POWER_SOURCE_CONFIGS); do \
	  if $(PYTHON) scripts/check_power_sources.py --grid $(CHECKS_DIR)/power_sources_fault.toml \
	      --config $$config > $(CHECKS_DIR)/power_sources_fault.log; then \
	    echo "power source check passed a moved feed point against $$config"; exit 1; \
	  fi; \
	  grep "^FAIL" $(CHECKS_DIR)/power_sources_fault.log || exit 1; \
	done
	echo "CHECK POWER SOURCES FAULT PASS: a moved feed point fails against $(POWER_SOURCE_CONFIGS)"

# Gaps at short edges
# The design rule manual sets the spacing of LISD, LIG and M1 to M3 by the lengths of the facing
# edges (rules S.2 to S.5: 25 nm tip to side, 27 or 31 nm tip to tip). The sign-off deck drops
# each such gap whose marker touches an edge of 36 nm or more, which the long side facing a tip,
# or the sides beside it, always are, and it reads sampled windows of a large die. This check
# measures those rules on the whole die of both levels.
SHORT_EDGES := $(CHECKS_DIR)/short_edges

check-short-edges: $(PG)/7_final.odb $(FINAL_TOP)/7_final.odb
	mkdir -p $(SHORT_EDGES)
	status=0; \
	for level in louvar_pg:$(PG) $(TOP_NAME):$(FINAL_TOP); do \
	  $(PYTHON) scripts/short_edge_gaps.py --gds $${level#*:}/7_final.gds --top $${level%%:*} \
	    > $(SHORT_EDGES)/$${level%%:*}.txt || status=1; \
	  cat $(SHORT_EDGES)/$${level%%:*}.txt; \
	done; \
	exit $$status

# Every rule's gap 1 nm short must fail once each, the same gaps at their values must pass, and a
# layout without M3 can't be measured.
check-short-edges-fault:
	mkdir -p $(SHORT_EDGES)
	$(PYTHON) tests/cases/short_edge_gaps_cases.py $(SHORT_EDGES)/under.gds --gap under
	$(PYTHON) tests/cases/short_edge_gaps_cases.py $(SHORT_EDGES)/at.gds --gap at
	$(PYTHON) tests/cases/short_edge_gaps_cases.py $(SHORT_EDGES)/no_m3.gds --gap at --drop M3
	$(PYTHON) scripts/short_edge_gaps.py --gds $(SHORT_EDGES)/under.gds > $(SHORT_EDGES)/under.log; \
	  test $$? -eq 1 || { cat $(SHORT_EDGES)/under.log; echo "short gaps did not fail"; exit 1; }
	test `grep -c ": 1 gaps under" $(SHORT_EDGES)/under.log` -eq 18 || { cat $(SHORT_EDGES)/under.log; exit 1; }
	$(PYTHON) scripts/short_edge_gaps.py --gds $(SHORT_EDGES)/at.gds > $(SHORT_EDGES)/at.log \
	  || { cat $(SHORT_EDGES)/at.log; echo "gaps at their rule's value failed"; exit 1; }
	test `grep -c ": 0 gaps under" $(SHORT_EDGES)/at.log` -eq 18
	$(PYTHON) scripts/short_edge_gaps.py --gds $(SHORT_EDGES)/no_m3.gds > $(SHORT_EDGES)/no_m3.log; \
	  test $$? -eq 2 || { cat $(SHORT_EDGES)/no_m3.log; echo "a layout without M3 did not stop the check"; exit 1; }
	echo "CHECK SHORT EDGES FAULT PASS: 18 gaps 1 nm short fail, the same gaps at their values pass, a missing layer stops the check"

# Hold buffers
# Cells whose names begin with hold, as the hold repair names its buffers, in each level's final
# DEF. The top may hold 2,500 and the port group fewer than 2,825.
HOLD_BUFFERS := $(CHECKS_DIR)/hold_buffers
TOP_HOLD_BUFFERS_MAX := 2500
PG_HOLD_BUFFERS_MAX := 2824

check-hold-buffers: $(PG)/7_final.def $(FINAL_TOP)/7_final.def
	status=0; \
	$(PYTHON) scripts/hold_buffers.py --def $(PG)/7_final.def --level louvar_pg --max $(PG_HOLD_BUFFERS_MAX) || status=1; \
	$(PYTHON) scripts/hold_buffers.py --def $(FINAL_TOP)/7_final.def --level $(TOP_NAME) --max $(TOP_HOLD_BUFFERS_MAX) || status=1; \
	exit $$status

# One buffer over the bar must fail, the bar itself must pass, and a DEF whose components don't
# match their declared count, or that has none, can't be counted.
check-hold-buffers-fault:
	mkdir -p $(HOLD_BUFFERS)
	$(PYTHON) tests/cases/hold_buffer_cases.py $(HOLD_BUFFERS)/over.def --count 2501
	$(PYTHON) tests/cases/hold_buffer_cases.py $(HOLD_BUFFERS)/at.def --count 2500
	$(PYTHON) tests/cases/hold_buffer_cases.py $(HOLD_BUFFERS)/miscounted.def --count 2500 --declared 2600
	$(PYTHON) tests/cases/hold_buffer_cases.py $(HOLD_BUFFERS)/empty.def --count 2500 --no-components
	$(PYTHON) scripts/hold_buffers.py --def $(HOLD_BUFFERS)/over.def --level over --max 2500; \
	  test $$? -eq 1 || { echo "2,501 hold buffers did not fail"; exit 1; }
	$(PYTHON) scripts/hold_buffers.py --def $(HOLD_BUFFERS)/at.def --level at --max 2500 \
	  || { echo "2,500 hold buffers failed"; exit 1; }
	for case in miscounted empty; do \
	  $(PYTHON) scripts/hold_buffers.py --def $(HOLD_BUFFERS)/$$case.def --level $$case --max 2500; \
	  test $$? -eq 2 || { echo "the $$case DEF did not stop the count"; exit 1; }; \
	done
	echo "CHECK HOLD BUFFERS FAULT PASS: 2,501 fail, 2,500 pass, a miscounted or empty section stops the count"
