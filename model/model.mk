# Protocol models, checked with Rumur (Debian package rumur)

MODEL_DIR ?= model
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300
MODELS := messages pipeline

.PHONY: model
model: $(MODELS:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@command -v rumur > /dev/null || { echo "rumur is not installed"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	rumur --deadlock-detection stuck --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# A run that finds an error, or takes longer than MODEL_SECONDS, fails.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	@start=$$(date +%s); \
	timeout $(MODEL_SECONDS) ./$< > $@.run 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -v -e 'states explored' -e 'constraints proved' -e '^Rule ' -e ':' $@.run | tail -n 30; \
	grep -m 3 -e 'failed' -e 'deadlock' -e 'rror' $@.run | grep -v 'No error'; \
	echo "$*: $$((end - start)) s, exit $$status"; \
	test $$status -eq 0 && mv $@.run $@
