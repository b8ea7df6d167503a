# ----------------------------------------------------------------------------
# unit.mk    Unit testbenches of release 1.5
# ----------------------------------------------------------------------------

.PHONY: unit-tests unit-tests-faults

UNIT_DIR = $(REL_DIR)/checks/unit

# Sources of each testbench, relative to the RTL and bench folder that it
# runs on, and its own file under tests/unit
UNIT_TESTS = frame_position ring_node pn_period timebase_reference timebase_release reset_assertion \
             deinterleaver_reset deinterleaver_reset_16 deinterleaver_reset_pair deinterleaver_reset_pair_16 \
             deinterleaver_reset_run deinterleaver_restart deinterleaver_reset_five deinterleaver_reset_seven_16 \
             deinterleaver_reset_long deinterleaver_reset_crowded_16

CLOCK_GATE_MODEL = tb/models/sky130_fd_sc_hd__sdlclkp_2.v rtl/clock_gate.sv

UNIT_frame_position     = $(CLOCK_GATE_MODEL) rtl/output_stage.sv
UNIT_ring_node          = $(CLOCK_GATE_MODEL) rtl/sync_bit.sv rtl/ring_node.sv
UNIT_pn_period          = $(CLOCK_GATE_MODEL) rtl/timebase.sv
UNIT_timebase_reference = $(CLOCK_GATE_MODEL) rtl/timebase.sv
UNIT_timebase_release   = $(CLOCK_GATE_MODEL) rtl/timebase.sv
UNIT_reset_assertion    = rtl/files.f tb/models/sky130_fd_sc_hd__sdlclkp_2.v \
                          tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
UNIT_deinterleaver_reset = $(CLOCK_GATE_MODEL) tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v rtl/sram_512x32.sv \
                          rtl/deinterleaver_queue.sv rtl/deinterleaver_schedule.sv rtl/axi_master.sv rtl/deinterleaver.sv \
                          tb/axi_slave_memory.sv tb/axi_protocol_checker.sv

# Settling after a change of reference is a measurement over six seeds that
# takes minutes, so it runs as timebase-settle and stays out of UNIT_TESTS.
UNIT_timebase_settle = $(CLOCK_GATE_MODEL) rtl/timebase.sv
SETTLE_SEEDS         = 11 23 37 41 53 67
SETTLE_CHANGES       = 250

# The same testbench with sixteen branches, where a reset also lands on the
# edge that pops a read
UNIT_deinterleaver_reset_16 = $(UNIT_deinterleaver_reset)
UNIT_TB_deinterleaver_reset_16   = deinterleaver_reset
UNIT_ARGS_deinterleaver_reset_16 = -G BRANCHES=16

# Three resets, each while the bursts lost at the one before are still
# ahead of the reads, at four and at sixteen branches, and seven resets 64
# symbols apart
UNIT_deinterleaver_reset_pair      = $(UNIT_deinterleaver_reset)
UNIT_TB_deinterleaver_reset_pair   = deinterleaver_reset
UNIT_ARGS_deinterleaver_reset_pair = -G UNIT_DELAY=8 -G CLOSE_RESETS=3

UNIT_deinterleaver_reset_pair_16      = $(UNIT_deinterleaver_reset)
UNIT_TB_deinterleaver_reset_pair_16   = deinterleaver_reset
UNIT_ARGS_deinterleaver_reset_pair_16 = -G BRANCHES=16 -G UNIT_DELAY=8 -G CLOSE_RESETS=3

UNIT_deinterleaver_reset_run      = $(UNIT_deinterleaver_reset)
UNIT_TB_deinterleaver_reset_run   = deinterleaver_reset
UNIT_ARGS_deinterleaver_reset_run = -G UNIT_DELAY=8 -G CLOSE_RESETS=7 -G RESET_SPACING=64

# Five resets 64 symbols apart within a span of 552 symbols, seven resets
# within a span of 2,208 symbols at sixteen branches, and five resets of
# 10,000 cycles each, whose lost bursts cross group boundaries
UNIT_deinterleaver_reset_five      = $(UNIT_deinterleaver_reset)
UNIT_TB_deinterleaver_reset_five   = deinterleaver_reset
UNIT_ARGS_deinterleaver_reset_five = -G UNIT_DELAY=40 -G CLOSE_RESETS=5 -G RESET_SPACING=64

