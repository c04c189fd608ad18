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

.PHONY: model model-pass model-cases

model: model-pass model-cases

# rumur is expected to be installed; a verifier exits 0 only when it has
# explored every state without an error, so a time-out is a failure too
model-pass:
	@mkdir -p $(MODEL_BUILD)
	@set -e; $(foreach run,$(MODEL_RUNS),\
	  sed $(call model_sed,$($(run))) -e '' murphi/$(word 1,$($(run))).m > $(MODEL_BUILD)/$(run).m; \
	  rumur --threads $(MODEL_THREADS) $(MODEL_BUILD)/$(run).m --output $(MODEL_BUILD)/$(run).c; \
	  cc -O2 -mcx16 -o $(MODEL_BUILD)/$(run) $(MODEL_BUILD)/$(run).c -lpthread; \
	  status=0; \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$(run) > $(MODEL_BUILD)/$(run).log 2>&1 || status=$$?; \
	  grep -E 'states, .* rules fired' $(MODEL_BUILD)/$(run).log | tail -n 1 | sed 's/^[[:space:]]*/$(run): /'; \
	  if [ $$status -ne 0 ]; then \
	    echo "$(run): failed with status $$status, see $(MODEL_BUILD)/$(run).log"; \
	    exit 1; \
	  fi; \
	  grep -q 'No error found' $(MODEL_BUILD)/$(run).log || { echo "$(run): no verdict in the log"; exit 1; }; \
	)

# every case holds a rule that the specification rejects and must be refused
# with the error named on its expect line
model-cases:
	@mkdir -p $(MODEL_BUILD)/cases
	@set -e; for case in $(MODEL_CASES); do \
	  name=$$(basename $$case .sed); \
	  model=$$(sed -n 's/^# model: //p' $$case); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  test -n "$$model" -a -n "$$expect"; \
	  sed -f $$case murphi/$$model.m > $(MODEL_BUILD)/cases/$$name.m; \
	  if cmp -s murphi/$$model.m $(MODEL_BUILD)/cases/$$name.m; then \
	    echo "$$name: the case changes nothing"; \
	    exit 1; \
	  fi; \
	  rumur --threads $(MODEL_THREADS) $(MODEL_BUILD)/cases/$$name.m --output $(MODEL_BUILD)/cases/$$name.c; \
	  cc -O2 -mcx16 -o $(MODEL_BUILD)/cases/$$name $(MODEL_BUILD)/cases/$$name.c -lpthread; \
	  status=0; \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/cases/$$name > $(MODEL_BUILD)/cases/$$name.log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ]; then \
	    echo "$$name: expected a counterexample, got status $$status"; \
	    exit 1; \
	  fi; \
	  grep -qF "$$expect" $(MODEL_BUILD)/cases/$$name.log || { echo "$$name: refused for another reason, see $(MODEL_BUILD)/cases/$$name.log"; exit 1; }; \
	  echo "$$name: refused as expected ($$expect)"; \
	done
