# =============================================================================
# model.mk  Reference model self-test and Murphi model checks
# =============================================================================

MODEL_OUT     := $(BUILD)/model
MODEL_THREADS ?= 2

.PHONY: model model-selftest

model: model-selftest
	python3 model/check_models.py --out $(MODEL_OUT) --threads $(MODEL_THREADS)

model-selftest:
	python3 model/pti_model.py --self-test
