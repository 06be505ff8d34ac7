MODEL_GOAL_BEFORE := $(.DEFAULT_GOAL)
MODEL_DIR := build/model
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

# MESSAGE MODEL
MODEL_RUNS += messages-link
messages-link.model := hma_messages
messages-link.set := NREQ=3 MALFORMED=0
messages-link.expect := pass

MODEL_RUNS += messages-framing
messages-framing.model := hma_messages
messages-framing.set := NREQ=2 MALFORMED=1
messages-framing.expect := pass

MODEL_RUNS += messages-link_reset
messages-link_reset.model := hma_messages
messages-link_reset.set := NREQ=2 MALFORMED=0 REQUEST_ERRORS=0 CORE_RESETS=1
messages-link_reset.expect := pass

MODEL_RUNS += messages-registers
messages-registers.model := hma_messages
messages-registers.set := NREQ=2 MALFORMED=0 REQUEST_ERRORS=0 DATA_REQUESTS=0 CORE_RESETS=2 FABRIC_RESETS=1 COMMITS=2 REGISTERS_LOADED=0
messages-registers.expect := pass

MODEL_RUNS += messages-missed_core_reset
messages-missed_core_reset.model := hma_messages
messages-missed_core_reset.set := NREQ=1 MALFORMED=0 REQUEST_ERRORS=0 DATA_REQUESTS=0 CORE_RESETS=1 REGISTERS_LOADED=1 REPUSH_WHEN_UNLOADED=0
messages-missed_core_reset.expect := deadlock

MODEL_RUNS += messages-ack_cleared_by_reset
messages-ack_cleared_by_reset.model := hma_messages
messages-ack_cleared_by_reset.set := NREQ=2 MALFORMED=0 REQUEST_ERRORS=0 DATA_REQUESTS=0 CORE_RESETS=1 FABRIC_RESETS=0 COMMITS=1 REGISTERS_LOADED=0 ACK_FOLLOWS_REQ_IN_RESET=0
messages-ack_cleared_by_reset.expect := holding register changes while the core may load it

MODEL_RUNS += messages-holding_reset
messages-holding_reset.model := hma_messages
messages-holding_reset.set := NREQ=1 MALFORMED=0 REQUEST_ERRORS=0 DATA_REQUESTS=0 CORE_RESETS=0 FABRIC_RESETS=1 COMMITS=1 REGISTERS_LOADED=0 HOLDING_NOT_RESET=0
messages-holding_reset.expect := holding register changes while the core may load it

MODEL_RUNS += messages-short_fabric_reset
messages-short_fabric_reset.model := hma_messages
messages-short_fabric_reset.set := NREQ=1 MALFORMED=0 REQUEST_ERRORS=0 DATA_REQUESTS=0 CORE_RESETS=0 FABRIC_RESETS=1 COMMITS=1 REGISTERS_LOADED=0 FABRIC_RELEASE_AFTER_ACK=0
messages-short_fabric_reset.expect := holding register changes while the core may load it

MODEL_RUNS += messages-early_credit
messages-early_credit.model := hma_messages
messages-early_credit.set := NREQ=1 MALFORMED=0 REQUEST_ERRORS=0 CORE_RESETS=1 FIRST_CREDIT_AFTER_PEER=0
messages-early_credit.expect := credit returned to a

MODEL_RUNS += messages-data_queue
messages-data_queue.model := hma_messages
messages-data_queue.set := NREQ=2 MALFORMED=1 DATAQ_DEPTH=1
messages-data_queue.expect := write data queue overflow

# SCHEDULER MODEL
MODEL_RUNS += scheduler-free
scheduler-free.model := hma_scheduler
scheduler-free.set := NREQ=3
scheduler-free.expect := pass

MODEL_RUNS += scheduler-free_safety
scheduler-free_safety.model := hma_scheduler
scheduler-free_safety.set := NREQ=4 CHECK_LIVENESS=0
scheduler-free_safety.expect := pass

MODEL_RUNS += scheduler-one_word_lines
scheduler-one_word_lines.model := hma_scheduler
scheduler-one_word_lines.set := NREQ=3 WORDS=4 LINE_WORDS=1 MAX_LEN=3 CHECK_LIVENESS=0
scheduler-one_word_lines.expect := pass

