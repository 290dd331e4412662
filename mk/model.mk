# ============================================================================
# model.mk  Murphi protocol models of the buffer
# ============================================================================

MODEL_SOURCES := model/sbm_messages.m model/sbm_pipeline.m
MODEL_NAMES   := $(notdir $(MODEL_SOURCES:.m=))
MODEL_BUILD   := build/model
MODEL_THREADS := 4

RUMUR      ?= rumur
MODEL_CC   ?= cc
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck --pack-state off

# Seeded faults that each model must catch, as fault:model:number:message.
# Dots in the message stand for spaces in the verifier's error line.
MODEL_FAULTS := \
	early_tail_free:sbm_messages:1:every.cell.has.exactly.one.owner \
	splice_past_open_frame:sbm_messages:2:splice.onto.a.queue.whose.tail.is.held \
	no_link_forwarding:sbm_pipeline:1:link.read.returned.no.entry \
	early_tail_free:sbm_pipeline:2:every.cell.has.exactly.one.owner \
	writer_before_reader:sbm_pipeline:3:link.read.returned.no.entry \
	shared_link_write_slot:sbm_pipeline:4:two.link.writes.in.one.cycle \
	tail_from_link_entry:sbm_pipeline:5:link.read.returned.no.entry

.PHONY: model model-fault
.SECONDARY: $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES) $(addsuffix .c,$(MODEL_NAMES)))

# ----------------------------------------------------------------------------
# Clean models
# ----------------------------------------------------------------------------

model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MODEL_NAMES)))
	@for name in $(MODEL_NAMES); do \
	  grep -A2 'State Space Explored' $(MODEL_BUILD)/$$name.log | tail -1 | sed "s/^[[:space:]]*/$$name: /"; \
	done

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# A run passes only on a clean exit with the verifier's own success line, so
# a crash or an exhausted state table fails as well
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%
	@rm -f $@
	@if ! $< > $@.run 2>&1; then \
	  grep -B2 -A6 'error trace for\|cover .* hit 0 times' $@.run | head -40; \
	  echo "$*: FAILED, see $@.run"; exit 1; \
	fi
	@grep -q 'No error found' $@.run || { echo "$*: no verdict, see $@.run"; exit 1; }
	@mv $@.run $@

# ----------------------------------------------------------------------------
# Seeded faults
# ----------------------------------------------------------------------------

# Each faulty copy must fail, and fail on the expected property
model-fault:
	@mkdir -p $(MODEL_BUILD)
	@status=0; \
	for entry in $(MODEL_FAULTS); do \
	  fault=$$(echo "$$entry" | cut -d: -f1); \
	  name=$$(echo "$$entry" | cut -d: -f2); \
	  number=$$(echo "$$entry" | cut -d: -f3); \
	  message=$$(echo "$$entry" | cut -d: -f4); \
	  stem=$(MODEL_BUILD)/$${name}_$${fault}; \
	  sed "s/^  FAULT : 0;/  FAULT : $$number;/" model/$$name.m > $$stem.m; \
	  grep -q "^  FAULT : $$number;" $$stem.m || { echo "$$stem: fault not set"; exit 1; }; \
	  $(RUMUR) $(RUMUR_FLAGS) --output $$stem.c $$stem.m || exit 1; \
	  $(MODEL_CC) -O2 -mcx16 -o $$stem $$stem.c -lpthread || exit 1; \
	  if $$stem > $$stem.log 2>&1; then \
	    echo "$$name $$fault: NOT CAUGHT"; status=1; \
	  elif grep -q "$$message" $$stem.log; then \
	    echo "$$name $$fault: caught ($$message)"; \
	  else \
	    echo "$$name $$fault: failed for another reason, see $$stem.log"; status=1; \
	  fi; \
	done; \
	exit $$status
