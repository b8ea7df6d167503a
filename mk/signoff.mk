# ----------------------------------------------------------------------------
# signoff.mk    Whole sign-off of release 1.1 and of its ECO
# ----------------------------------------------------------------------------

.PHONY: signoff signoff-base signoff-eco

SIGNOFF_SCRIPTS     = check rule-report clock-report scan-shift xcheck equiv handoff handoff-check
SIGNOFF_ECO_SCRIPTS = $(addprefix eco-,$(SIGNOFF_SCRIPTS))

# signoff-run CONFIG OUT LOG: every step runs even after a failure, and the
# level passes only with SIGNOFF PASS and every project script passing.
define signoff-run
	@status=0; \
	for target in $(4); do \
	  $(MAKE) --no-print-directory $$target || { echo "FAIL make $$target"; status=1; }; \
	done; \
	signoff run $(1) --out $(2) 2>&1 | tee $(3); \
	grep -q '^SIGNOFF PASS' $(3) || { echo "FAIL sign-off verdict of $(1): $$(tail -1 $(3))"; status=1; }; \
	exit $$status
endef

# Release 1.1 is rebuilt and signed off first, then the ECO on its database.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	exit $$status

signoff-base: gds
	$(call signoff-run,signoff/demod.toml,build/signoff/demod,build/signoff.log,$(SIGNOFF_SCRIPTS))

signoff-eco: eco-gds
	$(call signoff-run,signoff/demod_eco.toml,build/signoff/demod_eco,build/signoff_eco.log,$(SIGNOFF_ECO_SCRIPTS))
