# FLAT TIMING
# The whole hierarchy from the sign-off runs of both levels: the top's
# netlist and SPEF, with the partition's beneath each of its four instances.
# Every corner and mode runs in a session of its own. The check reads what
# sign-off left and builds nothing itself.
FLAT_TOP = build/signoff/bracken_mdp
FLAT_BLOCK = build/signoff/mdp_subch
FLAT_OUT = build/flat
FLAT_THREADS = 4
# Read after each mode's constraints, such as the B0 figures
FLAT_EXTRA_SDC ?=
FLAT_SESSIONS = slow/func slow/shift fast/func fast/shift
FLAT_CASES = $(sort $(wildcard tests/cases/flat_*))

.PHONY: flat-timing flat-timing-fails

# Corner, mode, top folder, partition folder, output stem, extra SDC
define flat_session
CORNER=$(1) MODE=$(2) TOP_OUT=$(3) BLOCK_OUT=$(4) REPORT=$(5).rpt SUMMARY=$(5).summary EXTRA_SDC=$(6) \
  THREADS=$(FLAT_THREADS) $(LAYOUT) -exit scripts/flat_timing.tcl > $(5).log 2>&1
endef

flat-timing: scripts/flat_timing.tcl
	@mkdir -p $(FLAT_OUT)
	@failed=0; rm -f $(FLAT_OUT)/summary.txt; \
	for session in $(FLAT_SESSIONS); do \
	  corner=$${session%/*}; mode=$${session#*/}; stem=$(FLAT_OUT)/$${corner}_$$mode; \
	  echo "flat timing: $$corner $$mode"; \
	  $(call flat_session,$$corner,$$mode,$(FLAT_TOP),$(FLAT_BLOCK),$$stem,$(FLAT_EXTRA_SDC)) || failed=1; \
	  if ! grep -q "^flat $$corner $$mode \(PASS\|FAIL\)" $$stem.summary 2>/dev/null; then \
	    tail -n 20 $$stem.log; echo "flat $$corner $$mode FAIL: the session ended early" >> $$stem.summary; failed=1; \
	  fi; \
	  cat $$stem.summary >> $(FLAT_OUT)/summary.txt; \
	done; \
	echo "flat timing $$([ $$failed -eq 0 ] && echo PASS || echo FAIL)" >> $(FLAT_OUT)/summary.txt; \
	cat $(FLAT_OUT)/summary.txt; exit $$failed

# Each case spoils one input of a copy, at the fast corner in func mode, where
# the design itself passes: an SDC read after the mode's constraints, or a
# .sed edit of the partition's netlist or SPEF. The run must fail with the
# fault that the case names.
flat-timing-fails: scripts/flat_timing.tcl
	@failed=0; for case in $(FLAT_CASES); do \
	  name=$$(basename $$case); out=$(FLAT_OUT)/cases/$$name; block=$$out/block; \
	  fault=$$(sed -n '1s/^# fault: //p' $$case); extra=; \
	  rm -rf $$out; mkdir -p $$block/layout $$block/parasitics; \
	  ln -s $(CURDIR)/$(FLAT_BLOCK)/layout/final.v $$block/layout/final.v; \
	  ln -s $(CURDIR)/$(FLAT_BLOCK)/parasitics/FF.spef $$block/parasitics/FF.spef; \
	  case $$name in \
	    *.sdc) extra=$$case ;; \
	    flat_netlist_*.sed) rm $$block/layout/final.v; sed -f $$case $(FLAT_BLOCK)/layout/final.v > $$block/layout/final.v ;; \
	    flat_spef_*.sed) rm $$block/parasitics/FF.spef; sed -f $$case $(FLAT_BLOCK)/parasitics/FF.spef > $$block/parasitics/FF.spef ;; \
	  esac; \
	  $(call flat_session,fast,func,$(FLAT_TOP),$$block,$$out/fast_func,$$extra); status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "FAIL: .*$$fault" $$out/fast_func.summary; then \
	    echo "$$name: fails as it must ($$fault)"; \
	  else \
	    echo "$$name: NOT caught (exit $$status)"; failed=1; \
	  fi; \
	done; exit $$failed
