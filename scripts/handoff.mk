# HAND-OFF VIEWS
# GDS, DEF, LEF, Liberty by corner, netlist, SPEF and the constraints of each
# level, A0 and B0, in build/handoff/REVISION/LEVEL/.
.PHONY: handoff

handoff:
	$(MAKE) --no-print-directory final views LEVEL=mdp_subch
	$(MAKE) --no-print-directory final views LEVEL=bracken_mdp
	$(MAKE) --no-print-directory eco-b0 LEVEL=bracken_mdp
	bash scripts/handoff.sh
