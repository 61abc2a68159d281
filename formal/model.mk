model_standalone := $(words $(MAKEFILE_LIST))
model_default_goal := $(.DEFAULT_GOAL)

MODEL_SOURCE := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR ?= build
MODEL_DIR ?= $(BUILD_DIR)/model
MODEL_CHECK = sh $(MODEL_SOURCE)/check.sh

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16
MODEL_THREADS ?= 4
MODEL_MEMORY_KB ?= 4000000
MODEL_TIME_LIMIT ?= 300
export RUMUR MODEL_CC MODEL_CFLAGS MODEL_THREADS MODEL_MEMORY_KB MODEL_TIME_LIMIT

.PHONY: model model-messages model-pipeline model-faults

model: model-messages model-pipeline model-faults
	@cat $(MODEL_DIR)/*.result > $(MODEL_DIR)/summary.txt
	@echo "all protocol model runs passed, see $(MODEL_DIR)/summary.txt"

model-messages model-pipeline: model-%:
	@mkdir -p $(MODEL_DIR)
	$(MODEL_CHECK) $(MODEL_SOURCE)/$*.m $(MODEL_DIR) $*

# each fault switch, and the check that must catch it
model-faults:
	@mkdir -p $(MODEL_DIR)
	$(MODEL_CHECK) $(MODEL_SOURCE)/messages.m $(MODEL_DIR) messages_c1_pick \
	  "queue fetched without completion credit" FAULT_PICK_IGNORES_ROOM FAULT_ISSUE_CHECKS_EMPTY_ONLY
	$(MODEL_CHECK) $(MODEL_SOURCE)/messages.m $(MODEL_DIR) messages_c1_second_grant \
	  "queue fetched without completion credit" FAULT_ISSUE_CHECKS_EMPTY_ONLY
	$(MODEL_CHECK) $(MODEL_SOURCE)/messages.m $(MODEL_DIR) messages_c2_old_completion \
	  "exchange ID given to two exchanges|no completion arrives for an unallocated exchange ID" \
	  FAULT_IDLE_IGNORES_XIDS
	$(MODEL_CHECK) $(MODEL_SOURCE)/messages.m $(MODEL_DIR) messages_c3_reset_mid_pair \
	  "a doorbell value beat was taken as an offset" FAULT_READY_DROPS_MID_PAIR
	$(MODEL_CHECK) $(MODEL_SOURCE)/messages.m $(MODEL_DIR) messages_c4_owed_at_quota \
	  "deadlock" FAULT_QUOTA_IGNORES_OWED FAULT_OWED_ONLY_ON_WIN
	$(MODEL_CHECK) $(MODEL_SOURCE)/messages.m $(MODEL_DIR) messages_owed_bit \
	  "owed return lost" OWED=1
	$(MODEL_CHECK) $(MODEL_SOURCE)/messages.m $(MODEL_DIR) messages_slot_per_lane \
	  "completion-queue slot taken twice" FAULT_SLOT_TAKEN_BY_POST
	$(MODEL_CHECK) $(MODEL_SOURCE)/messages.m $(MODEL_DIR) messages_interrupt_before_b \
	  "interrupt sent before its entry's write response" FAULT_MODERATION_BEFORE_B
	$(MODEL_CHECK) $(MODEL_SOURCE)/pipeline.m $(MODEL_DIR) pipeline_c1_pick \
	  "queue fetched without completion credit" FAULT_PICK_IGNORES_ROOM FAULT_ISSUE_CHECKS_EMPTY_ONLY
	$(MODEL_CHECK) $(MODEL_SOURCE)/pipeline.m $(MODEL_DIR) pipeline_c1_second_grant \
	  "queue fetched without completion credit" FAULT_ISSUE_CHECKS_EMPTY_ONLY
	$(MODEL_CHECK) $(MODEL_SOURCE)/pipeline.m $(MODEL_DIR) pipeline_c4_owed_at_quota \
	  "a function refused at its quota has a return coming" FAULT_QUOTA_IGNORES_OWED
	$(MODEL_CHECK) $(MODEL_SOURCE)/pipeline.m $(MODEL_DIR) pipeline_owed_on_win_only \
	  "liveness property \"every queue drains\" violated" FAULT_OWED_ONLY_ON_WIN
	$(MODEL_CHECK) $(MODEL_SOURCE)/pipeline.m $(MODEL_DIR) pipeline_state_forwarding \
	  "outstanding count above the quota|outstanding count matches grants less returns" \
	  FAULT_NO_STATE_FORWARD
	$(MODEL_CHECK) $(MODEL_SOURCE)/pipeline.m $(MODEL_DIR) pipeline_table_forwarding \
	  "context update lost" FAULT_NO_TABLE_FORWARD

# run alone, the file's goal is model; included, it leaves the includer's goal alone
ifeq ($(model_standalone),1)
.DEFAULT_GOAL := model
else
.DEFAULT_GOAL := $(model_default_goal)
endif
