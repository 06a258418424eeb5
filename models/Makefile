# Protocol models

BUILD := ../build/model
THREADS := 4
LIMIT := 300

CFLAGS := -O2 -mcx16

# Runs: name, model, and the constants that the run changes
RUNS := traffic link_reset disconnect foreign pipeline pipeline_no_reset lane_restart \
        lane_loss lost_first_1_0 lane_restart_2_0_below lane_restart_2_0_above gap_16_2_0
FAULTS := connect_without_drain connect_while_unaligned lanes_restart_apart return_foreign_drop \
          grant_while_pending return_cleared_on_send \
          flaw_ownership flaw_data flaw_order flaw_deadlock \
          lane_restart_during_hold lost_second_1_0 cut_one_lane_1_0 cut_both_lanes_1_0 \
          gap_14_2_0

traffic_MODEL := kamet_messages
traffic_SET := LINK_RESETS=0 DISCONNECTS=0 FOREIGN_SEGMENTS=0
link_reset_MODEL := kamet_messages
link_reset_SET := LINK_RESETS=1 DISCONNECTS=0 FOREIGN_SEGMENTS=0 PEER_MESSAGES=0
disconnect_MODEL := kamet_messages
disconnect_SET := LINK_RESETS=0 DISCONNECTS=1 FOREIGN_SEGMENTS=0
foreign_MODEL := kamet_messages
foreign_SET := LINK_RESETS=0 DISCONNECTS=0 FOREIGN_SEGMENTS=1
pipeline_MODEL := kamet_credit_pipeline
pipeline_SET :=
pipeline_no_reset_MODEL := kamet_credit_pipeline
pipeline_no_reset_SET := LINK_RESET=false
lane_restart_MODEL := kamet_lane_restart
lane_restart_SET := WORDS=2 TYPES=1 SKEW_CHANGES=false
lane_loss_MODEL := kamet_lane_restart
lane_loss_SET := WORDS=3 TYPES=2 SKEW_CHANGES=false QUIET_START=true LOSSES=1 \
                 LOSE_FIRST=true LOSE_SECOND=true CUT_ONE=true CUT_BOTH=true
lost_first_1_0_MODEL := kamet_lane_restart
lost_first_1_0_SET := WORDS=3 TYPES=2 SKEW_CHANGES=false QUIET_START=true LOSSES=1 \
                      LOSE_FIRST=true PHASE_CHECK=false

# Release 2.0 lane ratio 1371.7 / 769 = 1.7837 lies between 16/9 and 9/5
lane_restart_2_0_below_MODEL := kamet_lane_restart
lane_restart_2_0_below_SET := $(lane_restart_SET) CORE_PERIOD=9 LANE_PERIOD=16 GAP=18
lane_restart_2_0_above_MODEL := kamet_lane_restart
lane_restart_2_0_above_SET := $(lane_restart_SET) CORE_PERIOD=5 LANE_PERIOD=9 GAP=18
gap_16_2_0_MODEL := kamet_lane_restart
gap_16_2_0_SET := $(lane_restart_SET) CORE_PERIOD=5 LANE_PERIOD=9 GAP=16

