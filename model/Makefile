# Protocol models

MODEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(abspath $(MODEL_DIR)/../build/model)
CHECK := sh $(MODEL_DIR)/check.sh

.PHONY: all messages pipeline faults clean

all: messages pipeline

messages:
	$(CHECK) $(MODEL_DIR)/lsu_messages.m lsu_messages $(BUILD)

# The pipeline model runs in four parts, each within the time limit: the
# lookups, and the error queue under free, periodic and jittered traffic.
PIPELINE := $(MODEL_DIR)/lsu_pipeline.m

pipeline:
	MODEL_PART=1 $(CHECK) $(PIPELINE) lsu_pipeline $(BUILD)
	MODEL_PART=2 $(CHECK) $(PIPELINE) lsu_pipeline_free $(BUILD)
	MODEL_PART=3 $(CHECK) $(PIPELINE) lsu_pipeline_periodic $(BUILD)
	MODEL_PART=4 $(CHECK) $(PIPELINE) lsu_pipeline_jittered $(BUILD)

# Each broken variant must fail with its own error (an extended regular
# expression). Without the wait for accesses, either a hit reads a reused
# way or a store lands in a copy that was already taken. Variants 6 and 7
# run with at most 3 operations of periodic traffic, because with marks per
# pipe the search with 5 does not reach the failing round within the limit.
faults:
	$(CHECK) $(MODEL_DIR)/lsu_messages.m lsu_messages_fault1 $(BUILD) 1 'load returns stale data'
	$(CHECK) $(MODEL_DIR)/lsu_messages.m lsu_messages_fault2 $(BUILD) 2 'access to a data cache way that no longer holds the line|load returns stale data'
	$(CHECK) $(MODEL_DIR)/lsu_messages.m lsu_messages_fault3 $(BUILD) 3 'liveness property "every operation completes" violated'
	$(CHECK) $(MODEL_DIR)/lsu_messages.m lsu_messages_fault4 $(BUILD) 4 'TLB_MULTI: a page is mapped in two ways'
	$(CHECK) $(MODEL_DIR)/lsu_messages.m lsu_messages_fault5 $(BUILD) 5 'an entry is taken twice from operations that had not used it'
	MODEL_PART=1 $(CHECK) $(PIPELINE) lsu_pipeline_fault1 $(BUILD) 1 'lookup compares a directory half read at the edge that wrote it'
	MODEL_PART=1 $(CHECK) $(PIPELINE) lsu_pipeline_fault2 $(BUILD) 2 'dca access names a directory entry that has changed'
	MODEL_PART=1 $(CHECK) $(PIPELINE) lsu_pipeline_fault3 $(BUILD) 3 'single error in a used TLB word is not reported'
	MODEL_PART=1 $(CHECK) $(PIPELINE) lsu_pipeline_fault4 $(BUILD) 4 'lookup uses a TLB read that did not happen'
	MODEL_PART=2 $(CHECK) $(PIPELINE) lsu_pipeline_fault5 $(BUILD) 5 'queue overflows'
	MODEL_PART=3 MODEL_CONST=PERIODIC_OPS=3 $(CHECK) $(PIPELINE) lsu_pipeline_fault6 $(BUILD) 6 'operation dropped in more than max\(1, 2 \(n - 1\)\) successive rounds of periodic traffic'
	MODEL_PART=3 MODEL_CONST=PERIODIC_OPS=3 $(CHECK) $(PIPELINE) lsu_pipeline_fault7 $(BUILD) 7 'operation dropped in more than max\(1, 2 \(n - 1\)\) successive rounds of periodic traffic'
	MODEL_PART=3 $(CHECK) $(PIPELINE) lsu_pipeline_fault8 $(BUILD) 8 'operation dropped in more than max\(1, 2 \(n - 1\)\) successive rounds of periodic traffic'
	MODEL_PART=4 $(CHECK) $(PIPELINE) lsu_pipeline_fault8_jittered $(BUILD) 8 'operation dropped in more than max\(1, 2 \(n - 1\)\) pop intervals of jittered traffic'
	MODEL_PART=2 $(CHECK) $(PIPELINE) lsu_pipeline_fault8_free $(BUILD) 8 'report without an older mark takes the last free entry while an older mark is left'
	MODEL_PART=2 $(CHECK) $(PIPELINE) lsu_pipeline_fault9 $(BUILD) 9 'first tie after the reset does not favor pipe 0'
	MODEL_PART=2 $(CHECK) $(PIPELINE) lsu_pipeline_fault10 $(BUILD) 10 'marks become older once no older mark is left'
	MODEL_PART=2 $(CHECK) $(PIPELINE) lsu_pipeline_fault11 $(BUILD) 11 'older generation gains a member while older marks remain'
	MODEL_PART=2 $(CHECK) $(PIPELINE) lsu_pipeline_fault12 $(BUILD) 12 'favored pipe changes other than when equal ranks decide'
	MODEL_PART=2 $(CHECK) $(PIPELINE) lsu_pipeline_fault13 $(BUILD) 13 'report of lower rank enters while one of higher rank is dropped'
	MODEL_PART=2 $(CHECK) $(PIPELINE) lsu_pipeline_fault14 $(BUILD) 14 'operation with an older mark is dropped in 3 pop intervals'
	MODEL_PART=2 $(CHECK) $(PIPELINE) lsu_pipeline_fault15 $(BUILD) 15 'every older mark is also a mark'
	MODEL_PART=2 $(CHECK) $(PIPELINE) lsu_pipeline_fault16 $(BUILD) 16 'operation with an older mark is dropped while the queue has room for it'
	MODEL_PART=2 $(CHECK) $(PIPELINE) lsu_pipeline_fault17 $(BUILD) 17 'mark does not follow the events of its operation'
	MODEL_PART=2 $(CHECK) $(PIPELINE) lsu_pipeline_fault18 $(BUILD) 18 'report leaves out of order'
	MODEL_PART=2 $(CHECK) $(PIPELINE) lsu_pipeline_fault19 $(BUILD) 19 'every reported replay is queued or counted as dropped'
	MODEL_PART=2 $(CHECK) $(PIPELINE) lsu_pipeline_fault20 $(BUILD) 20 'queue holds what was pushed and not popped'

clean:
	rm -rf $(BUILD)
