# release 1.2: the rate loop's step clamp as a metal-only change on the release 1.1 database
CHANGE = build/change
CHANGE_FLOW = $(CHANGE)/flow
CHANGE_FINAL = $(CHANGE_FLOW)/final
CHANGE_SOURCES = $(CHANGE)/source
CHANGE_RTL = $(addprefix $(CHANGE_SOURCES)/,$(RTL))
CHANGE_LAYERS = Metal4-Metal5
# the NAND2 pair of group spare_6_3, nearest carrier 0, left a Metal1 spacing fault at its shared edge in every route
# with the other nets held, and its MUX2 two more at its own pins
CHANGE_SKIP_GROUPS = spare_6_3
CHANGE_ROUTE_CALLS = 3
BASE_DIGEST = eco/release_1_1_def.sha256
CHANGE_MAKE = $(MAKE) CHANGE_BUILD=1 FLOW_DIR=$(CHANGE_FLOW) SIGNOFF_CONFIG=signoff/sirtaki_duc_eco.toml \
              RESET_RTL="$(CHANGE_RTL)" BENCH_RTL="$(CHANGE_RTL)" BENCH_DIR=$(CHANGE_SOURCES)/tb \
              RESET_WORK=$(CHANGE)/reset SCAN_WORK=$(CHANGE)/scan STOP_WORK=$(CHANGE)/stop_sdf \
              STEP_COUNT_WORK=$(CHANGE)/step_count RATE_SIM_WORK=$(CHANGE)/rate_sim
CHANGE_OWN_CHECKS = check-final check-clocks check-resets check-views check-abstract scan-sim reset-sim stop-sdf \
                    step-count-sim step-clamp-sim rate-stream-sims

.PHONY: change change-sources change-synth change-signoff change-checks change-timing base-digest check-base

