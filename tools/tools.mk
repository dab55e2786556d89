# synthesis: gatesyn, place and route: laypnr, simulation: poppy, pictures: openroad, equivalence: eqcheck
SYNTHESIZE = gatesyn tools/synth.tcl
SYNTHESIZE_UNITS = gatesyn tools/unit_synth.tcl
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit
LAYOUT_VIEWER = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit
# highlights are drawn only in the viewer's window mode; the script ends with exit
LAYOUT_VIEWER_WINDOW = QT_QPA_PLATFORM=offscreen openroad -gui -threads $(THREADS) -no_splash
EQUIVALENCE = tools/equivalence.sh
GATE_EQUIVALENCE = tools/gate_equivalence.sh
SIMULATE_STOPS = tools/stop_sdf.sh
SIMULATE_CAPTURE = tools/capture_sim.sh
GROUP_CHECKS = python3 tools/check_groups.py
SIMULATE = poppy sim --threads 2 --build-threads 2
# a power-up with the AHB register block's flops and the reset synchronizers started at 1 in two states
SIMULATE_START_ONES = --two-state=1 --two-state-module ahb_regs --two-state-module reset_sync

# commands that the build and the checks call
TOOL_COMMANDS = gatesyn laypnr poppy eqcheck openroad
