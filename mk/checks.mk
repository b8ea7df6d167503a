# ----------------------------------------------------------------------------
# checks.mk    Rule report, scan shift and reset X checks
# ----------------------------------------------------------------------------

CHECK_DIR     ?= build/checks

# Both layout checks read the last stage database, which is the routed one
# once routing is in the flow.
LAST_DATABASE  = $(shell ls -v $(FLOW_DIR)/[0-9]*_*.odb 2>/dev/null | tail -1)
RULE_DATABASE ?= $(LAST_DATABASE)
SCAN_DATABASE ?= $(LAST_DATABASE)

# An empty XCHECK_NETLIST simulates the RTL of XCHECK_FILES.
XCHECK_NETLIST ?=
XCHECK_FILES   ?= rtl/files.f

.PHONY: rule-report scan-shift xcheck

# ============================================================================
# Manufacturability rules
# ============================================================================

rule-report: $(RULE_DATABASE)
	@mkdir -p $(CHECK_DIR)
	@test -n "$(RULE_DATABASE)" || { echo "FAIL rule report: no stage database in $(FLOW_DIR)"; exit 1; }
	@status=0; \
	RULE_DATABASE=$(RULE_DATABASE) $(PNR) scripts/rule_report.tcl > $(CHECK_DIR)/rule_report.log 2>&1 || status=$$?; \
	sed -n '/^Rule report/,$$p' $(CHECK_DIR)/rule_report.log; \
	grep -q '^\(PASS\|FAIL\) ' $(CHECK_DIR)/rule_report.log || { tail -5 $(CHECK_DIR)/rule_report.log; echo "FAIL rule report did not finish"; status=1; }; \
	exit $$status

# ============================================================================
# Scan shift through every chain
# ============================================================================

scan-shift: $(SCAN_DATABASE)
	@test -n "$(SCAN_DATABASE)" || { echo "FAIL scan shift: no stage database in $(FLOW_DIR)"; exit 1; }
	@test -n "$(SIM_RUN)" || { echo "FAIL scan shift: SIM_RUN is not set by tools/tools.mk"; exit 1; }
	PNR="$(PNR)" SIM_RUN="$(SIM_RUN)" SCAN_DATABASE=$(SCAN_DATABASE) SCAN_WORK=$(CHECK_DIR)/scan scripts/scan_shift.sh

# ============================================================================
# Control outputs known after reset
# ============================================================================

xcheck:
	@test -n "$(SIM_RUN)" || { echo "FAIL xcheck: SIM_RUN is not set by tools/tools.mk"; exit 1; }
	SIM_RUN="$(SIM_RUN)" XCHECK_NETLIST=$(XCHECK_NETLIST) XCHECK_FILES=$(XCHECK_FILES) XCHECK_WORK=$(CHECK_DIR)/xcheck tests/xcheck/xcheck.sh

# ============================================================================
# SRAM input slew
# ============================================================================

# The SRAM port 0 inputs of the routed layout against the flow's 0.20 ns
# repair aim, with the sign-off parasitics of each corner, one corner a
# session. Every corner and mode runs even after a failure.
SRAM_SLEW_LAYOUT     ?= $(FLOW_DIR)
SRAM_SLEW_PARASITICS ?= build/signoff/demod/parasitics
SRAM_SLEW_AIM         = 0.20
SRAM_SLEW_CORNERS     = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SRAM_SLEW_MODES       = func shift
SRAM_SLEW_DIR         = $(CHECK_DIR)/sram_slew

.PHONY: sram-slew

sram-slew: $(SRAM_SLEW_LAYOUT)/final.odb $(VIEWS)
	@mkdir -p $(SRAM_SLEW_DIR)
	@status=0; \
	for corner in $(SRAM_SLEW_CORNERS); do \
	  test -f $(SRAM_SLEW_PARASITICS)/$$corner.spef || { echo "FAIL no parasitics $(SRAM_SLEW_PARASITICS)/$$corner.spef"; status=1; continue; }; \
	  for mode in $(SRAM_SLEW_MODES); do \
	    log=$(SRAM_SLEW_DIR)/$${mode}_$$corner.log; \
	    SRAM_CORNER=$$corner SRAM_MODE=$$mode SRAM_LAYOUT=$(SRAM_SLEW_LAYOUT) SRAM_SPEF=$(SRAM_SLEW_PARASITICS)/$$corner.spef \
	    SRAM_AIM=$(SRAM_SLEW_AIM) SRAM_REPORT=$(SRAM_SLEW_DIR)/$${mode}_$$corner.txt \
	      $(PNR) scripts/sram_slew.tcl > $$log 2>&1 || status=1; \
	    sed -n '/^pin  *slew/,$$p' $$log; \
	    grep -q '^\(PASS\|FAIL\) SRAM' $$log || { tail -5 $$log; echo "FAIL sram slew at $$corner in $$mode mode did not finish"; status=1; }; \
	  done; \
	done; \
	exit $$status

# ============================================================================
# Timing through clear and set pins
# ============================================================================

# The routed layout with the flow's parasitics: setup at the slow corner and
# hold at the fast one, each in a session of its own.
RESET_DATABASE ?= $(FLOW_DIR)/final.odb
RESET_SPEF      = $(FLOW_DIR)/$(FINAL_SOURCE)
RESET_DIR       = $(CHECK_DIR)/reset_timing

.PHONY: reset-timing

reset-timing: $(RESET_DATABASE) $(VIEWS)
	@mkdir -p $(RESET_DIR)
	@status=0; \
	for corner in ss_100C_1v60 ff_n40C_1v95; do \
	  log=$(RESET_DIR)/$$corner.log; \
	  RESET_CORNER=$$corner RESET_DATABASE=$(RESET_DATABASE) RESET_PARASITICS=$(RESET_SPEF)_$$corner.spef \
	  RESET_SDC=constraints/func.sdc \
	    $(PNR) scripts/reset_timing.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL) reset timing' $$log || { tail -5 $$log; echo "FAIL reset timing at $$corner did not finish"; status=1; }; \
	done; \
	exit $$status
