# RECEIVER MARGINS
# The three tables under tests/cases/noise are committed. This target regenerates them with ngspice on the
# handed-off netlist (about half an hour on 8 processes); neither CI nor the release runs it.

BUILD ?= build
MARGIN_NETLIST ?= $(BUILD)/flow/results/final_eco/6_final.v
MARGIN_BUILD = $(BUILD)/noise_margins
MARGINS = python3 scripts/receiver_margins.py

.PHONY: receiver-margins selftest-receiver-margins

receiver-margins:
	$(MARGINS) --netlist $(MARGIN_NETLIST) --build $(MARGIN_BUILD)/run --out tests/cases/noise --jobs 8

# A receiver kind that the kit does not have, and a pulse deck whose clock never captures the pulse
selftest-receiver-margins:
	@mkdir -p $(MARGIN_BUILD)/selftest
	@status=0; $(MARGINS) --netlist tests/cases/noise/unknown_receiver.v --build $(MARGIN_BUILD)/selftest \
	    --out $(MARGIN_BUILD)/selftest/tables > $(MARGIN_BUILD)/selftest/unknown.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q 'cannot characterise receiver kind sg13g2_inv_9' $(MARGIN_BUILD)/selftest/unknown.log; \
	then echo "PASS selftest_margins_unknown 1 1 failed as it must"; \
	else echo "FAIL selftest_margins_unknown $$status 1 did not fail as it must"; exit 1; fi
	@status=0; $(MARGINS) --deck tests/cases/noise/no_clock_edge.sp --build $(MARGIN_BUILD)/selftest \
	    > $(MARGIN_BUILD)/selftest/no_edge.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q 'never changes the output' $(MARGIN_BUILD)/selftest/no_edge.log; \
	then echo "PASS selftest_margins_no_edge 1 1 failed as it must"; \
	else echo "FAIL selftest_margins_no_edge $$status 1 did not fail as it must"; exit 1; fi
