PNR_SEED ?= 1
PNR_SEEDS ?= 1 2 3 4
SYNTH_JSON = $(BUILD)/synth/ellesmere.json
PNR_DIR = $(BUILD)/pnr

.PHONY: pnr pnr-seeds pnr-summary
RELEASE_TARGETS += pnr-seeds

pnr: $(PNR_DIR)/seed$(PNR_SEED)/summary.md

pnr-seeds: $(foreach seed,$(PNR_SEEDS),$(PNR_DIR)/seed$(seed)/summary.md)

$(PNR_DIR)/seed%/summary.md: rtl-synth FORCE
	$(PYTHON) scripts/stage.py --name pnr-seed$* \
	    --inputs $(SYNTH_JSON) constraints/ellesmere.lpf flow/run_pnr.sh flow/ooc_dsp_floorplan.py \
	    --outputs $(PNR_DIR)/seed$*/report.json $(PNR_DIR)/seed$*/ellesmere.bit \
	    -- flow/run_pnr.sh $* $(SYNTH_JSON) $(PNR_DIR)/seed$*
	$(PYTHON) scripts/pnr_summary.py $(PNR_DIR)/seed$* > $@
	$(PYTHON) scripts/placement_png.py $(PNR_DIR)/seed$*/routed.json $(PNR_DIR)/seed$*/placement.png \
	    --legend $(PNR_DIR)/seed$*/legend.md --depth 1 --scale 3
	@tail -n 1 $@

.PHONY: FORCE
FORCE:
