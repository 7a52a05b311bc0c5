MODEL_BUILD := build/model
MODELS := voq_queue voq_pointer
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16

# Each seeded run turns one design rule off and must end in an error trace.
SEEDED := \
  voq_queue:ORDERED_ENQUEUE \
  voq_queue:LIMIT_COUNTS_LANDING \
  voq_queue:LINKS_BEFORE_ENQUEUE \
  voq_queue:FREE_AFTER_LINK_READ \
  voq_pointer:TAIL_FORWARD \
  voq_pointer:SAME_QUEUE_GAP \
  voq_pointer:SUCCESSOR_FORWARD \
  voq_pointer:LATE_PREFETCH \
  voq_pointer:ENQUEUE_HEAD_FIRST

.PHONY: model model-check model-seeded model-clean
.PRECIOUS: $(MODEL_BUILD)/%.c

model: model-check model-seeded

# BUILD
$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# CORRECT DESIGN
model-check: $(MODELS:%=$(MODEL_BUILD)/%)
	@set -e; for name in $(MODELS); do \
	  echo "model $$name"; \
	  start=$$(date +%s); \
	  status=0; \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 || status=$$?; \
	  end=$$(date +%s); \
	  grep -E "states, .* rules fired" $(MODEL_BUILD)/$$name.log || true; \
	  echo "  $$((end - start)) s wall, exit $$status"; \
	  if [ $$status -eq 124 ]; then echo "FAIL $$name: did not finish in $(MODEL_SECONDS) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    sed -n '/error trace for/,+2p' $(MODEL_BUILD)/$$name.log; \
	    echo "FAIL $$name: see $(MODEL_BUILD)/$$name.log"; exit 1; \
	  fi; \
	  echo "PASS $$name"; \
	done

# SEEDED BUGS
model-seeded:
	@set -e; mkdir -p $(MODEL_BUILD)/seeded; \
	for entry in $(SEEDED); do \
	  name=$${entry%%:*}; rule=$${entry##*:}; \
	  base=$(MODEL_BUILD)/seeded/$${name}_$$rule; \
	  sed "s/^\(  $$rule: *\)true;/\1false;/" model/$$name.m > $$base.m; \
	  if ! grep -q "^  $$rule: *false;" $$base.m; then echo "FAIL $$rule: constant not found in $$name"; exit 1; fi; \
	  $(RUMUR) --quiet --threads $(MODEL_THREADS) --output $$base.c $$base.m; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$base $$base.c -lpthread; \
	  status=0; \
	  timeout $(MODEL_SECONDS) $$base > $$base.log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q "error trace for" $$base.log; then \
	    echo "FAIL $$name with $$rule off: no error found (exit $$status)"; exit 1; \
	  fi; \
	  echo "PASS $$name with $$rule off fails: $$(awk '/error trace for/ {found = 1; next} found && NF {sub(/^[ \t]+/, ""); print; exit}' $$base.log)"; \
	done

model-clean:
	rm -rf $(MODEL_BUILD)