UNIT_deinterleaver_reset_seven_16      = $(UNIT_deinterleaver_reset)
UNIT_TB_deinterleaver_reset_seven_16   = deinterleaver_reset
UNIT_ARGS_deinterleaver_reset_seven_16 = -G BRANCHES=16 -G UNIT_DELAY=8 -G CLOSE_RESETS=7

UNIT_deinterleaver_reset_long      = $(UNIT_deinterleaver_reset)
UNIT_TB_deinterleaver_reset_long   = deinterleaver_reset
UNIT_ARGS_deinterleaver_reset_long = -G BRANCHES=16 -G UNIT_DELAY=8 -G CLOSE_RESETS=5 -G RESET_SPACING=300 \
                                     -G RESET_CYCLES=10000

# Seven resets 8 symbols apart at sixteen branches, where new bursts meet
# the full pending queue and push the oldest one out as lost
UNIT_deinterleaver_reset_crowded_16      = $(UNIT_deinterleaver_reset)
UNIT_TB_deinterleaver_reset_crowded_16   = deinterleaver_reset
UNIT_ARGS_deinterleaver_reset_crowded_16 = -G BRANCHES=16 -G UNIT_DELAY=8 -G CLOSE_RESETS=7 -G RESET_SPACING=8

# A restart of the symbol index while the AXI reset is asserted, in the
# cycle of a write start
UNIT_deinterleaver_restart      = $(UNIT_deinterleaver_reset)
UNIT_TB_deinterleaver_restart   = deinterleaver_reset
UNIT_ARGS_deinterleaver_restart = -G BRANCHES=16 -G UNIT_DELAY=8 -G RESTART_IN_RESET=1

# The release whose defect each testbench was written for: release 1.2,
# except the frame position test of release 1.2, which release 1.1 fails,
# the close reset and restart tests of release 1.4, which release 1.3
# fails, and the tests of five or more resets within a span and of a full
# pending queue, which release 1.4 fails.
UNIT_BEFORE                                = $(PREVIOUS_DIR)/src
UNIT_BEFORE_frame_position                 = .
UNIT_BEFORE_deinterleaver_reset_pair       = $(REL13_DIR)/src
UNIT_BEFORE_deinterleaver_reset_pair_16    = $(REL13_DIR)/src
UNIT_BEFORE_deinterleaver_reset_run        = $(REL13_DIR)/src
UNIT_BEFORE_deinterleaver_restart          = $(REL13_DIR)/src
UNIT_BEFORE_deinterleaver_reset_five       = $(REL14_DIR)/src
UNIT_BEFORE_deinterleaver_reset_seven_16   = $(REL14_DIR)/src
UNIT_BEFORE_deinterleaver_reset_long       = $(REL14_DIR)/src
UNIT_BEFORE_deinterleaver_reset_crowded_16 = $(REL14_DIR)/src

# Units of releases 1.1 and 1.2 have no restart input from the fingers and
# no reset without the scan bypass, and no deinterleaver before release 1.5
# writes lost bursts again.
UNIT_BEFORE_ARGS                                = +define+WITHOUT_TIMING_RESTART +define+WITHOUT_CLOCKED_RESET \
                                                  +define+WITHOUT_REPAIR
UNIT_BEFORE_ARGS_deinterleaver_reset_pair       = +define+WITHOUT_REPAIR
UNIT_BEFORE_ARGS_deinterleaver_reset_pair_16    = +define+WITHOUT_REPAIR
UNIT_BEFORE_ARGS_deinterleaver_reset_run        = +define+WITHOUT_REPAIR
UNIT_BEFORE_ARGS_deinterleaver_restart          = +define+WITHOUT_REPAIR
UNIT_BEFORE_ARGS_deinterleaver_reset_five       = +define+WITHOUT_REPAIR
UNIT_BEFORE_ARGS_deinterleaver_reset_seven_16   = +define+WITHOUT_REPAIR
UNIT_BEFORE_ARGS_deinterleaver_reset_long       = +define+WITHOUT_REPAIR
UNIT_BEFORE_ARGS_deinterleaver_reset_crowded_16 = +define+WITHOUT_REPAIR

# unit-run TEST SOURCE_FOLDER LOG PLUSARGS: a file list (.f) is read with -f
unit-sources = $(foreach file,$(UNIT_$(1)),$(if $(filter %.f,$(file)),-f $(2)/$(file),$(2)/$(file)))
unit-bench = $(or $(UNIT_TB_$(1)),$(1))
unit-run = mkdir -p $(UNIT_DIR) && \
	$(SIM_RUN) $(call unit-sources,$(1),$(2)) tests/unit/$(call unit-bench,$(1))_tb.sv --top $(call unit-bench,$(1))_tb \
	  --seed 1 $(UNIT_ARGS_$(1)) $(4) > $(UNIT_DIR)/$(3).log 2>&1

# Every testbench passes on release 1.5.
unit-tests: $(REL_DIR)/design.json
	@status=0; \
	for test in $(UNIT_TESTS); do \
	  if $(MAKE) --no-print-directory unit-run-$$test-pass; then echo "PASS $$test: $$(tail -1 $(UNIT_DIR)/$$test.log)"; \
	  else echo "FAIL $$test"; tail -5 $(UNIT_DIR)/$$test.log; status=1; fi; \
	done; \
	exit $$status

# Every testbench fails on the release whose defect it was written for, and
# on release 1.5 with its own reference rule damaged.
unit-tests-faults: $(REL_DIR)/design.json $(PREVIOUS_DIR)/design.json $(REL13_DIR)/design.json $(REL14_DIR)/design.json
	@status=0; \
	for test in $(UNIT_TESTS); do \
	  if $(MAKE) --no-print-directory unit-run-$$test-previous; then echo "FAIL $$test passed on the release before its mend"; status=1; \
	  else echo "PASS $$test fails on the release before its mend: $$(grep -m1 -i 'error\|fail' $(UNIT_DIR)/$$test.previous.log)"; fi; \
	  if $(MAKE) --no-print-directory unit-run-$$test-damaged; then echo "FAIL $$test passed with its rule damaged"; status=1; \
	  else echo "PASS $$test fails with its rule damaged: $$(grep -m1 -i 'error\|fail' $(UNIT_DIR)/$$test.damaged.log)"; fi; \
	done; \
	exit $$status

unit-run-%-pass:
	@$(call unit-run,$*,$(REL_SRC),$*,)

unit-run-%-previous:
	@$(call unit-run,$*,$(or $(UNIT_BEFORE_$*),$(UNIT_BEFORE)),$*.previous,$(if $(filter undefined,$(origin UNIT_BEFORE_ARGS_$*)),$(UNIT_BEFORE_ARGS),$(UNIT_BEFORE_ARGS_$*)))

unit-run-%-damaged:
	@$(call unit-run,$*,$(REL_SRC),$*.damaged,+damaged_rule)

# ============================================================================
# Settling after a change of reference
# ============================================================================

.PHONY: timebase-settle timebase-settle-faults

# Every seed settles at least 99% of its changes by the 16th estimate
timebase-settle: $(REL_DIR)/design.json
	@status=0; \
	for seed in $(SETTLE_SEEDS); do \
	  log=$(UNIT_DIR)/timebase_settle.$$seed.log; \
	  if $(call unit-run,timebase_settle,$(REL_SRC),timebase_settle.$$seed,+changes=$(SETTLE_CHANGES) +tbseed=$$seed); \
	  then echo "PASS timebase_settle $$(grep -m1 '^seed .* changes settled by' $$log)"; \
	  else echo "FAIL timebase_settle seed $$seed"; tail -5 $$log; status=1; fi; \
	done; \
	cat $(foreach seed,$(SETTLE_SEEDS),$(UNIT_DIR)/timebase_settle.$(seed).log) | \
	  awk '/^seed .* changes settled by/ { settled += $$3; changes += $$5; estimate = $$NF } \
	       END { printf "timebase_settle, all seeds: %d of %d changes settled by estimate %d\n", settled, changes, estimate }'; \
	exit $$status

# The first seed fails when settling is asked by the 2nd estimate
timebase-settle-faults: $(REL_DIR)/design.json
	@log=$(UNIT_DIR)/timebase_settle.damaged.log; \
	if $(call unit-run,timebase_settle,$(REL_SRC),timebase_settle.damaged,+changes=$(SETTLE_CHANGES) +tbseed=$(firstword $(SETTLE_SEEDS)) +damaged_rule); \
	then echo "FAIL timebase_settle passed with its rule damaged"; exit 1; \
	else echo "PASS timebase_settle fails with its rule damaged: $$(grep -m1 -i 'error\|fail' $$log)"; fi
