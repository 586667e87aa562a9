# Protocol models

MODEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(abspath $(MODEL_DIR)/../build/model)
CHECK := sh $(MODEL_DIR)/check.sh

.PHONY: all messages pipeline faults clean

all: messages pipeline

messages:
	$(CHECK) $(MODEL_DIR)/lsu_messages.m lsu_messages $(BUILD)

pipeline:
	$(CHECK) $(MODEL_DIR)/lsu_pipeline.m lsu_pipeline $(BUILD)

# Each broken variant must fail with its own error (an extended regular
# expression). Without the wait for accesses, either a hit reads a reused
# way or a store lands in a copy that was already taken.
faults:
	$(CHECK) $(MODEL_DIR)/lsu_messages.m lsu_messages_fault1 $(BUILD) 1 'load returns stale data'
	$(CHECK) $(MODEL_DIR)/lsu_messages.m lsu_messages_fault2 $(BUILD) 2 'access to a data cache way that no longer holds the line|load returns stale data'
	$(CHECK) $(MODEL_DIR)/lsu_messages.m lsu_messages_fault3 $(BUILD) 3 'liveness property "every operation completes" violated'
	$(CHECK) $(MODEL_DIR)/lsu_messages.m lsu_messages_fault4 $(BUILD) 4 'TLB_MULTI: a page is mapped in two ways'
	$(CHECK) $(MODEL_DIR)/lsu_messages.m lsu_messages_fault5 $(BUILD) 5 'an entry is taken twice from operations that had not used it'
	$(CHECK) $(MODEL_DIR)/lsu_pipeline.m lsu_pipeline_fault1 $(BUILD) 1 'lookup compares a directory half read at the edge that wrote it'
	$(CHECK) $(MODEL_DIR)/lsu_pipeline.m lsu_pipeline_fault2 $(BUILD) 2 'dca access names a directory entry that has changed'
	$(CHECK) $(MODEL_DIR)/lsu_pipeline.m lsu_pipeline_fault3 $(BUILD) 3 'single error in a used TLB word is not reported'
	$(CHECK) $(MODEL_DIR)/lsu_pipeline.m lsu_pipeline_fault4 $(BUILD) 4 'lookup uses a TLB read that did not happen'
	$(CHECK) $(MODEL_DIR)/lsu_pipeline.m lsu_pipeline_fault5 $(BUILD) 5 'queue overflows'
	$(CHECK) $(MODEL_DIR)/lsu_pipeline.m lsu_pipeline_fault6 $(BUILD) 6 'pipe dropped in the last contest is dropped again'
	$(CHECK) $(MODEL_DIR)/lsu_pipeline.m lsu_pipeline_fault7 $(BUILD) 7 'first contest after the reset does not favor pipe 0'

clean:
	rm -rf $(BUILD)
