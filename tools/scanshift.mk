SIMULATOR ?= poppy

# SCAN SHIFT THROUGH EVERY CHAIN
# A random pattern is shifted through the eight chains of the routed netlist
# of a level, with the chain lengths of the flow's scan reports. At the top the
# partitions run from their own netlist.
SCAN_DIR = build/scanshift/$(LEVEL)
SCAN_SEED ?= 1
SCAN_NETLISTS_mdp_subch ?= build/mdp_subch/final.v
SCAN_NETLISTS_bracken_mdp ?= build/bracken_mdp/final.v build/mdp_subch/final.v
SCAN_NETLISTS = $(SCAN_NETLISTS_$(LEVEL))
SCAN_RAMS = tb/models/fakeram7_64x256.sv $(if $(filter bracken_mdp,$(LEVEL)),tb/models/fakeram7_128x64.sv)
SCAN_DEFINES = $(if $(filter bracken_mdp,$(LEVEL)),-D SCAN_TOP)
SCAN_CASE = tests/cases/scan_chain_cut.txt
SCAN_SUFFIX ?=
SCAN_RUN = $(SIMULATOR) sim --top scan_shift_tb --seed $(SCAN_SEED) --timescale 1ns/1ps --threads 4 -nospecify

.PHONY: scanshift scanshift-b0 scanshift-c0 scanshift-fails

define scanshift_run
	@for netlist in $(SCAN_NETLISTS); do \
	  test -f $$netlist || { echo "scanshift: $$netlist is missing, lay out $(LEVEL) first"; exit 1; }; \
	done
	@mkdir -p $(SCAN_DIR)
	@SCAN_SUFFIX=$(SCAN_SUFFIX) tclsh scripts/scan_shift_setup.tcl $(LEVEL) $(SCAN_DIR)
	@bash scripts/kit_cell_models.sh build/scanshift/kit_cells.v
	@printf '%s\n' $(SCAN_NETLISTS) build/scanshift/kit_cells.v $(SCAN_RAMS) tb/scan_shift_tb.sv > $(SCAN_DIR)/files.f
	@echo "scanshift: $(SCAN_NETLISTS)"
	@$(SCAN_RUN) $(SCAN_DEFINES) -f $(SCAN_DIR)/files.f -f $(SCAN_DIR)/lengths.f > $(SCAN_DIR)/sim.log 2>&1; status=$$?; \
	grep -h '^SCAN chain' $(SCAN_DIR)/sim.log; \
	if [ $$status -eq 0 ] && grep -q '^SCAN PASS' $(SCAN_DIR)/sim.log; then \
	  grep -h '^SCAN PASS' $(SCAN_DIR)/sim.log; \
	else \
	  tail -n 20 $(SCAN_DIR)/sim.log; echo "scanshift: $(LEVEL) failed with exit $$status"; exit 1; \
	fi
endef

scanshift: $(SCAN_RAMS) tb/scan_shift_tb.sv scripts/scan_shift_setup.tcl scripts/kit_cell_models.sh
	$(scanshift_run)

# C0
# The C0 chains are stitched again at the tree stage, so the run takes the
# routed netlists and chain reports of the C0 folders.
scanshift-c0: SCAN_DIR = build/scanshift/$(LEVEL)_c0
scanshift-c0: SCAN_SUFFIX = _c0
scanshift-c0: SCAN_NETLISTS = $(if $(filter bracken_mdp,$(LEVEL)),build/bracken_mdp_c0/final.v) build/mdp_subch_c0/final.v
scanshift-c0: $(SCAN_RAMS) tb/scan_shift_tb.sv scripts/scan_shift_setup.tcl scripts/kit_cell_models.sh
	$(scanshift_run)

# B0
# The ECO keeps A0's chains, so the run takes the B0 netlists and A0's chain
# reports.
scanshift-b0: SCAN_DIR = build/scanshift/$(LEVEL)_b0
scanshift-b0: SCAN_NETLISTS = $(if $(filter bracken_mdp,$(LEVEL)),build/bracken_mdp/b0/final.v) build/mdp_subch/b0/final.v
scanshift-b0: $(SCAN_RAMS) tb/scan_shift_tb.sv scripts/scan_shift_setup.tcl scripts/kit_cell_models.sh
	$(scanshift_run)

# The case cuts one chain in a copy of the placed partition's netlist, which
# CI builds, and the run must fail on that chain alone.
SCAN_CASE_NETLIST = build/mdp_subch/place.v

scanshift-fails: tb/scan_shift_tb.sv scripts/scan_shift_setup.tcl scripts/kit_cell_models.sh $(SCAN_CASE)
	@test -f $(SCAN_CASE_NETLIST) || { echo "scanshift-fails: $(SCAN_CASE_NETLIST) is missing"; exit 1; }
	@rm -rf build/scanshift/case
	@mkdir -p build/scanshift/case
	@fault=$$(sed -n 's/^# fault: //p' $(SCAN_CASE)); \
	set -- $$(grep '^chain' $(SCAN_CASE)); \
	tclsh scripts/scan_shift_setup.tcl mdp_subch build/scanshift/case $(SCAN_CASE_NETLIST) $$2 $$4 || exit 1; \
	bash scripts/kit_cell_models.sh build/scanshift/kit_cells.v; \
	printf '%s\n' build/scanshift/case/$(notdir $(SCAN_CASE_NETLIST)) build/scanshift/kit_cells.v \
	  tb/models/fakeram7_64x256.sv tb/scan_shift_tb.sv > build/scanshift/case/files.f; \
	$(SCAN_RUN) -f build/scanshift/case/files.f -f build/scanshift/case/lengths.f > build/scanshift/case/sim.log 2>&1; status=$$?; \
	failed=$$(grep -c 'bits wrong' build/scanshift/case/sim.log); \
	if [ $$status -ne 0 ] && [ "$$failed" -eq 1 ] && grep -q "^SCAN $$fault: .* bits wrong" build/scanshift/case/sim.log; then \
	  grep -h "^SCAN $$fault\|SCAN FAIL" build/scanshift/case/sim.log; \
	  echo "scanshift-fails: $(SCAN_CASE) fails as it must ($$fault)"; \
	else \
	  tail -n 20 build/scanshift/case/sim.log; echo "scanshift-fails: $(SCAN_CASE) was NOT caught (exit $$status)"; exit 1; \
	fi
