SYNTHESIS = gatesyn
LAYOUT = laypnr
VIEWER = openroad

SYNTHESIS_VERSION := $(shell $(SYNTHESIS) --version 2>/dev/null)
LAYOUT_VERSION := $(shell $(LAYOUT) -version 2>/dev/null | tail -n 1)
HOOKS = $(sort $(wildcard tools/hooks/*.tcl))

empty :=
space := $(empty) $(empty)
comma := ,
commas = $(subst $(space),$(comma),$(strip $(1)))

# CONTENT STAMPS
# A stamp holds a digest of its prerequisites' content and of the words given,
# and is rewritten only when that digest changes, so a stage reruns when what
# it reads has changed and not when a file was merely touched.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(strip $(1))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# Runs a tool with its log in the build folder, and shows the log's end if it fails
define logged
	@echo "$(1): $(LEVEL)"
	@$(2) > $(BUILD)/$(1).log 2>&1 || { tail -n 40 $(BUILD)/$(1).log; exit 1; }
endef

# SYNTHESIS

# Every revision is laid out from A0's synthesis, which reads A0's block views.
SYNTH_WORDS = top=$(LEVEL) out=$(SYNTH_BUILD) threads=$(THREADS) sdc=$(SDC_FLOW) \
  rtl=$(call commas,$(RTL)) blocks=$(call commas,$(BLOCKS)) block_libs=$(call commas,$(SYNTH_BLOCK_LIBS))
SYNTH_BLOCK_LIBS = $(foreach block,$(BLOCKS),build/$(block)/views/$(block)_slow.lib)

$(SYNTH_BUILD)/synth.stamp: $(RTL) $(SDC_FLOW) tools/synth.tcl flow/kit.tcl $(SYNTH_BLOCK_LIBS) FORCE
	$(call stamp,$(SYNTHESIS_VERSION) $(SYNTH_WORDS))

$(SYNTH_BUILD)/synth.v: $(SYNTH_BUILD)/synth.stamp
	@echo "synth: $(LEVEL)"
	@$(SYNTHESIS) tools/synth.tcl $(SYNTH_WORDS) > $(SYNTH_BUILD)/synth.log 2>&1 || { tail -n 40 $(SYNTH_BUILD)/synth.log; exit 1; }
	@grep -h "\[FLOW-040\]" $(SYNTH_BUILD)/synth.log

# Trial synthesis of the partition at each accepted alignment depth
ALIGN_DEPTHS = 3 4 5 6
align-trial:
	@for depth in $(ALIGN_DEPTHS); do \
	  trial=build/mdp_subch/align_trial/depth$$depth; \
	  mkdir -p $$trial; \
	  sed -E "s/(localparam int ALIGN_DEPTH = )[0-9]+;/\1$$depth;/" rtl/mdp_pkg.sv > $$trial/mdp_pkg.sv; \
	  rtl=$$(echo $(subst rtl/mdp_pkg.sv,$$trial/mdp_pkg.sv,$(RTL)) | tr ' ' ','); \
	  $(SYNTHESIS) tools/synth.tcl top=mdp_subch out=$$trial threads=8 sdc=constraints/mdp_subch_flow.sdc \
	    rtl=$$rtl blocks= block_libs= > $$trial/synth.log 2>&1 || { tail -n 20 $$trial/synth.log; exit 1; }; \
	  echo "ALIGN_DEPTH $$depth: $$(grep -h '\[FLOW-040\]' $$trial/synth.log)"; \
	done

# LAYOUT
LAYOUT_ENV = LEVEL=$(LEVEL) BUILD=$(BUILD) THREADS=$(THREADS) SDC=$(call commas,$(SDC_LAYOUT)) \
  BLOCK_LEFS=$(call commas,$(BLOCK_LEFS)) BLOCK_LIBS=$(call commas,$(BLOCK_LIBS)) \
  BLOCK_GDS=$(call commas,$(BLOCK_GDS)) FLOW_HOOKS=tools/hooks $(if $(SETTINGS),SETTINGS=$(SETTINGS)) \
  $(if $(SUFFIX),SYNTH_NETLIST=$(SYNTH_BUILD)/synth.v)
LAYOUT_INPUTS = $(FLOW_COMMON) $(SDC_LAYOUT) $(SETTINGS) $(HOOKS) $(BLOCK_LEFS) $(BLOCK_LIBS)

# Stage, input database, scripts
define layout_stage
$(BUILD)/$(1).stamp: $(2) $(3) $(LAYOUT_INPUTS) FORCE
	$$(call stamp,$(LAYOUT_VERSION) $(THREADS))

$(BUILD)/$(1).odb: $(BUILD)/$(1).stamp
	$$(call logged,$(1),$$(LAYOUT_ENV) $(LAYOUT) -exit $(firstword $(3)))
endef

$(eval $(call layout_stage,floorplan,$(SYNTH_BUILD)/synth.v,flow/$(LEVEL)_floorplan.tcl))
$(eval $(call layout_stage,pdn,$(BUILD)/floorplan.odb,flow/$(LEVEL)_pdn.tcl))
$(eval $(call layout_stage,scan,$(BUILD)/pdn.odb,flow/scan.tcl))
$(eval $(call layout_stage,gplace,$(BUILD)/scan.odb,flow/gplace.tcl flow/checks.tcl))
$(eval $(call layout_stage,place,$(BUILD)/gplace.odb,flow/place.tcl flow/report.tcl))
$(eval $(call layout_stage,cts,$(BUILD)/place.odb,flow/$(LEVEL)_cts.tcl flow/report.tcl flow/scan_leaf.tcl))
$(eval $(call layout_stage,route,$(BUILD)/cts.odb,flow/route.tcl flow/report.tcl))
$(eval $(call layout_stage,eco,$(BUILD)/route.odb,flow/eco_hold.tcl $(ECO_SETTINGS)))
$(BUILD)/eco.odb: private SETTINGS += $(ECO_SETTINGS)
$(eval $(call layout_stage,final,$(BUILD)/$(FINAL_FROM).odb $(BLOCK_GDS),flow/final.tcl flow/report.tcl flow/merge_gds.py $(ECO_SETTINGS)))
$(BUILD)/final.odb: private SETTINGS += $(ECO_SETTINGS)

# The final stage writes these beside its database.
$(BUILD)/final.def $(BUILD)/final.gds $(BUILD)/final.v $(BUILD)/final.spef: $(BUILD)/final.odb ;

$(BUILD)/scan.def: $(BUILD)/scan.odb flow/write_def.tcl
	$(call logged,scan_def,$(LAYOUT_ENV) STAGE=scan DEF=$@ $(LAYOUT) -exit flow/write_def.tcl)

$(BUILD)/place.def: $(BUILD)/place.odb flow/write_def.tcl
	$(call logged,place_def,$(LAYOUT_ENV) STAGE=place DEF=$@ $(LAYOUT) -exit flow/write_def.tcl)

$(BUILD)/ci/place.def: $(BUILD)/gplace.odb flow/write_def.tcl
	@mkdir -p $(@D)
	$(call logged,ci_def,$(LAYOUT_ENV) STAGE=gplace DEF=$@ $(LAYOUT) -exit flow/write_def.tcl)

# Views of a hardened level for its parent
$(BUILD)/views.stamp: $(BUILD)/final.odb flow/views.tcl $(LAYOUT_INPUTS) FORCE
	$(call stamp,$(LAYOUT_VERSION) $(THREADS))

$(BUILD)/views/$(LEVEL).lef: $(BUILD)/views.stamp
	@mkdir -p $(@D)
	$(call logged,views_fast,$(LAYOUT_ENV) CORNER=fast $(LAYOUT) -exit flow/views.tcl)
	$(call logged,views_typical,$(LAYOUT_ENV) CORNER=typical $(LAYOUT) -exit flow/views.tcl)
	$(call logged,views_slow,$(LAYOUT_ENV) CORNER=slow $(LAYOUT) -exit flow/views.tcl)

ifneq ($(BLOCKS),)
$(BLOCK_LEFS) $(BLOCK_LIBS): FORCE
	@$(MAKE) --no-print-directory views LEVEL=$(patsubst %$(SUFFIX),%,$(notdir $(patsubst %/views/,%,$(dir $@))))

$(BLOCK_GDS): FORCE
	@$(MAKE) --no-print-directory final LEVEL=$(patsubst %$(SUFFIX),%,$(notdir $(patsubst %/,%,$(dir $@))))
endif

# PICTURES
$(BUILD)/place.png: $(BUILD)/place.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ IMAGE_WIDTH=1600 BLOCK_LEFS=$(call commas,$(BLOCK_LEFS)) \
	  $(VIEWER) -no_splash -exit flow/image.tcl > $(BUILD)/image.log 2>&1

# Routed levels, every placed cell down through the partitions
$(BUILD)/final.png: $(BUILD)/final.gds flow/picture.py
	python3 flow/picture.py $< $@ 1600 > $(BUILD)/picture.log 2>&1

doc-image: build/bracken_mdp/final.gds flow/picture.py
	python3 flow/picture.py $< doc/layout.png 640 > build/doc_image.log 2>&1
	python3 scripts/png_note.py doc/layout.png "Generated by make doc-image from the routed top level."

# FLOORPLAN CHECK
CHECK_DEF ?= $(BUILD)/place.def
CHECK_ENV = LEVEL=$(LEVEL) SETTINGS=flow/$(LEVEL).tcl SCAN_DEF=$(BUILD)/scan.def \
  BLOCK_LEFS=$(call commas,$(BLOCK_LEFS))

$(BUILD)/check_floorplan.ok: $(CHECK_DEF) $(BUILD)/scan.def scripts/check_floorplan.tcl flow/$(LEVEL).tcl
	$(CHECK_ENV) DEF=$(CHECK_DEF) $(VIEWER) -no_splash -exit scripts/check_floorplan.tcl
	@touch $@

# Each case spoils the settings (a .tcl read after them) or the placed DEF (a
# .sed edit of it), and the check must fail with the fault that the case names.
FLOORPLAN_CASES = $(sort $(wildcard tests/cases/floorplan_*))
check-floorplan-fails: build/mdp_subch/place.def build/mdp_subch/scan.def scripts/check_floorplan.tcl
	@mkdir -p build/mdp_subch/cases
	@failed=0; for case in $(FLOORPLAN_CASES); do \
	  name=$$(basename $$case); \
	  fault=$$(sed -n '1s/^# fault: //p' $$case); \
	  settings=flow/mdp_subch.tcl; def=build/mdp_subch/place.def; \
	  case $$case in \
	    *.tcl) settings=$$settings,$$case ;; \
	    *.sed) def=build/mdp_subch/cases/$$name.def; sed -f $$case build/mdp_subch/place.def > $$def ;; \
	  esac; \
	  LEVEL=mdp_subch SETTINGS=$$settings SCAN_DEF=build/mdp_subch/scan.def BLOCK_LEFS= DEF=$$def \
	    $(VIEWER) -no_splash -exit scripts/check_floorplan.tcl > build/mdp_subch/cases/$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "FAULT: .*$$fault" build/mdp_subch/cases/$$name.log; then \
	    echo "$$name: fails as it must ($$fault)"; \
	  else \
	    echo "$$name: NOT caught (exit $$status)"; failed=1; \
	  fi; \
	done; exit $$failed

FORCE:
