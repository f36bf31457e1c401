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

.PHONY: input-budget

input-budget: scripts/input_budget.tcl
	@mkdir -p $(BUDGET_OUT)
	@for corner in slow fast; do \
	  spef=$$(echo $$corner | sed 's/slow/SS/; s/fast/FF/'); \
	  LEVEL=bracken_mdp BUILD=$(BUDGET_BUILD_TOP) THREADS=4 SDC=constraints/bracken_mdp_flow.sdc \
	    BLOCK_LEFS=$(BUDGET_BUILD_BLOCK)/views/mdp_subch.lef BLOCK_LIBS=$(BUDGET_BUILD_BLOCK)/views/mdp_subch_slow.lib \
	    BLOCK_GDS= CORNER=$$corner SPEF=$(BUDGET_TOP)/parasitics/$$spef.spef \
	    $(LAYOUT) -exit scripts/input_budget.tcl > $(BUDGET_OUT)/top_$$corner.log 2>&1 || { tail -n 20 $(BUDGET_OUT)/top_$$corner.log; exit 1; }; \
	  LEVEL=mdp_subch BUILD=$(BUDGET_BUILD_BLOCK) THREADS=4 SDC=constraints/mdp_subch_flow.sdc \
	    BLOCK_LEFS= BLOCK_LIBS= BLOCK_GDS= CORNER=$$corner SPEF=$(BUDGET_BLOCK)/parasitics/$$spef.spef \
	    $(LAYOUT) -exit scripts/input_budget.tcl > $(BUDGET_OUT)/block_$$corner.log 2>&1 || { tail -n 20 $(BUDGET_OUT)/block_$$corner.log; exit 1; }; \
	  grep -h '^input budget' $(BUDGET_OUT)/top_$$corner.log $(BUDGET_OUT)/block_$$corner.log; \
	done
