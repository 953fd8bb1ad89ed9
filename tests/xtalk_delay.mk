# CROSSTALK DELAY BOUND AND NOISE TIMING
# Both time sign-off's database and parasitics of SIGNOFF_RUN, which must be newer than the layout in FINAL_DIR. The
# noise extraction is read at nominal RC and scaled to each corner as sign-off scales its own.
XTALK_DIR = $(CHECKS)/xtalk_delay
XTALK_MODES = func shift bist
XTALK_JOBS = 3
NOISE_DIR ?= $(BUILD)/noise
NOISE_SPEF ?= $(CHECKS)/noise/noise.spef
XTALK_STALE = [ $(SIGNOFF_RUN)/layout/final.odb -nt $(FINAL_DEF) ] \
              || { echo "FAIL $(1) - - could not run: $(SIGNOFF_RUN) is missing or older than $(FINAL_DEF)"; exit 2; }

.PHONY: check-xtalk-delay selftest-xtalk-delay noise-timing

# Three sessions run at a time. Each keeps its exit status beside its log, and the worst one is the target's.
XTALK_SESSIONS = $(foreach mode,$(XTALK_MODES),$(mode):setup $(mode):hold)
XTALK_COLUMNS = run mode corner check parasitics late/early worst_ns tns_ns failing signoff_worst_ns signoff_tns_ns \
                signoff_failing

check-xtalk-delay:
	@$(call XTALK_STALE,xtalk_delay)
	@mkdir -p $(XTALK_DIR) && rm -f $(XTALK_DIR)/*.status $(XTALK_DIR)/*.summary.tsv
	@printf '%s\n' $(XTALK_SESSIONS) | tr : ' ' | xargs -P $(XTALK_JOBS) -L 1 sh -c ' \
	    SIGNOFF_RUN=$(SIGNOFF_RUN) NOISE_SPEF=$(NOISE_SPEF) XTALK_MODE=$$0 XTALK_CHECK=$$1 XTALK_WORK=$(XTALK_DIR) \
	        $(RUN_CHECK) xtalk_$${1}_$$0 3600 $(XTALK_DIR)/$${0}_$$1.log $(OPENROAD) scripts/xtalk_delay.tcl; \
	    echo $$? > $(XTALK_DIR)/$${0}_$$1.status'
	@status=0; for session in $(subst :,_,$(XTALK_SESSIONS)); do \
	    code=$$(cat $(XTALK_DIR)/$$session.status 2>/dev/null || echo 2); [ $$code -le $$status ] || status=$$code; \
	done; \
	grep -h '^INFO xtalk_[a-z]*_[a-z]*_[a-z]* ' $(XTALK_DIR)/*.log; \
	{ echo $(XTALK_COLUMNS) | tr ' ' '\t'; cat $(XTALK_DIR)/*.summary.tsv; } > $(XTALK_DIR)/summary.tsv; \
	column -t -s "$$(printf '\t')" $(XTALK_DIR)/summary.tsv; \
	exit $$status

# Shift mode with its core_clk period cut from 40 to 4 ns, which no setup path meets, and a noise extraction that is
# not there
selftest-xtalk-delay:
	@mkdir -p $(SELFTEST)/xtalk_delay
	@sed 's/set core_period 40.0/set core_period 4.0/' constraints/$(TOP).sdc > $(SELFTEST)/xtalk_delay/short.sdc
	@! cmp -s constraints/$(TOP).sdc $(SELFTEST)/xtalk_delay/short.sdc \
	    || { echo "FAIL selftest_xtalk_delay - - the SDC has no shift period of 40.0 ns"; exit 1; }
	$(call expect_failure,xtalk_delay,$(SELFTEST)/xtalk_delay/short.log,^FAIL xtalk_setup_shift -[0-9.]+ 0 ,\
	    SIGNOFF_RUN=$(SIGNOFF_RUN) XTALK_MODE=shift XTALK_CHECK=setup XTALK_RUNS=bound \
	    XTALK_SDC=$(SELFTEST)/xtalk_delay/short.sdc XTALK_WORK=$(SELFTEST)/xtalk_delay \
	    $(RUN_CHECK) xtalk_setup_shift 1800 $(SELFTEST)/xtalk_delay/short.log $(OPENROAD) scripts/xtalk_delay.tcl)
	$(call expect_no_run,xtalk_delay_noise,$(SELFTEST)/xtalk_delay/noise.log,could not run: missing the noise extraction,\
	    SIGNOFF_RUN=$(SIGNOFF_RUN) XTALK_MODE=func XTALK_CHECK=hold XTALK_RUNS=noise \
	    NOISE_SPEF=$(SELFTEST)/xtalk_delay/none.spef XTALK_WORK=$(SELFTEST)/xtalk_delay \
	    $(RUN_CHECK) xtalk_hold_func 300 $(SELFTEST)/xtalk_delay/noise.log.out $(OPENROAD) scripts/xtalk_delay.tcl)

# TIMING FACTS FOR THE NOISE CHECK
# One file per mode and corner, timed with sign-off's parasitics as sign-off times them
NOISE_SESSIONS = $(foreach mode,$(XTALK_MODES),$(mode):slow $(mode):fast)

noise-timing:
	@$(call XTALK_STALE,noise_timing)
	@mkdir -p $(NOISE_DIR)
	@printf '%s\n' $(NOISE_SESSIONS) | tr : ' ' | xargs -P $(XTALK_JOBS) -L 1 sh -c ' \
	    log=$(NOISE_DIR)/timing_$${0}_$$1.log; \
	    SIGNOFF_RUN=$(SIGNOFF_RUN) NOISE_MODE=$$0 NOISE_CORNER=$$1 NOISE_TIMING=$(NOISE_DIR)/timing_$${0}_$$1.tsv \
	        timeout 1800 $(OPENROAD) scripts/noise_timing.tcl > $$log 2>&1 && grep "^noise_timing:" $$log \
	    || { echo "FAIL noise_timing_$${0}_$$1 - - could not run, see $$log"; exit 1; }'
