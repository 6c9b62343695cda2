# Murphi models of the state swap and the per-read table

BUILD ?= ../build/murphi
TIMEOUT ?= 300
THREADS ?= 4
RUN = BUILD=$(BUILD) TIMEOUT=$(TIMEOUT) THREADS=$(THREADS) ./run_model.sh
BROKEN = BUILD=$(BUILD) TIMEOUT=$(TIMEOUT) THREADS=1 ./run_model.sh

TWO_CHANNELS = s/CHANNELS: 1;/CHANNELS: 2;/; s/READS: 2;/READS: 1;/; s/TARGETS: 2;/TARGETS: 1;/
IDLE_LANE = s/TARGETS: 2;/TARGETS: 1;/; s/READS: 2;/READS: 1;/; s/READY_DEPTH: 2;/READY_DEPTH: 3;/; s/RESETS: 1;/RESETS: 0;/; s/EVERY_READ_DECIDED: false;/EVERY_READ_DECIDED: true;/
COMMIT_ONLY = s/DISABLES: 1;/DISABLES: 0;/
DISABLE_ONLY = s/COMMITS: 1;/COMMITS: 0;/
MEMORY_RESET = s/MEMORY_RESETS: 0;/MEMORY_RESETS: 1;/; s/COMMITS: 1;/COMMITS: 0;/; s/LATE_REQUESTS: 1;/LATE_REQUESTS: 0;/
LATE_MEMORY_RESET = s/MEMORY_RESETS: 0;/MEMORY_RESETS: 1;/; s/COMMITS: 1;/COMMITS: 0;/; s/DISABLES: 1;/DISABLES: 0;/
LINK_LOSS = s/LINK_LOSSES: 0;/LINK_LOSSES: 1;/; s/COMMITS: 1;/COMMITS: 0;/; s/DISABLES: 1;/DISABLES: 0;/
NO_EVENTS = s/COMMITS: 1;/COMMITS: 0;/; s/DISABLES: 1;/DISABLES: 0;/

.PHONY: all check broken clean

all: check broken

# run each model at each size, none may find an error
check:
	$(RUN) state_swap.m state_swap pass
	$(RUN) state_swap.m state_swap_two_channels pass '$(TWO_CHANNELS)'
	$(RUN) state_swap.m state_swap_idle_lane pass '$(IDLE_LANE)'
	$(RUN) read_table.m read_table pass '$(COMMIT_ONLY)'
	$(RUN) read_table.m read_table_disable pass '$(DISABLE_ONLY)'
	$(RUN) read_table.m read_table_memory_reset pass '$(MEMORY_RESET)'
	$(RUN) read_table.m read_table_late_memory_reset pass '$(LATE_MEMORY_RESET)'
	$(RUN) read_table.m read_table_link_loss pass '$(LINK_LOSS)'

# drop one rule at a time, every run must find an error
broken:
	$(BROKEN) state_swap.m no_slot_hold_to_store fail 's/SLOT_HELD_TO_STORE: true/SLOT_HELD_TO_STORE: false/'
	$(BROKEN) state_swap.m no_strict_ready_order fail 's/STRICT_READY_ORDER: true/STRICT_READY_ORDER: false/'
	$(BROKEN) state_swap.m no_engine_reset fail 's/RESET_CLEARS_ENGINE: true/RESET_CLEARS_ENGINE: false/'
	$(BROKEN) state_swap.m no_abort_while_down fail 's/ABORT_START_WHILE_DOWN: true/ABORT_START_WHILE_DOWN: false/'
	$(BROKEN) state_swap.m swap_no_decide_at_end fail 's/DECIDE_AT_END: true/DECIDE_AT_END: false/'
	$(BROKEN) state_swap.m event_write_inside_store fail 's/STORE_LOCKED: true/STORE_LOCKED: false/'
	$(BROKEN) state_swap.m load_before_store fail 's/SLOT_HELD_TO_PORT: true/SLOT_HELD_TO_PORT: false/'
	$(BROKEN) state_swap.m store_waits_for_load fail 's/LANE_STORE_DRAINS_ALONE: true/LANE_STORE_DRAINS_ALONE: false/; $(IDLE_LANE)'
	$(BROKEN) state_swap.m chunk_read_before_write fail 's/CHUNK_READY_AT_WRITE: true/CHUNK_READY_AT_WRITE: false/'
	$(BROKEN) read_table.m no_forward fail 's/FORWARD: true/FORWARD: false/'
	$(BROKEN) read_table.m no_bypass fail 's/BYPASS: true/BYPASS: false/'
	$(BROKEN) read_table.m stall_e_only fail 's/STALL_FOR_R: true/STALL_FOR_R: false/'
	$(BROKEN) read_table.m table_no_decide_at_end fail 's/DECIDE_AT_END: true/DECIDE_AT_END: false/; $(NO_EVENTS)'
	$(BROKEN) read_table.m no_chunk_after_end fail 's/CHUNK_AFTER_END: true/CHUNK_AFTER_END: false/'
	$(BROKEN) read_table.m no_count_dropped fail 's/COUNT_DROPPED: true/COUNT_DROPPED: false/'
	$(BROKEN) read_table.m release_at_decision fail 's/RELEASE_AT_FREE: true/RELEASE_AT_FREE: false/'
	$(BROKEN) read_table.m bind_at_read fail 's/BIND_AT_WRITE: true/BIND_AT_WRITE: false/'
	$(BROKEN) read_table.m events_before_start fail 's/START_BEFORE_EVENTS: true/START_BEFORE_EVENTS: false/'
	$(BROKEN) read_table.m age_before_lookup fail 's/AGE_AFTER_LOOKUP: true/AGE_AFTER_LOOKUP: false/'

clean:
	rm -rf $(BUILD)
