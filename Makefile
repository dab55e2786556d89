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
SPARES = $(FLOW_DIR)/spares
PLACED = $(FLOW_DIR)/placed
CTS = $(FLOW_DIR)/cts
GRT = $(FLOW_DIR)/grt
ROUTE = $(FLOW_DIR)/route
ECO = $(FLOW_DIR)/eco
FINAL = $(FLOW_DIR)/final

.PHONY: synth floorplan scan power global stitch spares place cts grt route eco finish gds views picture routed-picture final-report check-clocks \
        check-resets check-final signoff report check-floorplan equivalence check-tools clean-flow FORCE

# a stage runs again when one of its own settings changes
floorplan_settings = TECH_LEF CELL_LEF MACRO_LEFS UTILIZATION REPAIR_ALLOWANCE OUTLINE_ASPECT OUTLINE_SIZE NOTCH_WIDTH_SHARE \
                     NOTCH_HEIGHT_SHARE MIDDLE_BAND_MIN CORE_MARGIN_X CORE_MARGIN_Y SITE_WIDTH ROW_HEIGHT MACRO_GAP \
                     MACRO_HALO NOTCH_CLEARANCE TRACK_PITCH_X TRACK_PITCH_Y PIN_LAYER_ACROSS_X PIN_LAYER_ACROSS_Y PIN_PITCH \
                     SIGNAL_LAYERS SCAN_PAIRS
scan_settings = SCAN_PAIRS
power_settings = MACRO_HALO RAIL_WIDTH STRAP_LAYER STRAP_WIDTH STRAP_PITCH STRAP_OFFSET SUPPLY_LAYER SUPPLY_WIDTH \
                 SUPPLY_PITCH
global_settings = PLACE_DENSITY PLACE_REGIONS PLACE_REGION_DENSITY PLACE_WEST_SHARE SIGNAL_LAYERS RC_SETTINGS
stitch_settings = SCAN_CHAINS SCAN_BAND
spares_settings = SPARE_PREFIX SPARE_PITCH SPARE_GROUP SPARE_TIE SPARE_TIE_LOADS
placed_settings = SIGNAL_LAYERS RC_SETTINGS
cts_settings = FAST_LIBS RCX_RULES CTS_CLUSTER_SIZE CTS_MAX_SKEW CTS_BALANCE_CLOCKS CTS_BALANCE_CELLS HOLD_SLACK_MARGIN CAPTURE_HOLD_MARGIN CROSSING_SPREAD
grt_settings = SIGNAL_LAYERS ROUTE_ADJUSTMENTS HOLD_SLACK_MARGIN ANTENNA_MARGIN DIRECT_PORTS
route_settings = SIGNAL_LAYERS
eco_settings = RCX_RULES SIGNAL_LAYERS ECO_HOLD_MARGIN ANTENNA_MARGIN ECO_SETUP_MARGIN CROSSING_SPREAD
final_settings = FILL_CELLS
gds_settings = CELL_GDS MACRO_GDS
rc_settings = RCX_RULES RC_SCALE_SLOW RC_SCALE_FAST

$(FLOW_DIR)/%.settings: FORCE
	@mkdir -p $(@D)
	@echo '$(foreach name,$($*_settings),$(name)=$($(name)))' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# extraction rules of each corner, and what a session that extracts reads
$(RCX_RULES_SLOW): RC_SCALE = $(RC_SCALE_SLOW)
$(RCX_RULES_FAST): RC_SCALE = $(RC_SCALE_FAST)
$(FLOW_DIR)/rc/rcx_%.rules: flow/rc_rules.py $(FLOW_DIR)/rc.settings
	@mkdir -p $(@D)
	python3 flow/rc_rules.py $(RCX_RULES) $(RC_SCALE) $@

CORNER_RC = flow/corner_rc.tcl $(RCX_RULES_SLOW) $(RCX_RULES_FAST)

synth: $(SYNTH)/$(DESIGN).v
floorplan: $(FLOORPLAN)/$(DESIGN).odb
scan: $(SCAN)/$(DESIGN).odb
power: $(POWER)/$(DESIGN).odb
global: $(GLOBAL)/$(DESIGN).odb
stitch: $(STITCH)/$(DESIGN).odb
spares: $(SPARES)/$(DESIGN).odb
place: $(PLACED)/$(DESIGN).odb
cts: $(CTS)/$(DESIGN).odb
grt: $(GRT)/$(DESIGN).odb
route: $(ROUTE)/$(DESIGN).odb
eco: $(ECO)/$(DESIGN).odb
finish: $(FINAL)/$(DESIGN).odb
gds: $(FINAL)/$(DESIGN).gds
picture: $(FLOW_DIR)/placed.png
routed-picture: $(FLOW_DIR)/final.png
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

$(GLOBAL)/$(DESIGN).odb: $(POWER)/$(DESIGN).odb flow/global_place.tcl flow/read_design.tcl flow/unit_regions.py \
                         flow/units.py $(FUNC_SDC) $(FLOW_DIR)/global.settings
	mkdir -p $(GLOBAL)
	python3 flow/unit_regions.py $(POWER)/$(DESIGN).def $(GLOBAL)/regions.tcl
	$(LAYOUT) -log $(GLOBAL)/global.log flow/global_place.tcl

$(STITCH)/$(DESIGN).odb: $(GLOBAL)/$(DESIGN).odb flow/scan_stitch.tcl flow/read_design.tcl $(FLOW_DIR)/stitch.settings
	mkdir -p $(STITCH)
	$(LAYOUT) -log $(STITCH)/stitch.log flow/scan_stitch.tcl

$(SPARES)/$(DESIGN).odb: $(STITCH)/$(DESIGN).odb flow/spares.tcl flow/read_design.tcl $(FLOW_DIR)/spares.settings
	mkdir -p $(SPARES)
	$(LAYOUT) -log $(SPARES)/spares.log flow/spares.tcl

$(PLACED)/$(DESIGN).odb: $(SPARES)/$(DESIGN).odb flow/detail_place.tcl flow/read_design.tcl $(FLOW_DIR)/placed.settings
	mkdir -p $(PLACED)
	$(LAYOUT) -log $(PLACED)/placed.log flow/detail_place.tcl

