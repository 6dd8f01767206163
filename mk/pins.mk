PINS_BUILD = $(BUILD)/pins
PINS_CELLS = $(shell yosys-config --datdir)/ecp5/cells_bb.v

.PHONY: pins-check pins-probe
TEST_TARGETS += pins-check pins-probe

pins-check:
	$(PYTHON) scripts/check_pins.py
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/pins

# place and route every pin with the primitives the image uses on it, then pack
pins-probe:
	mkdir -p $(PINS_BUILD)
	$(PYTHON) scripts/check_pins.py --top tests/pins/pin_probe.sv --module pin_probe
	yosys -q -l $(PINS_BUILD)/yosys.log \
	    -p "read_slang -v $(PINS_CELLS) tests/pins/pin_probe.sv --top pin_probe" \
	    -p "synth_ecp5 -top pin_probe -json $(PINS_BUILD)/probe.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --seed 1 --quiet \
	    --json $(PINS_BUILD)/probe.json --lpf constraints/ellesmere.lpf \
	    --textcfg $(PINS_BUILD)/probe.config --log $(PINS_BUILD)/nextpnr.log
	ecppack $(PINS_BUILD)/probe.config $(PINS_BUILD)/probe.bit
	@grep "Max frequency" $(PINS_BUILD)/nextpnr.log | tail -n 8
