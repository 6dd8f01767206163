MODELTESTS_BUILD = $(BUILD)/modeltests
MODELTESTS_PATH ?= model
MODELTESTS_DIR ?= tests/model

.PHONY: model-test model-test-faults
TEST_TARGETS += model-test

# pytest exits 5 when it collects nothing, and make stops on that as on a failure
model-test:
	mkdir -p $(MODELTESTS_BUILD)
	PYTHONDONTWRITEBYTECODE=1 PYTHONPATH=$(MODELTESTS_PATH) OPENBLAS_NUM_THREADS=2 OMP_NUM_THREADS=2 \
	    $(PYTHON) -m pytest -q -p no:cacheprovider --junitxml=$(MODELTESTS_BUILD)/junit.xml $(MODELTESTS_DIR)

# copies of the model with one planted fault each, every fault must fail some test
model-test-faults:
	$(PYTHON) tests/model/plant_faults.py --build $(MODELTESTS_BUILD)/faults
