# Protocol models (Murphi, outside CI) and the reference model's tests

MODEL_BUILD := $(abspath $(BUILD))/model
MODEL_THREADS ?= 2
MODEL_LIMIT ?= 300
MURPHI := model/murphi
CHECK_MODEL := MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) MODEL_LIMIT=$(MODEL_LIMIT) $(MURPHI)/check.sh

# Variants run on one thread, so that the search order and the first
# counterexample found are the same on every run.
CHECK_VARIANT := MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=1 MODEL_LIMIT=$(MODEL_LIMIT) $(MURPHI)/check.sh
DATA_FAULT := word differs from the sum of applied events|double error laundered|ECC verdict differs|dequeue applied before its enqueue
FLOW_FAULT := flow state differs from the reference|flow change lost or duplicated

# credit.m sizes and variants
CREDIT_WIDE := 's/^  VOQS: 2;/  VOQS: 3;/' 's/^  FIFO_DEPTH: 2;/  FIFO_DEPTH: 3;/' \
  's/^  CORE_SLOTS: 2;/  CORE_SLOTS: 3;/' 's/^  FAB_RESETS: 2;/  FAB_RESETS: 3;/' \
  's/^  CORE_RESETS: 2;/  CORE_RESETS: 3;/'
credit_variant = 's/^  VARIANT: 0;/  VARIANT: $(1);/'

# pipeline.m runs: events with status stalls, planted errors, profile sweep
PIPELINE_EVENTS := 's/^  RAW_WRITES: 1;/  RAW_WRITES: 0;/' 's/^  PROFILE_WRITES: 1;/  PROFILE_WRITES: 0;/'
PIPELINE_ECC := 's/^  ENQUEUES: 3;/  ENQUEUES: 2;/' 's/^  PROFILE_WRITES: 1;/  PROFILE_WRITES: 0;/' \
  's/^  STALLS: true;/  STALLS: false;/'
PIPELINE_SWEEP := 's/^  ENQUEUES: 3;/  ENQUEUES: 2;/' 's/^  GRANTS: 1;/  GRANTS: 0;/' \
  's/^  RAW_WRITES: 1;/  RAW_WRITES: 0;/' 's/^  STALLS: true;/  STALLS: false;/'
pipeline_variant = 's/^  VARIANT: 0;/  VARIANT: $(1);/'
PIPELINE_CHECK := RUMUR_OPTIONS="--deadlock-detection off" $(CHECK_MODEL)
PIPELINE_VARIANT := RUMUR_OPTIONS="--deadlock-detection off" $(CHECK_VARIANT)

.PHONY: model model-credit model-pipeline model-test
model: model-credit model-pipeline

model-credit:
	$(CHECK_MODEL) credit $(MURPHI)/credit.m pass
	$(CHECK_MODEL) credit_wide $(MURPHI)/credit.m pass $(CREDIT_WIDE)
	$(CHECK_VARIANT) credit_epoch $(MURPHI)/credit.m "live grant for a VOQ without a pending request" $(call credit_variant,1)
	$(CHECK_VARIANT) credit_set_wins $(MURPHI)/credit.m "pending set exactly while a request is live" $(call credit_variant,2)
	$(CHECK_VARIANT) credit_no_handshake $(MURPHI)/credit.m "grant_ transfer while the core logic is in reset" $(call credit_variant,3)
	$(CHECK_VARIANT) credit_scheduler_keeps $(MURPHI)/credit.m "pending set exactly while a request is live" $(call credit_variant,4)
	$(CHECK_VARIANT) credit_read_at_reset $(MURPHI)/credit.m "live grant for a VOQ without a pending request" $(call credit_variant,5)

model-pipeline:
	$(PIPELINE_CHECK) pipeline_events $(MURPHI)/pipeline.m pass $(PIPELINE_EVENTS)
	$(PIPELINE_CHECK) pipeline_ecc $(MURPHI)/pipeline.m pass $(PIPELINE_ECC)
	$(PIPELINE_CHECK) pipeline_sweep $(MURPHI)/pipeline.m pass $(PIPELINE_SWEEP)
	$(PIPELINE_VARIANT) pipeline_pre_w $(MURPHI)/pipeline.m "$(FLOW_FAULT)" $(PIPELINE_EVENTS) $(call pipeline_variant,1)
	$(PIPELINE_VARIANT) pipeline_judge_forwarded $(MURPHI)/pipeline.m "$(DATA_FAULT)" $(PIPELINE_ECC) $(call pipeline_variant,2)
	$(PIPELINE_VARIANT) pipeline_replace_in_w $(MURPHI)/pipeline.m "$(DATA_FAULT)" $(PIPELINE_ECC) $(call pipeline_variant,3)
	$(PIPELINE_VARIANT) pipeline_hold_4 $(MURPHI)/pipeline.m "$(DATA_FAULT)" $(PIPELINE_ECC) $(call pipeline_variant,4)
	$(PIPELINE_VARIANT) pipeline_no_reservation $(MURPHI)/pipeline.m "record buffer overflow" $(PIPELINE_EVENTS) \
	  's/^  RECORD_DEPTH: 6;/  RECORD_DEPTH: 1;/' $(call pipeline_variant,5)
	$(PIPELINE_VARIANT) pipeline_no_dequeue_mask $(MURPHI)/pipeline.m "dequeue applied before its enqueue" $(PIPELINE_EVENTS) $(call pipeline_variant,6)
	$(PIPELINE_VARIANT) pipeline_error_drops_grant $(MURPHI)/pipeline.m "settled words match the reference" $(PIPELINE_ECC) $(call pipeline_variant,7)
	$(PIPELINE_VARIANT) pipeline_no_sweep $(MURPHI)/pipeline.m "settled words match the reference" $(PIPELINE_SWEEP) $(call pipeline_variant,8)

model-test:
	python3 -m pytest -q -p no:cacheprovider model/test_vqm_model.py
