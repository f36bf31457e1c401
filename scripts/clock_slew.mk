# CLOCK TRANSITIONS
# Every clock pin of each sign-off configuration against the constraints'
# limit on clock paths, in each mode at each corner, on the parasitics of
# the configuration's last whole sign-off run (scripts/clock_slew.py). The
# check builds nothing itself.
CLOCK_SLEW_CONFIGS ?= mdp_subch bracken_mdp mdp_subch_b0 bracken_mdp_b0 mdp_subch_c0 bracken_mdp_c0
CLOCK_SLEW_OUT = build/clock_slew
CLOCK_SLEW_CASE = tests/cases/clock_slew_weak_end_buffer.sed
CLOCK_SLEW = python3 scripts/clock_slew.py --session "$(SLEW_SESSION)" --jobs 4

.PHONY: clock-slew clock-slew-fails

clock-slew: scripts/clock_slew.py scripts/clock_slew.tcl
	@$(CLOCK_SLEW) --out $(CLOCK_SLEW_OUT) $(foreach config,$(CLOCK_SLEW_CONFIGS),signoff/$(config).toml)

# The case weakens the partition's macro clock driver in a copy of its DEF,
# read with the partition's sign-off parasitics, and the check must fail on
# that pin at the slow corner.
clock-slew-fails: scripts/clock_slew.py scripts/clock_slew.tcl $(CLOCK_SLEW_CASE)
	@mkdir -p $(CLOCK_SLEW_OUT)/case
	@fault=$$(sed -n '1s/^# fault: //p' $(CLOCK_SLEW_CASE)); \
	sed -f $(CLOCK_SLEW_CASE) build/mdp_subch/final.def > $(CLOCK_SLEW_OUT)/case/final.def || exit 1; \
	if cmp -s build/mdp_subch/final.def $(CLOCK_SLEW_OUT)/case/final.def; then \
	  echo "clock-slew-fails: $(CLOCK_SLEW_CASE) changed nothing"; exit 1; \
	fi; \
	$(CLOCK_SLEW) --out $(CLOCK_SLEW_OUT)/case --def mdp_subch=$(CLOCK_SLEW_OUT)/case/final.def signoff/mdp_subch.toml \
	  > $(CLOCK_SLEW_OUT)/case.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^clock slew FAIL: mdp_subch:electrical:slew/func/SS: .*worst $$fault" $(CLOCK_SLEW_OUT)/case.log; then \
	  grep -h "FAIL" $(CLOCK_SLEW_OUT)/case.log; echo "clock-slew-fails: $(CLOCK_SLEW_CASE) fails as it must ($$fault)"; \
	else \
	  cat $(CLOCK_SLEW_OUT)/case.log; echo "clock-slew-fails: the check did not fail on $$fault (exit $$status)"; exit 1; \
	fi
