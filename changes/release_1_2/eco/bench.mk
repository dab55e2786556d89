# release 1.2 bench runs in the simulator, with the case files of the tests/ beside BENCH_DIR
RATE_SIM_WORK ?= build/rate_sim
RATE_SIM_CASES ?= $(dir $(BENCH_DIR))tests/cases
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