# the tree with the functional repair, then capture and func repaired in sessions of their own
$(CTS)/$(DESIGN).odb: $(PLACED)/$(DESIGN).odb flow/cts.tcl flow/read_corners.tcl flow/slack_summary.tcl $(FUNC_SDC) \
                      $(CAPTURE_SDC) flow/sources.sdc flow/mode_repair.tcl flow/crossing_hold.tcl flow/repair_modes.sh \
                      $(FLOW_DIR)/cts.settings
	mkdir -p $(CTS)
	rm -f $(CTS)/*_[0-9].odb $(CTS)/*_[0-9].status $(CTS)/*_[0-9].added
	$(LAYOUT) -log $(CTS)/cts.log flow/cts.tcl
	LAYOUT="$(LAYOUT)" flow/repair_modes.sh $(CTS) $(CTS)/tree.odb $@

$(GRT)/$(DESIGN).odb: $(CTS)/$(DESIGN).odb flow/global_route.tcl flow/read_corners.tcl flow/slack_summary.tcl \
                      $(FUNC_SDC) $(FLOW_DIR)/grt.settings
	mkdir -p $(GRT)
	$(LAYOUT) -log $(GRT)/grt.log flow/global_route.tcl

$(ROUTE)/$(DESIGN).odb: $(GRT)/$(DESIGN).odb flow/detail_route.tcl flow/read_corners.tcl $(FLOW_DIR)/route.settings
	mkdir -p $(ROUTE)
	$(LAYOUT) -log $(ROUTE)/route.log flow/detail_route.tcl

$(ECO)/$(DESIGN).odb: $(ROUTE)/$(DESIGN).odb flow/eco.tcl flow/eco_modes.sh flow/crossing_hold.tcl flow/read_corners.tcl \
                      flow/slack_summary.tcl $(FUNC_SDC) $(CAPTURE_SDC) flow/sources.sdc $(CORNER_RC) \
                      $(FLOW_DIR)/eco.settings
	mkdir -p $(ECO)
	rm -f $(ECO)/*_[0-9].odb $(ECO)/*_[0-9].status $(ECO)/*_[0-9].added $(ECO)/eco_*_[0-9].rpt
	LAYOUT="$(LAYOUT)" flow/eco_modes.sh $(ECO) $(ROUTE)/$(DESIGN).odb $@

$(FINAL)/$(DESIGN).odb: $(ECO)/$(DESIGN).odb flow/finish.tcl flow/read_corners.tcl $(FLOW_DIR)/final.settings
	mkdir -p $(FINAL)
	$(LAYOUT) -log $(FINAL)/finish.log flow/finish.tcl

$(FINAL)/$(DESIGN).gds: $(FINAL)/$(DESIGN).odb flow/gds.py $(FLOW_DIR)/gds.settings
	$(PYTHON_EXE) flow/gds.py $(FINAL)/$(DESIGN).def $@ 2>&1 | grep -v "No mapping for layer .*purpose 'BLK'" | tee $(FINAL)/gds.log

$(FINAL)/timing_%.rpt: $(FINAL)/$(DESIGN).odb flow/final_timing.tcl flow/read_corners.tcl flow/slack_summary.tcl \
                       constraints/%.sdc $(CORNER_RC)
	MODE=$* $(LAYOUT) -log $(FINAL)/timing_$*.log flow/final_timing.tcl

$(PLACED)/timing_%.rpt: $(PLACED)/$(DESIGN).odb flow/report_timing.tcl flow/read_design.tcl constraints/%.sdc
	MODE=$* $(LAYOUT) -log $(PLACED)/timing_$*.log flow/report_timing.tcl

$(FLOW_DIR)/placed.png: PICTURE_WIDTH = 1600
$(FLOW_DIR)/final.png: PICTURE_WIDTH = 1000
$(FLOW_DIR)/%.png: $(FLOW_DIR)/%/$(DESIGN).odb flow/picture.tcl flow/read_design.tcl
	PICTURE_STAGE=$* PICTURE_WIDTH=$(PICTURE_WIDTH) $(LAYOUT_VIEWER) -log $(FLOW_DIR)/$*/picture.log flow/picture.tcl

final-report: $(FINAL)/timing_func.rpt $(FINAL)/timing_shift.rpt $(FINAL)/timing_capture.rpt \
              $(FINAL)/hold_buffers_capture.rpt $(FINAL)/hold_buffers_func.rpt

# the cells that the capture repairs of the tree and ECO steps added, by clock pair, in each mode
$(FINAL)/hold_buffers_%.rpt: $(FINAL)/$(DESIGN).odb flow/hold_buffers.tcl flow/read_corners.tcl constraints/%.sdc \
                             $(CORNER_RC)
	HOLD_LISTS="$$(ls $(CTS)/capture_*.added $(CTS)/sources_*.added $(ECO)/capture_*.added $(ECO)/sources_*.added)" \
	  HOLD_MODE=$* HOLD_DB=$< HOLD_REPORT=$@ \
	  $(LAYOUT) -log $(FINAL)/hold_buffers_$*.log flow/hold_buffers.tcl

# hand-off views: GDS and netlists from the last stage, with LEF, Liberty and SPEF at each corner and the SDC
VIEWS = $(FLOW_DIR)/views
views: $(FINAL)/$(DESIGN).gds $(VIEWS)/$(DESIGN)_slow.lib $(VIEWS)/$(DESIGN)_fast.lib $(VIEWS)/$(DESIGN)_shift.sdc \
       $(VIEWS)/$(DESIGN)_capture.sdc $(VIEWS)/$(DESIGN)_capture_slow.lib $(VIEWS)/$(DESIGN)_capture_fast.lib
	cp $(FINAL)/$(DESIGN).gds $(FINAL)/$(DESIGN).v $(FINAL)/$(DESIGN).pg.v $(VIEWS)/

$(VIEWS)/views_input.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@.in
	mv $@.in $@

$(VIEWS)/$(DESIGN)_slow.lib: CORNER_LIBS = $(SLOW_LIBS)
$(VIEWS)/$(DESIGN)_fast.lib: CORNER_LIBS = $(FAST_LIBS)
$(VIEWS)/$(DESIGN)_%.lib: $(FINAL)/$(DESIGN).odb flow/views.tcl $(VIEWS)/views_input.sdc $(CORNER_RC)
	CORNER=$* VIEWS_MODE=func VIEWS_WRITE=model CORNER_LIBS="$(CORNER_LIBS)" VIEWS_DIR=$(VIEWS) \
	  VIEWS_SDC=$(VIEWS)/views_input.sdc $(LAYOUT) -log $(VIEWS)/views_$*.log flow/views.tcl

# the shift constraints are read whole, driving cell included, on the slow corner's parasitics
$(VIEWS)/$(DESIGN)_shift.sdc: $(VIEWS)/$(DESIGN)_slow.lib flow/views.tcl $(SHIFT_SDC)
	CORNER=slow VIEWS_MODE=shift VIEWS_WRITE=sdc CORNER_LIBS="$(SLOW_LIBS)" VIEWS_DIR=$(VIEWS) VIEWS_SDC=$(SHIFT_SDC) \
	  $(LAYOUT) -log $(VIEWS)/views_shift.log flow/views.tcl

# capture: its constraints as the shift ones, and timing models at each corner from the constraints without the
# driving cell, on the parasitics that the functional session of that corner extracted
CAPTURE_SDC ?= constraints/capture.sdc

