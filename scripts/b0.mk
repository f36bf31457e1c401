# B0 FIGURES
# Cells touched against A0, hold-buffer area, setup, hold and data
# transitions of each level's B0 database, as the ECO left them. The check
# builds nothing itself. ECO_ROOT is the folder that holds the levels.
ECO_ROOT ?= build
B0_LEVELS = mdp_subch bracken_mdp
B0_CHECKS = $(ECO_ROOT)/checks
B0_FIGURE_CASES = $(sort $(wildcard tests/cases/b0_figures_*.sed))
b0_block_lefs = $(call commas,$(foreach block,$(BLOCKS_$(1)),$(ECO_ROOT)/$(block)/b0/views/$(block).lef))

# Level, B0 DEF, ECO summary, log
define b0_figures
LEVEL=$(1) A0_DEF=$(ECO_ROOT)/$(1)/final.def B0_DEF=$(2) SUMMARY=$(3) BLOCK_LEFS=$(call b0_block_lefs,$(1)) \
  $(VIEWER) -no_splash -exit scripts/b0_figures.tcl > $(4) 2>&1
endef

.PHONY: b0-figures b0-figures-fails

b0-figures: scripts/b0_figures.tcl scripts/hold_buffer_area.tcl
	@mkdir -p $(B0_CHECKS)
	@failed=0; \
	$(foreach level,$(B0_LEVELS), \
	  $(call b0_figures,$(level),$(ECO_ROOT)/$(level)/b0/final.def,$(ECO_ROOT)/$(level)/b0/eco.summary,$(B0_CHECKS)/b0_figures_$(level).log) \
	    || failed=1; \
	  grep -h '^b0 figures' $(B0_CHECKS)/b0_figures_$(level).log || tail -n 20 $(B0_CHECKS)/b0_figures_$(level).log; \
	  LEVEL=$(level) DEF=$(ECO_ROOT)/$(level)/b0/final.def BLOCK_LEFS=$(call b0_block_lefs,$(level)) \
	    $(VIEWER) -no_splash -exit scripts/hold_buffer_area.tcl > $(B0_CHECKS)/b0_hold_area_$(level).log 2>&1 || failed=1; \
	  grep -h '^hold buffers' $(B0_CHECKS)/b0_hold_area_$(level).log || tail -n 20 $(B0_CHECKS)/b0_hold_area_$(level).log;) \
	exit $$failed

# Each case spoils a copy of the partition's B0 DEF or of its ECO summary, as
# its name says, and the check must fail with the fault that the case names.
b0-figures-fails: scripts/b0_figures.tcl $(B0_FIGURE_CASES)
	@test -n "$(B0_FIGURE_CASES)" || { echo "b0-figures-fails: no case in tests/cases"; exit 1; }
	@mkdir -p $(B0_CHECKS)/cases
	@failed=0; for case in $(B0_FIGURE_CASES); do \
	  name=$$(basename $$case .sed); \
	  fault=$$(sed -n '1s/^# fault: //p' $$case); \
	  def=$(ECO_ROOT)/mdp_subch/b0/final.def; summary=$(ECO_ROOT)/mdp_subch/b0/eco.summary; \
	  case $$name in \
	    b0_figures_def_*) def=$(B0_CHECKS)/cases/$$name.def; sed -f $$case $(ECO_ROOT)/mdp_subch/b0/final.def > $$def ;; \
	    b0_figures_summary_*) summary=$(B0_CHECKS)/cases/$$name.summary; sed -f $$case $(ECO_ROOT)/mdp_subch/b0/eco.summary > $$summary ;; \
	  esac; \
	  $(call b0_figures,mdp_subch,$$def,$$summary,$(B0_CHECKS)/cases/$$name.log); status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "^b0 figures FAIL: $$fault " $(B0_CHECKS)/cases/$$name.log; then \
	    echo "$$name: fails as it must ($$fault)"; \
	  else \
	    echo "$$name: NOT caught (exit $$status)"; failed=1; \
	  fi; \
	done; exit $$failed
