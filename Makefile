SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include flow/config.mk
include tools/tools.mk

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH = $(FLOW_DIR)/synth
FLOORPLAN = $(FLOW_DIR)/floorplan
SCAN = $(FLOW_DIR)/scan
POWER = $(FLOW_DIR)/power
GLOBAL = $(FLOW_DIR)/global
STITCH = $(FLOW_DIR)/stitch
PLACED = $(FLOW_DIR)/placed

.PHONY: synth floorplan scan power global stitch place picture report check-floorplan eqcheck clean-flow FORCE

# a stage runs again when one of its own settings changes
floorplan_settings = TECH_LEF CELL_LEF MACRO_LEFS UTILIZATION REPAIR_ALLOWANCE OUTLINE_ASPECT NOTCH_WIDTH_SHARE \
                     NOTCH_HEIGHT_SHARE MIDDLE_BAND_MIN CORE_MARGIN_X CORE_MARGIN_Y SITE_WIDTH ROW_HEIGHT MACRO_GAP \
                     MACRO_HALO NOTCH_CLEARANCE TRACK_PITCH_X TRACK_PITCH_Y PIN_LAYER_ACROSS_X PIN_LAYER_ACROSS_Y PIN_PITCH \
                     SIGNAL_LAYERS SCAN_PAIRS
scan_settings = SCAN_PAIRS
power_settings = MACRO_HALO RAIL_WIDTH STRAP_LAYER STRAP_WIDTH STRAP_PITCH STRAP_OFFSET SUPPLY_LAYER SUPPLY_WIDTH \
                 SUPPLY_PITCH
global_settings = PLACE_DENSITY SIGNAL_LAYERS RC_SETTINGS
stitch_settings = SCAN_CHAINS SCAN_BAND
placed_settings = SIGNAL_LAYERS RC_SETTINGS

$(FLOW_DIR)/%.settings: FORCE
	@mkdir -p $(@D)
	@echo '$(foreach name,$($*_settings),$(name)=$($(name)))' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

synth: $(SYNTH)/$(DESIGN).v
floorplan: $(FLOORPLAN)/$(DESIGN).odb
scan: $(SCAN)/$(DESIGN).odb
power: $(POWER)/$(DESIGN).odb
global: $(GLOBAL)/$(DESIGN).odb
stitch: $(STITCH)/$(DESIGN).odb
place: $(PLACED)/$(DESIGN).odb
picture: $(FLOW_DIR)/placed.png
report: $(PLACED)/timing_func.rpt $(PLACED)/timing_shift.rpt

$(SYNTH)/$(DESIGN).v: $(RTL) $(FUNC_SDC) tools/synth.tcl
	mkdir -p $(SYNTH)
	$(SYNTHESIZE) $(SYNTH) $(FUNC_SDC) $(RTL) 2>&1 | tee $(SYNTH)/synth.log

$(FLOORPLAN)/plan.tcl: $(SYNTH)/$(DESIGN).v flow/floorplan.py flow/pins.py $(FLOW_DIR)/floorplan.settings
	python3 flow/floorplan.py $(SYNTH)/cells.rpt $< $(FLOORPLAN)
	python3 flow/pins.py $< $(FLOORPLAN)

$(FLOORPLAN)/$(DESIGN).odb: $(FLOORPLAN)/plan.tcl flow/floorplan.tcl flow/read_design.tcl
	$(LAYOUT) -log $(FLOORPLAN)/floorplan.log flow/floorplan.tcl

$(SCAN)/$(DESIGN).odb: $(FLOORPLAN)/$(DESIGN).odb flow/scan.tcl flow/read_design.tcl $(FLOW_DIR)/scan.settings
	mkdir -p $(SCAN)
	$(LAYOUT) -log $(SCAN)/scan.log flow/scan.tcl

$(POWER)/$(DESIGN).odb: $(SCAN)/$(DESIGN).odb flow/power.tcl flow/read_design.tcl $(FLOW_DIR)/power.settings
	mkdir -p $(POWER)
	$(LAYOUT) -log $(POWER)/power.log flow/power.tcl

$(GLOBAL)/$(DESIGN).odb: $(POWER)/$(DESIGN).odb flow/global_place.tcl flow/read_design.tcl $(FUNC_SDC) $(FLOW_DIR)/global.settings
	mkdir -p $(GLOBAL)
	$(LAYOUT) -log $(GLOBAL)/global.log flow/global_place.tcl

$(STITCH)/$(DESIGN).odb: $(GLOBAL)/$(DESIGN).odb flow/scan_stitch.tcl flow/read_design.tcl $(FLOW_DIR)/stitch.settings
	mkdir -p $(STITCH)
	$(LAYOUT) -log $(STITCH)/stitch.log flow/scan_stitch.tcl

$(PLACED)/$(DESIGN).odb: $(STITCH)/$(DESIGN).odb flow/detail_place.tcl flow/read_design.tcl $(FLOW_DIR)/placed.settings
	mkdir -p $(PLACED)
	$(LAYOUT) -log $(PLACED)/placed.log flow/detail_place.tcl

$(PLACED)/timing_%.rpt: $(PLACED)/$(DESIGN).odb flow/report_timing.tcl flow/read_design.tcl constraints/%.sdc
	MODE=$* $(LAYOUT) -log $(PLACED)/timing_$*.log flow/report_timing.tcl

$(FLOW_DIR)/placed.png: $(PLACED)/$(DESIGN).odb flow/picture.tcl flow/read_design.tcl
	$(LAYOUT_VIEWER) -log $(PLACED)/picture.log flow/picture.tcl

CHECK_DEF = $(PLACED)/$(DESIGN).def
check-floorplan: $(PLACED)/$(DESIGN).odb
	python3 flow/check_floorplan.py $(CHECK_DEF)

eqcheck: $(PLACED)/$(DESIGN).odb
	$(EQUIVALENCE) $(PLACED)/$(DESIGN).v

clean-flow:
	rm -rf $(FLOW_DIR)