$(VIEWS)/views_input_capture.sdc: $(CAPTURE_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@.in
	mv $@.in $@

$(VIEWS)/$(DESIGN)_capture.sdc: $(VIEWS)/$(DESIGN)_slow.lib flow/views.tcl $(CAPTURE_SDC)
	CORNER=slow VIEWS_MODE=capture VIEWS_WRITE=sdc CORNER_LIBS="$(SLOW_LIBS)" VIEWS_DIR=$(VIEWS) \
	  VIEWS_SDC=$(CAPTURE_SDC) $(LAYOUT) -log $(VIEWS)/views_capture.log flow/views.tcl

$(VIEWS)/$(DESIGN)_capture_slow.lib: CORNER_LIBS = $(SLOW_LIBS)
$(VIEWS)/$(DESIGN)_capture_fast.lib: CORNER_LIBS = $(FAST_LIBS)
$(VIEWS)/$(DESIGN)_capture_%.lib: $(VIEWS)/$(DESIGN)_%.lib flow/views.tcl $(VIEWS)/views_input_capture.sdc
	CORNER=$* VIEWS_MODE=capture VIEWS_WRITE=model CORNER_LIBS="$(CORNER_LIBS)" VIEWS_DIR=$(VIEWS) \
	  VIEWS_SDC=$(VIEWS)/views_input_capture.sdc $(LAYOUT) -log $(VIEWS)/views_capture_$*.log flow/views.tcl

# the views read back in a fresh session, against the block's own timing at each corner
$(VIEWS)/check/block_slow.txt: CORNER_LIBS = $(SLOW_LIBS)
$(VIEWS)/check/block_fast.txt: CORNER_LIBS = $(FAST_LIBS)
$(VIEWS)/check/block_%.txt: $(VIEWS)/$(DESIGN)_%.lib flow/check_views.tcl
	@mkdir -p $(@D)
	BLOCK_CORNER=$* CORNER_LIBS="$(CORNER_LIBS)" VIEWS_DIR=$(VIEWS) $(LAYOUT) -log $(VIEWS)/check/block_$*.log \
	  flow/check_views.tcl

$(VIEWS)/check/block_capture_slow.txt: CORNER_LIBS = $(SLOW_LIBS)
$(VIEWS)/check/block_capture_fast.txt: CORNER_LIBS = $(FAST_LIBS)
$(VIEWS)/check/block_capture_%.txt: $(VIEWS)/$(DESIGN)_capture_%.lib flow/check_views.tcl
	@mkdir -p $(@D)
	BLOCK_CORNER=$* VIEWS_MODE=capture CORNER_LIBS="$(CORNER_LIBS)" VIEWS_DIR=$(VIEWS) \
	  $(LAYOUT) -log $(VIEWS)/check/block_capture_$*.log flow/check_views.tcl

# the functional and the capture views, each read back in a session of its own; both run where one fails
.PHONY: check-views
check-views: views $(VIEWS)/check/block_slow.txt $(VIEWS)/check/block_fast.txt $(VIEWS)/check/block_capture_slow.txt \
             $(VIEWS)/check/block_capture_fast.txt
	status=0; \
	VIEWS_DIR=$(VIEWS) VIEWS_REPORT=$(VIEWS)/check/views.rpt $(LAYOUT) -log $(VIEWS)/check/views.log \
	  flow/check_views.tcl || status=1; \
	VIEWS_MODE=capture VIEWS_DIR=$(VIEWS) VIEWS_REPORT=$(VIEWS)/check/views_capture.rpt \
	  $(LAYOUT) -log $(VIEWS)/check/views_capture.log flow/check_views.tcl || status=1; \
	exit $$status

# the abstract against release 1.0's on the derived outline (pin edges, order and layers, obstruction kinds), and
# against release 1.3's own summary shape by shape
ABSTRACT_REFERENCE = flow/abstract_1.0.txt
ABSTRACT_RELEASE = flow/abstract_1.3.txt

.PHONY: check-abstract
check-abstract: views
	python3 flow/compare_lef.py layout $(VIEWS)/$(DESIGN).lef $(ABSTRACT_REFERENCE) --plan $(FLOORPLAN)/plan.json
	python3 flow/compare_lef.py compare $(VIEWS)/$(DESIGN).lef $(ABSTRACT_RELEASE)

# cells, registers and area of each unit, from a synthesis that keeps the modules
UNITS = $(FLOW_DIR)/units
SIZE_SOURCE ?= the unit synthesis and the flat synthesis of this build
.PHONY: size-table
size-table: $(SYNTH)/$(DESIGN).v
	mkdir -p $(UNITS)
	$(SYNTHESIZE_UNITS) $(UNITS) $(FUNC_SDC) $(RTL) > $(UNITS)/synth.log
	python3 flow/unit_size.py --units $(UNITS)/$(DESIGN)_hier.v --flat $(SYNTH)/$(DESIGN).v --liberty $(SLOW_LIBS) \
	  --expand 'g_carrier[0]' 'g_carrier[1]' 'g_carrier[0].u_branch' 'g_carrier[1].u_branch' \
	  --source "$(SIZE_SOURCE)" --output $(UNITS)/unit_size.rst

# failing paths of one mode at each corner, one session a corner, with the worst path between each pair of clocks;
# PATHS_SPEF_slow and PATHS_SPEF_fast name parasitics to read, else each session extracts its own
PATHS_DB ?= $(FINAL)/$(DESIGN).odb
PATHS_OUT ?= $(FLOW_DIR)/paths
PATHS_MODE ?= capture
PATHS_SPEF_slow ?=
PATHS_SPEF_fast ?=

.PHONY: mode-paths
mode-paths: $(PATHS_OUT)/$(PATHS_MODE)_slow.tsv $(PATHS_OUT)/$(PATHS_MODE)_fast.tsv
	python3 flow/path_classes.py --config $(SIGNOFF_CONFIG) $^ | tee $(PATHS_OUT)/$(PATHS_MODE)_classes.txt

$(PATHS_OUT)/$(PATHS_MODE)_slow.tsv: CORNER_LIBS = $(SLOW_LIBS)
$(PATHS_OUT)/$(PATHS_MODE)_fast.tsv: CORNER_LIBS = $(FAST_LIBS)
$(PATHS_OUT)/$(PATHS_MODE)_%.tsv: $(PATHS_DB) flow/mode_paths.tcl constraints/$(PATHS_MODE).sdc $(CORNER_RC)
	@mkdir -p $(@D)
	PATHS_DB=$(PATHS_DB) PATHS_SPEF="$(PATHS_SPEF_$*)" PATHS_MODE=$(PATHS_MODE) CORNER=$* CORNER_LIBS="$(CORNER_LIBS)" \
	  PATHS_OUT=$(PATHS_OUT) $(LAYOUT) -log $(PATHS_OUT)/$(PATHS_MODE)_$*.log flow/mode_paths.tcl

# scan_en in capture at each corner, one session a corner: its arrivals at the sinks of each domain and the worst
# setup and hold slack into it; SCAN_ENABLE_SPEF_slow and SCAN_ENABLE_SPEF_fast name parasitics to read, else each
# session extracts its own
SCAN_ENABLE_DB ?= $(FINAL)/$(DESIGN).odb
SCAN_ENABLE_SDC ?= $(CAPTURE_SDC)
SCAN_ENABLE_OUT ?= $(FINAL)/scan_enable
SCAN_ENABLE_CORNERS ?= slow fast
SCAN_ENABLE_SPEF_slow ?=
SCAN_ENABLE_SPEF_fast ?=
SCAN_ENABLE_REPORTS = $(foreach corner,$(SCAN_ENABLE_CORNERS),$(SCAN_ENABLE_OUT)/scan_enable_$(corner).rpt)

.PHONY: check-scan-enable scan-enable-fault

check-scan-enable: $(SCAN_ENABLE_REPORTS)
	cat $^ > $(SCAN_ENABLE_OUT)/scan_enable.rpt
	@passed=$$(grep -c '^scan enable [a-z]*: PASS$$' $(SCAN_ENABLE_OUT)/scan_enable.rpt); \
	if grep -q '^FAIL' $(SCAN_ENABLE_OUT)/scan_enable.rpt || [ "$$passed" -ne $(words $^) ]; then \
	  grep '^FAIL' $(SCAN_ENABLE_OUT)/scan_enable.rpt; \
	  echo "scan enable check: FAIL" | tee -a $(SCAN_ENABLE_OUT)/scan_enable.rpt; exit 1; \
	fi; \
	echo "scan enable check: PASS" | tee -a $(SCAN_ENABLE_OUT)/scan_enable.rpt

$(SCAN_ENABLE_OUT)/scan_enable_slow.rpt: CORNER_LIBS = $(SLOW_LIBS)
$(SCAN_ENABLE_OUT)/scan_enable_fast.rpt: CORNER_LIBS = $(FAST_LIBS)
$(SCAN_ENABLE_OUT)/scan_enable_%.rpt: $(SCAN_ENABLE_DB) flow/scan_enable.tcl $(SCAN_ENABLE_SDC) $(CORNER_RC) FORCE
	@mkdir -p $(@D)
	rm -f $@
	CORNER=$* CORNER_LIBS="$(CORNER_LIBS)" SCAN_ENABLE_DB=$(SCAN_ENABLE_DB) SCAN_ENABLE_SDC=$(SCAN_ENABLE_SDC) \
	  SCAN_ENABLE_SPEF="$(SCAN_ENABLE_SPEF_$*)" SCAN_ENABLE_REPORT=$@ \
	  $(LAYOUT) -log $(SCAN_ENABLE_OUT)/scan_enable_$*.log flow/scan_enable.tcl

# a tester that lowers scan_en 1 ns before the clk_fab edge, on a copy of the capture constraints in the build
# folder: the check must fail on hold at the slow corner, where the release 1.3 layout has no scan_en miss
SCAN_ENABLE_FAULT = $(FLOW_DIR)/scan_enable_fault

scan-enable-fault:
	mkdir -p $(SCAN_ENABLE_FAULT)
	cp $(CAPTURE_SDC) $(SCAN_ENABLE_FAULT)/capture.sdc
	echo 'set_input_delay {*}[at_mean_arrival clk_fab] -min -1.0 [get_ports scan_en]' >> $(SCAN_ENABLE_FAULT)/capture.sdc
	if $(MAKE) check-scan-enable SCAN_ENABLE_SDC=$(SCAN_ENABLE_FAULT)/capture.sdc SCAN_ENABLE_OUT=$(SCAN_ENABLE_FAULT) \
	     SCAN_ENABLE_CORNERS=slow SCAN_ENABLE_SPEF_slow="$(SCAN_ENABLE_SPEF_slow)"; then \
	  echo "scan enable fault: not caught"; exit 1; \
	fi
	grep -q '^FAIL slow clk_fab: worst hold slack' $(SCAN_ENABLE_FAULT)/scan_enable.rpt
	@echo "scan enable fault: caught"

# own checks on the routed layout
check-clocks: $(FINAL)/$(DESIGN).odb $(CORNER_RC)
	CLOCK_DB=$(FINAL)/$(DESIGN).odb CLOCK_REPORT=$(FINAL)/clock_tree.rpt $(LAYOUT) -log $(FINAL)/clock_tree.log \
	  flow/clock_report.tcl

check-resets: $(FINAL)/$(DESIGN).odb $(CORNER_RC)
	RESET_DB=$(FINAL)/$(DESIGN).odb RESET_REPORT=$(FINAL)/reset_timing.rpt $(LAYOUT) -log $(FINAL)/reset_timing.log \
	  flow/reset_timing.tcl

check-final: $(FINAL)/$(DESIGN).odb
	python3 flow/check_floorplan.py --final $(FINAL)/$(DESIGN).def

# sign-off: every stage to GDS, then the sign-off command and the own checks, which run even where it fails
OWN_CHECKS = check-floorplan check-final check-clocks check-resets check-views check-abstract scan-sim reset-sim stop-sdf \
             step-count-sim rate-loop-check step-clamp-sim rate-stream-sims enable-duty gating-report \
             check-scan-enable capture-sim
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv
# the scan_en check reads the parasitics that the sign-off run extracted
SIGNOFF_PARASITICS = SCAN_ENABLE_SPEF_slow=build/signoff/$(DESIGN)/parasitics/slow_1p08V_125C.spef \
                     SCAN_ENABLE_SPEF_fast=build/signoff/$(DESIGN)/parasitics/fast_1p32V_m40C.spef
# the views' read-back references are built before the sign-off run, whose faults copy them
VIEW_REFERENCES = $(foreach corner,slow fast,$(VIEWS)/check/block_$(corner).txt $(VIEWS)/check/block_capture_$(corner).txt)
signoff: $(FINAL)/$(DESIGN).gds views final-report routed-picture $(VIEW_REFERENCES)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k $(OWN_CHECKS) NETLIST=$(FINAL)/$(DESIGN).v $(SIGNOFF_PARASITICS) || status=1; \
	exit $$status

# worst setup path at the slow corner and hold path at the fast one in each mode, from the last sign-off run's
# timing reports, for the run record named by WORST_RUN
WORST_RUN ?= R24
WORST_PATHS ?= runs/worst_paths_1_4.txt
.PHONY: worst-paths
worst-paths:
	python3 -B flow/worst_paths.py --timing build/signoff/$(DESIGN)/timing --run $(WORST_RUN) --output $(WORST_PATHS)

# the kit's extra and density rules, which the sign-off configuration leaves out, on a copy of the routed layout
# taken at the start, so that a rebuild during the long run does not change what it reads
EXTRA_DRC_WORK ?= build/extra_drc
EXTRA_DRC_CONFIG = $(EXTRA_DRC_WORK)/$(DESIGN)_extra.toml

.PHONY: extra-drc

extra-drc: $(FINAL)/$(DESIGN).gds
	mkdir -p $(EXTRA_DRC_WORK)/layout
	cp $(FINAL)/$(DESIGN).gds $(FINAL)/$(DESIGN).def $(EXTRA_DRC_WORK)/layout/
	sed -e 's|^extra_rules = false$$|extra_rules = true\ndensity = true|' \
	  -e 's,^\(def\|gds\) = "$(FINAL)/,\1 = "$(EXTRA_DRC_WORK)/layout/,' $(SIGNOFF_CONFIG) > $(EXTRA_DRC_CONFIG)
	grep -qx 'extra_rules = true' $(EXTRA_DRC_CONFIG)
	grep -qx 'gds = "$(EXTRA_DRC_WORK)/layout/$(DESIGN).gds"' $(EXTRA_DRC_CONFIG)
	signoff run $(EXTRA_DRC_CONFIG) --only drc -j $(THREADS) --out $(EXTRA_DRC_WORK)/report

CHECK_DEF = $(PLACED)/$(DESIGN).def
check-floorplan: $(PLACED)/$(DESIGN).odb
	python3 flow/check_floorplan.py $(CHECK_DEF)

equivalence: $(PLACED)/$(DESIGN).odb
	$(EQUIVALENCE) $(PLACED)/$(DESIGN).v

# the gated RTL against the release 1.2 RTL, register by register, each fine gate taken as its registers' enable
# It holds for the RTL of releases 1.3 and 1.4 (commit caaee54) and is not among the own checks, since the repairs
# after release 1.4 change the function on purpose.
GATE_REFERENCE ?= 2ec4a1d

.PHONY: gate-equivalence
gate-equivalence:
	THREADS=4 $(GATE_EQUIVALENCE) $(GATE_REFERENCE)

# installed commands that the build and the checks need; a missing one fails
check-tools:
	@for tool in signoff verilator yosys klayout make $(TOOL_COMMANDS); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

clean-flow:
	rm -rf $(FLOW_DIR)

# power: the supply feed points, the enable duty of the clock gates (or of the load enables with DUTY_BY=enables) on
# the workload run, power by part and unit from a sign-off power run, the registers behind each gate, and the
# saving that the duty table predicts against an ungated power run
DUTY_WORK ?= build/enable_duty
DUTY_BY ?= gates
POWER_RUN ?= build/signoff/$(DESIGN)
ESTIMATE_DUTY ?= $(DUTY_WORK)/duty.csv
ESTIMATE_RUN ?= $(POWER_RUN)

.PHONY: power-sources enable-duty power-units gating-report gating-estimate

power-sources: $(FINAL)/$(DESIGN).odb
	python3 -B flow/power_sources.py $(FINAL)/$(DESIGN).def

enable-duty:
	python3 -B flow/enable_duty.py --by $(DUTY_BY) --simulator "$(SIMULATE)" --sram-models "$(SRAM_MODELS)" \
	  --work $(DUTY_WORK) --timeout $(SIM_TIMEOUT)

power-units:
	python3 -B flow/power_units.py $(POWER_RUN) --netlist $(FINAL)/$(DESIGN).v --liberty $(TYP_LIBS) --depth 1 \
	  --expand 'g_carrier[*].u_branch' --fold g_carrier --rst $(POWER_RUN)/power_units.rst \
	  --csv $(POWER_RUN)/power_units.csv

gating-report: $(FINAL)/$(DESIGN).odb
	python3 -B flow/gating_report.py $(FINAL)/$(DESIGN).v $(if $(wildcard $(DUTY_WORK)/duty.csv),--duty $(DUTY_WORK)/duty.csv) \
	  --output $(FINAL)/gating.rpt

gating-estimate:
	python3 -B flow/gating_estimate.py --duty $(ESTIMATE_DUTY) --power-run $(ESTIMATE_RUN) --liberty $(TYP_LIBS) \
	  --output $(DUTY_WORK)/estimate.txt $(ESTIMATE_OPTIONS)

# continuous integration
SIGNOFF_CONFIG = signoff/sirtaki_duc.toml
CI_CHECKS = ci-model ci-bench repair-sims ci-flow ci-early ci-scan ci-reset step-count-sim

.PHONY: ci $(CI_CHECKS)

ci: $(CI_CHECKS)
	@echo "ci: $(words $(CI_CHECKS)) passed, 0 failed"

ci-model:
	python3 model/test_model.py
	python3 model/test_rate_loop.py

ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

ci-flow: check-floorplan equivalence check-modes

# each mode's constraints on the placed layout, one session a mode: constraints that match nothing, registers
# without a clock, ports without delays and endpoints without a check
MODES_DB ?= $(PLACED)/$(DESIGN).odb
MODES ?= func shift capture
MODES_SDC_DIR ?= constraints
MODES_OUT ?= $(PLACED)/modes

.PHONY: check-modes modes-fault

check-modes: $(MODES_DB) flow/check_modes.tcl $(foreach mode,$(MODES),$(MODES_SDC_DIR)/$(mode).sdc)
	mkdir -p $(MODES_OUT)
	status=0; \
	for mode in $(MODES); do \
	  MODE=$$mode MODES_DB=$(MODES_DB) MODES_SDC=$(MODES_SDC_DIR)/$$mode.sdc MODES_REPORT=$(MODES_OUT)/$$mode.rpt \
	    $(LAYOUT) -log $(MODES_OUT)/$$mode.log flow/check_modes.tcl || status=1; \
	done; \
	exit $$status

# a misspelt port in a copy of the capture constraints in the build folder
MODES_FAULT = $(FLOW_DIR)/modes_fault

modes-fault:
	mkdir -p $(MODES_FAULT)
	sed 's/ahb_hwdata\[\*\] ahb_hready rst_fab_n/ahb_hwdata[*] ahb_hredy rst_fab_n/' constraints/capture.sdc \
	  > $(MODES_FAULT)/capture.sdc
	! cmp -s constraints/capture.sdc $(MODES_FAULT)/capture.sdc
	if $(MAKE) check-modes MODES=capture MODES_SDC_DIR=$(MODES_FAULT) MODES_OUT=$(MODES_FAULT); then \
	  echo "modes fault: not caught"; exit 1; \
	fi
	grep -q '^FAIL capture constraint matches nothing: get_ports finds no ahb_hredy$$' $(MODES_FAULT)/capture.rpt
	@echo "modes fault: caught"

ci-early: $(PLACED)/$(DESIGN).odb
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED)/$(DESIGN).def

ci-scan: $(PLACED)/$(DESIGN).odb
	$(MAKE) scan-sim NETLIST=$(PLACED)/$(DESIGN).v

ci-reset:
	$(MAKE) reset-sim

# scan shift and reset simulations
SIM_TIMEOUT ?= 600

NETLIST ?= $(PLACED)/$(DESIGN).v
SCAN_WORK = build/scan

.PHONY: scan-sim reset-sim

scan-sim:
	python3 -B tests/scan/scan_shift.py --netlist $(NETLIST) --liberty $(SLOW_LIBS) --work $(SCAN_WORK) \
	  --simulator "$(SIMULATE)" --timeout $(SIM_TIMEOUT)

RESET_WORK = build/reset
RESET_RTL ?= $(RTL)
SRAM_MODELS = $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
              $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
              $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

reset-sim:
	mkdir -p $(RESET_WORK)
	printf '%s\n' -DFUNCTIONAL $(SRAM_MODELS) tb/models/sg13g2_slgcp_1.v $(RESET_RTL) tests/reset/reset_tb.sv \
	  > $(RESET_WORK)/reset.f
	timeout $(SIM_TIMEOUT) $(SIMULATE) --top reset_tb -f $(RESET_WORK)/reset.f 2>&1 | tee $(RESET_WORK)/reset.log
	grep -qx 'reset sim: 14 of 14 checks passed' $(RESET_WORK)/reset.log

