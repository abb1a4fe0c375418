MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
MODELS := aux blocks

# each finding: model and the constants that put the earlier text back
MODEL_FINDINGS := \
  aux:ACT_ON_CLAIMED_ONLY=false \
  aux:RESET_INDEX=1,RESET_COUNT=1 \
  blocks:ADJUST_OUTCOME_CHECK=false \
  blocks:ALIGN_WAIT_LIMIT=false

RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck --colour off
MODEL_CFLAGS := -std=c11 -O2 -mcx16

.PHONY: model model-findings

model: $(MODELS:%=$(MODEL_BUILD)/%)
	@status=0; \
	for name in $(MODELS); do \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.out 2>&1; \
	  code=$$?; \
	  grep "states, " $(MODEL_BUILD)/$$name.out; \
	  if [ $$code -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.out; then \
	    echo "model $$name: FAIL (exit $$code, see $(MODEL_BUILD)/$$name.out)"; status=1; \
	  else \
	    echo "model $$name: pass"; \
	  fi; \
	done; \
	exit $$status

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m | $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODELS:%=$(MODEL_BUILD)/%): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# every finding must still fail with the earlier rule, so that the checks are
# seen to catch it
model-findings: | $(MODEL_BUILD)
	@status=0; \
	for finding in $(MODEL_FINDINGS); do \
	  name=$${finding%%:*}; settings=$${finding#*:}; \
	  variant=$(MODEL_BUILD)/$$name-$$(echo $$settings | tr ',=' '--'); \
	  script=$$(echo $$settings | sed 's/\([A-Z_]*\)=\([a-z0-9]*\)/s\/\1: [a-z0-9]*;\/\1: \2;\//g; s/,/;/g'); \
	  sed "$$script" $(MODEL_SOURCE)/$$name.m > $$variant.m; \
	  if cmp -s $$variant.m $(MODEL_SOURCE)/$$name.m; then \
	    echo "finding $$settings: constants not found"; status=1; continue; \
	  fi; \
	  rumur $(RUMUR_FLAGS) --output $$variant.c $$variant.m \
	    && $(CC) $(MODEL_CFLAGS) -o $$variant $$variant.c -lpthread || { status=1; continue; }; \
	  timeout $(MODEL_TIMEOUT) $$variant > $$variant.out 2>&1; \
	  if grep -q "error(s) found\|violated" $$variant.out; then \
	    echo "finding $$settings: reproduced"; \
	  else \
	    echo "finding $$settings: not reproduced (see $$variant.out)"; status=1; \
	  fi; \
	done; \
	exit $$status
