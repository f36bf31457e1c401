LAYOUT ?= laypnr

# CONSTRAINT CHECK
# The placed design of the CI flow against each SDC of its level. Each SDC is
# read in a session of its own, so that no constraint of one hides a gap in
# another.
CONSTRAINT_DEF ?= $(BUILD)/ci/place.def
CONSTRAINT_SDCS = $(foreach mode,flow func shift,constraints/$(LEVEL)_$(mode).sdc)
CONSTRAINT_ENV = DEF=$(CONSTRAINT_DEF) BLOCK_LEFS=$(call commas,$(BLOCK_LEFS)) BLOCK_LIBS=$(call commas,$(BLOCK_LIBS))
CONSTRAINT_FAULT_CASE = tests/cases/constraints_unmatched_port.sdc
CONSTRAINT_FAULT_DEF ?= build/mdp_subch/ci/place.def
CONSTRAINT_FAULT_TEXT = constraint matches nothing: get_ports ctl_wr_strobe

.PHONY: check-constraints check-constraints-fails

check-constraints: $(CONSTRAINT_DEF) $(CONSTRAINT_SDCS) scripts/check_constraints.tcl
	@mkdir -p $(BUILD)/check_constraints
	@for sdc in $(CONSTRAINT_SDCS); do \
	  log=$(BUILD)/check_constraints/$$(basename $$sdc .sdc).log; \
	  $(CONSTRAINT_ENV) CHECK_SDC=$$sdc $(LAYOUT) -exit scripts/check_constraints.tcl > $$log 2>&1; \
	  status=$$?; \
	  sed -n '/^constraint check of/,$$p' $$log | grep -v '^Error:'; \
	  if [ $$status -ne 0 ]; then \
	    grep -q '^constraint check of' $$log || tail -n 20 $$log; \
	    exit 1; \
	  fi; \
	done

# The check must stop on an SDC line that names a port the partition lacks
check-constraints-fails: $(CONSTRAINT_FAULT_DEF) $(CONSTRAINT_FAULT_CASE) scripts/check_constraints.tcl
	@mkdir -p build/mdp_subch/check_constraints
	@log=build/mdp_subch/check_constraints/fault_case.log; \
	if DEF=$(CONSTRAINT_FAULT_DEF) BLOCK_LEFS= BLOCK_LIBS= CHECK_SDC=$(CONSTRAINT_FAULT_CASE) \
	    $(LAYOUT) -exit scripts/check_constraints.tcl > $$log 2>&1; then \
	  echo "check-constraints-fails: $(CONSTRAINT_FAULT_CASE) passed the check"; exit 1; \
	fi; \
	if ! grep -qF '$(CONSTRAINT_FAULT_TEXT)' $$log; then \
	  tail -n 20 $$log; echo "check-constraints-fails: the check failed for another reason"; exit 1; \
	fi; \
	grep -F '$(CONSTRAINT_FAULT_TEXT)' $$log; \
	echo "check-constraints-fails: the check stopped on $(CONSTRAINT_FAULT_CASE) as it must"
