MODEL_BUILD := $(BUILD)/model_check
MODEL_THREADS := 2
MODEL_SECONDS := 300
MODEL_CASES := $(sort $(wildcard tests/cases/model_*.sed))

# each run is a model with some of its constants set; LIVENESS=0 drops the
# liveness property, which triples the search time
MODEL_RUNS := messages_resets messages_masks messages_mixed messages_liveness alignment
messages_resets := sru_messages RESETS=2 WRITES=0 PATTERNS=1 LIVENESS=0
messages_masks := sru_messages RESETS=0 WRITES=2 PATTERNS=3 LIVENESS=0
messages_mixed := sru_messages RESETS=1 WRITES=1 PATTERNS=1 LIVENESS=0
messages_liveness := sru_messages RESETS=1 WRITES=2 PATTERNS=1 FABRIC=0
alignment := sru_alignment

# settings to sed commands
model_comma := ,
model_drop_liveness := -e '/^liveness/$(model_comma)$$d'
model_set = -e 's/^  $(1) : .*;/  $(1) : $(2);/'
model_sed = $(foreach setting,$(wordlist 2,99,$(1)),$(if $(filter LIVENESS=0,$(setting)),$(model_drop_liveness),$(call model_set,$(word 1,$(subst =, ,$(setting))),$(word 2,$(subst =, ,$(setting))))))

# compile and run one verifier: model_verify name source; sets status and seconds
define model_verify
rumur --threads $(MODEL_THREADS) $(1).m --output $(1).c; \
cc -O2 -mcx16 -o $(1) $(1).c -lpthread; \
start=$$(date +%s); \
status=0; \
timeout $(MODEL_SECONDS) $(1) > $(1).log 2>&1 || status=$$?; \
seconds=$$(( $$(date +%s) - start ))
endef

.PHONY: model model-pass model-cases

model: model-pass model-cases

# rumur is expected to be installed; a verifier exits 0 only when it has
# explored every state without an error, so a time-out is a failure too
model-pass:
	@mkdir -p $(MODEL_BUILD)
	@failed=""; \
	$(foreach run,$(MODEL_RUNS),\
	  sed $(call model_sed,$($(run))) -e '' murphi/$(word 1,$($(run))).m > $(MODEL_BUILD)/$(run).m; \
	  $(call model_verify,$(MODEL_BUILD)/$(run)); \
	  states=$$(grep -oE '[0-9]+ states, [0-9]+ rules fired' $(MODEL_BUILD)/$(run).log | tail -n 1 | cut -d, -f1); \
	  if [ $$status -ne 0 ]; then \
	    echo "$(run): failed with status $$status after $$seconds s, see $(MODEL_BUILD)/$(run).log"; \
	    failed="$$failed $(run)"; \
	  elif ! grep -q 'No error found' $(MODEL_BUILD)/$(run).log; then \
	    echo "$(run): no verdict in the log"; \
	    failed="$$failed $(run)"; \
	  else \
	    echo "$(run): pass, $$states in $$seconds s"; \
	  fi; \
	) \
	if [ -n "$$failed" ]; then echo "model runs failed:$$failed"; exit 1; fi

# every case holds a rule that the specification rejects and must be refused
# with the error named on its expect line
model-cases:
	@mkdir -p $(MODEL_BUILD)/cases
	@failed=""; \
	for case in $(MODEL_CASES); do \
	  name=$$(basename $$case .sed); \
	  model=$$(sed -n 's/^# model: //p' $$case); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  verifier=$(MODEL_BUILD)/cases/$$name; \
	  if [ -z "$$model" ] || [ -z "$$expect" ]; then \
	    echo "$$name: no model or expect line"; \
	    failed="$$failed $$name"; \
	    continue; \
	  fi; \
	  sed -f $$case murphi/$$model.m > $$verifier.m; \
	  if cmp -s murphi/$$model.m $$verifier.m; then \
	    echo "$$name: the case changes nothing"; \
	    failed="$$failed $$name"; \
	    continue; \
	  fi; \
	  $(call model_verify,$$verifier); \
	  if [ $$status -ne 1 ]; then \
	    echo "$$name: expected a counterexample, got status $$status after $$seconds s"; \
	    failed="$$failed $$name"; \
	  elif ! grep -qF "$$expect" $$verifier.log; then \
	    echo "$$name: refused for another reason, see $$verifier.log"; \
	    failed="$$failed $$name"; \
	  else \
	    echo "$$name: refused as expected ($$expect), $$seconds s"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "model cases not refused:$$failed"; exit 1; fi
