# C0 INPUT BUDGETS
# The items of the partition's minimum input delays, read at each corner from
# a top and its partition views with the parasitics of their sign-off runs,
# and from the partition alone. BUDGET_TOP and BUDGET_BLOCK name the sign-off
# run folders, BUDGET_LEVELS the build folders of the two levels.
BUDGET_TOP ?= build/signoff/bracken_mdp
BUDGET_BLOCK ?= build/signoff/mdp_subch
BUDGET_BUILD_TOP ?= build/bracken_mdp
BUDGET_BUILD_BLOCK ?= build/mdp_subch
BUDGET_OUT ?= build/budget
# Both levels' constraints with the aging guard and the minimum input delays
# of A0 (all 0), from which the pins' slacks give the safe minimums
BUDGET_TOP_SDC ?= constraints/bracken_mdp_flow.sdc,constraints/b0.sdc
BUDGET_BLOCK_SDC ?= constraints/mdp_subch_flow.sdc,constraints/b0.sdc

.PHONY: input-budget

input-budget: scripts/input_budget.tcl scripts/input_budget.py
	@mkdir -p $(BUDGET_OUT)
	@for corner in slow fast; do \
	  spef=$$(echo $$corner | sed 's/slow/SS/; s/fast/FF/'); \
	  LEVEL=bracken_mdp BUILD=$(BUDGET_BUILD_TOP) THREADS=4 SDC=$(BUDGET_TOP_SDC) \
	    BLOCK_LEFS=$(BUDGET_BUILD_BLOCK)/views/mdp_subch.lef BLOCK_LIBS=$(BUDGET_BUILD_BLOCK)/views/mdp_subch_slow.lib \
	    BLOCK_GDS= CORNER=$$corner SPEF=$(BUDGET_TOP)/parasitics/$$spef.spef SLACKS=$(BUDGET_OUT)/top_$$corner.slacks \
	    $(LAYOUT) -exit scripts/input_budget.tcl > $(BUDGET_OUT)/top_$$corner.log 2>&1 || { tail -n 20 $(BUDGET_OUT)/top_$$corner.log; exit 1; }; \
	  LEVEL=mdp_subch BUILD=$(BUDGET_BUILD_BLOCK) THREADS=4 SDC=$(BUDGET_BLOCK_SDC) \
	    BLOCK_LEFS= BLOCK_LIBS= BLOCK_GDS= CORNER=$$corner SPEF=$(BUDGET_BLOCK)/parasitics/$$spef.spef SLACKS=$(BUDGET_OUT)/block_$$corner.slacks \
	    $(LAYOUT) -exit scripts/input_budget.tcl > $(BUDGET_OUT)/block_$$corner.log 2>&1 || { tail -n 20 $(BUDGET_OUT)/block_$$corner.log; exit 1; }; \
	  LEVEL=mdp_subch BUILD=$(BUDGET_BUILD_BLOCK) THREADS=4 SDC=$(BUDGET_BLOCK_SDC) DRIVERLESS=$(BUDGET_OUT)/driverless.sdc \
	    BLOCK_LEFS= BLOCK_LIBS= BLOCK_GDS= CORNER=$$corner SPEF=$(BUDGET_BLOCK)/parasitics/$$spef.spef \
	    $(LAYOUT) -exit scripts/input_budget.tcl > $(BUDGET_OUT)/driverless_$$corner.log 2>&1 || { tail -n 20 $(BUDGET_OUT)/driverless_$$corner.log; exit 1; }; \
	  grep -h '^input budget' $(BUDGET_OUT)/top_$$corner.log $(BUDGET_OUT)/block_$$corner.log $(BUDGET_OUT)/driverless_$$corner.log; \
	  python3 scripts/input_budget.py $$corner $(BUDGET_OUT)/top_$$corner.log $(BUDGET_OUT)/top_$$corner.slacks \
	    $(BUDGET_OUT)/block_$$corner.log $(BUDGET_OUT)/driverless_$$corner.log $(BUDGET_OUT)/block_$$corner.slacks || exit 1; \
	done
