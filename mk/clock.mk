# ----------------------------------------------------------------------------
# clock.mk    Clock tree report at every corner and mode
# ----------------------------------------------------------------------------

.PHONY: clock-report

CLOCK_DIR       ?= $(CHECK_DIR)/clock
CLOCK_DATABASE  ?= $(FLOW_DIR)/$(FINAL_SOURCE).odb
CLOCK_CORNERS   ?= ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CLOCK_MODES     ?= func shift

# Parasitics: the flow's SPEF of the corner beside the database, else an
# extraction in the report's own session. CLOCK_PARASITICS=placement gives
# estimates for a database before routing.
CLOCK_PARASITICS ?=

# One session for each mode and corner, so that no corner's latency leaks
# into another's. Every session runs, and any failure fails the target.
clock-report:
	@mkdir -p $(CLOCK_DIR)
	@test -f $(CLOCK_DATABASE) || { echo "FAIL clock report: no database $(CLOCK_DATABASE)"; exit 1; }
	@status=0; \
	for mode in $(CLOCK_MODES); do \
	  for corner in $(CLOCK_CORNERS); do \
	    spef=$(basename $(CLOCK_DATABASE))_$$corner.spef; \
	    parasitics=$(CLOCK_PARASITICS); \
	    if [ -z "$$parasitics" ]; then \
	      if [ -f $$spef ]; then parasitics=$$spef; else parasitics=extract; fi; \
	    fi; \
	    output=$(CLOCK_DIR)/$$mode.$$corner.rpt; \
	    rm -f $$output; \
	    CLOCK_DATABASE=$(CLOCK_DATABASE) CLOCK_CORNER=$$corner CLOCK_MODE=$$mode \
	    CLOCK_SDC="$(or $(CLOCK_SDC),constraints/$$mode.sdc)" CLOCK_PARASITICS=$$parasitics \
	    CLOCK_OUTPUT=$$output \
	      $(PNR) scripts/clock_report.tcl > $(CLOCK_DIR)/$$mode.$$corner.log 2>&1 || status=1; \
	    if [ -f $$output ]; then cat $$output; \
	    else tail -5 $(CLOCK_DIR)/$$mode.$$corner.log; echo "FAIL clock report did not finish ($$mode, $$corner)"; status=1; fi; \
	  done; \
	done; \
	exit $$status
