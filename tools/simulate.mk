# Simulator command lines for the project's own checks

# Four-state run of a file list; exits non-zero on $error, $fatal or a failed assertion.
# Without both thread options the simulator takes every core.
# $(call simulate,FILE_LIST,TOP,LOG)
simulate = $(SIM) sim --threads $(THREADS) --build-threads $(THREADS) -f $(1) --top $(2) --seed 1 > $(3) 2>&1; status=$$?; \
  grep -h "^FIGURE\|^CHECK\|^X on\|ERROR\|FATAL" $(3); exit $$status

# The same for a netlist with the kit's cell models, timing paths off
# $(call simulate_netlist,FILE_LIST,TOP,LOG)
simulate_netlist = $(SIM) sim --threads $(THREADS) --build-threads $(THREADS) -nospecify -f $(1) --top $(2) --seed 1 \
  > $(3) 2>&1; status=$$?; grep -h "^FIGURE\|^CHECK\|^chain\|^X on\|ERROR\|FATAL" $(3); exit $$status
