# LIBERTY VIEWS AGAINST THE FLAT LAYOUT
# Every port's worst setup and hold slack through each hand-off Liberty view, at a one-instance top with the hand-off
# SDC of its mode, against flat timing of the layout on sign-off's parasitics and constraints. It reads sign-off's run
# on the layout in FINAL_DIR and starts none. This file is read after tests/own_checks.mk, whose macros it uses.

BUILD ?= build
TOP ?= mrigal_frm
VIEWS ?= $(BUILD)/handoff
FINAL_DIR ?= $(BUILD)/flow/results/final
SIGNOFF_RUN ?= $(BUILD)/signoff/$(TOP)
CHECKS ?= $(BUILD)/checks
SELFTEST ?= $(CHECKS)/selftest
RUN_CHECK ?= scripts/run_check.sh
OPENROAD ?= openroad -no_splash -threads 4 -exit

OWN += liberty-views

LIBERTY_VIEWS_CHECK = python3 scripts/check_liberty_views.py --signoff-run $(SIGNOFF_RUN) \
                      --layout $(FINAL_DIR)/6_final.def --openroad '$(OPENROAD)' --jobs 2

.PHONY: check-liberty-views selftest-liberty-views

check-liberty-views:
	@$(RUN_CHECK) liberty_views 3600 $(CHECKS)/liberty_views/check.log $(LIBERTY_VIEWS_CHECK) --views $(VIEWS) \
	    --work $(CHECKS)/liberty_views

# The slow func view with ingress0_valid's setup arcs 0.2 ns longer and ingress1_valid's hold arcs left out, beside
# the shift view that it no longer matches, then a folder that lacks the fast func view
LIBERTY_VIEWS_CASE = $(SELFTEST)/liberty_views

selftest-liberty-views:
	@rm -rf $(LIBERTY_VIEWS_CASE) && mkdir -p $(LIBERTY_VIEWS_CASE)/views
	@cp -p $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).func.sdc $(VIEWS)/$(TOP)_shift_slow_1p08V_125C.lib \
	    $(LIBERTY_VIEWS_CASE)/views/
	@python3 tests/cases/liberty_views/bad_view.py $(VIEWS)/$(TOP)_slow_1p08V_125C.lib \
	    $(LIBERTY_VIEWS_CASE)/views/$(TOP)_slow_1p08V_125C.lib \
	    || { echo "FAIL selftest_liberty_views - - no bad view written"; exit 1; }
	$(call expect_failure,liberty_views_arc,$(LIBERTY_VIEWS_CASE)/arc.log,^FAIL liberty_views_func_slow_inputs_setup 0\.(19|20|21)[0-9]* 0\.075 .*ingress0_valid,\
	    $(RUN_CHECK) liberty_views 1800 $(LIBERTY_VIEWS_CASE)/arc.log $(LIBERTY_VIEWS_CHECK) \
	    --views $(LIBERTY_VIEWS_CASE)/views --only func_slow --work $(LIBERTY_VIEWS_CASE)/work)
	@grep -qE "^FAIL liberty_views_func_slow_pairs [1-9][0-9]* 0 .*ingress1_valid', 'hold'.*'flat'" \
	    $(LIBERTY_VIEWS_CASE)/arc.log.out \
	    || { echo "FAIL selftest_liberty_views_unpaired 0 1 ingress1_valid's hold without an arc was paired"; exit 1; }
	@grep -qE "^FAIL liberty_views_capture_slow " $(LIBERTY_VIEWS_CASE)/arc.log.out \
	    || { echo "FAIL selftest_liberty_views_capture 0 1 the func view unlike the shift view passed"; exit 1; }
	$(call expect_no_run,liberty_views_missing,$(LIBERTY_VIEWS_CASE)/missing.log,could not run: func_fast: missing .*fast_1p32V_m40C.lib,\
	    $(RUN_CHECK) liberty_views 300 $(LIBERTY_VIEWS_CASE)/missing.log.check $(LIBERTY_VIEWS_CHECK) \
	    --views $(LIBERTY_VIEWS_CASE)/views --only func_fast --work $(LIBERTY_VIEWS_CASE)/work)
