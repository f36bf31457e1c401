EQUIVALENCE = eqcheck
SYNTHESIS ?= gatesyn
LAYOUT ?= laypnr

# EQUIVALENCE CHECK
# The last netlist of the CI flow (the level after global placement, with its
# scan chains as the flow left them) is proved against the RTL. eqcheck
# refuses a path through a symbolic link and inputs in its working folder, so
# the job runs in the real build folder with every input in in/ below it.
EQUIV_DEF ?= $(BUILD)/ci/place.def
EQUIV_STAGES ?= $(SYNTH_BUILD)/synth_stages
EQUIV_DIR = $(realpath build)/equiv/$(LEVEL)
EQUIV_BLOCK_LEFS = $(BLOCK_LEFS)
EQUIV_THREADS = 4
EQUIV_WALL_S = 1800
EQUIV_CLOCKS_mdp_subch = clk
EQUIV_CLOCKS_bracken_mdp = clk axi_clk
EQUIV_CLOCKS = $(EQUIV_CLOCKS_$(LEVEL))

# Two clocks need the control rule off. Glitches and crossings between them
# are then left to timing and to the crossing check of sign-off.
EQUIV_CONTROL_RULE = $(if $(word 2,$(EQUIV_CLOCKS)),off,on)

# The slow Liberty of every Vt and the macros, as synthesis reads them
EQUIV_LIBS := $(shell echo 'source flow/kit.tcl; puts [concat $$kit_slow_libs $$kit_macro_libs]' | tclsh 2>/dev/null)
quote_list = $(subst $(space),$(comma) ,$(foreach word,$(1),'$(word)'))

# Findings of the reference that make its x a don't-care
EQUIV_X_FINDINGS = ^(x|undriven|full_case|parallel_case)[[:space:]]

.PHONY: equiv

define equiv_proof
	@test -n "$(realpath build)" || { echo "equiv: no build folder"; exit 1; }
	@test -n "$(EQUIV_LIBS)" || { echo "equiv: flow/kit.tcl gave no Liberty files"; exit 1; }
	@test -d $(EQUIV_STAGES) || { echo "equiv: $(EQUIV_STAGES) is missing, synthesis must write its stages"; exit 1; }
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in

	@echo "equiv: reference of $(LEVEL)"
	@$(SYNTHESIS) ref --top $(LEVEL) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(BLOCKS)) \
	  -I rtl --remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { tail -n 20 $(EQUIV_DIR)/ref.log; exit 1; }

	@echo "equiv: netlist of $(EQUIV_DEF), without the scan outputs"
	@DEF=$(EQUIV_DEF) NETLIST=$(EQUIV_DIR)/in/netlist.v DROP_PORTS='scan_out*' BLOCK_LEFS=$(call commas,$(EQUIV_BLOCK_LEFS)) \
	  $(LAYOUT) -exit scripts/export_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 || { tail -n 20 $(EQUIV_DIR)/netlist.log; exit 1; }
	@cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages

	@golden_x=free; \
	if grep -qE '$(EQUIV_X_FINDINGS)' $(EQUIV_DIR)/in/findings.txt; then \
	  golden_x=dont_care; \
	  echo "equiv: the reference holds x, which is taken as a don't-care:"; \
	  grep -E '$(EQUIV_X_FINDINGS)' $(EQUIV_DIR)/in/findings.txt | head -n 10 | sed 's/^/  /'; \
	fi; \
	sed -e "s|@TOP@|$(LEVEL)|" -e "s|@LIBS@|$(call quote_list,$(EQUIV_LIBS))|" \
	  -e "s|@CLOCKS@|$(call quote_list,$(EQUIV_CLOCKS))|" -e "s|@CONTROL_RULE@|$(EQUIV_CONTROL_RULE)|" \
	  -e "s|@GOLDEN_X@|$$golden_x|" -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL@|$(EQUIV_WALL_S)|" \
	  tools/equiv_job.yaml > $(EQUIV_DIR)/job.yaml

	@echo "equiv: proving, for at most $(EQUIV_WALL_S) s"
	@cd $(EQUIV_DIR) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; \
	grep -h 'Verdict' run.log | sed 's/^.*\] //'; \
	if [ $$status -ne 0 ]; then \
	  tail -n 30 run.log; echo "equiv: $(LEVEL) failed with exit $$status, and only 0 passes"; exit 1; \
	fi
	@echo "equiv: $(LEVEL) is equivalent to its RTL"
endef

equiv: $(EQUIV_DEF) $(SYNTH_BUILD)/synth.v tools/equiv_job.yaml scripts/export_netlist.tcl
	$(equiv_proof)

# B0
# The routed B0 netlist of a level against the RTL, with the stages of its A0
# synthesis as hints. The ECO's folder comes from tools/eco.mk. At the top the
# scan chains pass through the partitions' scan inputs, which the RTL feeds
# from the chain of partitions and which eqcheck compares as pins of the
# black boxes, so a level with blocks is refused here and left to the
# sign-off check, which holds those inputs.
.PHONY: equiv-b0
equiv-b0: EQUIV_DEF = $(ECO_OUT)/final.def
equiv-b0: EQUIV_STAGES = $(ECO_A0)/synth_stages
equiv-b0: EQUIV_DIR = $(realpath build)/equiv/$(LEVEL)_b0
equiv-b0: EQUIV_BLOCK_LEFS = $(ECO_BLOCK_LEFS)
equiv-b0: $(ECO_OUT)/final.def tools/equiv_job.yaml scripts/export_netlist.tcl
	@test -z "$(BLOCKS)" || { echo "equiv-b0: $(LEVEL) holds blocks, whose scan inputs this proof cannot hold"; exit 1; }
	$(equiv_proof)

# C0
# The routed C0 netlist of a level against the RTL, with the stages of the A0
# synthesis that it was laid out from as hints. A level with blocks is left to
# the sign-off check, as at B0.
.PHONY: equiv-c0
equiv-c0: EQUIV_DEF = build/$(LEVEL)_c0/final.def
equiv-c0: EQUIV_STAGES = build/$(LEVEL)/synth_stages
equiv-c0: EQUIV_DIR = $(realpath build)/equiv/$(LEVEL)_c0
equiv-c0: EQUIV_BLOCK_LEFS = $(foreach block,$(BLOCKS),build/$(block)_c0/views/$(block).lef)
equiv-c0: build/$(LEVEL)_c0/final.def tools/equiv_job.yaml scripts/export_netlist.tcl
	@test -z "$(BLOCKS)" || { echo "equiv-c0: $(LEVEL) holds blocks, whose scan inputs this proof cannot hold"; exit 1; }
	$(equiv_proof)
