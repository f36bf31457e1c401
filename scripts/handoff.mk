# HAND-OFF VIEWS
# GDS, DEF, LEF, Liberty and SPEF by corner, netlist and the constraints of
# each mode, for both levels at A0 and B0, in build/handoff/REVISION/LEVEL/.
# The views are built here and never committed.

.PHONY: handoff

handoff:
	$(MAKE) --no-print-directory final views LEVEL=mdp_subch
	$(MAKE) --no-print-directory final views LEVEL=bracken_mdp
	$(MAKE) --no-print-directory eco-b0 eco-b0-views LEVEL=bracken_mdp
	bash scripts/handoff.sh

