LEVEL ?= mdp_subch

# REVISIONS
# A0 is the released layout, and B0 its ECO (scripts/b0.mk). C0 is a layout of
# its own from A0's synthesis, with the aging guard and its input budgets in
# the constraints and the settings of flow/c0.tcl, in folders of its own.
REVISION ?= a0
REVISIONS = a0 c0
SUFFIX_a0 =
SUFFIX_c0 = _c0
SUFFIX = $(SUFFIX_$(REVISION))
BUILD = build/$(LEVEL)$(SUFFIX)
SYNTH_BUILD = build/$(LEVEL)

# LEVELS
# Threads are pinned per level so that runs repeat exactly.
LEVELS = mdp_subch bracken_mdp
THREADS_mdp_subch = 8
THREADS_bracken_mdp = 4
THREADS = $(THREADS_$(LEVEL))
BLOCKS_bracken_mdp = mdp_subch
BLOCKS = $(BLOCKS_$(LEVEL))

ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL must be one of $(LEVELS))
endif
ifeq ($(filter $(REVISION),$(REVISIONS)),)
$(error REVISION must be one of $(REVISIONS))
endif

# SOURCES
PACKAGES = $(sort $(wildcard rtl/*_pkg.sv))
RTL = $(PACKAGES) $(filter-out $(PACKAGES),$(sort $(wildcard rtl/*.sv)))
SDC_FLOW = constraints/$(LEVEL)_flow.sdc
FLOW_COMMON = flow/kit.tcl flow/common.tcl flow/$(LEVEL).tcl

# C0 reads the aging guard and, in the partition, its input budgets after the
# flow's constraints.
SDC_LAYOUT_a0 = $(SDC_FLOW)
SDC_LAYOUT_c0 = $(SDC_FLOW) constraints/b0.sdc $(wildcard constraints/$(LEVEL)_c0.sdc)
SDC_LAYOUT = $(SDC_LAYOUT_$(REVISION))
SETTINGS_a0 =
SETTINGS_c0 = flow/c0.tcl
SETTINGS = $(SETTINGS_$(REVISION))
# C0 mends hold by ECO on the routed database before the final stage.
FINAL_FROM_a0 = route
FINAL_FROM_c0 = eco
FINAL_FROM = $(FINAL_FROM_$(REVISION))

# Views and GDS of the hardened partition, made from its routed database
BLOCK_LEFS = $(foreach block,$(BLOCKS),build/$(block)$(SUFFIX)/views/$(block).lef)
BLOCK_LIBS = $(foreach block,$(BLOCKS),build/$(block)$(SUFFIX)/views/$(block)_slow.lib)
BLOCK_GDS = $(foreach block,$(BLOCKS),build/$(block)$(SUFFIX)/final.gds)

.PHONY: synth floorplan pdn scan gplace place cts route final views image picture doc-image signoff ci-place \
  check-floorplan check-floorplan-fails align-trial runs-row ci FORCE

synth: $(SYNTH_BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
scan: $(BUILD)/scan.odb
gplace: $(BUILD)/gplace.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
final: $(BUILD)/final.odb
views: $(BUILD)/views/$(LEVEL).lef
image: $(BUILD)/place.png
picture: $(BUILD)/final.png

# CI
# Through global placement of the partition, with the DEF that the early
# sign-off run reads
ci-place: $(BUILD)/ci/place.def

ci:
	bash scripts/ci.sh

# SIGN-OFF
# Every level from its sources to GDS, one whole sign-off run a level and the
# project's own checks (scripts/signoff.sh). Its failures are the next work.
signoff:
	bash scripts/signoff.sh

# Row of the run table for the placed level
runs-row: $(BUILD)/place.odb
	@bash tools/runs_row.sh $(LEVEL)

# FLOORPLAN CHECK
check-floorplan: $(BUILD)/check_floorplan.ok

.DELETE_ON_ERROR:

include tools/flow.mk
-include model/murphi/model.mk model/model_py.mk tools/bench.mk tools/eco.mk tools/equiv.mk tools/constraints.mk
-include tools/xcheck.mk tools/scanshift.mk tools/flat.mk tools/handoff_read.mk tools/tree_window.mk tools/budget.mk
-include scripts/checks.mk scripts/b0.mk scripts/handoff.mk scripts/lef_match.mk scripts/tree_window.mk scripts/release_match.mk
