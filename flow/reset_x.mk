# Four-state reset check on the final netlists of both levels

.PHONY: check-reset-x-netlist check-reset-x-netlist-fault

RESET_X_NETLIST_DIR = $(CHECKS_DIR)/reset_x_netlist
RESET_X_NETLIST_TB := flow/checks/reset_x_tb.sv flow/checks/reset_x_netlist_tb.sv

# File list of one run, with the kit's cell models prepared as for check-scan
# gates.svh places each clock gate master once with its clock held high, so that its latch never
# opens, and lists every gate of both levels for the latch census.
# $(call reset_x_netlist_files,FOLDER,PARTITION_NETLIST,TOP_NETLIST)
define reset_x_netlist_files
mkdir -p $(1)
for model in $(CELL_MODELS); do \
  cp $$model $(1)/; \
  for flavour in L SL; do \
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(1)/$$(basename $$model .v)_$$flavour.v; \
  done; \
done
grep -ohE "^\s+(FILLER|DECAP|TAPCELL)\w+" $(2) $(3) | sort -u \
  | awk '{ print "module " $$1 "; endmodule" }' > $(1)/physical.v

echo "// Written by flow/reset_x.mk from $(2) and $(3)" > $(1)/gates.svh
grep -ohE "^\s*ICG\w+" $(2) $(3) | sort -u | awk ' \
  { master[NR - 1] = $$1 } \
  END { \
    names = ""; \
    for (i = 0; i < NR; i++) names = names "\"" master[i] "\", "; \
    print "localparam int GATE_MASTERS = " NR ";"; \
    print "localparam string MASTER_NAMES [GATE_MASTERS + 1] = \047{" names "\"\"};"; \
    print "wire [GATE_MASTERS:0] start_probes;"; \
    for (i = 0; i < NR; i++) \
      print master[i] " start_probe_" i " (.CLK(high), .ENA(high), .SE(high), .GCLK(start_probes[" i "]));"; \
  }' >> $(1)/gates.svh
{ grep -oE "^\s*ICG\w+\s+[^ (]+" $(3) | awk '{ print "dut", $$2 }'; \
  for copy in $$(grep -oE "^\s*louvar_pg\s+\S+" $(3) | awk '{ print $$2 }'); do \
    grep -oE "^\s*ICG\w+\s+[^ (]+" $(2) | awk -v copy=$$copy '{ print "dut." copy, $$2 }'; \
  done; } | awk ' \
  BEGIN { print "function automatic int unknown_latches(input bit show);"; print "  int count = 0;" } \
  { \
    name = $$2; sub(/^\\/, "", name); \
    print "  if ($$isunknown(plane." $$1 ".\\" name " .int_fwire_IQ)) begin"; \
    print "    count++;"; \
    print "    if (show && count <= 8) $$display(\"gate latch unknown: " $$1 " " name "\");"; \
    print "  end"; \
  } \
  END { print "  return count;"; print "endfunction"; print "localparam int GATES = " NR ";" }' >> $(1)/gates.svh

ls $(1)/asap7sc7p5t_*.v > $(1)/reset_x.f
printf '%s\n' $(1)/physical.v macros/sram/fakeram_256x128.v macros/sram/fakeregfile_128x64.v \
  macros/louvar_pll/louvar_pll_model.sv $(2) $(3) +incdir+$(1) $(RESET_X_NETLIST_TB) >> $(1)/reset_x.f
endef

check-reset-x-netlist: $(PG)/7_final.v $(FINAL_TOP)/7_final.v $(RESET_X_NETLIST_TB)
	$(call reset_x_netlist_files,$(RESET_X_NETLIST_DIR),$(PG)/7_final.v,$(FINAL_TOP)/7_final.v)
	$(call simulate_netlist,$(RESET_X_NETLIST_DIR)/reset_x.f,reset_x_netlist_tb,$(RESET_X_NETLIST_DIR)/reset_x.log)
	grep -q "^CHECK RESET X PASS" $(RESET_X_NETLIST_DIR)/reset_x.log
	grep -q "^CHECK RESET X NETLIST PASS" $(RESET_X_NETLIST_DIR)/reset_x.log

# A partition netlist whose gate for port 0's first request flag has its test enable left
# floating must fail on unknown partition control outputs. The netlists as built must pass
# first, or the failure would show nothing.
RESET_X_FAULT_DIR = $(RESET_X_NETLIST_DIR)/fault

check-reset-x-netlist-fault: check-reset-x-netlist
	mkdir -p $(RESET_X_FAULT_DIR)
	$(PYTHON) tests/cases/gate_enable_fault.py $(PG)/7_final.v $(RESET_X_FAULT_DIR)/louvar_pg.v
	$(call reset_x_netlist_files,$(RESET_X_FAULT_DIR),$(RESET_X_FAULT_DIR)/louvar_pg.v,$(FINAL_TOP)/7_final.v)
	if ( $(call simulate_netlist,$(RESET_X_FAULT_DIR)/reset_x.f,reset_x_netlist_tb,$(RESET_X_FAULT_DIR)/reset_x.log) ); then \
	  echo "reset check passed a gate with a floating test enable"; exit 1; \
	fi
	grep -q "CHECK RESET X NETLIST FAIL: [0-9]* unknown samples on partition control outputs" $(RESET_X_FAULT_DIR)/reset_x.log
	echo "CHECK RESET X NETLIST FAULT PASS: a gate with a floating test enable fails"
