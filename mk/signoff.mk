# ----------------------------------------------------------------------------
# signoff.mk    Whole sign-off of the demod block
# ----------------------------------------------------------------------------

.PHONY: signoff

SIGNOFF_OUT     = build/signoff/demod
SIGNOFF_LOG     = build/signoff.log
SIGNOFF_SCRIPTS = check rule-report clock-report scan-shift xcheck equiv
SIGNOFF_AFTER   = handoff handoff-check

# Every step runs even after a failure, and the target passes only with
# SIGNOFF PASS and every project script passing. The hand-off views come
# last, because their SDCs take the reference pins from the sign-off's
# parasitics.
signoff: gds
	@status=0; \
	for target in $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) --no-print-directory $$target || { echo "FAIL make $$target"; status=1; }; \
	done; \
	signoff run signoff/demod.toml --out $(SIGNOFF_OUT) 2>&1 | tee $(SIGNOFF_LOG); \
	grep -q '^SIGNOFF PASS' $(SIGNOFF_LOG) || { echo "FAIL sign-off verdict: $$(tail -1 $(SIGNOFF_LOG))"; status=1; }; \
	for target in $(SIGNOFF_AFTER); do \
	  $(MAKE) --no-print-directory $$target || { echo "FAIL make $$target"; status=1; }; \
	done; \
	exit $$status
