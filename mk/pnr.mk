PNR_SEED ?= 1
PNR_SEEDS ?= 1 2 3 4
SYNTH_JSON = $(BUILD)/synth/ellesmere.json
PNR_DIR = $(BUILD)/pnr
PNR_DIAGNOSTIC_DIR = $(BUILD)/pnr-diagnostic

PNR_SUMMARY = $(PYTHON) scripts/pnr_summary.py
PNR_INPUTS = $(SYNTH_JSON) constraints/ellesmere.lpf flow/run_pnr.sh flow/ooc_dsp_floorplan.py flow/image_floorplan.py \
    flow/bridge_clock.py

.PHONY: pnr pnr-seeds pnr-diagnostic
RELEASE_TARGETS += pnr-seeds

# release runs, no allow-fail option
pnr: $(PNR_DIR)/seed$(PNR_SEED)/summary.md

# Every seed runs to its end, and each is reported. The release needs every clock, hold
# and crossing met on the committed seed and on at least one other.
pnr-seeds: rtl-synth
	-$(MAKE) --no-print-directory -k $(foreach seed,$(PNR_SEEDS),$(PNR_DIR)/seed$(seed)/summary.md)
	$(PYTHON) scripts/pnr_release.py --committed $(PNR_DIR)/seed$(PNR_SEED) \
	    $(foreach seed,$(filter-out $(PNR_SEED),$(PNR_SEEDS)),$(PNR_DIR)/seed$(seed)) > $(PNR_DIR)/release.md; \
	    status=$$?; cat $(PNR_DIR)/release.md; exit $$status

$(PNR_DIR)/seed%/summary.md: rtl-synth FORCE
	$(PYTHON) scripts/stage.py --name pnr-seed$* \
	    --inputs $(PNR_INPUTS) \
	    --outputs $(PNR_DIR)/seed$*/report.json $(PNR_DIR)/seed$*/ellesmere.bit \
	    -- flow/run_pnr.sh $* $(SYNTH_JSON) $(PNR_DIR)/seed$*
	$(PNR_SUMMARY) $(PNR_DIR)/seed$* > $@
	$(PYTHON) scripts/placement_png.py $(PNR_DIR)/seed$*/routed.json $(PNR_DIR)/seed$*/placement.png \
	    --legend $(PNR_DIR)/seed$*/legend.md --depth 1 --scale 3
	$(PYTHON) scripts/cdc_bounds.py $(PNR_DIR)/seed$* > $(PNR_DIR)/seed$*/crossings.md
	@tail -n 1 $@
	@grep -q '^clocks missed: 0, hold violations: 0$$' $@ || { echo "pnr seed $*: timing not met"; exit 1; }

# diagnostic runs write their outputs with clocks missed; the summary reports every miss
pnr-diagnostic: $(PNR_DIAGNOSTIC_DIR)/seed$(PNR_SEED)/summary.md

$(PNR_DIAGNOSTIC_DIR)/seed%/summary.md: rtl-synth FORCE
	$(PYTHON) scripts/stage.py --name pnr-diagnostic-seed$* \
	    --inputs $(PNR_INPUTS) \
	    --outputs $(PNR_DIAGNOSTIC_DIR)/seed$*/report.json $(PNR_DIAGNOSTIC_DIR)/seed$*/ellesmere.bit \
	    -- env PNR_ALLOW_FAIL=1 flow/run_pnr.sh $* $(SYNTH_JSON) $(PNR_DIAGNOSTIC_DIR)/seed$*
	$(PNR_SUMMARY) $(PNR_DIAGNOSTIC_DIR)/seed$* > $@
	$(PYTHON) scripts/placement_png.py $(PNR_DIAGNOSTIC_DIR)/seed$*/routed.json \
	    $(PNR_DIAGNOSTIC_DIR)/seed$*/placement.png --legend $(PNR_DIAGNOSTIC_DIR)/seed$*/legend.md \
	    --depth 1 --scale 3
	-$(PYTHON) scripts/cdc_bounds.py $(PNR_DIAGNOSTIC_DIR)/seed$* > $(PNR_DIAGNOSTIC_DIR)/seed$*/crossings.md
	@tail -n 1 $@

.PHONY: FORCE
FORCE:
