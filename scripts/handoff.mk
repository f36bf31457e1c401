# HAND-OFF VIEWS
# GDS, DEF, LEF, Liberty and SPEF by corner, netlist and the constraints of
# each mode, for both levels at A0, B0 and C0, in build/handoff/REVISION/LEVEL/.
# The views are built here and never committed.

.PHONY: handoff

handoff:
	$(MAKE) --no-print-directory final views LEVEL=mdp_subch
	$(MAKE) --no-print-directory final views LEVEL=bracken_mdp
	$(MAKE) --no-print-directory eco-b0 eco-b0-views LEVEL=bracken_mdp
	$(MAKE) --no-print-directory final views LEVEL=mdp_subch REVISION=c0
	$(MAKE) --no-print-directory final views LEVEL=bracken_mdp REVISION=c0
	bash scripts/handoff.sh

# CHIP-LEVEL READ OF THE HAND-OFF
# Each level and revision as the chip reads it: the views against each other,
# the corner order of the Liberty views, constraints that need nothing of the
# sign-off installation, and chip sessions that place the level as a macro
# under its own constraints. The folder can be any collection laid out as
# make handoff leaves it.
HANDOFF ?= build/handoff
HANDOFF_READ_OUT ?= build/chip
HANDOFF_READ_THREADS = 2
HANDOFF_REVISIONS = a0 b0 c0
HANDOFF_LEVELS = mdp_subch bracken_mdp
# Mode and corner of each chip session. Shift mode is read for its
# constraints alone, so one corner serves it.
HANDOFF_SESSIONS = func:slow func:typical func:fast shift:slow
HANDOFF_CASE_LEVEL = a0/mdp_subch
HANDOFF_CASES = $(sort $(wildcard tests/cases/handoff_read_*.sed))

.PHONY: handoff-read handoff-read-fails

# Revision, level, hand-off folder, output folder. Sets failed in the shell.
define handoff_read_level
mkdir -p $(4); \
python3 scripts/handoff_read.py $(3) $(1) $(2) $(4) > $(4)/views.log 2>&1 || failed=1; \
cat $(4)/views.log; \
for session in $(HANDOFF_SESSIONS); do \
  mode=$${session%:*}; corner=$${session#*:}; log=$(4)/session_$${mode}_$$corner.log; \
  $(call handoff_session,$(1),$(2),$${mode},$${corner},$(3)/$(1)/$(2),$(4)) || failed=1; \
  if ! grep -q "^handoff-read $(1)/$(2) $$mode $$corner: session PASS" $$log; then \
    failed=1; grep -q "^handoff-read .*FAIL" $$log || \
      { tail -n 20 $$log; echo "handoff-read FAIL: $(1)/$(2) $$mode $$corner: the session ended early"; }; \
  fi; \
  grep -h "^handoff-read" $$log; \
done
endef

handoff-read: scripts/handoff_read.py scripts/handoff_read.tcl
	@failed=0; \
	$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS), \
	  $(call handoff_read_level,$(revision),$(level),$(HANDOFF),$(HANDOFF_READ_OUT)/$(revision)/$(level));)) \
	echo "handoff-read $$([ $$failed -eq 0 ] && echo PASS || echo FAIL)"; exit $$failed

# Each case edits one view of a copy of a level's hand-off, the others being
# links to the originals, and the check must fail with the fault it names.
handoff-read-fails: scripts/handoff_read.py scripts/handoff_read.tcl $(HANDOFF_CASES)
	@failed=0; for case in $(HANDOFF_CASES); do \
	  name=$$(basename $$case .sed); \
	  fault=$$(sed -n 's/^# fault: //p' $$case); \
	  view=$$(sed -n 's/^# view: //p' $$case); \
	  from=$$(sed -n 's/^# from: //p' $$case); \
	  level=$$(sed -n 's/^# level: //p' $$case); level=$${level:-$(HANDOFF_CASE_LEVEL)}; \
	  root=$(HANDOFF_READ_OUT)/cases/$$name; \
	  copy=$$root/$$level; \
	  rm -rf $$root; mkdir -p $$copy; \
	  for file in $(HANDOFF)/$$level/*; do ln -s "$$(realpath $$file)" $$copy/; done; \
	  rm -f $$copy/$$view; \
	  sed -f $$case $(HANDOFF)/$$level/$${from:-$$view} > $$copy/$$view || exit 1; \
	  ( failed=0; \
	    $(call handoff_read_level,$${level%/*},$${level#*/},$$root,$$root/out); \
	    exit $$failed ) > $$root/check.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "FAIL: .*$$fault" $$root/check.log; then \
	    grep -h -m 3 "FAIL: .*$$fault" $$root/check.log; echo "$$name: fails as it must ($$fault)"; \
	  else \
	    cat $$root/check.log; echo "$$name: NOT caught (exit $$status)"; failed=1; \
	  fi; \
	done; exit $$failed