connect_without_drain_MODEL := kamet_messages
connect_without_drain_SET := LINK_RESETS=1 DISCONNECTS=0 FOREIGN_SEGMENTS=0 PEER_MESSAGES=0 DRAIN_BEFORE_CONNECT=false
connect_while_unaligned_MODEL := kamet_messages
connect_while_unaligned_SET := LINK_RESETS=1 DISCONNECTS=0 FOREIGN_SEGMENTS=0 PEER_MESSAGES=0 ALIGNED_BEFORE_CONNECT=false
lanes_restart_apart_MODEL := kamet_messages
lanes_restart_apart_SET := LINK_RESETS=1 DISCONNECTS=0 FOREIGN_SEGMENTS=0 PEER_MESSAGES=0 LANES_RESTART_TOGETHER=false
return_foreign_drop_MODEL := kamet_messages
return_foreign_drop_SET := LINK_RESETS=0 DISCONNECTS=0 FOREIGN_SEGMENTS=1 RETURN_CHECKED_DROPS_ONLY=false
flaw_ownership_MODEL := kamet_messages
flaw_ownership_SET := $(traffic_SET) MUTATION=1
flaw_data_MODEL := kamet_messages
flaw_data_SET := $(traffic_SET) MUTATION=2
flaw_order_MODEL := kamet_messages
flaw_order_SET := $(traffic_SET) MUTATION=3
flaw_deadlock_MODEL := kamet_messages
flaw_deadlock_SET := $(traffic_SET) MUTATION=4
grant_while_pending_MODEL := kamet_credit_pipeline
grant_while_pending_SET := MASK_PENDING=false
return_cleared_on_send_MODEL := kamet_credit_pipeline
return_cleared_on_send_SET := KEEP_SAME_CYCLE_RETURNS=false
lane_restart_during_hold_MODEL := kamet_lane_restart
lane_restart_during_hold_SET := $(lane_restart_SET) WAIT_FOR_HOLD=false
lost_second_1_0_MODEL := kamet_lane_restart
lost_second_1_0_SET := WORDS=3 TYPES=2 SKEW_CHANGES=false QUIET_START=true LOSSES=1 \
                       LOSE_SECOND=true PHASE_CHECK=false
cut_one_lane_1_0_MODEL := kamet_lane_restart
cut_one_lane_1_0_SET := WORDS=3 TYPES=2 SKEW_CHANGES=false QUIET_START=true LOSSES=1 \
                        CUT_ONE=true PHASE_CHECK=false
cut_both_lanes_1_0_MODEL := kamet_lane_restart
cut_both_lanes_1_0_SET := WORDS=3 TYPES=2 SKEW_CHANGES=false QUIET_START=true LOSSES=1 \
                          CUT_BOTH=true PHASE_CHECK=false
gap_14_2_0_MODEL := kamet_lane_restart
gap_14_2_0_SET := $(lane_restart_SET) CORE_PERIOD=9 LANE_PERIOD=16 GAP=14

.PHONY: model faults clean
.SECONDARY:
.SECONDEXPANSION:

model: $(RUNS:%=$(BUILD)/%.pass)

faults: $(FAULTS:%=$(BUILD)/%.fail)

# Write the run's copy of the model with its constants changed
$(BUILD)/%.m: $$($$*_MODEL).m Makefile
	@mkdir -p $(BUILD)
	@cp $< $@
	@for setting in $($*_SET); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name : " $@ || { echo "$*: no constant $$name"; exit 1; }; \
	  sed -i "s/^  $$name : .*;/  $$name : $$value;/" $@; \
	done

$(BUILD)/%.c: $(BUILD)/%.m
	@echo "generating $*"
	@rumur --quiet --threads $(THREADS) --deadlock-detection off --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	@echo "compiling $*"
	@$(CC) $(CFLAGS) -o $@ $< -lpthread

# Pass only when the verifier finishes in time and reports no error
$(BUILD)/%.pass: $(BUILD)/%.bin
	@echo "checking $*"
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	elapsed=$$(( $$(date +%s) - start )); \
	grep -h "states, .* rules fired" $(BUILD)/$*.log | sed "s/^[[:space:]]*/$*: /"; \
	if [ $$status -eq 124 ]; then echo "$*: FAIL, no result within $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  grep -h -m1 -E "failed|violated" $(BUILD)/$*.log; \
	  echo "$*: FAIL after $$elapsed s, see $(BUILD)/$*.log"; exit 1; fi; \
	echo "$*: pass in $$elapsed s"; touch $@

# A run with a proposed rule taken out must find its counterexample
$(BUILD)/%.fail: $(BUILD)/%.bin
	@echo "checking $* (expects an error)"
	@rm -f $@
	@timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: FAIL, no result within $(LIMIT) s"; exit 1; fi; \
	if grep -q "No error found" $(BUILD)/$*.log; then echo "$*: FAIL, counterexample not found"; exit 1; fi; \
	grep -h -m1 -E "failed|violated" $(BUILD)/$*.log | sed "s/^[[:space:]]*/$*: found: /"; \
	touch $@

clean:
	rm -rf $(BUILD)
