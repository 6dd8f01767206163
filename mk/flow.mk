.PHONY: flow-test mutants-run
TEST_TARGETS += flow-test rtl-synth rtl-pack mutants-run

flow-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/flow

# every planted fault in tests/mutants/table.tsv must be caught by its check
mutants-run:
	$(PYTHON) scripts/mutants.py run