# the rate loop model against the RTL: the unit alone on random updates, and the bench's rate_loop run replayed
.PHONY: rate-loop-check
rate-loop-check:
	python3 -B tests/rate_loop/unit_check.py --simulator "$(SIMULATE)" --work build/rate_loop_unit
	python3 -B tests/rate_loop/bench_replay.py --simulator "$(SIMULATE)" --work build/rate_loop_bench

# STEP_COUNT driven to its limit of 0xFFFF, about 13 ms of simulated time, too long for the sign-off bench's runs
STEP_COUNT_WORK = build/step_count
BENCH_RTL ?= $(RTL)
BENCH_DIR ?= tb

.PHONY: step-count-sim

step-count-sim:
	mkdir -p $(STEP_COUNT_WORK)
	printf '%s\n' -DFUNCTIONAL $(SRAM_MODELS) tb/models/sg13g2_slgcp_1.v $(BENCH_RTL) $(BENCH_DIR)/axis_source.sv \
	  $(BENCH_DIR)/ahb_master.sv $(BENCH_DIR)/sirtaki_duc_tb.sv > $(STEP_COUNT_WORK)/bench.f
	timeout $(SIM_TIMEOUT) $(SIMULATE) --top sirtaki_duc_tb -f $(STEP_COUNT_WORK)/bench.f +incdir+$(BENCH_DIR) \
	  +test=step_count +period_ns=8.333 2>&1 | tee $(STEP_COUNT_WORK)/step_count.log
	grep -qx 'BENCH PASS' $(STEP_COUNT_WORK)/step_count.log
	! grep -q 'BENCH FAIL' $(STEP_COUNT_WORK)/step_count.log

