# MODEL CHECKING
MODEL_SOURCE := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD := $(MODEL_SOURCE:model=build)/model
MODEL_THREADS := 8
MODEL_LIMIT := 300
MODEL_CC := cc -O2 -mcx16

# Each run names its model, the constants it changes and the error it must
# end on. A run without an error must finish clean within MODEL_LIMIT s.
MODEL_RUNS := messages messages_long_reads messages_bursts pipeline pipeline_bursts

model_messages_long_reads_MODEL := messages
model_messages_long_reads_SET := MAX_WRITES=2 MAX_READ_LENGTH=2

# W bursts of another length than their AW's
model_messages_bursts_MODEL := messages
model_messages_bursts_SET := BAD_BURSTS=true MAX_WRITES=2

model_pipeline_bursts_MODEL := pipeline
model_pipeline_bursts_SET := BAD_BURSTS=true MAX_WRITES=1 MAX_WRITE_LENGTH=2

# The variants show that each check can fail. The last one has no error:
# it lets two writes to a line overlap so that the bypass is exercised.
MODEL_VARIANTS := messages_held_reads messages_any_prior messages_strict \
                  messages_queue_at_lead pipeline_lookup_flag pipeline_short_early pipeline_overlap

model_messages_held_reads_MODEL := messages
model_messages_held_reads_SET := CONTROLLER_HOLDS_READS=true
model_messages_held_reads_ERROR := deadlock

model_messages_any_prior_MODEL := messages
model_messages_any_prior_SET := PRIOR_FOR_ANY_READ=true
model_messages_any_prior_ERROR := missed fail

model_messages_strict_MODEL := messages
model_messages_strict_SET := STRICT_LEGALITY=true
model_messages_strict_ERROR := missed fail

model_messages_queue_at_lead_MODEL := messages
model_messages_queue_at_lead_SET := QUEUE_THRESHOLD=2
model_messages_queue_at_lead_ERROR := deadlock

model_pipeline_lookup_flag_MODEL := pipeline
model_pipeline_lookup_flag_SET := MERGED_FLAG_AT_LOOKUP=true
model_pipeline_lookup_flag_ERROR := false fail

model_pipeline_short_early_MODEL := pipeline
model_pipeline_short_early_SET := BAD_BURSTS=true MAX_WRITES=1 MAX_WRITE_LENGTH=2 SHORT_LAST_WAITS=false
model_pipeline_short_early_ERROR := B applied before every line

model_pipeline_overlap_MODEL := pipeline
model_pipeline_overlap_SET := SECOND_WRITE_WAITS=false

.PHONY: model model-variants model-tool
.NOTPARALLEL: model model-variants

model: $(addprefix model-run-,$(MODEL_RUNS))
	@echo "model: $(words $(MODEL_RUNS)) passed, 0 failed"

model-variants: $(addprefix model-run-,$(MODEL_VARIANTS))
	@echo "model: $(words $(MODEL_VARIANTS)) variants behaved as expected"

model-tool:
	@command -v rumur >/dev/null 2>&1 || \
	  { echo "model: rumur not found, install the Debian package rumur" >&2; exit 1; }

# A constant that is not found stops the run, so that a renamed constant
# can't turn a variant into a copy of the design model.
model-run-%: model-tool
	@mkdir -p $(MODEL_BUILD)
	@cp $(MODEL_SOURCE)/$(or $(model_$*_MODEL),$*).m $(MODEL_BUILD)/$*.m
	@for setting in $(model_$*_SET); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name : " $(MODEL_BUILD)/$*.m || \
	    { echo "model: $*: no constant $$name" >&2; exit 1; }; \
	  sed -i "s/^  $$name : [^;]*;/  $$name : $$value;/" $(MODEL_BUILD)/$*.m; \
	done
	@rumur --quiet --threads $(MODEL_THREADS) --pack-state off \
	  --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	@$(MODEL_CC) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@status=0; \
	timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "model: $*: still running after $(MODEL_LIMIT) s, the model must be cut down" >&2; exit 1; \
	elif [ -z "$(model_$*_ERROR)" ]; then \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	    echo "model: $*: FAILED, see $(MODEL_BUILD)/$*.log" >&2; exit 1; \
	  fi; \
	elif [ $$status -eq 0 ] || ! grep -q "$(model_$*_ERROR)" $(MODEL_BUILD)/$*.log; then \
	  echo "model: $*: expected the error '$(model_$*_ERROR)', see $(MODEL_BUILD)/$*.log" >&2; exit 1; \
	fi; \
	echo "model: $*: $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(MODEL_BUILD)/$*.log)$(if $(model_$*_ERROR), stopped on $(model_$*_ERROR))"
