# A0 AND B0 AGAINST RELEASE 1.0
# The final DEFs of A0 and B0 at both levels against a build of release 1.0,
# made in a worktree unless RELEASE_BUILD names one (scripts/release_match.sh).
.PHONY: release-match release-match-fails

release-match: scripts/release_match.sh
	@bash scripts/release_match.sh

# The case copies this build's four DEFs, moves one cell of the partition's
# A0 DEF in the copy, and the check must fail on that DEF.
release-match-fails: scripts/release_match.sh
	@case=build/checks/release_match_case; rm -rf $$case; \
	for def in mdp_subch/final.def bracken_mdp/final.def mdp_subch/b0/final.def bracken_mdp/b0/final.def; do \
	  test -f build/$$def || { echo "release-match-fails: build/$$def is missing"; exit 1; }; \
	  mkdir -p $$case/$$(dirname $$def); cp build/$$def $$case/$$def; \
	done; \
	sed -i '0,/ + PLACED ( \([0-9]*\) /s// + PLACED ( 1\1 /' $$case/mdp_subch/final.def; \
	if RELEASE_BUILD=$$case bash scripts/release_match.sh > $$case/match.log 2>&1; then \
	  cat $$case/match.log; echo "release-match-fails: the moved cell was NOT caught"; exit 1; \
	elif grep -q "^release match FAIL: mdp_subch/final.def differs" $$case/match.log; then \
	  grep -h "FAIL" $$case/match.log; echo "release-match-fails: fails as it must (a moved cell in the partition's A0 DEF)"; \
	else \
	  cat $$case/match.log; echo "release-match-fails: failed for another reason"; exit 1; \
	fi
