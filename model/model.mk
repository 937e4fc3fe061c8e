# Protocol models

MODEL_BUILD := build/model
MODEL_THREADS := 2
MODEL_SECONDS := 300
MODEL_CFLAGS := -std=gnu11 -O2 -mcx16

# generate, compile and run one verifier: name, source
define model_run
	@command -v rumur > /dev/null || { echo "model $(1): rumur is not installed (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@echo "model $(1): generating the verifier"
	@rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck --output $(MODEL_BUILD)/$(1).c $(2)
	@echo "model $(1): compiling"
	@$(CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@echo "model $(1): checking, at most $(MODEL_SECONDS) s"
	@status=0; \
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
	echo $$status > $(MODEL_BUILD)/$(1).status; \
	grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' $(MODEL_BUILD)/$(1).log || true
endef

# the model must finish with no error
define model_pass
$(call model_run,$(1),model/$(1).m)
	@status=$$(cat $(MODEL_BUILD)/$(1).status); \
	if [ $$status -eq 124 ]; then echo "model $(1): FAIL, ran past $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	  grep -A 3 'error trace for the error' $(MODEL_BUILD)/$(1).log; \
	  echo "model $(1): FAIL, see $(MODEL_BUILD)/$(1).log"; exit 1; \
	fi; \
	echo "model $(1): pass"
endef

# with one rule turned off, the model must fail with the given message: model, constant, message
define model_fail
	@mkdir -p $(MODEL_BUILD)
	@echo "model $(1) without $(2): expecting \"$(3)\""
	@sed 's/^\(  $(2):\) true;/\1 false;/' model/$(1).m > $(MODEL_BUILD)/$(1)_$(2).m
	@grep -q '^  $(2): false;' $(MODEL_BUILD)/$(1)_$(2).m || { echo "model $(1): no constant $(2)"; exit 1; }
$(call model_run,$(1)_$(2),$(MODEL_BUILD)/$(1)_$(2).m)
	@status=$$(cat $(MODEL_BUILD)/$(1)_$(2).status); \
	if [ $$status -ne 1 ] || ! grep -qF '$(3)' $(MODEL_BUILD)/$(1)_$(2).log; then \
	  echo "model $(1) without $(2): FAIL, exit status $$status, see $(MODEL_BUILD)/$(1)_$(2).log"; exit 1; \
	fi; \
	echo "model $(1) without $(2): fails as expected"
endef

.PHONY: model
model:
	$(call model_pass,mce_messages)
	$(call model_pass,mce_bank_pipeline)
	$(call model_fail,mce_messages,TRIM_EVICTED,firmware holds a stale evicted sector)
	$(call model_fail,mce_messages,PIN_ADDRESSES,retirement of a sector that is not on the disk)
	$(call model_fail,mce_messages,REBUILD_AFTER_RESET,newest copy of a sector dropped)
	$(call model_fail,mce_messages,START_AFTER_FLUSH,deadlock)
	$(call model_fail,mce_messages,DRAIN_BEFORE_REQUESTS,band word of an aborted pass merged)
	$(call model_fail,mce_bank_pipeline,SAME_SLOT_WAIT,slot written between the read and the write-back)
	$(call model_fail,mce_bank_pipeline,HOLD_PORT_FOR_SCAN,scan started with an accepted descriptor not yet in the bank)
	$(call model_fail,mce_bank_pipeline,ALTERNATE_RETIREMENT,retirement never enters the bank)
	@echo "model: all checks pass"
