# TOP CLOCK TREE WINDOW
# The top's registers against the partitions' registers (clock pin and view
# insertion), at each corner from the top's routed database and SPEF, held to
# tree_offset_window in the settings. The check reads what the flow left and
# builds nothing itself.
TREE_BUILD ?= build/bracken_mdp
TREE_BLOCK ?= build/mdp_subch
TREE_SETTINGS ?= flow/bracken_mdp.tcl
TREE_OUT ?= build/tree_window
TREE_CORNERS = slow fast
TREE_CASE = tests/cases/tree_window_narrow.tcl
TREE_CASE_SETTINGS = $(TREE_SETTINGS),$(TREE_CASE)

.PHONY: tree-window tree-window-fails

# Settings, output folder. A session that ends without its verdict fails.
define tree_window_run
test -n "$(TREE_WINDOW_SESSION)" || { echo "tree window FAIL: no layout session is defined"; exit 1; }; \
mkdir -p $(2); failed=0; rm -f $(2)/summary.txt; \
for corner in $(TREE_CORNERS); do \
  summary=$(2)/$$corner.summary; rm -f $$summary; \
  LEVEL=bracken_mdp BUILD=$(TREE_BUILD) THREADS=$(THREADS_bracken_mdp) SDC=constraints/bracken_mdp_flow.sdc \
    BLOCK_LEFS=$(TREE_BLOCK)/views/mdp_subch.lef BLOCK_LIBS=$(TREE_BLOCK)/views/mdp_subch_slow.lib \
    SETTINGS=$(1) CORNER=$$corner SUMMARY=$$summary \
    $(TREE_WINDOW_SESSION) scripts/tree_window.tcl > $(2)/$$corner.log 2>&1; status=$$?; \
  if [ $$status -eq 0 ] && grep -q "^tree window $$corner: offset .*: PASS$$" $$summary; then :; \
  elif [ $$status -ne 0 ] && grep -q "^tree window $$corner FAIL: " $$summary; then failed=1; \
  else \
    tail -n 20 $(2)/$$corner.log; failed=1; \
    echo "tree window $$corner FAIL: the $$corner session ended without a verdict (exit $$status)" >> $$summary; \
  fi; \
  cat $$summary >> $(2)/summary.txt; \
done; \
if [ $$failed -eq 0 ]; then \
  echo "tree window PASS" >> $(2)/summary.txt; \
else \
  echo "tree window FAIL: $$(sed -n 's/^tree window [a-z]* FAIL: //p' $(2)/summary.txt | awk '!seen[$$0]++' | paste -sd ';' | sed 's/;/; /g')" \
    >> $(2)/summary.txt; \
fi; \
cat $(2)/summary.txt; exit $$failed
endef

tree-window: scripts/tree_window.tcl
	@$(call tree_window_run,$(TREE_SETTINGS),$(TREE_OUT))

# The case is read after the settings and narrows the fast window, which the
# released layout misses.
tree-window-fails: scripts/tree_window.tcl $(TREE_CASE)
	@fault=$$(sed -n '1s/^# fault: //p' $(TREE_CASE)); out=$(TREE_OUT)/cases/$(basename $(notdir $(TREE_CASE))); \
	( $(call tree_window_run,$(TREE_CASE_SETTINGS),$$out) ) > /dev/null 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^tree window FAIL: .*$$fault" $$out/summary.txt; then \
	  grep -h "^tree window FAIL" $$out/summary.txt; echo "tree-window-fails: $(TREE_CASE) fails as it must ($$fault)"; \
	else \
	  cat $$out/summary.txt 2>/dev/null; echo "tree-window-fails: $(TREE_CASE) NOT caught (exit $$status)"; exit 1; \
	fi
