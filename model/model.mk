# Murphi models of the parking protocol and the bank pipeline, and the reference model's trace checks

MODEL_BUILD ?= build/models
MODEL_THREADS ?= 8
MODEL_LIMIT ?= 300
RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_CFLAGS ?= -std=gnu11 -O2 -mcx16
PYTHON ?= python3

# protocol runs end in a drained state, so any state without a successor is a deadlock;
# the pipeline idles forever, so a state whose every edge leaves it unchanged is one
MODEL_DEADLOCK_protocol := stuck
MODEL_DEADLOCK_pipeline := stuttering

.PHONY: model model-check

$(MODEL_BUILD)/protocol.c $(MODEL_BUILD)/pipeline.c: $(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found (Debian package rumur)"; exit 1; }
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --pack-state off \
	  --deadlock-detection $(MODEL_DEADLOCK_$*) --output $@ $<

$(MODEL_BUILD)/protocol $(MODEL_BUILD)/pipeline: %: %.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

model: $(MODEL_BUILD)/protocol $(MODEL_BUILD)/pipeline
	@for name in protocol pipeline; do \
	  start=$$(date +%s); \
	  timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -E '^[[:space:]]+[0-9]+ states,' $(MODEL_BUILD)/$$name.log); \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	    echo "model $$name: pass in $$seconds s,$$states"; \
	  else \
	    echo "model $$name: FAIL (exit $$status after $$seconds s, see $(MODEL_BUILD)/$$name.log)"; \
	    grep -A2 'error trace for' $(MODEL_BUILD)/$$name.log; \
	    exit 1; \
	  fi; \
	done

# the good traces must pass; each bad trace must fail with the disagreement named in its expect line
model-check:
	$(PYTHON) model/reference.py tests/cases/reference_park_release.trace
	$(PYTHON) model/reference.py tests/cases/reference_cut_line.trace
	@for trace in tests/cases/reference_bad_*.trace; do \
	  expect=$$(sed -n 's/^# expect: //p' $$trace); \
	  output=$$($(PYTHON) model/reference.py $$trace); \
	  status=$$?; \
	  if [ $$status -eq 1 ] && [ -n "$$expect" ] && printf '%s\n' "$$output" | grep -qF "$$expect"; then \
	    echo "$$trace: fails as it must"; \
	  else \
	    echo "$$trace: exit $$status without '$$expect'"; \
	    printf '%s\n' "$$output"; \
	    exit 1; \
	  fi; \
	done
