# Murphi models of the write, swap and miss ordering, run outside CI

MURPHI_CHECK := model/murphi/check.sh

.PHONY: model
model:
	$(MURPHI_CHECK) messages rfc_messages pass
	$(MURPHI_CHECK) pipeline rfc_pipeline pass
	$(MURPHI_CHECK) replay_ready rfc_messages "cached mask matches the tags" \
	    READY_WHEN_UNTAGGED=false WAKE_AFTER_WRITEBACK=true
	$(MURPHI_CHECK) replay_row_order rfc_messages "miss returns a stale value" \
	    ROW_ORDER=false WAKE_AFTER_WRITEBACK=true
	$(MURPHI_CHECK) replay_merge_order rfc_messages "owner holds the last write" \
	    MERGE_IN_ROW_ORDER=false WAKE_AFTER_WRITEBACK=true
	$(MURPHI_CHECK) replay_stray rfc_messages "without a credit" \
	    STRAY_ONLY_WHEN_CLEAR=false
	$(MURPHI_CHECK) replay_read_stall rfc_pipeline "overwritten at the SRAM output" \
	    READ_WAITS_FOR_SRAM_OUTPUT=false
	$(MURPHI_CHECK) replay_engine_hold rfc_pipeline "drain has not been read" \
	    ENGINE_HOLDS_WHILE_FILL_WAITS=true
	$(MURPHI_CHECK) replay_swap_time rfc_pipeline "longer than planned" \
	    LAST_FILL_CYCLE=8
	$(MURPHI_CHECK) replay_miss_time rfc_pipeline "miss takes longer" \
	    MISS_CYCLES=3
