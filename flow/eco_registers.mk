# Registers that the ECO patches

.PHONY: eco-registers eco-registers-fault

ECO_REGISTER_CLOCKS := ref_clk test_clk
ECO_REGISTER_LIBS = $(TOP_REGFILE_LIB) $(TOP_LIBS_SS)
ECO_REGISTER_SOURCES := eco/registers.txt tools/register_changes.sh tools/register_changes.py

# Every register's next state in the frozen and the patched synthesis, with registers paired by
# name without the cell-type suffix, must differ exactly at the registers in eco/registers.txt.
$(ECO)/registers.txt: $(TOP)/synth/synth.v $(ECO)/synth/synth.v $(call digest,$(ECO_REGISTER_SOURCES))
	$(call register_changes,$(TOP_NAME),$(TOP)/synth/synth.v,$(ECO)/synth/synth.v,$(ECO_REGISTER_CLOCKS),\
	  $(TOP_MACROS),$(ECO_REGISTER_LIBS),eco/registers.txt,$@,$(ECO)/registers) || { rm -f $@; false; }

eco-registers: $(ECO)/registers.txt

# Copies of the patched netlist that must fail the comparison: one with a further register's data
# inverted (one register too many), the frozen netlist itself (every expected register missing) and
# one with a register renamed (names that do not pair).
ECO_REGISTER_FAULT := u_ctrl.u_axi.axi_rdata[16]
ECO_REGISTER_FAULT_DIR := $(ECO)/registers_fault

eco-registers-fault: $(TOP)/synth/synth.v $(ECO)/synth/synth.v
	rm -rf $(ECO_REGISTER_FAULT_DIR)
	mkdir -p $(ECO_REGISTER_FAULT_DIR)
	$(PYTHON) tests/cases/eco_register_fault.py $(ECO)/synth/synth.v $(ECO_REGISTER_FAULT_DIR)/invert.v \
	  --register '$(ECO_REGISTER_FAULT)' --fault invert
	$(PYTHON) tests/cases/eco_register_fault.py $(ECO)/synth/synth.v $(ECO_REGISTER_FAULT_DIR)/rename.v \
	  --register '$(ECO_REGISTER_FAULT)' --fault rename
	cp $(TOP)/synth/synth.v $(ECO_REGISTER_FAULT_DIR)/frozen.v
	for fault in invert frozen rename; do \
	  status=0; \
	  $(call register_changes,$(TOP_NAME),$(TOP)/synth/synth.v,$(ECO_REGISTER_FAULT_DIR)/$$fault.v,\
	    $(ECO_REGISTER_CLOCKS),$(TOP_MACROS),$(ECO_REGISTER_LIBS),eco/registers.txt,\
	    $(ECO_REGISTER_FAULT_DIR)/$$fault.txt,$(ECO_REGISTER_FAULT_DIR)/$$fault) \
	    > $(ECO_REGISTER_FAULT_DIR)/$$fault.log 2>&1 || status=$$?; \
	  grep -v '^register changes: u_' $(ECO_REGISTER_FAULT_DIR)/$$fault.log; \
	  test $$status -ne 0 || { echo "register comparison passed the $$fault case"; exit 1; }; \
	done
	grep -qxF '+ $(ECO_REGISTER_FAULT)' $(ECO_REGISTER_FAULT_DIR)/invert.log
	test `grep -c '^[-+] ' $(ECO_REGISTER_FAULT_DIR)/invert.log` -eq 1
	test `grep -c '^- ' $(ECO_REGISTER_FAULT_DIR)/frozen.log` -eq `grep -c '^u_' eco/registers.txt`
	grep -qF 'register $(ECO_REGISTER_FAULT)_moved is only in the patched netlist' $(ECO_REGISTER_FAULT_DIR)/rename.log
	echo "ECO REGISTERS FAULT PASS: one register too many, every register missing and an unpaired name fail"
