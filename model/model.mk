# Murphi models of the protocol and the pipeline

CHECK_MODEL := model/check_model.sh
PROTOCOL_MODEL := model/rfo_protocol.m
PIPELINE_MODEL := model/rfo_pipeline.m

.PHONY: model model-protocol model-pipeline

model: model-protocol model-pipeline

# Check the message-level protocol in three sizes, then see the lost write
# that the core's reissue rule prevents
model-protocol:
	$(CHECK_MODEL) $(PROTOCOL_MODEL) protocol_one_line pass LINE_COUNT=1 OPEN_LIMIT=6
	$(CHECK_MODEL) $(PROTOCOL_MODEL) protocol_two_lines pass
	$(CHECK_MODEL) $(PROTOCOL_MODEL) protocol_two_lines_no_snoops pass OPEN_LIMIT=3 SNOOP_AGENT=false LLC_EVICTIONS=false
	$(CHECK_MODEL) $(PROTOCOL_MODEL) protocol_store_not_reissued 'invariant "every holder is in the filter or being invalidated" failed' LINE_COUNT=1 CORE_REISSUES_STORE=false

# Check the pipeline in three configurations, then see each stale read or
# overflow that the rule changes prevent
model-pipeline:
	$(CHECK_MODEL) $(PIPELINE_MODEL) pipeline_three_lines pass
	$(CHECK_MODEL) $(PIPELINE_MODEL) pipeline_back_to_back pass LINE_COUNT=2 SLOT_COUNT=3 ACTIVE_LIMIT=3 HINTS=false SNOOPS=false EVICTIONS=false
	$(CHECK_MODEL) $(PIPELINE_MODEL) pipeline_queues pass LINE_COUNT=1 ACTIVE_LIMIT=3 QUEUES=true
	$(CHECK_MODEL) $(PIPELINE_MODEL) pipeline_internal_lines_not_compared 'operation acts on stale filter or tracker state' RULE1_INTERNAL_LINES=false
	$(CHECK_MODEL) $(PIPELINE_MODEL) pipeline_new_ways_not_excluded 'a placing lookup misses a way that an entry holds' RULE1_NEW_WAYS=false
	$(CHECK_MODEL) $(PIPELINE_MODEL) pipeline_no_replay_after_free 'operation acts on stale filter or tracker state' RULE5_REPLAY_AFTER_FREE=false
	$(CHECK_MODEL) $(PIPELINE_MODEL) pipeline_internal_room_alone 'grant and release queue overflow' LINE_COUNT=1 ACTIVE_LIMIT=2 QUEUES=true RULE6_INTERNAL_IN_FLIGHT=false
