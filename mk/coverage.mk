COVERAGE_BUILD := $(BUILD)/coverage
COVERAGE_SETS ?= short full

.PHONY: coverage coverage-build
RELEASE_TARGETS += coverage

$(COVERAGE_BUILD)/tb_top: tests/tb/tb_top.sv $(TB_MODELS) $(SIM_SOURCES) $(TB_INCLUDES) mk/tb.mk mk/rtl.mk mk/coverage.mk
	rm -f $@
	mkdir -p $(COVERAGE_BUILD)
	$(TB_VERILATOR) --coverage-line -j $(TB_JOBS) --output-groups $(TB_GROUPS) --Mdir $(COVERAGE_BUILD)/obj \
	    --top-module tb_top $(RTL_INCLUDES) tests/tb/tb_top.sv $(TB_MODELS) $(SIM_SOURCES) -o ../tb_top \
	    > $(COVERAGE_BUILD)/build.log 2>&1 || { tail -40 $(COVERAGE_BUILD)/build.log; rm -f $@; exit 1; }

coverage-build: $(COVERAGE_BUILD)/tb_top

# Every case must write its own coverage data, which the simulator does only when it ends
# normally. The rtl/prim cells are simulation models of the device and are not counted.
coverage:
	-$(MAKE) --no-print-directory coverage-build
	rm -rf $(COVERAGE_BUILD)/cases $(COVERAGE_BUILD)/merged.dat $(COVERAGE_BUILD)/merged.info
	for set in $(COVERAGE_SETS); do \
	    $(PYTHON) tests/tb/run_cases.py --binary $(COVERAGE_BUILD)/tb_top --out $(COVERAGE_BUILD)/cases \
	        --set $$set -j $(TB_JOBS) || exit 1; done
	test -n "$$(ls $(COVERAGE_BUILD)/cases)"
	for case in $(COVERAGE_BUILD)/cases/*; do \
	    test -s $$case/coverage.dat || { echo "coverage: no coverage data from $$case"; exit 1; }; done
	verilator_coverage --write $(COVERAGE_BUILD)/merged.dat $(COVERAGE_BUILD)/cases/*/coverage.dat
	verilator_coverage --write-info $(COVERAGE_BUILD)/merged.info $(COVERAGE_BUILD)/merged.dat
	$(PYTHON) scripts/coverage_summary.py $(COVERAGE_BUILD)/merged.info --exclude rtl/prim/ --minimum 90 \
	    --sources $(RTL_SOURCES) > $(COVERAGE_BUILD)/summary.txt; \
	    status=$$?; cat $(COVERAGE_BUILD)/summary.txt; exit $$status
