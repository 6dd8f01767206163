PNR_SEED ?= 1
PNR_SEEDS ?= 1 2 3 4
SYNTH_JSON = $(BUILD)/synth/ellesmere.json
PNR_DIR = $(BUILD)/pnr
PNR_DIAGNOSTIC_DIR = $(BUILD)/pnr-diagnostic

PNR_SUMMARY = $(PYTHON) scripts/pnr_summary.py
PNR_INPUTS = $(SYNTH_JSON) constraints/ellesmere.lpf flow/run_pnr.sh flow/ooc_dsp_floorplan.py flow/image_floorplan.py \
    flow/bridge_clock.py
PNR_ROUTED = report.json nextpnr.log routed.json bridge_clock.json ellesmere.bit

.PHONY: pnr pnr-seeds pnr-diagnostic
RELEASE_TARGETS += pnr-seeds

# release runs, no allow-fail option
pnr: $(PNR_DIR)/seed$(PNR_SEED)/summary.md

# Every seed runs to its end, and each is reported. The release needs every check of the
# summary met on the committed seed and on at least one other.
pnr-seeds: rtl-synth
	-$(MAKE) --no-print-directory -k $(foreach seed,$(PNR_SEEDS),$(PNR_DIR)/seed$(seed)/summary.md)
	$(PYTHON) scripts/pnr_release.py --committed $(PNR_DIR)/seed$(PNR_SEED) \
	    $(foreach seed,$(filter-out $(PNR_SEED),$(PNR_SEEDS)),$(PNR_DIR)/seed$(seed)) > $(PNR_DIR)/release.md; \
	    status=$$?; cat $(PNR_DIR)/release.md; exit $$status

# The summary is removed first and written last, with every check in its verdict, and is
# moved into place only when all of them pass, so that no failed recipe leaves one behind.
# This stands for .DELETE_ON_ERROR, which would apply to every target of the makefile.
$(PNR_DIR)/seed%/summary.md: rtl-synth FORCE
	rm -f $@ $@.tmp $(PNR_DIR)/seed$*/crossings.md
	$(PYTHON) scripts/stage.py --name pnr-seed$* \
	    --inputs $(PNR_INPUTS) \
	    --outputs $(addprefix $(PNR_DIR)/seed$*/,$(PNR_ROUTED)) \
	    -- flow/run_pnr.sh $* $(SYNTH_JSON) $(PNR_DIR)/seed$*
	$(PYTHON) scripts/placement_png.py $(PNR_DIR)/seed$*/routed.json $(PNR_DIR)/seed$*/placement.png \
	    --legend $(PNR_DIR)/seed$*/legend.md --depth 1 --scale 3
	-$(PYTHON) scripts/cdc_bounds.py $(PNR_DIR)/seed$* > $(PNR_DIR)/seed$*/crossings.md
	$(PNR_SUMMARY) $(PNR_DIR)/seed$* > $@.tmp || { echo "pnr seed $*: not met, see $@.tmp"; exit 1; }
	mv $@.tmp $@
	@tail -n 1 $@

# diagnostic runs write their outputs with clocks missed; the summary reports every miss
pnr-diagnostic: $(PNR_DIAGNOSTIC_DIR)/seed$(PNR_SEED)/summary.md

# exit code 1 of the summary is a failed check, 2 a summary that could not be formed
$(PNR_DIAGNOSTIC_DIR)/seed%/summary.md: rtl-synth FORCE
	rm -f $@ $@.tmp $(PNR_DIAGNOSTIC_DIR)/seed$*/crossings.md
	$(PYTHON) scripts/stage.py --name pnr-diagnostic-seed$* \
	    --inputs $(PNR_INPUTS) \
	    --outputs $(addprefix $(PNR_DIAGNOSTIC_DIR)/seed$*/,$(PNR_ROUTED)) \
	    -- env PNR_ALLOW_FAIL=1 flow/run_pnr.sh $* $(SYNTH_JSON) $(PNR_DIAGNOSTIC_DIR)/seed$*
	$(PYTHON) scripts/placement_png.py $(PNR_DIAGNOSTIC_DIR)/seed$*/routed.json \
	    $(PNR_DIAGNOSTIC_DIR)/seed$*/placement.png --legend $(PNR_DIAGNOSTIC_DIR)/seed$*/legend.md \
	    --depth 1 --scale 3
	-$(PYTHON) scripts/cdc_bounds.py $(PNR_DIAGNOSTIC_DIR)/seed$* > $(PNR_DIAGNOSTIC_DIR)/seed$*/crossings.md
	$(PNR_SUMMARY) $(PNR_DIAGNOSTIC_DIR)/seed$* > $@.tmp || [ $$? = 1 ]
	mv $@.tmp $@
	@tail -n 1 $@

.PHONY: FORCE
FORCE:
