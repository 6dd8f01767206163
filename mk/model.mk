MODEL_BUILD = $(BUILD)/model
MODEL_CHECK_DIR ?= $(MODEL_BUILD)/check
MODEL_ENV = OPENBLAS_NUM_THREADS=2 OMP_NUM_THREADS=2
MODEL_JSON ?= model/ellesmere/halfband_coeffs.json
MODEL_SVH ?= rtl/generated/halfband_coeffs.svh
MODEL_RESULTS ?= doc/results

.PHONY: model-coeffs model-results model-check model-check-selftest model-selftest
TEST_TARGETS += model-check model-check-selftest model-selftest

model-coeffs:
	$(MODEL_ENV) $(PYTHON) model/coefficients/design_halfbands.py --json $(MODEL_JSON) --svh $(MODEL_SVH)

model-results:
	$(MODEL_ENV) $(PYTHON) model/analysis/write_results.py --out $(MODEL_RESULTS)

# committed generated files must equal a fresh generation
model-check:
	rm -rf $(MODEL_CHECK_DIR)
	mkdir -p $(MODEL_CHECK_DIR)
	$(MODEL_ENV) $(PYTHON) model/coefficients/design_halfbands.py \
	    --json $(MODEL_CHECK_DIR)/halfband_coeffs.json --svh $(MODEL_CHECK_DIR)/halfband_coeffs.svh \
	    > $(MODEL_CHECK_DIR)/design.log
	$(MODEL_ENV) $(PYTHON) model/analysis/write_results.py --out $(MODEL_CHECK_DIR)/results
	diff -u $(MODEL_JSON) $(MODEL_CHECK_DIR)/halfband_coeffs.json
	diff -u $(MODEL_SVH) $(MODEL_CHECK_DIR)/halfband_coeffs.svh
	diff -u $(MODEL_RESULTS)/decimation.rst $(MODEL_CHECK_DIR)/results/decimation.rst
	diff -u $(MODEL_RESULTS)/interleave.rst $(MODEL_CHECK_DIR)/results/interleave.rst

# a copy of the include with one coefficient changed must fail the check
model-check-selftest:
	mkdir -p $(MODEL_BUILD)
	sed '4s/18.h006ca/18'"'"'h006cb/' $(MODEL_SVH) > $(MODEL_BUILD)/tampered.svh
	! cmp -s $(MODEL_SVH) $(MODEL_BUILD)/tampered.svh
	! $(MAKE) --no-print-directory model-check MODEL_SVH=$(MODEL_BUILD)/tampered.svh \
	    MODEL_CHECK_DIR=$(MODEL_BUILD)/check-tampered > $(MODEL_BUILD)/tampered.log 2>&1
	grep -q "^+localparam logic \[18\*HBA_N-1:0\] HBA_H = {18'h006ca" $(MODEL_BUILD)/tampered.log
	@echo "model-check-selftest: changed coefficient rejected"

model-selftest:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/selftest
