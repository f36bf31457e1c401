# TRANSITION CORRELATION
# Data transitions of the final C0 databases on the flow's extraction against
# sign-off's slow-corner parasitics, a session for each (runs/c0_layout.rst,
# section The ECO stage's transition threshold against sign-off).
SLEW_FLOOR ?= 50
SLEW_OUT = build/slew_correlation
SLEW_ENV_mdp_subch = LEVEL=mdp_subch BUILD=build/mdp_subch_c0 THREADS=4 BLOCK_LEFS= BLOCK_LIBS= BLOCK_GDS= \
  SDC=constraints/mdp_subch_func.sdc,constraints/b0.sdc,constraints/mdp_subch_c0.sdc
SLEW_ENV_bracken_mdp = LEVEL=bracken_mdp BUILD=build/bracken_mdp_c0 THREADS=4 BLOCK_GDS= \
  BLOCK_LEFS=build/mdp_subch_c0/views/mdp_subch.lef BLOCK_LIBS=build/mdp_subch_c0/views/mdp_subch_slow.lib \
  SDC=constraints/bracken_mdp_func.sdc,constraints/b0.sdc
SLEW_SIGNOFF_mdp_subch = build/signoff/mdp_subch_c0/parasitics/SS.spef
SLEW_SIGNOFF_bracken_mdp = build/signoff/bracken_mdp_c0/parasitics/SS.spef

.PHONY: slew-correlation

slew-correlation: scripts/slew_correlation.tcl scripts/slew_correlation.py
	@mkdir -p $(SLEW_OUT)
	@for level in mdp_subch bracken_mdp; do \
	  case $$level in mdp_subch) env="$(SLEW_ENV_mdp_subch)"; signoff=$(SLEW_SIGNOFF_mdp_subch);; \
	    *) env="$(SLEW_ENV_bracken_mdp)"; signoff=$(SLEW_SIGNOFF_bracken_mdp);; esac; \
	  for side in flow signoff; do \
	    spef=$$([ $$side = flow ] && echo build/$${level}_c0/final.spef || echo $$signoff); \
	    env $$env SETTINGS=flow/c0.tcl FLOW_HOOKS=tools/hooks FLOOR=$(SLEW_FLOOR) SPEF=$$spef \
	      OUT=$(SLEW_OUT)/$${level}_$$side.tsv $(SLEW_SESSION) scripts/slew_correlation.tcl \
	      > $(SLEW_OUT)/$${level}_$$side.log 2>&1 || { tail -n 20 $(SLEW_OUT)/$${level}_$$side.log; exit 1; }; \
	  done; \
	  echo "$$level:"; \
	  python3 scripts/slew_correlation.py $(SLEW_OUT)/$${level}_flow.tsv $(SLEW_OUT)/$${level}_signoff.tsv || exit 1; \
	done