MODEL_RUNS += scheduler-bank_burst
scheduler-bank_burst.model := hma_scheduler
scheduler-bank_burst.set := SCRIPT=1 WORDS=6 LINE_WORDS=1 MAX_LEN=3 NREQ=5 TXQ_DEPTH=8 QUEUE_DEPTH=8 ACC_CYCLES=8
scheduler-bank_burst.expect := pass

MODEL_RUNS += scheduler-line_with_head
scheduler-line_with_head.model := hma_scheduler
scheduler-line_with_head.set := $(scheduler-bank_burst.set) HEAD_OWN_CYCLE=0
scheduler-line_with_head.expect := write buffer overflow

MODEL_RUNS += scheduler-overlap_running_only
scheduler-overlap_running_only.model := hma_scheduler
scheduler-overlap_running_only.set := NREQ=3 OVERLAP_ALL_OLDER=0
scheduler-overlap_running_only.expect := read returns data other than the earlier writes

MODEL_RUNS += scheduler-stamp_plain_compare
scheduler-stamp_plain_compare.model := hma_scheduler
scheduler-stamp_plain_compare.set := NREQ=3 STAMP_MODULAR=0
scheduler-stamp_plain_compare.expect := stamp compare disagrees with arrival order

MODEL_RUNS += scheduler-fixed_priority
scheduler-fixed_priority.model := hma_scheduler
scheduler-fixed_priority.set := NREQ=4 CHECK_LIVENESS=0 TX_ROUND_ROBIN=0
scheduler-fixed_priority.expect := read response overtaken repeatedly

MODEL_RUNS += scheduler-short_txq
scheduler-short_txq.model := hma_scheduler
scheduler-short_txq.set := NREQ=3 TXQ_DEPTH=2
scheduler-short_txq.expect := gap inside a read response

MODEL_RUNS += scheduler-txq_one
scheduler-txq_one.model := hma_scheduler
scheduler-txq_one.set := NREQ=3 TXQ_DEPTH=1
scheduler-txq_one.expect := liveness property

MODEL_SOURCES := murphi/hma_messages.m murphi/hma_scheduler.m murphi/model.mk

.PHONY: model
model: $(MODEL_RUNS:%=$(MODEL_DIR)/%.log)
	@cat $^ > $(MODEL_DIR)/summary.txt
	@cat $(MODEL_DIR)/summary.txt

$(MODEL_DIR)/%.log: $(MODEL_SOURCES)
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found, install the Debian package rumur"; exit 1; }
	@command -v timeout >/dev/null || { echo "model: timeout not found"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	@rm -f $@
	@test -n "$($*.model)" || { echo "model: no run named $*"; exit 1; }
	@cp murphi/$($*.model).m $(MODEL_DIR)/$*.m
	@for setting in $($*.set); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name: " $(MODEL_DIR)/$*.m || { echo "model: $*: no constant $$name"; exit 1; }; \
	  sed -i "s/^  $$name: [^;]*;/  $$name: $$value;/" $(MODEL_DIR)/$*.m; \
	done
	@$(RUMUR) --quiet --deadlock-detection stuck --threads $(MODEL_THREADS) -o $(MODEL_DIR)/$*.c $(MODEL_DIR)/$*.m
	@$(MODEL_CC) -O2 -mcx16 -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	@rc=0; timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.out 2>&1 || rc=$$?; \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired in \([0-9]*\)s\./\1 states \3 s/p' $(MODEL_DIR)/$*.out); \
	if [ $$rc -eq 124 ]; then \
	  echo "model: $*: time-out after $(MODEL_TIMEOUT) s"; exit 1; \
	elif [ "$($*.expect)" = pass ]; then \
	  if [ $$rc -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$*.out; then \
	    grep -m3 -E "failed|deadlock|undefined|error" $(MODEL_DIR)/$*.out; \
	    echo "model: $*: FAILED, see $(MODEL_DIR)/$*.out"; exit 1; \
	  fi; \
	  echo "$* pass: $$states" > $@; \
	else \
	  if [ $$rc -eq 0 ] || ! grep -qF "$($*.expect)" $(MODEL_DIR)/$*.out; then \
	    echo "model: $*: expected the error \"$($*.expect)\", see $(MODEL_DIR)/$*.out"; exit 1; \
	  fi; \
	  echo "$* fails as expected ($($*.expect)): $$states" > $@; \
	fi

.DEFAULT_GOAL := $(MODEL_GOAL_BEFORE)
