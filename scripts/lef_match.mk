# C0 ABSTRACTS AGAINST A0
# Each C0 level must drop into the chip floorplan as A0 does, so its LEF
# keeps A0's outline and pins. LEVEL in a path stands for the level.
LEF_MATCH_LEVELS = mdp_subch bracken_mdp
LEF_MATCH_A0 ?= build/LEVEL/views/LEVEL.lef
LEF_MATCH_C0 ?= build/LEVEL_c0/views/LEVEL.lef
LEF_MATCH_LOGS ?= build/checks
LEF_MATCH_CASE = tests/cases/lef_match_pin_moved.sed

.PHONY: lef-match lef-match-fails

lef-match: scripts/lef_match.py
	@mkdir -p $(LEF_MATCH_LOGS)
	@failed=0; \
	$(foreach level,$(LEF_MATCH_LEVELS), \
	  python3 scripts/lef_match.py $(level) $(subst LEVEL,$(level),$(LEF_MATCH_A0)) $(subst LEVEL,$(level),$(LEF_MATCH_C0)) \
	    > $(LEF_MATCH_LOGS)/lef_match_$(level).log 2>&1 || failed=1; \
	  grep -h '^lef match' $(LEF_MATCH_LOGS)/lef_match_$(level).log || tail -n 20 $(LEF_MATCH_LOGS)/lef_match_$(level).log;) \
	exit $$failed

# The case moves one pin of a copy of the partition's A0 LEF, and the check
# must fail on that pin.
lef-match-fails: scripts/lef_match.py $(LEF_MATCH_CASE)
	@mkdir -p $(LEF_MATCH_LOGS)
	@fault=$$(sed -n 's/^# fault: //p' $(LEF_MATCH_CASE)); \
	pin=$$(sed -n 's/^# pin: //p' $(LEF_MATCH_CASE)); \
	original=$(subst LEVEL,mdp_subch,$(LEF_MATCH_A0)); \
	copy=$(LEF_MATCH_LOGS)/lef_match_case.lef; \
	test -n "$$fault" -a -n "$$pin" || { echo "lef-match-fails: $(LEF_MATCH_CASE) names no fault or pin"; exit 1; }; \
	test -f $$original || { echo "lef-match-fails: $$original is missing"; exit 1; }; \
	sed -f $(LEF_MATCH_CASE) $$original > $$copy || exit 1; \
	if python3 scripts/lef_match.py mdp_subch $$original $$copy > $(LEF_MATCH_LOGS)/lef_match_case.log 2>&1; then \
	  cat $(LEF_MATCH_LOGS)/lef_match_case.log; echo "lef-match-fails: $(LEF_MATCH_CASE) passed the check"; exit 1; \
	fi; \
	if grep '^lef match FAIL: mdp_subch, ' $(LEF_MATCH_LOGS)/lef_match_case.log | grep -qF "$$fault: $$pin ("; then \
	  grep -h "FAIL" $(LEF_MATCH_LOGS)/lef_match_case.log; echo "lef-match-fails: $(LEF_MATCH_CASE) fails as it must ($$fault)"; \
	else \
	  cat $(LEF_MATCH_LOGS)/lef_match_case.log; echo "lef-match-fails: the check failed for another reason"; exit 1; \
	fi
