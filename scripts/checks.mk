# SLVT SHARE
# Each level and the whole design, from the placed netlists, at most 35%
VT_NETLISTS ?= build/mdp_subch/place.v build/bracken_mdp/place.v
VT_CASE = tests/cases/vt_share_slvt.sed

# B0 CELL COUNT
# Any stage's DEF of a level with the level's constraints. A routed stage
# gives its SPEF, and its clocks are then propagated.
B0_DEF ?= $(BUILD)/place.def
B0_SPEF ?=
B0_CLOCKS ?=
B0_SDC = constraints/$(LEVEL)_flow.sdc
B0_CASE = tests/cases/b0_hold_uncertainty.sdc
B0_ENV = LEVEL=$(LEVEL) DEF=$(B0_DEF) SDC=$(B0_SDC) SPEF=$(B0_SPEF) CLOCKS=$(B0_CLOCKS) \
  BLOCK_LEFS=$(call commas,$(BLOCK_LEFS)) BLOCK_LIBS=$(call commas,$(BLOCK_LIBS))

.PHONY: vt-share vt-share-fails b0-count b0-count-fails

vt-share: scripts/vt_share.tcl
	@tclsh scripts/vt_share.tcl $(VT_NETLISTS)

# The case turns a copy of the partition's netlist SLVT, and the check must
# fail on the partition.
vt-share-fails: scripts/vt_share.tcl $(VT_CASE)
	@mkdir -p build/checks
	@fault=$$(sed -n 's/^# fault: //p' $(VT_CASE)); \
	copy=build/checks/vt_case_$(notdir $(firstword $(VT_NETLISTS))); \
	sed -f $(VT_CASE) $(firstword $(VT_NETLISTS)) > $$copy || exit 1; \
	if tclsh scripts/vt_share.tcl $$copy $(lastword $(VT_NETLISTS)) > build/checks/vt_case.log 2>&1; then \
	  cat build/checks/vt_case.log; echo "vt-share-fails: $(VT_CASE) passed the check"; exit 1; \
	fi; \
	if grep -q "FAIL: $$fault " build/checks/vt_case.log; then \
	  grep -h "FAIL" build/checks/vt_case.log; echo "vt-share-fails: $(VT_CASE) fails as it must ($$fault)"; \
	else \
	  cat build/checks/vt_case.log; echo "vt-share-fails: the check failed for another reason"; exit 1; \
	fi

# The check reads what the flow left and builds nothing itself.
b0-count: $(B0_SDC) scripts/b0_count.tcl
	@test -f $(B0_DEF) || { echo "b0-count: $(B0_DEF) is missing"; exit 1; }
	@$(B0_ENV) $(VIEWER) -no_splash -exit scripts/b0_count.tcl > $(BUILD)/b0_count.log 2>&1; status=$$?; \
	grep -h '^b0' $(BUILD)/b0_count.log || tail -n 20 $(BUILD)/b0_count.log; exit $$status

# The case raises the hold uncertainty on the partition, and the count must
# go over the limit.
b0-count-fails: constraints/mdp_subch_flow.sdc scripts/b0_count.tcl $(B0_CASE)
	@test -f build/mdp_subch/place.def || { echo "b0-count-fails: build/mdp_subch/place.def is missing"; exit 1; }
	@mkdir -p build/checks
	@fault=$$(sed -n 's/^# fault: //p' $(B0_CASE)); \
	if LEVEL=mdp_subch DEF=build/mdp_subch/place.def SDC=constraints/mdp_subch_flow.sdc EXTRA_SDC=$(B0_CASE) \
	    $(VIEWER) -no_splash -exit scripts/b0_count.tcl > build/checks/b0_case.log 2>&1; then \
	  grep -h '^b0' build/checks/b0_case.log; echo "b0-count-fails: $(B0_CASE) passed the check"; exit 1; \
	fi; \
	if grep -q "^b0 FAIL: $$fault " build/checks/b0_case.log; then \
	  grep -h '^b0' build/checks/b0_case.log; echo "b0-count-fails: $(B0_CASE) fails as it must ($$fault)"; \
	else \
	  tail -n 20 build/checks/b0_case.log; echo "b0-count-fails: the check failed for another reason"; exit 1; \
	fi

# HOLD-BUFFER AREA
# Each level's final DEF, with LEVEL in the path standing for the level. The
# check reads what the flow left and builds nothing itself.
HOLD_AREA_LEVELS = mdp_subch bracken_mdp
HOLD_AREA_DEF ?= build/LEVEL/final.def
HOLD_AREA_CASE = tests/cases/hold_buffer_area_strong.sed
hold_area_lefs = $(call commas,$(foreach block,$(BLOCKS_$(1)),build/$(block)/views/$(block).lef))

.PHONY: hold-buffer-area hold-buffer-area-fails

hold-buffer-area: scripts/hold_buffer_area.tcl
	@mkdir -p build/checks
	@failed=0; \
	$(foreach level,$(HOLD_AREA_LEVELS), \
	  LEVEL=$(level) DEF=$(subst LEVEL,$(level),$(HOLD_AREA_DEF)) BLOCK_LEFS=$(call hold_area_lefs,$(level)) \
	    $(VIEWER) -no_splash -exit scripts/hold_buffer_area.tcl > build/checks/hold_area_$(level).log 2>&1 || failed=1; \
	  grep -h '^hold buffers' build/checks/hold_area_$(level).log || tail -n 20 build/checks/hold_area_$(level).log;) \
	exit $$failed

# The case swaps the partition's hold buffers for stronger ones, and the
# share must go over the limit.
hold-buffer-area-fails: scripts/hold_buffer_area.tcl $(HOLD_AREA_CASE)
	@test -f build/mdp_subch/final.def || { echo "hold-buffer-area-fails: build/mdp_subch/final.def is missing"; exit 1; }
	@mkdir -p build/checks
	@fault=$$(sed -n 's/^# fault: //p' $(HOLD_AREA_CASE)); \
	sed -f $(HOLD_AREA_CASE) build/mdp_subch/final.def > build/checks/hold_area_case.def || exit 1; \
	if LEVEL=mdp_subch DEF=build/checks/hold_area_case.def \
	    $(VIEWER) -no_splash -exit scripts/hold_buffer_area.tcl > build/checks/hold_area_case.log 2>&1; then \
	  grep -h '^hold buffers' build/checks/hold_area_case.log; echo "hold-buffer-area-fails: $(HOLD_AREA_CASE) passed the check"; exit 1; \
	fi; \
	if grep -q "^hold buffers FAIL: $$fault " build/checks/hold_area_case.log; then \
	  grep -h '^hold buffers' build/checks/hold_area_case.log; echo "hold-buffer-area-fails: $(HOLD_AREA_CASE) fails as it must ($$fault)"; \
	else \
	  tail -n 20 build/checks/hold_area_case.log; echo "hold-buffer-area-fails: the check failed for another reason"; exit 1; \
	fi
