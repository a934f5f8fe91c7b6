MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_OUT ?= build/model
MODEL_THREADS ?= 2
MODEL_SECONDS ?= 300
MODELS := sag_messages sag_retry_pipeline

.PHONY: model
model: $(addprefix $(MODEL_OUT)/,$(MODELS))
	@for name in $(MODELS); do \
	  echo "model $$name"; \
	  if ! timeout $(MODEL_SECONDS) $(MODEL_OUT)/$$name > $(MODEL_OUT)/$$name.log 2>&1; then \
	    tail -n 40 $(MODEL_OUT)/$$name.log; \
	    echo "model $$name: error found or time limit of $(MODEL_SECONDS) s reached"; \
	    exit 1; \
	  fi; \
	  if ! grep -q "No error found" $(MODEL_OUT)/$$name.log; then \
	    tail -n 40 $(MODEL_OUT)/$$name.log; \
	    echo "model $$name: no result line in the log"; \
	    exit 1; \
	  fi; \
	  grep "states," $(MODEL_OUT)/$$name.log; \
	done

# deadlock mode stuck, because a finished run idles in a self-loop that the default mode would report
$(MODEL_OUT)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_OUT)
	rumur --deadlock-detection stuck --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_OUT)/%: $(MODEL_OUT)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread
