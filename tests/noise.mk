# CROSSTALK GLITCH CHECK
# Every net is judged on its extracted network against its receivers' margins, and a net that misses there is judged
# again by its peaks in the circuit simulator. The coupling comes from a second run of sign-off's extraction whose
# rules bound the coupling of widely spaced neighbours. The timing facts come from the noise-timing target.

BUILD ?= build
TOP ?= mrigal_frm
FINAL_DIR ?= $(BUILD)/flow/results/final
FINAL_DEF ?= $(FINAL_DIR)/6_final.def
FINAL_NETLIST ?= $(FINAL_DIR)/6_final.v
SIGNOFF_RUN ?= $(BUILD)/signoff/$(TOP)
CHECKS ?= $(BUILD)/checks
OPENROAD ?= openroad -no_splash -threads 4 -exit
RUN_CHECK ?= scripts/run_check.sh

NOISE_PROCESSES ?= 8
NOISE_WORK = $(CHECKS)/noise
NOISE_RULES = $(NOISE_WORK)/noise.rules
NOISE_SPEF = $(NOISE_WORK)/noise.spef
NOISE_DIR ?= $(BUILD)/noise
NOISE_TIMING ?= $(NOISE_DIR)/timing_MODE_CORNER.tsv
# The layout before the release 1.2 ECO, whose routing the report compares with the layout judged
NOISE_PREVIOUS_DEF ?= $(BUILD)/flow/results/final/6_final.def
NOISE_TABLES = tests/cases/noise
KIT_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
NOISE_INPUTS = --sdc constraints/$(TOP).sdc --rtl rtl --margins $(NOISE_TABLES)/receiver_margins.tsv \
               --mismatch $(NOISE_TABLES)/mismatch.tsv --tie-resistance $(NOISE_TABLES)/driver_resistance.tsv
NOISE_CHECK = python3 scripts/noise_check.py $(NOISE_INPUTS) --processes $(NOISE_PROCESSES)
NOISE_SELFTEST = $(NOISE_WORK)/selftest
FAR_END = tests/cases/noise/far_end

.PHONY: noise-extract noise-two-wires check-noise selftest-noise

noise-extract: $(NOISE_SPEF)

$(NOISE_SPEF): $(SIGNOFF_RUN)/layout/final.odb $(KIT_RULES) scripts/noise_rules.py scripts/noise_extract.tcl
	@mkdir -p $(NOISE_WORK)
	python3 scripts/noise_rules.py $(KIT_RULES) $(NOISE_RULES)
	SIGNOFF_RUN=$(SIGNOFF_RUN) NOISE_RULES=$(NOISE_RULES) NOISE_SPEF=$@.part timeout 1800 $(OPENROAD) \
	    scripts/noise_extract.tcl > $(NOISE_WORK)/extract.log 2>&1 \
	    || { grep '^FAIL' $(NOISE_WORK)/extract.log || tail -5 $(NOISE_WORK)/extract.log; exit 2; }
	mv $@.part $@

# Pairs of parallel wires on Metal1, Metal2 and TopMetal1, extracted with the kit's rules and with the bound
TWO_WIRES = $(NOISE_WORK)/two_wires
noise-two-wires:
	@mkdir -p $(TWO_WIRES)
	@python3 scripts/noise_rules.py $(KIT_RULES) $(TWO_WIRES)/noise.rules > /dev/null
	@for rules in $(KIT_RULES) $(TWO_WIRES)/noise.rules; do \
	    name=$$(basename $$rules .rules); \
	    NOISE_DEF=tests/cases/noise/two_wires.def NOISE_RULES=$$rules NOISE_SPEF=$(TWO_WIRES)/$$name.spef \
	        timeout 300 $(OPENROAD) scripts/noise_extract.tcl > $(TWO_WIRES)/$$name.log 2>&1 \
	        || { echo "FAIL noise_rules - - could not run: see $(TWO_WIRES)/$$name.log"; exit 2; }; \
	done
	@python3 scripts/noise_rules.py $(KIT_RULES) --verify tests/cases/noise/two_wires.tsv \
	    $(TWO_WIRES)/IHP_rcx_patterns.spef $(TWO_WIRES)/noise.spef

check-noise:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) noise-two-wires
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) noise-extract > /dev/null \
	    || { echo "FAIL noise - - could not run: no noise extraction, see $(NOISE_WORK)/extract.log"; exit 2; }
	@$(RUN_CHECK) noise 1800 $(NOISE_WORK)/noise.log $(NOISE_CHECK) --signoff-run $(SIGNOFF_RUN) \
	    --noise-spef $(NOISE_SPEF) --netlist $(FINAL_NETLIST) --timing $(NOISE_TIMING) --layout $(FINAL_DEF) \
	    --previous-layout $(NOISE_PREVIOUS_DEF) --report-net u_engine0_u_reset_sync_tree_root_net --work $(NOISE_WORK)

# The two-wire case with the kit's rules in place of the bound; the scan_mode branch into engine 0's reset bypass
# multiplexer driven by sg13g2_buf_1 in place of its sg13g2_buf_4 and with its coupling doubled, failing at circuit
# level; a victim coupled only at the far end of 2.5 kohm of wire, which one lumped node passes; that case with a net
# missing from the timing facts; that victim into a multiplexer input, failing where the held select takes it and left
# out where the select is held away; that case with a circuit simulator that gives no waveform; and a missing margin
# table.
# No reset tree net fails even with sg13g2_buf_1 as its driver, so the scan_mode branch stands in for them. With
# sg13g2_buf_1 alone it passes at circuit level (0.437 V against 0.447 V on release 1.3's layout), so its coupling is
# doubled as well.
WEAK_DRIVER_NET = net15256
HELD_SELECT = $(NOISE_SELFTEST)/held_select
selftest-noise: noise-extract noise-two-wires
	@mkdir -p $(NOISE_SELFTEST)
	@status=0; python3 scripts/noise_rules.py $(KIT_RULES) --verify tests/cases/noise/two_wires.tsv \
	    $(TWO_WIRES)/IHP_rcx_patterns.spef $(TWO_WIRES)/IHP_rcx_patterns.spef > $(NOISE_SELFTEST)/two_wires.out \
	    || status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^FAIL noise_rules_a_b 0.000 ' $(NOISE_SELFTEST)/two_wires.out; \
	then echo "PASS selftest_noise_rules 1 1 failed as it must: $$(grep -m1 '^FAIL' $(NOISE_SELFTEST)/two_wires.out | cut -c1-140)"; \
	else echo "FAIL selftest_noise_rules $$status 1 did not fail as it must, see $(NOISE_SELFTEST)/two_wires.out"; exit 1; fi
	@sed 's/^ sg13g2_buf_4 load_slew15349 (/ sg13g2_buf_1 load_slew15349 (/' $(FINAL_NETLIST) > $(NOISE_SELFTEST)/weak_driver.v
	@! cmp -s $(FINAL_NETLIST) $(NOISE_SELFTEST)/weak_driver.v \
	    || { echo "FAIL selftest_noise_weak_driver - - no sg13g2_buf_4 load_slew15349 in $(FINAL_NETLIST)"; exit 1; }
	@awk -v net=$(WEAK_DRIVER_NET) '$$1 == "*NAME_MAP" { names = 1 } names && $$2 == net { id = $$1 } \
	    $$1 == "*D_NET" { inside = ($$2 == id); section = "" } inside && /^\*CAP/ { section = "cap" } \
	    inside && /^\*RES/ { section = "" } inside && section == "cap" && NF == 4 { $$4 = $$4 * 2; doubled++ } \
	    { print } END { exit !doubled }' $(NOISE_SPEF) > $(NOISE_SELFTEST)/weak_driver.spef \
	    || { echo "FAIL selftest_noise_weak_driver - - no coupling of $(WEAK_DRIVER_NET) in $(NOISE_SPEF)"; exit 1; }
	@status=0; $(RUN_CHECK) noise 1800 $(NOISE_SELFTEST)/weak_driver.log $(NOISE_CHECK) --signoff-run $(SIGNOFF_RUN) \
	    --noise-spef $(NOISE_SELFTEST)/weak_driver.spef --netlist $(NOISE_SELFTEST)/weak_driver.v --timing $(NOISE_TIMING) --confirm 0 \
	    --victims '^$(WEAK_DRIVER_NET)$$' --work $(NOISE_SELFTEST)/weak_driver > $(NOISE_SELFTEST)/weak_driver.out 2>&1 \
	    || status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^FAIL noise_class_B .* $(WEAK_DRIVER_NET) .*circuit level' $(NOISE_SELFTEST)/weak_driver.out; \
	then echo "PASS selftest_noise_weak_driver 1 1 failed at circuit level as it must: $$(grep -m1 '^FAIL noise_class_B' $(NOISE_SELFTEST)/weak_driver.out | cut -c1-160)"; \
	else echo "FAIL selftest_noise_weak_driver $$status 1 did not fail as it must, see $(NOISE_SELFTEST)/weak_driver.out"; exit 1; fi
	@status=0; $(RUN_CHECK) noise 300 $(NOISE_SELFTEST)/far_end.log $(NOISE_CHECK) --signoff-run $(FAR_END)/signoff_run \
	    --noise-spef $(FAR_END)/noise.spef --netlist $(FAR_END)/netlist.v --timing $(FAR_END)/timing_MODE_CORNER.tsv \
	    --rtl $(FAR_END) --modes func --confirm 0 --processes 2 --report-net victim --work $(NOISE_SELFTEST)/far_end \
	    > $(NOISE_SELFTEST)/far_end.out 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^FAIL noise_class_D .* worst victim ' $(NOISE_SELFTEST)/far_end.out \
	    && awk '/^noise: victim / { gsub(",", ""); for (i = 1; i <= NF; i++) { if ($$i == "network") network = $$(i + 1); \
	        if ($$i == "lumped") lumped = $$(i + 1); if ($$i == "bar") bar = $$(i + 1) } \
	        if (lumped + 0 < bar + 0 && network + 0 > bar + 0) found = 1 } END { exit !found }' \
	        $(NOISE_SELFTEST)/far_end.log; \
	then echo "PASS selftest_noise_far_end 1 1 failed as it must, where one lumped node passes: $$(grep -m1 '^noise: victim' $(NOISE_SELFTEST)/far_end.log | cut -c1-150)"; \
	else echo "FAIL selftest_noise_far_end $$status 1 did not fail as it must, or the lumped node did not pass, see $(NOISE_SELFTEST)/far_end.out"; exit 1; fi
	@mkdir -p $(NOISE_SELFTEST)/unlisted
	@for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	    grep -v '^net	aggressor	' $(FAR_END)/timing_func_$$corner.tsv > $(NOISE_SELFTEST)/unlisted/timing_func_$$corner.tsv; done
	@status=0; $(RUN_CHECK) noise 300 $(NOISE_SELFTEST)/unlisted.log $(NOISE_CHECK) --signoff-run $(FAR_END)/signoff_run \
	    --noise-spef $(FAR_END)/noise.spef --netlist $(FAR_END)/netlist.v --rtl $(FAR_END) --modes func --confirm 0 \
	    --timing $(NOISE_SELFTEST)/unlisted/timing_MODE_CORNER.tsv --processes 2 --work $(NOISE_SELFTEST)/unlisted \
	    > $(NOISE_SELFTEST)/unlisted.out 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^FAIL noise_classes [0-9]* 0 .*aggressor' $(NOISE_SELFTEST)/unlisted.out; \
	then echo "PASS selftest_noise_unlisted 1 1 failed as it must: $$(grep -m1 '^FAIL noise_classes' $(NOISE_SELFTEST)/unlisted.out | cut -c1-140)"; \
	else echo "FAIL selftest_noise_unlisted $$status 1 did not fail as it must, see $(NOISE_SELFTEST)/unlisted.out"; exit 1; fi
	@mkdir -p $(HELD_SELECT)/signoff_run/parasitics
	@sed -e 's/^module far_end (vic_in,/module far_end (select_in,\n    vic_in,/' \
	    -e 's/^ input vic_in;/ input select_in;\n input vic_in;/' -e 's/\.Y(victim_out)/.X(victim_out)/' \
	    -e 's/^ sg13g2_inv_1 victim_receiver (.A(victim),/ sg13g2_mux2_1 victim_receiver (.A0(agg_in),\n    .A1(victim),\n    .S(select_in),/' \
	    $(FAR_END)/netlist.v > $(HELD_SELECT)/netlist.v
	@for spef in noise.spef signoff_run/parasitics/slow_1p08V_125C.spef signoff_run/parasitics/fast_1p32V_m40C.spef; do \
	    sed -e 's/^\*I \*4:A I \*D sg13g2_inv_1$$/*I *4:A1 I *D sg13g2_mux2_1/' -e 's/ \*4:A 10$$/ *4:A1 10/' \
	        $(FAR_END)/$$spef > $(HELD_SELECT)/$$spef; done
	@grep -q 'sg13g2_mux2_1' $(HELD_SELECT)/noise.spef && grep -q '\.S(select_in)' $(HELD_SELECT)/netlist.v \
	    || { echo "FAIL selftest_noise_held_select - - the far-end case no longer has its victim_receiver on A"; exit 1; }
	@for corner in slow_1p08V_125C fast_1p32V_m40C; do for select in take:1 leave:0; do \
	    mkdir -p $(HELD_SELECT)/$${select%:*}; \
	    { cat $(FAR_END)/timing_func_$$corner.tsv; printf 'net\tselect_in\t-\t-\t-\t-\t%s\t0\n' $${select#*:}; } \
	        > $(HELD_SELECT)/$${select%:*}/timing_func_$$corner.tsv; done; done
	@for select in take leave; do status=0; $(RUN_CHECK) noise 300 $(HELD_SELECT)/$$select.log $(NOISE_CHECK) \
	    --signoff-run $(HELD_SELECT)/signoff_run --noise-spef $(HELD_SELECT)/noise.spef --netlist $(HELD_SELECT)/netlist.v \
	    --rtl $(FAR_END) --modes func --confirm 0 --timing $(HELD_SELECT)/$$select/timing_MODE_CORNER.tsv --processes 2 \
	    --work $(HELD_SELECT)/$$select > $(HELD_SELECT)/$$select.out 2>&1 || status=$$?; echo $$status > $(HELD_SELECT)/$$select.status; done
	@if [ $$(cat $(HELD_SELECT)/take.status) -eq 1 ] \
	    && grep -q '^FAIL noise_class_D .* worst victim at victim_receiver/A1 ' $(HELD_SELECT)/take.out \
	    && [ $$(cat $(HELD_SELECT)/leave.status) -eq 1 ] && grep -q '^PASS noise_class_D ' $(HELD_SELECT)/leave.out \
	    && grep -Eq '^func +sg13g2_mux2_1 +A1 +S=0 +1$$' $(HELD_SELECT)/leave/noise_report.txt; \
	then echo "PASS selftest_noise_held_select 1 1 failed as it must where the select takes the victim, and left it out where the select is held away: $$(grep -m1 '^FAIL noise_class_D' $(HELD_SELECT)/take.out | cut -c1-110)"; \
	else echo "FAIL selftest_noise_held_select $$(cat $(HELD_SELECT)/take.status) 1 did not fail as it must with the select taking the victim, or did not leave it out with the select held away, see $(HELD_SELECT)/take.out and leave.out"; exit 1; fi
	@status=0; $(RUN_CHECK) noise 300 $(NOISE_SELFTEST)/no_waveform.log $(NOISE_CHECK) --signoff-run $(FAR_END)/signoff_run \
	    --noise-spef $(FAR_END)/noise.spef --netlist $(FAR_END)/netlist.v --timing $(FAR_END)/timing_MODE_CORNER.tsv \
	    --rtl $(FAR_END) --modes func --confirm 0 --processes 2 --simulator false --work $(NOISE_SELFTEST)/no_waveform \
	    > $(NOISE_SELFTEST)/no_waveform.out 2>&1 || status=$$?; \
	if [ $$status -eq 2 ] && grep -q '^FAIL noise_circuit - - could not run: ' $(NOISE_SELFTEST)/no_waveform.out \
	    && ! grep -q '^PASS noise_class_D ' $(NOISE_SELFTEST)/no_waveform.out; \
	then echo "PASS selftest_noise_no_waveform 2 2 refused as it must: $$(grep -m1 '^FAIL noise_circuit' $(NOISE_SELFTEST)/no_waveform.out | cut -c1-140)"; \
	else echo "FAIL selftest_noise_no_waveform $$status 2 did not refuse a circuit simulator without a waveform, see $(NOISE_SELFTEST)/no_waveform.out"; exit 1; fi
	@status=0; $(NOISE_CHECK) --signoff-run $(FAR_END)/signoff_run --noise-spef $(FAR_END)/noise.spef \
	    --netlist $(FAR_END)/netlist.v --rtl $(FAR_END) --modes func --timing $(FAR_END)/timing_MODE_CORNER.tsv \
	    --margins $(NOISE_SELFTEST)/none.tsv --work $(NOISE_SELFTEST)/missing > $(NOISE_SELFTEST)/missing.out 2>&1 \
	    || status=$$?; \
	if [ $$status -eq 2 ] && grep -q '^FAIL noise - - could not run: missing .*none.tsv' $(NOISE_SELFTEST)/missing.out; \
	then echo "PASS selftest_noise_missing 2 2 refused as it must: $$(grep -m1 '^FAIL noise' $(NOISE_SELFTEST)/missing.out | cut -c1-140)"; \
	else echo "FAIL selftest_noise_missing $$status 2 did not refuse its input, see $(NOISE_SELFTEST)/missing.out"; exit 1; fi
