# ----------------------------------------------------------------------------
# model.mk : bank protocol models, run with rumur
# ----------------------------------------------------------------------------

BUILD          ?= build
MODEL_DIR      := model/protocol
MODEL_BUILD    := $(BUILD)/model
MODEL_THREADS  := 4
MODEL_TIMEOUT  := 300
MODEL_RUN      := $(MODEL_DIR)/run_model.sh
MODEL_SETTINGS := $(MODEL_BUILD) $(MODEL_THREADS) $(MODEL_TIMEOUT)

# One thread for the planted faults, so that each finds the same first error
MODEL_FAULT_SETTINGS := $(MODEL_BUILD) 1 $(MODEL_TIMEOUT)

MODEL_MESSAGES := $(MODEL_DIR)/bank_messages.m
MODEL_PIPELINE := $(MODEL_DIR)/bank_pipeline.m

.PHONY: model model-selftest

# Every model, failing on any error, deadlock or time-out
model:
	@failed=0; \
	$(MODEL_RUN) $(MODEL_MESSAGES) messages $(MODEL_SETTINGS) pass || failed=1; \
	$(MODEL_RUN) $(MODEL_PIPELINE) pipeline $(MODEL_SETTINGS) pass || failed=1; \
	$(MODEL_RUN) $(MODEL_PIPELINE) pipeline_long $(MODEL_SETTINGS) pass EVENTS=4 CONFIGURE=false || failed=1; \
	exit $$failed

# Planted faults, each of which must stop its model with the given message
model-selftest:
	@failed=0; \
	$(MODEL_RUN) $(MODEL_MESSAGES) fault_messages_1 $(MODEL_FAULT_SETTINGS) \
	  "own reader takes a stored event as dropped" FAULT=1 || failed=1; \
	$(MODEL_RUN) $(MODEL_MESSAGES) fault_messages_2 $(MODEL_FAULT_SETTINGS) \
	  "own reader takes a dropped event as stored" FAULT=2 || failed=1; \
	$(MODEL_RUN) $(MODEL_MESSAGES) fault_messages_3 $(MODEL_FAULT_SETTINGS) \
	  "band read while the own reader holds the bank" FAULT=3 || failed=1; \
	$(MODEL_RUN) $(MODEL_MESSAGES) fault_messages_4 $(MODEL_FAULT_SETTINGS) \
	  "deadlock" FAULT=4 || failed=1; \
	$(MODEL_RUN) $(MODEL_MESSAGES) fault_messages_5 $(MODEL_FAULT_SETTINGS) \
	  "own read returns another event" FAULT=5 || failed=1; \
	$(MODEL_RUN) $(MODEL_PIPELINE) fault_pipeline_1 $(MODEL_FAULT_SETTINGS) \
	  "band map copy stale at the decision" FAULT=1 CONFIGURE=false || failed=1; \
	$(MODEL_RUN) $(MODEL_PIPELINE) fault_pipeline_2 $(MODEL_FAULT_SETTINGS) \
	  "two requests on one SRAM port" FAULT=2 CONFIGURE=false || failed=1; \
	$(MODEL_RUN) $(MODEL_PIPELINE) fault_pipeline_3 $(MODEL_FAULT_SETTINGS) \
	  "write to a bank that a reader still reads" FAULT=3 CONFIGURE=false || failed=1; \
	$(MODEL_RUN) $(MODEL_PIPELINE) fault_pipeline_4 $(MODEL_FAULT_SETTINGS) \
	  "two requests on one SRAM port" FAULT=4 CONFIGURE=false || failed=1; \
	$(MODEL_RUN) $(MODEL_PIPELINE) fault_pipeline_5 $(MODEL_FAULT_SETTINGS) \
	  "write to a bank that a reader still reads" FAULT=5 CONFIGURE=false || failed=1; \
	exit $$failed