# The sign-off bench takes twelve runs at most and the specification's twelve fill it, so the runs of the repairs
# after release 1.4 are listed apart in design.json (bench.repair_plusargs) and run here in the event simulator.
# A run named in tests/repair/misses.txt is a listed miss: it must still fail, and a pass there fails the target.
# A run with +start_ones starts the AHB register block and the reset synchronizers at 1, as a power-up may.
REPAIR_WORK = build/repair
REPAIR_MISSES = tests/repair/misses.txt
REPAIR_RUNS := $(shell python3 -c 'import json; print(" ".join(p.replace(" ", "").replace("+test=repair", "").lstrip("+") for p in json.load(open("design.json"))["bench"]["repair_plusargs"]))')

.PHONY: repair-sims

repair-sims:
	@test -n "$(REPAIR_RUNS)" || { echo "repair-sims: no runs in design.json bench.repair_plusargs"; exit 1; }
	@test -f $(REPAIR_MISSES) || { echo "repair-sims: $(REPAIR_MISSES) missing"; exit 1; }
	mkdir -p $(REPAIR_WORK)
	printf '%s\n' -DFUNCTIONAL $(SRAM_MODELS) tb/models/sg13g2_slgcp_1.v $(BENCH_RTL) $(BENCH_DIR)/axis_source.sv \
	  $(BENCH_DIR)/ahb_master.sv $(BENCH_DIR)/sirtaki_duc_tb.sv > $(REPAIR_WORK)/bench.f
	@failed=0; missed=0; \
	for run in $(REPAIR_RUNS); do \
	  log=$(REPAIR_WORK)/$$(echo $$run | tr '+=' '_-').log; \
	  case $$run in *+start_ones*) start="$(SIMULATE_START_ONES)";; *) start="";; esac; \
	  timeout $(SIM_TIMEOUT) $(SIMULATE) $$start --top sirtaki_duc_tb -f $(REPAIR_WORK)/bench.f +incdir+$(BENCH_DIR) \
	    +test=repair $$(echo +$$run | sed 's/+/ +/g') +cases=tests/cases +period_ns=8.333 > $$log 2>&1; \
	  if tail -n 1 $$log | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $$log; then passed=1; else passed=0; fi; \
	  if grep -qx "$$run .*" $(REPAIR_MISSES); then \
	    if [ $$passed = 1 ]; then echo "repair $$run: passes but is a listed miss"; failed=$$((failed + 1)); \
	    else echo "repair $$run: listed miss"; grep -m 1 'ERROR' $$log; missed=$$((missed + 1)); fi; \
	  elif [ $$passed = 1 ]; then echo "repair $$run: pass"; \
	  else echo "repair $$run: FAIL"; grep -m 3 'ERROR' $$log; failed=$$((failed + 1)); fi; \
	done; \
	echo "repair-sims: $(words $(REPAIR_RUNS)) runs, $$failed failed, $$missed listed misses"; \
	test $$failed -eq 0

# clock stop runs on the routed netlist with delays of the routed layout, at each corner
STOP_WORK ?= build/stop_sdf
STOP_TESTS ?= stop_carrier stop_dsp stop_ref
STOP_CORNERS ?= slow fast
STOP_TIMEOUT ?= 3600

.PHONY: stop-sdf

$(STOP_WORK)/$(DESIGN)_slow.sdf: CORNER_LIBS = $(SLOW_LIBS)
$(STOP_WORK)/$(DESIGN)_fast.sdf: CORNER_LIBS = $(FAST_LIBS)
$(STOP_WORK)/$(DESIGN)_%.sdf: $(FINAL)/$(DESIGN).odb flow/write_sdf.tcl $(FUNC_SDC) $(CORNER_RC)
	mkdir -p $(@D)
	CORNER=$* CORNER_LIBS="$(CORNER_LIBS)" SDF_FILE=$@ $(LAYOUT) -log $(STOP_WORK)/sdf_$*.log flow/write_sdf.tcl

# the sign-off command's faults check runs a stop scenario on these, so they are written before it
signoff: $(STOP_WORK)/$(DESIGN)_slow.sdf $(STOP_WORK)/$(DESIGN)_fast.sdf

stop-sdf: $(STOP_WORK)/$(DESIGN)_slow.sdf $(STOP_WORK)/$(DESIGN)_fast.sdf
	$(SIMULATE_STOPS) --netlist $(FINAL)/$(DESIGN).v --sdf-dir $(STOP_WORK) --design $(DESIGN) --work $(STOP_WORK) \
	  --tests "$(STOP_TESTS)" --corners "$(STOP_CORNERS)" --timeout $(STOP_TIMEOUT)

# bridged accesses met by rst_dsp_n and rst_ref_n, and carrier stops in traffic, on the same netlist and delays,
# with the timing check reports grouped by register. A failed bench check is counted and the run goes on to the
# last offset, and the reset and carrier stop sweeps take 40 offsets across the clk_fab period instead of the
# bench's 8, which makes reset_dsp longer than its watchdog allows.
FAR_WORK ?= build/far_reset_sdf
FAR_TESTS ?= reset_dsp reset_ref stop_carrier
FAR_PLUSARGS ?= +keep_going +far_offsets=40 +watchdog_us=10000

.PHONY: far-reset-sdf

far-reset-sdf: $(STOP_WORK)/$(DESIGN)_slow.sdf $(STOP_WORK)/$(DESIGN)_fast.sdf
	status=0; \
	$(SIMULATE_STOPS) --netlist $(FINAL)/$(DESIGN).v --sdf-dir $(STOP_WORK) --design $(DESIGN) --work $(FAR_WORK) \
	  --tests "$(FAR_TESTS)" --corners "$(STOP_CORNERS)" --timeout $(STOP_TIMEOUT) --plusargs "$(FAR_PLUSARGS)" || status=1; \
	$(GROUP_CHECKS) --work $(FAR_WORK) --tests "$(FAR_TESTS)" --corners "$(STOP_CORNERS)" | tee $(FAR_WORK)/groups.txt \
	  || status=1; \
	exit $$status

