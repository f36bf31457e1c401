# SLVT SHARE
# Each level and the whole design, from the placed netlists, at most 35%
VT_NETLISTS ?= build/mdp_subch/place.v build/bracken_mdp/place.v
VT_CASE = tests/cases/vt_share_slvt.sed

.PHONY: vt-share vt-share-fails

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

# PARTITION VIEW ARCS
# Every arc of the partition's views starts at the clock or checks against it.
VIEW_LIBS ?= $(foreach corner,slow typical fast,build/mdp_subch/views/mdp_subch_$(corner).lib)
VIEW_CASE = tests/cases/view_arcs_combinational.sed

.PHONY: view-arcs view-arcs-fails

view-arcs: scripts/view_arcs.py
	@python3 scripts/view_arcs.py $(VIEW_LIBS)

view-arcs-fails: scripts/view_arcs.py $(VIEW_CASE)
	@mkdir -p build/checks
	@fault=$$(sed -n 's/^# fault: //p' $(VIEW_CASE)); \
	copy=build/checks/view_case_$(notdir $(firstword $(VIEW_LIBS))); \
	sed -f $(VIEW_CASE) $(firstword $(VIEW_LIBS)) > $$copy || exit 1; \
	if python3 scripts/view_arcs.py $$copy > build/checks/view_case.log 2>&1; then \
	  cat build/checks/view_case.log; echo "view-arcs-fails: $(VIEW_CASE) passed the check"; exit 1; \
	fi; \
	if grep -q "FAIL: .*($$fault)" build/checks/view_case.log; then \
	  grep -h "FAIL" build/checks/view_case.log; echo "view-arcs-fails: $(VIEW_CASE) fails as it must ($$fault)"; \
	else \
	  cat build/checks/view_case.log; echo "view-arcs-fails: the check failed for another reason"; exit 1; \
	fi

# HOLD-BUFFER AREA
# Each level's final DEF, with LEVEL in the path standing for the level. The
# check reads what the flow left and builds nothing itself.
HOLD_AREA_LEVELS = mdp_subch bracken_mdp
HOLD_AREA_DEF ?= build/LEVEL/final.def
HOLD_AREA_CASE = tests/cases/hold_buffer_area_strong.sed
HOLD_AREA_SUFFIX ?=
hold_area_lefs = $(call commas,$(foreach block,$(BLOCKS_$(1)),build/$(block)$(HOLD_AREA_SUFFIX)/views/$(block).lef))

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