# the patched sources, a copy of rtl/, tb/ and tests/ with the patches of eco/ applied
change-sources: $(CHANGE_SOURCES)/applied
$(CHANGE_SOURCES)/applied: $(RTL) $(wildcard tb/* tb/*/* eco/*.patch)
	rm -rf $(CHANGE_SOURCES)
	mkdir -p $(CHANGE_SOURCES)
	cp -r rtl tb tests model $(CHANGE_SOURCES)/
	for patch in eco/*.patch; do patch -p1 -s -d $(CHANGE_SOURCES) < $$patch; done
	touch $@

# the patched RTL, synthesized as the reference of the equivalence check
change-synth: $(CHANGE)/synth/$(DESIGN).v
$(CHANGE)/synth/$(DESIGN).v: $(CHANGE_SOURCES)/applied $(FUNC_SDC) tools/synth.tcl
	mkdir -p $(CHANGE)/synth
	$(SYNTHESIZE) $(CHANGE)/synth $(FUNC_SDC) $(CHANGE_RTL) 2>&1 | tee $(CHANGE)/synth/synth.log

# the rebuilt base must be the release 1.1 layout (run R11), or the change stops
base-digest:
	sha256sum $(FINAL)/$(DESIGN).def | sed 's| .*| release 1.1 final DEF, run R11 layout|' > $(BASE_DIGEST)

check-base: $(CHANGE)/base.ok
$(CHANGE)/base.ok: $(FINAL)/$(DESIGN).def $(BASE_DIGEST)
	@mkdir -p $(@D)
	@expected=$$(cut -d' ' -f1 $(BASE_DIGEST)); found=$$(sha256sum $(FINAL)/$(DESIGN).def | cut -d' ' -f1); \
	if [ "$$expected" != "$$found" ]; then \
	  echo "check-base: the base DEF differs from the release 1.1 layout ($$found, not $$expected)"; exit 1; \
	fi; echo "check-base: the base DEF is the release 1.1 layout ($$found)" | tee $@

$(CHANGE)/patch.tcl: $(CHANGE)/base.ok $(FINAL)/$(DESIGN).v flow/change_patch.py
	python3 -B flow/change_patch.py --netlist $(FINAL)/$(DESIGN).v --def $(FINAL)/$(DESIGN).def \
	  --liberty $(word 1,$(SLOW_LIBS)) --skip-groups $(CHANGE_SKIP_GROUPS) --tcl $@.new --report $(CHANGE)/patch.rpt \
	  --nets $(CHANGE)/patch_nets.txt
	mv $@.new $@

$(CHANGE)/connect.def: $(CHANGE)/patch.tcl flow/change_connect.tcl flow/read_corners.tcl $(VIEWS)/$(DESIGN)_slow.lib \
                       $(VIEWS)/$(DESIGN)_fast.lib
	BASE_DB=$(FINAL)/$(DESIGN).odb CHANGE_DIR=$(CHANGE) BASE_SPEF_SLOW=$(VIEWS)/$(DESIGN)_slow.spef \
	  BASE_SPEF_FAST=$(VIEWS)/$(DESIGN)_fast.spef $(LAYOUT) -log $(CHANGE)/connect.log flow/change_connect.tcl

$(CHANGE)/route.def: $(CHANGE)/connect.def flow/change_route.tcl
	CHANGE_DIR=$(CHANGE) CHANGE_LAYERS=$(CHANGE_LAYERS) CHANGE_ROUTE_CALLS=$(CHANGE_ROUTE_CALLS) \
	  $(LAYOUT) -log $(CHANGE)/route.log flow/change_route.tcl

$(CHANGE_FINAL)/$(DESIGN).def: $(CHANGE)/route.def flow/change_splice.py
	mkdir -p $(CHANGE_FINAL)
	python3 -B flow/change_splice.py --base $(FINAL)/$(DESIGN).def --connect $(CHANGE)/connect.def \
	  --routed $(CHANGE)/route.def --touched $(CHANGE)/touched_nets.txt --output $@.new --report $(CHANGE)/splice.rpt
	mv $@.new $@

$(CHANGE_FINAL)/$(DESIGN).v: $(CHANGE_FINAL)/$(DESIGN).def flow/change_finish.tcl
	FLOW_DIR=$(CHANGE_FLOW) $(LAYOUT) -log $(CHANGE_FINAL)/finish.log flow/change_finish.tcl

$(CHANGE)/patch.png: $(CHANGE_FINAL)/$(DESIGN).v flow/change_picture.tcl
	FLOW_DIR=$(CHANGE_FLOW) CHANGE_DIR=$(CHANGE) PICTURE_WIDTH=1400 $(LAYOUT_VIEWER_WINDOW) -log $(CHANGE)/picture.log \
	  flow/change_picture.tcl

# the patched clamp timed on the patched layout's parasitics, after the views have extracted them
$(CHANGE)/timing_after_route_slow.rpt: CORNER_LIBS = $(SLOW_LIBS)
$(CHANGE)/timing_after_route_fast.rpt: CORNER_LIBS = $(FAST_LIBS)
$(CHANGE)/timing_after_route_%.rpt: $(CHANGE_FLOW)/views/$(DESIGN)_slow.lib $(CHANGE_FLOW)/views/$(DESIGN)_fast.lib \
                                     flow/change_timing.tcl
	rm -f $@
	CORNER=$* CORNER_LIBS="$(CORNER_LIBS)" FLOW_DIR=$(CHANGE_FLOW) CHANGE_DIR=$(CHANGE) \
	  $(LAYOUT) -log $(CHANGE)/timing_after_route_$*.log flow/change_timing.tcl

change-timing: $(CHANGE)/timing_after_route_slow.rpt $(CHANGE)/timing_after_route_fast.rpt

change: $(CHANGE_FINAL)/$(DESIGN).v $(CHANGE)/synth/$(DESIGN).v $(CHANGE)/patch.png
	$(CHANGE_MAKE) $(CHANGE_FINAL)/$(DESIGN).gds

# sign-off of release 1.2: the change's configuration and the own checks on the patched layout; the placement is
# release 1.1's, which check-floorplan takes and the frozen check holds
change-signoff: change
	status=0; \
	$(CHANGE_MAKE) views final-report routed-picture || status=1; \
	$(MAKE) change-timing || status=1; \
	signoff run signoff/sirtaki_duc_eco.toml -j $(THREADS) || status=1; \
	$(MAKE) -k check-floorplan || status=1; \
	$(MAKE) change-checks || status=1; \
	exit $$status

change-checks:
	$(CHANGE_MAKE) -k $(CHANGE_OWN_CHECKS) NETLIST=$(CHANGE_FINAL)/$(DESIGN).v
