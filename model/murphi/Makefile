BUILD ?= ../../build/model
RUN = ./run.sh $(BUILD)

.PHONY: model faults clean

model:
	$(RUN) messages messages.m pass
	$(RUN) pipeline pipeline.m pass CHECK_PROGRESS=false
	$(RUN) pipeline_progress pipeline.m pass ROWS=2 MAX_LEN=2 IDS=1

faults:
	$(RUN) renumber_at_init messages.m "acknowledgement beyond the frames sent" KEEP_NUMBERS_AT_INIT=false
	$(RUN) no_restart_flag messages.m "acknowledgement beyond the frames sent" RESTART_FLAG=false
	$(RUN) acks_while_restarting messages.m "acknowledgement beyond the frames sent" IGNORE_ACKS_WHILE_RESTARTING=false
	$(RUN) no_restart_guard messages.m "acknowledgement beyond the frames sent" GUARD_TIME=false
	$(RUN) no_init_seen messages.m "link taken down twice by INIT words" INIT_SEEN_FLAG=false
	$(RUN) hunt_every_word messages.m "frame freed before delivery" HUNT_SLOTS_ONLY=false REVERSE_FRAMES=1
	$(RUN) write_beats_read pipeline.m "read and write in one bank" READ_FIRST=false CHECK_PROGRESS=false
	$(RUN) release_on_ack pipeline.m "written over unsent or unacknowledged data" RESERVE_SENDING=false CHECK_PROGRESS=false
	$(RUN) ready_ignores_flight pipeline.m "intake word lost at a full skid buffer" READY_COUNTS_IN_FLIGHT=false CHECK_PROGRESS=false

clean:
	rm -rf $(BUILD)
