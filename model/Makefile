BUILD := ../build/model
RUMUR := rumur
RUN := BUILD=$(BUILD) RUMUR=$(RUMUR) TIMEOUT=300 sh run.sh

# Counterexamples are searched on one thread for shortest, repeatable traces,
# with the block's own indexes and the checks at the ports only.
TRACE := INTERNAL_CHECKS=false CANONICAL=false

PROOFS := messages pipeline pipeline_landed_only pipeline_rank_only
COUNTEREXAMPLES := messages_error_wait messages_sticky_error \
  messages_timeout_move messages_ended_drop messages_settings_idle \
  pipeline_stale_prefetch pipeline_early_error pipeline_early_header \
  pipeline_next_context_tlast

.NOTPARALLEL:
.PHONY: all tools proofs counterexamples wide clean $(PROOFS) $(COUNTEREXAMPLES)

all: proofs counterexamples

proofs: $(PROOFS)

counterexamples: $(COUNTEREXAMPLES)

tools:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) is not installed (Debian package rumur)"; exit 1; }
	@command -v cc > /dev/null || { echo "model: no C compiler"; exit 1; }
	@command -v timeout > /dev/null || { echo "model: no timeout command"; exit 1; }

# PROOFS
messages: tools
	@$(RUN) $@ crb_messages.m 4 pass

pipeline: tools
	@$(RUN) $@ crb_pipeline.m 4 pass

# Either half of the fix for the stale prefetch is enough on its own.
pipeline_landed_only: tools
	@$(RUN) $@ crb_pipeline.m 4 pass RULE_WRITE_OVER_PREFETCH=false

pipeline_rank_only: tools
	@$(RUN) $@ crb_pipeline.m 4 pass RULE_PREFETCH_LANDED=false

# Six ring lines run close to the time limit, so they stay out of all.
wide: tools
	@$(RUN) pipeline_wide crb_pipeline.m 4 pass LINES=6

# COUNTEREXAMPLES
messages_error_wait: tools
	@$(RUN) $@ crb_messages.m 1 "beat without the error flag carries wrong data" \
	  $(TRACE) RULE_ERROR_WAIT=false

messages_sticky_error: tools
	@$(RUN) $@ crb_messages.m 1 "error flag fell inside a packet" \
	  $(TRACE) RULE_STICKY_ERROR=false

messages_timeout_move: tools
	@$(RUN) $@ crb_messages.m 1 "beat without the error flag carries wrong data" \
	  $(TRACE) RULE_TIMEOUT_MOVE=false

messages_ended_drop: tools
	@$(RUN) $@ crb_messages.m 1 "beat without the error flag carries wrong data" \
	  $(TRACE) RULE_ENDED_DROP=false

messages_settings_idle: tools
	@$(RUN) $@ crb_messages.m 1 "deadlock" \
	  $(TRACE) RULE_SETTINGS_IDLE=false

pipeline_stale_prefetch: tools
	@$(RUN) $@ crb_pipeline.m 1 "prefetch read a stale context" \
	  CANONICAL=false RULE_PREFETCH_LANDED=false RULE_WRITE_OVER_PREFETCH=false

pipeline_early_error: tools
	@$(RUN) $@ crb_pipeline.m 1 "released data is not the request's" \
	  $(TRACE) RULE_ERROR_WAIT=false

pipeline_early_header: tools
	@$(RUN) $@ crb_pipeline.m 1 "released data is not the request's" \
	  $(TRACE) RULE_HEADER_AFTER_CONTEXT=false

pipeline_next_context_tlast: tools
	@$(RUN) $@ crb_pipeline.m 1 "tlast on the wrong beat" \
	  $(TRACE) RULE_SPLIT_BIT=false

clean:
	rm -rf $(BUILD)
