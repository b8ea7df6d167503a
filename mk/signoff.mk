# ----------------------------------------------------------------------------
# signoff.mk    Whole sign-off of release 1.1 and release 1.5
# ----------------------------------------------------------------------------

.PHONY: signoff signoff-base signoff-release

# The abstract and timing models are built before the sign-off run, which
# compares them with the committed views. The SDC views come after it,
# because they take the reference pins from the sign-off's parasitics.
SIGNOFF_SCRIPTS     = check rule-report clock-report scan-shift xcheck equiv handoff-views
SIGNOFF_AFTER       = handoff handoff-check
SIGNOFF_REL_SCRIPTS = $(addprefix release-,$(SIGNOFF_SCRIPTS) reset-timing) unit-tests
SIGNOFF_REL_AFTER   = $(addprefix release-,$(SIGNOFF_AFTER)) release-sram-slew

# SIGNOFF_FLAGS=--record renews the recorded figures of both levels.
SIGNOFF_FLAGS ?=

# The committed views are those of release 1.5, so release 1.1 writes its
# own into its build folder.
BASE_HANDOFF = HANDOFF_VIEWS=build/handoff/views

# signoff-run CONFIG OUT LOG BEFORE AFTER: every step runs even after a
# failure, and the level passes only with SIGNOFF PASS and every project
# script passing.
define signoff-run
	@status=0; \
	for target in $(4); do \
	  $(MAKE) --no-print-directory $$target $(6) || { echo "FAIL make $$target"; status=1; }; \
	done; \
	signoff run $(1) --out $(2) $(SIGNOFF_FLAGS) 2>&1 | tee $(3); \
	grep -q '^SIGNOFF PASS' $(3) || { echo "FAIL sign-off verdict of $(1): $$(tail -1 $(3))"; status=1; }; \
	for target in $(5); do \
	  $(MAKE) --no-print-directory $$target $(6) || { echo "FAIL make $$target"; status=1; }; \
	done; \
	exit $$status
endef

# Both layouts are built before either level is signed off, because
# release 1.5 is held to the release 1.1 abstract. The two levels share no
# build folder, so make -j2 signoff runs them side by side, but the two
# sign-off runs together need more than 48 GB of memory: in run 23 the
# release 1.5 run was killed for want of it. On such a machine run make
# signoff, which signs off one level after the other.
signoff: gds release-gds
	@status=0; \
	$(MAKE) -k --no-print-directory signoff-base signoff-release || status=1; \
	exit $$status

signoff-base: gds
	$(call signoff-run,signoff/demod.toml,build/signoff/demod,build/signoff.log,$(SIGNOFF_SCRIPTS),$(SIGNOFF_AFTER),$(BASE_HANDOFF))

signoff-release: gds release-gds
	$(call signoff-run,signoff/demod_rel15.toml,build/signoff/demod_rel15,build/signoff_rel15.log,$(SIGNOFF_REL_SCRIPTS),$(SIGNOFF_REL_AFTER))
