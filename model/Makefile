THREADS ?= 4
BUILD ?= ../build/model
export THREADS BUILD

RUN := ./run.sh

.PHONY: all counterexamples clean

# every run must end without error or deadlock within the time limit
all:
	$(RUN) lock_timer lock_claims pass LOOKUPS_LANE0=4 LOOKUPS_LANE1=0 COMMANDS=1 TICKS=1
	$(RUN) lock_timer lock_retry pass RETRY_LOCKS=true LOOKUPS_LANE0=4 LOOKUPS_LANE1=0 COMMANDS=1 TICKS=1
	$(RUN) lock_timer lock_wheel pass LOOKUPS_LANE0=1 LOOKUPS_LANE1=0 COMMANDS=2 TICKS=2
	$(RUN) lock_timer lock_lanes pass LOOKUPS_LANE0=1 LOOKUPS_LANE1=1 COMMANDS=2 TICKS=1
	$(RUN) lock_timer lock_retry_wheel pass RETRY_LOCKS=true LOOKUPS_LANE0=1 LOOKUPS_LANE1=0 COMMANDS=2 TICKS=2
	$(RUN) lock_timer lock_retry_lanes pass RETRY_LOCKS=true LOOKUPS_LANE0=1 LOOKUPS_LANE1=1 COMMANDS=2 TICKS=1
	$(RUN) lane_pipeline lane_pipeline pass

# each fix turned off must bring back its counterexample
counterexamples:
	$(RUN) lock_timer ce_sequencer_wait deadlock FIX_SEQUENCER_NO_WAIT=false LOOKUPS_LANE0=2 COMMANDS=1 TICKS=1
	$(RUN) lock_timer ce_late_link "due nodes proposed after the walk" FIX_LATE_LINK=false LOOKUPS_LANE0=2 COMMANDS=1 TICKS=1
	$(RUN) lock_timer ce_unlink_front deadlock FIX_UNLINK_FRONT=false LOOKUPS_LANE0=4 COMMANDS=1 TICKS=1
	$(RUN) lock_timer ce_unlink_entry deadlock FIX_UNLINK_ENTRY=false LOOKUPS_LANE0=4 COMMANDS=1 TICKS=1
	$(RUN) lane_pipeline ce_lock_check "stale node data" LOCK_CHECK=false
	$(RUN) lane_pipeline ce_claim_check "consumed twice" CLAIM_CHECK=false

clean:
	rm -rf $(BUILD)
