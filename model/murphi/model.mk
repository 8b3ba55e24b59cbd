# Protocol models, checked with rumur (Debian package rumur). Not part of CI.

MODEL_DIR ?= model/murphi
MODEL_BUILD ?= /tmp/h_murphi
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODEL_CC ?= cc -O2 -mcx16

# Each passing run must report no error. Each failing run flips one switch in a copy of
# the model and must stop on the named error, which shows the check can fail.
MODEL_PASS := slot_protocol interval_pipeline
MODEL_FAIL := \
	slot_protocol:ACCEPT_DUPLICATE_RACE:lane_granted_another_record \
	slot_protocol:SHADER_ANSWERS_BEFORE_LOAD:lane_granted_another_record \
	slot_protocol:PULSES_LAND_BEFORE_LOAD:credits_within_the_shader \
	interval_pipeline:CHECK_AWAITING:resume_for_a_lane_that_is_not_returning

.PHONY: model
model:
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (apt package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@set -e; for name in $(MODEL_PASS); do \
	  rumur --threads $(MODEL_THREADS) --pack-state off --output $(MODEL_BUILD)/$$name.c $(MODEL_DIR)/$$name.m; \
	  $(MODEL_CC) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread; \
	  start=$$(date +%s); \
	  status=0; timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 || status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    echo "model: $$name FAILED (exit $$status, $$seconds s), see $(MODEL_BUILD)/$$name.log"; exit 1; \
	  fi; \
	  echo "model: $$name passed in $$seconds s, $$(grep -o '[0-9]* states' $(MODEL_BUILD)/$$name.log | tail -1)"; \
	done
	@set -e; for run in $(MODEL_FAIL); do \
	  name=$${run%%:*}; rest=$${run#*:}; switch=$${rest%%:*}; expect=$$(echo $${rest#*:} | tr _ ' '); \
	  copy=$(MODEL_BUILD)/$${name}_$$switch; \
	  sed "s/^  $$switch: true;/  $$switch: false;/" $(MODEL_DIR)/$$name.m > $$copy.m; \
	  grep -q "^  $$switch: false;" $$copy.m || { echo "model: switch $$switch not found in $$name"; exit 1; }; \
	  rumur --threads $(MODEL_THREADS) --pack-state off --output $$copy.c $$copy.m; \
	  $(MODEL_CC) -o $$copy $$copy.c -lpthread; \
	  status=0; timeout $(MODEL_TIMEOUT) $$copy > $$copy.log 2>&1 || status=$$?; \
	  if [ $$status -eq 124 ] || ! grep -q "$$expect" $$copy.log; then \
	    echo "model: $$name with $$switch false did not stop on '$$expect', see $$copy.log"; exit 1; \
	  fi; \
	  echo "model: $$name with $$switch false stops on '$$expect' as expected"; \
	done
