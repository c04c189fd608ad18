MODEL_BUILD := $(BUILD)/model_check
MODEL_THREADS := 2
MODEL_SECONDS := 300
MODEL_NAMES := sru_messages sru_alignment
MODEL_CASES := $(sort $(wildcard tests/cases/model_*.sed))

.PHONY: model model-pass model-cases

model: model-pass model-cases

# rumur is expected to be installed; a verifier exits 0 only when it has
# explored every state without an error, so a time-out is a failure too
model-pass:
	@mkdir -p $(MODEL_BUILD)
	@set -e; for name in $(MODEL_NAMES); do \
	  rumur --threads $(MODEL_THREADS) murphi/$$name.m --output $(MODEL_BUILD)/$$name.c; \
	  cc -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread; \
	  status=0; \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 || status=$$?; \
	  grep -E 'states, .* rules fired' $(MODEL_BUILD)/$$name.log | tail -n 1 | sed "s/^[[:space:]]*/$$name: /"; \
	  if [ $$status -ne 0 ]; then \
	    echo "$$name: failed with status $$status, see $(MODEL_BUILD)/$$name.log"; \
	    exit 1; \
	  fi; \
	  grep -q 'No error found' $(MODEL_BUILD)/$$name.log || { echo "$$name: no verdict in the log"; exit 1; }; \
	done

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
