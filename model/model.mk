.PHONY: model model-negative

model:
	model/run_model.sh messages_mesh messages SOURCE1_OPS=2 DESCRIPTORS=0
	model/run_model.sh messages_mover messages SOURCE1_OPS=0
	model/run_model.sh slots slots

# each run breaks one rule of the design and must stop on the matching check
model-negative:
	model/run_model.sh -e 'R beat for a tag that expects none' \
	  messages_no_drain messages DESCRIPTORS=0 WAIT_FOR_DRAIN=false
	model/run_model.sh -e 'writes of one source acknowledged out of order' \
	  messages_abort_ack_order messages DESCRIPTORS=0 ACKS_IN_ARRIVAL_ORDER=false
	model/run_model.sh -e 'liveness property "every state can reach quiescence" violated' \
	  messages_one_shared_record messages SOURCE1_OPS=2 DESCRIPTORS=0 RECORDS=2
	model/run_model.sh -e 'writes of one source acknowledged out of order' \
	  slots_no_match_forward slots FORWARD_MATCH=false
	model/run_model.sh -e 'record completion missed' \
	  slots_no_mask_forward slots FORWARD_MASK=false
	model/run_model.sh -e 'record reused while the mem side still reads it' \
	  slots_no_drain slots WAIT_FOR_DRAIN=false
	model/run_model.sh -e 'FP8 data and scale bytes in one record' \
	  slots_no_stream_close slots MOVER_CLOSES_ON_SWITCH=false
	model/run_model.sh -e 'mover borrows while a write request waits' \
	  slots_eager_borrow slots BORROW_ONLY_WHEN_IDLE=false
