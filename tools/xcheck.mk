SIMULATOR ?= poppy

# FOUR-STATE CHECK AFTER RESET
# The top is run from unknown register contents through a reset with idle
# inputs, on the RTL and on the synthesized netlists of both levels with the
# kit's cell models. The run passes only with exit 0 and its pass line.
XCHECK_DIR = build/xcheck
XCHECK_SEED ?= 1
XCHECK_NETLISTS ?= build/bracken_mdp/synth.v build/mdp_subch/synth.v
XCHECK_RAMS = tb/models/fakeram7_64x256.sv tb/models/fakeram7_128x64.sv
XCHECK_CASE = tests/cases/xcheck_ready_unreset.sed
XCHECK_RUN = $(SIMULATOR) sim --top xcheck_tb --seed $(XCHECK_SEED) --timescale 1ns/1ps --threads 4

# Folder, source list
define xcheck_sim
	@$(XCHECK_RUN) -f $(1)/files.f $(2) > $(1)/sim.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(1)/sim.log; then \
	  grep -h '^XCHECK PASS' $(1)/sim.log; \
	else \
	  tail -n 30 $(1)/sim.log; echo "xcheck: $(1) failed with exit $$status"; exit 1; \
	fi
endef

.PHONY: xcheck xcheck-rtl xcheck-netlist xcheck-fails

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl: $(RTL) $(wildcard tb/models/*.sv) tb/xcheck_tb.sv
	@mkdir -p $(XCHECK_DIR)/rtl
	@printf '%s\n' $^ > $(XCHECK_DIR)/rtl/files.f
	@echo "xcheck: RTL"
	$(call xcheck_sim,$(XCHECK_DIR)/rtl)

# The netlist flops carry the kit's timing checks, which are left out.
xcheck-netlist: $(XCHECK_RAMS) tb/xcheck_tb.sv scripts/kit_cell_models.sh
	@for netlist in $(XCHECK_NETLISTS); do \
	  test -f $$netlist || { echo "xcheck: $$netlist is missing, synthesize both levels first"; exit 1; }; \
	done
	@mkdir -p $(XCHECK_DIR)/netlist
	@bash scripts/kit_cell_models.sh $(XCHECK_DIR)/kit_cells.v
	@printf '%s\n' $(XCHECK_NETLISTS) $(XCHECK_DIR)/kit_cells.v $(XCHECK_RAMS) tb/xcheck_tb.sv > $(XCHECK_DIR)/netlist/files.f
	@echo "xcheck: netlists $(XCHECK_NETLISTS)"
	$(call xcheck_sim,$(XCHECK_DIR)/netlist,-nospecify)

# The case spoils a copy of one RTL file, and the check must name the port
# that the case gives.
xcheck-fails: $(RTL) $(wildcard tb/models/*.sv) tb/xcheck_tb.sv $(XCHECK_CASE)
	@rm -rf $(XCHECK_DIR)/case
	@mkdir -p $(XCHECK_DIR)/case
	@fault=$$(sed -n 's/^# fault: //p' $(XCHECK_CASE)); \
	file=$$(sed -n 's/^# file: //p' $(XCHECK_CASE)); \
	copy=$(XCHECK_DIR)/case/$$(basename $$file); \
	sed -f $(XCHECK_CASE) $$file > $$copy; \
	if cmp -s $$file $$copy; then echo "xcheck-fails: $(XCHECK_CASE) no longer changes $$file"; exit 1; fi; \
	printf '%s\n' $(filter-out $(XCHECK_CASE),$^) | sed "s|^$$file\$$|$$copy|" > $(XCHECK_DIR)/case/files.f; \
	$(XCHECK_RUN) -f $(XCHECK_DIR)/case/files.f > $(XCHECK_DIR)/case/sim.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^XCHECK $$fault is" $(XCHECK_DIR)/case/sim.log; then \
	  grep -h "^XCHECK $$fault is\|XCHECK FAIL" $(XCHECK_DIR)/case/sim.log; \
	  echo "xcheck-fails: $(XCHECK_CASE) fails as it must ($$fault)"; \
	else \
	  tail -n 20 $(XCHECK_DIR)/case/sim.log; echo "xcheck-fails: $(XCHECK_CASE) was NOT caught (exit $$status)"; exit 1; \
	fi