# scan capture on the routed netlist with the routed layout's delays at each corner, written from the capture
# constraints. The netlist is the routed one unless NETLIST is given on the command line, because NETLIST defaults
# to the placed netlist for the shift run. CAPTURE_FAILING_PATHS names, for a corner, failing endpoints of the
# capture timing where a mismatch is reported apart, as slow=FILE fast=FILE. CAPTURE_OPTIONS takes --repeat N for N
# captures at each setting of the clock pins and --no-preload to leave the memories unknown. CAPTURE_ENDS names
# endpoints, as CAPTURE_FAILING_PATHS does, whose changed values are counted apart and judge nothing: by default the
# hold misses that run R21 found on the release 1.3 layout.
CAPTURE_WORK ?= build/capture_sim
CAPTURE_DB ?= $(FINAL)/$(DESIGN).odb
CAPTURE_NETLIST = $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(FINAL)/$(DESIGN).v)
CAPTURE_CORNERS ?= slow fast
CAPTURE_SKEW ?= 0.3
CAPTURE_SEED ?= 2718
CAPTURE_FAILING_PATHS ?=
CAPTURE_ENDS ?= slow=tests/capture/r21_hold_ends_slow.tsv fast=tests/capture/r21_hold_ends_fast.tsv
CAPTURE_OPTIONS ?=
CAPTURE_TIMEOUT ?= 3600
CAPTURE_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(SRAM_MODELS)

.PHONY: capture-sim

$(CAPTURE_WORK)/$(DESIGN)_slow.sdf: CORNER_LIBS = $(SLOW_LIBS)
$(CAPTURE_WORK)/$(DESIGN)_fast.sdf: CORNER_LIBS = $(FAST_LIBS)
$(CAPTURE_WORK)/$(DESIGN)_%.sdf: $(CAPTURE_DB) flow/write_sdf.tcl constraints/capture.sdc $(CORNER_RC)
	mkdir -p $(@D)
	CORNER=$* CORNER_LIBS="$(CORNER_LIBS)" SDF_DB=$(CAPTURE_DB) SDF_SDC=constraints/capture.sdc SDF_FILE=$@ \
	  $(LAYOUT) -log $(CAPTURE_WORK)/sdf_$*.log flow/write_sdf.tcl

capture-sim: $(foreach corner,$(CAPTURE_CORNERS),$(CAPTURE_WORK)/$(DESIGN)_$(corner).sdf)
	python3 -B tests/capture/capture_sim.py --netlist $(CAPTURE_NETLIST) --liberty $(SLOW_LIBS) \
	  --models $(CAPTURE_MODELS) --sdf-dir $(CAPTURE_WORK) --design $(DESIGN) --work $(CAPTURE_WORK) \
	  --simulator "$(SIMULATE_CAPTURE)" --corners $(CAPTURE_CORNERS) --skew $(CAPTURE_SKEW) --seed $(CAPTURE_SEED) \
	  --timeout $(CAPTURE_TIMEOUT) $(foreach paths,$(CAPTURE_FAILING_PATHS),--failing-paths $(paths)) \
	  $(foreach ends,$(CAPTURE_ENDS),--ends $(ends)) $(CAPTURE_OPTIONS) \
	  | tee $(CAPTURE_WORK)/capture.log
	grep -qE '^capture-sim: ([0-9]+) of \1 captures passed$$' $(CAPTURE_WORK)/capture.log

# bench runs in the simulator beyond the sign-off bench, with the case files in tests/cases
RATE_SIM_WORK ?= build/rate_sim
RATE_SIM_CASES ?= tests/cases
RATE_SIM_TIMEOUT ?= 1800

# closed-loop streams, too long for the sign-off bench. The period is 8.3333333 ns because the bench's 8.333 ns is
# already 40 ppm faster than 120 MHz.
RATE_STREAM_TESTS ?= slow_stream slew_stream
RATE_STREAM_PLUSARGS ?= +dsp_ppm=1000 +period_ns=8.3333333

.PHONY: step-clamp-sim rate-stream-sims

$(RATE_SIM_WORK)/bench.f: FORCE
	mkdir -p $(@D)
	printf '%s\n' -DFUNCTIONAL $(SRAM_MODELS) tb/models/sg13g2_slgcp_1.v $(BENCH_RTL) $(BENCH_DIR)/axis_source.sv \
	  $(BENCH_DIR)/ahb_master.sv $(BENCH_DIR)/sirtaki_duc_tb.sv > $@

# one run per test, passed by a BENCH PASS line with no BENCH FAIL; a timed-out run has neither
rate_sim_run = timeout $(RATE_SIM_TIMEOUT) $(SIMULATE) --top sirtaki_duc_tb -f $(RATE_SIM_WORK)/bench.f \
  +incdir+$(BENCH_DIR) +cases=$(RATE_SIM_CASES) +test=$(1) $(2) > $(RATE_SIM_WORK)/$(1).log 2>&1; \
  if grep -qx 'BENCH PASS' $(RATE_SIM_WORK)/$(1).log && ! grep -q 'BENCH FAIL' $(RATE_SIM_WORK)/$(1).log; then \
    echo "$(1): pass"; \
  else \
    echo "$(1): FAIL $$(grep -m1 '^ERROR' $(RATE_SIM_WORK)/$(1).log || echo 'no BENCH PASS')"; status=1; \
  fi; \
  grep '^FIGURE' $(RATE_SIM_WORK)/$(1).log || true;

step-clamp-sim: $(RATE_SIM_WORK)/bench.f
	status=0; $(call rate_sim_run,rate_loop,+dsp_ppm=100 +period_ns=8.333) exit $$status

rate-stream-sims: $(RATE_SIM_WORK)/bench.f
	status=0; $(foreach test,$(RATE_STREAM_TESTS),$(call rate_sim_run,$(test),$(RATE_STREAM_PLUSARGS))) exit $$status
