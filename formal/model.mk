# Murphi models

MODEL_SOURCES := formal/query_messages.m formal/tracker_pipeline.m
MODEL_BUILD ?= build/formal
MODEL_THREADS ?= 2
MODEL_SECONDS ?= 300

.PHONY: model

# Stop at the time limit and count that as a failure, because a check that
# does not finish has not passed.
model:
	@command -v rumur >/dev/null || { echo "model: rumur not found (apt-get install -y rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@failed=0; \
	for source in $(MODEL_SOURCES); do \
	  name=$$(basename $$source .m); \
	  echo "model $$name: generating verifier"; \
	  rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck --pack-state off \
	    --output $(MODEL_BUILD)/$$name.c $$source || { failed=1; continue; }; \
	  gcc -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || { failed=1; continue; }; \
	  echo "model $$name: checking (limit $(MODEL_SECONDS) s)"; \
	  timeout $(MODEL_SECONDS) nice $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -A2 "error trace for" $(MODEL_BUILD)/$$name.log | tail -1; \
	  grep "states, .* rules fired" $(MODEL_BUILD)/$$name.log | sed "s/^[[:space:]]*/model $$name: /"; \
	  if [ $$status -eq 0 ] && grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    echo "model $$name: PASS"; \
	  else \
	    [ $$status -eq 124 ] && echo "model $$name: time limit reached"; \
	    echo "model $$name: FAIL (see $(MODEL_BUILD)/$$name.log)"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
