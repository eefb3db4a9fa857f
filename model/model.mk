# Murphi models of the protection and generation protocol (rumur)

MODEL_SOURCE := model
MODEL_BUILD := build/model
MODEL_THREADS := 8
MODEL_SECONDS := 300

# pipeline.m is checked in three runs, selected by its CHECK constant
MODEL_PIPELINE_RUNS := 1:store_loop 2:generations 3:bundles

.PHONY: model
model: $(MODEL_SOURCE)/messages.m $(MODEL_SOURCE)/pipeline.m
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (apt-get install rumur)"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	cp $(MODEL_SOURCE)/messages.m $(MODEL_BUILD)/messages.m
	set -e; for run in $(MODEL_PIPELINE_RUNS); do \
	  number=$${run%%:*}; name=$${run#*:}; \
	  sed "s/^  CHECK: [0-9];/  CHECK: $$number;/" $(MODEL_SOURCE)/pipeline.m > $(MODEL_BUILD)/pipeline_$$name.m; \
	  grep -q "^  CHECK: $$number;" $(MODEL_BUILD)/pipeline_$$name.m; \
	done
	set -e; for name in messages pipeline_store_loop pipeline_generations pipeline_bundles; do \
	  rumur --threads $(MODEL_THREADS) --pack-state off --output $(MODEL_BUILD)/$$name.c $(MODEL_BUILD)/$$name.m; \
	  cc -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread; \
	  start=$$(date +%s); \
	  status=0; timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log || status=$$?; \
	  echo "$$name: exit $$status, $$(grep 'states, ' $(MODEL_BUILD)/$$name.log | tr -s ' \t' ' '), $$(( $$(date +%s) - start )) s wall"; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	    echo "$$name: FAIL, see $(MODEL_BUILD)/$$name.log"; exit 1; \
	  fi; \
	done
