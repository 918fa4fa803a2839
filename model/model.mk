# Protocol models

MODEL_DIR := $(BUILD)/model
MODELS := queue_messages dequeue_pipeline
MODEL_SECONDS := 300

.PHONY: model $(addprefix model-,$(MODELS))

model: $(addprefix model-,$(MODELS))

# A model passes when its checker explores every state within the time
# limit and reports no error or deadlock
define model_rules
model-$(1):
	@test -f model/$(1).m || { echo "model $(1): model/$(1).m is missing"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	@echo "model $(1): generate the checker"
	@rumur --threads $(THREADS) --deadlock-detection stuck --output $(MODEL_DIR)/$(1).c model/$(1).m
	@cc -std=c11 -O2 -mcx16 -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	@echo "model $(1): explore"
	@timeout $(MODEL_SECONDS) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1 \
	  && status=0 || status=$$$$?; \
	  grep -E 'states, .* rules fired|No error found|error' $(MODEL_DIR)/$(1).log | tail -3; \
	  if [ $$$$status -eq 124 ]; then echo "model $(1): ran past $(MODEL_SECONDS) s"; fi; \
	  exit $$$$status
endef

$(foreach model,$(MODELS),$(eval $(call model_rules,$(model))))
