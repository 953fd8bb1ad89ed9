# OWN CHECKS
# The targets that sign-off does not measure. Each check prints PASS or FAIL with its name, figure and limit, keeps
# its log under build/checks, and fails when it cannot run. Each selftest-* target feeds its check a bad input
# and requires the failure.

ifndef CHECK_SIM
include tools/tools.mk
endif
TOP ?= mrigal_frm
BUILD ?= build
DESIGN_JSON ?= design.json
SIGNOFF_CONFIG ?= signoff/$(TOP).toml
FLOW_RESULTS ?= $(BUILD)/flow/results/ihp-sg13g2/$(TOP)/base
PLACED_NETLIST ?= $(FLOW_RESULTS)/3_place.v
PLACED_DEF ?= $(FLOW_RESULTS)/3_place.def
# The hand-off folder, which sign-off reads too
FINAL_DIR ?= $(BUILD)/flow/results/final
FINAL_DEF ?= $(FINAL_DIR)/6_final.def
FINAL_NETLIST ?= $(FINAL_DIR)/6_final.v
SCAN_CHAIN_LIST ?= $(FLOW_RESULTS)/scan_chains.tsv
SIGNOFF_RUN ?= $(BUILD)/signoff/$(TOP)
CHECKS = $(BUILD)/checks
OPENROAD ?= openroad -no_splash -threads 4 -exit
TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
RUN_CHECK = scripts/run_check.sh

# The simulations take the final netlist once it exists, and the placed one before.
GATE_NETLIST = $(if $(wildcard $(FINAL_NETLIST)),$(FINAL_NETLIST),$(PLACED_NETLIST))
GATE_LABEL = $(if $(wildcard $(FINAL_NETLIST)),final,placed)

# Sign-off's slow-corner parasitics are read where they are newer than the layout. Otherwise the clock check
# extracts its own, at nominal RC.
CLOCK_SPEF = $(shell spef=$(SIGNOFF_RUN)/parasitics/slow_1p08V_125C.spef; \
                     [ -f "$$spef" ] && [ "$$spef" -nt $(FINAL_DEF) ] && echo $$spef)

# Hand-off views, as 'make handoff' builds them
VIEWS ?= $(BUILD)/handoff
VIEW_CHECK = python3 scripts/check_views_sdc.py --db $(VIEWS)/work/$(TOP).odb --slow-spef $(VIEWS)/$(TOP).max.spef \
             --fast-spef $(VIEWS)/$(TOP).min.spef --project-sdc constraints/$(TOP).sdc --openroad '$(OPENROAD)'
LEF_CHECK = python3 scripts/check_lef.py --interface doc/interface.rst --config $(SIGNOFF_CONFIG) --tech-lef $(TECH_LEF)

OWN = clock trunk em scan reset util spares views

.PHONY: decap-need check-own selftest-own $(addprefix check-,$(OWN)) $(addprefix selftest-,$(OWN)) handoff-reports \
        selftest-handoff-reports

check-own:
	@failed=0; for check in $(OWN); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$$check || failed=1; done; exit $$failed

# CLOCK
check-clock:
	@LAYOUT_DEF=$(FINAL_DEF) CLOCK_SPEF=$(CLOCK_SPEF) $(RUN_CHECK) clock 1800 $(CHECKS)/clock.log \
	    $(OPENROAD) scripts/check_clock.tcl

check-trunk:
	@LAYOUT_DEF=$(FINAL_DEF) $(RUN_CHECK) trunk_width 900 $(CHECKS)/trunk.log $(OPENROAD) scripts/check_trunk.tcl

# SUPPLY ELECTROMIGRATION
# The currents are sign-off's, from its ir check on the same layout.
check-em:
	@mkdir -p $(CHECKS)/em
	@LAYOUT_DEF=$(FINAL_DEF) SHAPES_FILE=$(CHECKS)/em/supply_shapes.tsv timeout 900 $(OPENROAD) scripts/supply_shapes.tcl \
	    > $(CHECKS)/em/shapes.log 2>&1 \
	    || { echo "FAIL em - - could not run: no supply shapes from $(FINAL_DEF), see $(CHECKS)/em/shapes.log"; exit 2; }
	@$(RUN_CHECK) em 900 $(CHECKS)/em/em.log python3 scripts/check_em.py --lef $(TECH_LEF) \
	    --shapes $(CHECKS)/em/supply_shapes.tsv --layout $(FINAL_DEF) \
	    --current VDD=$(SIGNOFF_RUN)/ir/VDD.current.csv --current VSS=$(SIGNOFF_RUN)/ir/VSS.current.csv

# DECAP NEED
# The charge a cycle and the capacitance between the rails per region, from the power and ir checks of a sign-off
# run on the same layout. A figure for the specification's Decoupling section, with no bar of its own.
decap-need:
	@test -f $(CHECKS)/em/supply_shapes.tsv || { echo "decap-need: run check-em first for $(CHECKS)"; exit 2; }
	python3 scripts/decap_need.py --def $(FINAL_DEF) --power $(SIGNOFF_RUN)/power/instances.tsv \
	    --activity $(SIGNOFF_RUN)/activity/activity.tcl --shapes $(CHECKS)/em/supply_shapes.tsv \
	    --spef $(SIGNOFF_RUN)/parasitics/typ_1p20V_25C.spef > $(CHECKS)/decap_need.txt
	cat $(CHECKS)/decap_need.txt

# HAND-OFF REPORTS
# EM and IR at peak load for the chip team, from the power and ir checks of a sign-off run on the hand-off layout
# (signoff run signoff/mrigal_frm.toml --only power,ir), and the clock arrivals that the chip balances against.
# Nothing here starts that run. The IR report goes first, because it refuses a run that did not read this layout.
# A corner without sign-off's parasitics is timed on the layout's own extraction at nominal RC.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_SHAPES = $(CHECKS)/handoff/supply_shapes.tsv

handoff-reports:
	@test -f $(FINAL_DEF) || { echo "FAIL handoff_reports - - could not run: missing layout $(FINAL_DEF)"; exit 2; }
	@mkdir -p $(HANDOFF_DIR) $(CHECKS)/handoff
	python3 scripts/ir_report.py --config $(SIGNOFF_CONFIG) --run $(SIGNOFF_RUN) --layout $(FINAL_DEF) \
	    --lef $(TECH_LEF) --out $(HANDOFF_DIR)
	@[ $(HANDOFF_SHAPES) -nt $(FINAL_DEF) ] || { LAYOUT_DEF=$(FINAL_DEF) SHAPES_FILE=$(HANDOFF_SHAPES).part \
	    timeout 900 $(OPENROAD) scripts/supply_shapes.tcl > $(CHECKS)/handoff/shapes.log 2>&1 \
	    && mv $(HANDOFF_SHAPES).part $(HANDOFF_SHAPES); } \
	    || { echo "FAIL handoff_reports - - could not run: no supply shapes, see $(CHECKS)/handoff/shapes.log"; exit 2; }
	python3 scripts/check_em.py --lef $(TECH_LEF) --shapes $(HANDOFF_SHAPES) --layout $(FINAL_DEF) \
	    --current VDD=$(SIGNOFF_RUN)/ir/VDD.current.csv --current VSS=$(SIGNOFF_RUN)/ir/VSS.current.csv \
	    --report $(HANDOFF_DIR)/em_report.rst
	@rm -f $(HANDOFF_DIR)/clock_latency.txt
	@for corner in slow fast; do \
	    spef=$$(find $(SIGNOFF_RUN)/parasitics -name "$${corner}_*C.spef" -newer $(FINAL_DEF) 2>/dev/null | head -1); \
	    LAYOUT_DEF=$(FINAL_DEF) CLOCK_CORNER=$$corner CLOCK_SPEF=$$spef timeout 1800 $(OPENROAD) \
	        scripts/clock_latency.tcl > $(CHECKS)/handoff/clock_$$corner.log 2>&1 \
	        || { echo "FAIL handoff_reports - - could not run: no clock latency at $$corner, see $(CHECKS)/handoff/clock_$$corner.log"; \
	             exit 2; }; \
	    grep "^clock_latency " $(CHECKS)/handoff/clock_$$corner.log >> $(HANDOFF_DIR)/clock_latency.txt || exit 2; \
	done
	@cat $(HANDOFF_DIR)/clock_latency.txt

# SCAN SHIFT
check-scan:
	@echo "check-scan: $(GATE_NETLIST)"
	@$(RUN_CHECK) scan_chains 900 $(CHECKS)/scan.log python3 scripts/check_scan.py --netlist $(GATE_NETLIST) \
	    --chains $(SCAN_CHAIN_LIST) --work $(CHECKS)/scan --simulator '$(CHECK_GATE_SIM)'

# UNKNOWN OUTPUTS AFTER RESET
check-reset:
	@status=0; \
	$(RUN_CHECK) reset_rtl 600 $(CHECKS)/reset_rtl.log python3 scripts/check_reset.py --design $(DESIGN_JSON) \
	    --model tests/models/sg13g2_slgcp_1.sv --label rtl --work $(CHECKS)/reset_rtl --simulator '$(CHECK_SIM)' \
	    || status=1; \
	$(RUN_CHECK) reset_$(GATE_LABEL) 900 $(CHECKS)/reset_$(GATE_LABEL).log python3 scripts/check_reset.py \
	    --netlist $(GATE_NETLIST) --label $(GATE_LABEL) --work $(CHECKS)/reset_$(GATE_LABEL) \
	    --simulator '$(CHECK_GATE_SIM)' || status=1; \
	exit $$status

# UTILIZATION
check-util:
	@LAYOUT_DEF=$(FINAL_DEF) $(RUN_CHECK) utilization 900 $(CHECKS)/util.log $(OPENROAD) scripts/check_util.tcl

# SPARE CELLS
# Spare gates and flops within reach of each engine unit's registers
check-spares:
	@LAYOUT_DEF=$(FINAL_DEF) $(RUN_CHECK) spares 900 $(CHECKS)/spares.log $(OPENROAD) scripts/check_spares.tcl

# HAND-OFF VIEWS
# The hand-off SDC of each mode against the project's constraints, by worst slack at both corners, and the LEF
# abstract against the interface.
check-views:
	@status=0; \
	$(RUN_CHECK) views_sdc 3600 $(CHECKS)/views/sdc.log $(VIEW_CHECK) --handoff-sdc $(VIEWS)/$(TOP).MODE.sdc \
	    --work $(CHECKS)/views || status=$$?; \
	$(RUN_CHECK) views_lef 300 $(CHECKS)/views/lef.log $(LEF_CHECK) --lef $(VIEWS)/$(TOP).lef --def $(FINAL_DEF) \
	    || { code=$$?; [ $$status -ge $$code ] || status=$$code; }; \
	exit $$status

# SELF-TESTS
# $(1) self-test, $(2) log, $(3) pattern of the FAIL line that must appear, $(4) the check's command. A check
# must end with exit 1, a missed limit, and not with exit 2, which means that it could not run.
define expect_failure
	@mkdir -p $(CHECKS)/selftest
	@status=0; $(4) > $(2).out 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -qE '$(3)' $(2).out; then \
	    echo "PASS selftest_$(1) 1 1 failed as it must: $$(grep -m1 -E '$(3)' $(2).out | cut -c1-140)"; \
	else \
	    echo "FAIL selftest_$(1) $$status 1 did not fail as it must, see $(2).out"; exit 1; \
	fi
endef

# $(1) self-test, $(2) log, $(3) pattern of the FAIL line that must appear, $(4) the command. A report script that
# cannot read its inputs must end with exit 2.
define expect_no_run
	@status=0; $(4) > $(2) 2>&1 || status=$$?; \
	if [ $$status -eq 2 ] && grep -qE '$(3)' $(2); then \
	    echo "PASS selftest_$(1) 2 2 refused as it must: $$(grep -m1 -E '$(3)' $(2) | cut -c1-140)"; \
	else \
	    echo "FAIL selftest_$(1) $$status 2 did not refuse its input, see $(2)"; exit 1; \
	fi
endef

SELFTEST = $(CHECKS)/selftest
SELFTEST_DEF = $(if $(wildcard $(FINAL_DEF)),$(FINAL_DEF),$(PLACED_DEF))

selftest-own:
	@failed=0; for check in $(OWN) handoff-reports; do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) selftest-$$check || failed=1; done; exit $$failed

# Limits far below any tree's
selftest-clock:
	$(call expect_failure,clock,$(SELFTEST)/clock.log,^FAIL clock_insertion [0-9.]+ 0.001 ,\
	    LAYOUT_DEF=$(SELFTEST_DEF) CLOCK_INSERTION_LIMIT=0.001 CLOCK_SKEW_LIMIT=0.0001 \
	    $(RUN_CHECK) clock 1800 $(SELFTEST)/clock.log $(OPENROAD) scripts/check_clock.tcl)
	$(call expect_failure,clock_offset,$(SELFTEST)/clock_offset.log,^FAIL macro_clock_offset [-+][0-9.]+ 0.0001 ,\
	    LAYOUT_DEF=$(SELFTEST_DEF) MACRO_OFFSET_LIMIT=0.0001 \
	    $(RUN_CHECK) clock 1800 $(SELFTEST)/clock_offset.log $(OPENROAD) scripts/check_clock.tcl)

# A trunk routed at the layers' own width
selftest-trunk:
	$(call expect_failure,trunk,$(SELFTEST)/trunk.log,^FAIL trunk_width 0.200 0.400 ,\
	    LAYOUT_DEF=tests/cases/trunk_narrow.def \
	    $(RUN_CHECK) trunk_width 300 $(SELFTEST)/trunk.log $(OPENROAD) scripts/check_trunk.tcl)
	$(call expect_failure,trunk_neck,$(SELFTEST)/trunk_neck.log,^FAIL trunk_width .* narrow segments such as .* outside full-width metal,\
	    LAYOUT_DEF=$(SELFTEST_DEF) TRUNK_NECK_LIMIT=0.01 \
	    $(RUN_CHECK) trunk_width 300 $(SELFTEST)/trunk_neck.log $(OPENROAD) scripts/check_trunk.tcl)

# A Metal1 rail at 50% and a TopVia1 array at 48% of the LEF limit, and a TopVia1 array whose current the solver
# splits over two resistors, at 48% as well
selftest-em:
	$(call expect_failure,em,$(SELFTEST)/em.log,^FAIL em_VSS 47.6 42.0 ,\
	    $(RUN_CHECK) em 300 $(SELFTEST)/em.log python3 scripts/check_em.py --lef $(TECH_LEF) \
	    --shapes tests/cases/em/supply_shapes.tsv \
	    --current VDD=tests/cases/em/VDD.current.csv --current VSS=tests/cases/em/VSS.current.csv)
	@grep -qE '^FAIL em_VDD 50.0 42.0 ' $(SELFTEST)/em.log.out \
	    || { echo "FAIL selftest_em_wire 0 1 the Metal1 rail over its limit passed"; exit 1; }
	@grep -qE '^FAIL em_VDD .* TopVia1 47.6,' $(SELFTEST)/em.log.out \
	    || { echo "FAIL selftest_em_split 0 1 the via array split over two resistors was not judged per part"; exit 1; }

# Chain 3 cut from its scan input, and chain 5 listed one flop short
selftest-scan:
	@mkdir -p $(SELFTEST)
	@sed 's/(scan_in\[3\])/(1'"'"'b0)/' $(GATE_NETLIST) > $(SELFTEST)/scan_cut.v
	@! cmp -s $(GATE_NETLIST) $(SELFTEST)/scan_cut.v || { echo "FAIL selftest_scan - - scan_in[3] drives no pin"; exit 1; }
	$(call expect_failure,scan_cut,$(SELFTEST)/scan_cut.log,^FAIL scan_chain_3 none ,\
	    $(RUN_CHECK) scan_chains 900 $(SELFTEST)/scan_cut.log python3 scripts/check_scan.py \
	    --netlist $(SELFTEST)/scan_cut.v --chains $(SCAN_CHAIN_LIST) --work $(SELFTEST)/scan_cut \
	    --simulator '$(CHECK_GATE_SIM)')
	@awk -F'\t' -v OFS='\t' '$$1 == 5 && $$2 == 100 { next } $$1 == 5 && $$2 > 100 { $$2 = $$2 - 1 } { print }' \
	    $(SCAN_CHAIN_LIST) > $(SELFTEST)/scan_short.tsv
	$(call expect_failure,scan_length,$(SELFTEST)/scan_short.log,^FAIL scan_chain_5 [0-9]+ [0-9]+ shifts$(comma) but,\
	    $(RUN_CHECK) scan_chains 900 $(SELFTEST)/scan_short.log python3 scripts/check_scan.py \
	    --netlist $(GATE_NETLIST) --chains $(SELFTEST)/scan_short.tsv --work $(SELFTEST)/scan_short \
	    --simulator '$(CHECK_GATE_SIM)')

# A top whose lane 2 valid has no reset
selftest-reset:
	$(call expect_failure,reset,$(SELFTEST)/reset.log,^FAIL reset_rtl 1 0 control outputs unknown: egress2_valid,\
	    $(RUN_CHECK) reset_rtl 300 $(SELFTEST)/reset.log python3 scripts/check_reset.py \
	    --design tests/cases/reset_unknown/files.json --work $(SELFTEST)/reset --simulator '$(CHECK_SIM)')

# The IR report on a small case, then with a voltage line cut short, and with a layout newer than sign-off's files.
# The clock arrivals without a layout.
IR_CASE = $(SELFTEST)/ir_report
IR_REPORT_CASE = python3 scripts/ir_report.py --config tests/cases/ir_report/power.toml --run $(IR_CASE)/run \
                 --layout $(IR_CASE)/layout.def --lef $(TECH_LEF) --out $(IR_CASE)/out

selftest-handoff-reports:
	@rm -rf $(IR_CASE) && mkdir -p $(IR_CASE)/run
	@cp tests/cases/ir_report/layout.def $(IR_CASE)/layout.def && touch -d '2000-01-01' $(IR_CASE)/layout.def
	@cp -r tests/cases/ir_report/report.json tests/cases/ir_report/ir $(IR_CASE)/run/
	@$(IR_REPORT_CASE) > $(IR_CASE)/good.log 2>&1 && grep -q 'VDD worst drop 1.00 mV at peak, 1.25 mV' $(IR_CASE)/good.log \
	    && grep -q 'feed points 0.50, 0.50 mA' $(IR_CASE)/good.log \
	    || { echo "FAIL selftest_ir_report_case - - the case did not give its figures, see $(IR_CASE)/good.log"; exit 1; }
	@sed -i '3s/,1.079000$$//' $(IR_CASE)/run/ir/VDD.voltage.csv
	$(call expect_no_run,ir_report_line,$(IR_CASE)/line.log,line 3 is not understood,$(IR_REPORT_CASE))
	@cp tests/cases/ir_report/ir/VDD.voltage.csv $(IR_CASE)/run/ir/ && touch -d 'now + 1 minute' $(IR_CASE)/layout.def
	$(call expect_no_run,ir_report_stale,$(IR_CASE)/stale.log,older than the layout,$(IR_REPORT_CASE))
	$(call expect_no_run,clock_latency_layout,$(IR_CASE)/clock.log,could not run: missing layout,\
	    LAYOUT_DEF=$(IR_CASE)/none.def CLOCK_CORNER=fast timeout 300 $(OPENROAD) scripts/clock_latency.tcl)

# A reach of 20 um, which no unit's registers meet
selftest-spares:
	$(call expect_failure,spares,$(SELFTEST)/spares.log,^FAIL spares_u_engine0.u_hunt ,\
	    LAYOUT_DEF=$(SELFTEST_DEF) SPARE_REACH_UM=20 \
	    $(RUN_CHECK) spares 900 $(SELFTEST)/spares.log $(OPENROAD) scripts/check_spares.tcl)

# A limit below the layout's utilization
selftest-util:
	$(call expect_failure,util,$(SELFTEST)/util.log,^FAIL utilization [0-9.]+ 40.0 ,\
	    LAYOUT_DEF=$(SELFTEST_DEF) UTILIZATION_LIMIT=40 \
	    $(RUN_CHECK) utilization 900 $(SELFTEST)/util.log $(OPENROAD) scripts/check_util.tcl)

# An egress budget 1 ns longer in the func mode's SDC, and a LEF with its VDD pin on TopMetal2 and egress0_valid on
# the south edge
selftest-views:
	@mkdir -p $(SELFTEST)/views
	@sed 's/ -max 4.6 / -max 5.6 /' $(VIEWS)/$(TOP).func.sdc > $(SELFTEST)/views/$(TOP).func.sdc
	@! cmp -s $(VIEWS)/$(TOP).func.sdc $(SELFTEST)/views/$(TOP).func.sdc \
	    || { echo "FAIL selftest_views - - the func SDC has no egress budget of 4.6 ns"; exit 1; }
	$(call expect_failure,views_sdc,$(SELFTEST)/views_sdc.log,^FAIL views_sdc_func_slow_setup_outputs_core_clk ,\
	    $(RUN_CHECK) views_sdc 1800 $(SELFTEST)/views_sdc.log $(VIEW_CHECK) --modes func \
	    --handoff-sdc $(SELFTEST)/views/$(TOP).MODE.sdc --work $(SELFTEST)/views)
	@sed -e '/^  PIN VDD$$/,/^  END VDD$$/s/LAYER TopMetal1 ;/LAYER TopMetal2 ;/' \
	    -e '/^  PIN egress0_valid$$/,/^  END egress0_valid$$/s/RECT .*/RECT  144.86 0 145.06 0.72 ;/' \
	    $(VIEWS)/$(TOP).lef > $(SELFTEST)/views/$(TOP).lef
	$(call expect_failure,views_lef,$(SELFTEST)/views_lef.log,^FAIL lef_supply ,\
	    $(RUN_CHECK) views_lef 300 $(SELFTEST)/views_lef.log $(LEF_CHECK) --lef $(SELFTEST)/views/$(TOP).lef)
	@grep -qE '^FAIL lef_topmetal2 ' $(SELFTEST)/views_lef.log.out \
	    || { echo "FAIL selftest_views_topmetal2 0 1 the VDD pin on TopMetal2 passed"; exit 1; }
	@grep -qE '^FAIL lef_edges 1 ' $(SELFTEST)/views_lef.log.out \
	    || { echo "FAIL selftest_views_edge 0 1 egress0_valid on the south edge passed"; exit 1; }

# SIGNAL INTEGRITY AND LIBERTY VIEWS
# The view check runs on every layout that has views. The crosstalk checks judge the layout that the release hands
# off, on that layout's sign-off run: the timing facts first, then the glitch check, whose noise extraction the
# delay bound also reads.
include tests/views_check.mk tests/xtalk_delay.mk tests/noise.mk tests/receiver_margins.mk

SI_TIMING = $(CHECKS)/noise_timing
SI_VARIABLES = NOISE_DIR=$(SI_TIMING) NOISE_TIMING=$(SI_TIMING)/timing_MODE_CORNER.tsv

.PHONY: check-si selftest-si

# A miss that signoff/pending lists under its check's item name (a key without a colon) is printed as open and does
# not stop the run. The release refuses any such row.
check-si:
	@mkdir -p $(CHECKS)
	@failed=0; for target in noise-timing check-noise check-xtalk-delay; do \
	    status=0; $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target $(SI_VARIABLES) \
	        > $(CHECKS)/$$target.out 2>&1 || status=$$?; \
	    cat $(CHECKS)/$$target.out; \
	    [ $$status -eq 0 ] || scripts/pending_misses.sh $(CHECKS)/$$target.out signoff/pending || failed=1; \
	done; exit $$failed

selftest-si:
	@failed=0; for target in selftest-noise selftest-xtalk-delay; do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target $(SI_VARIABLES) || failed=1; done; \
	exit $$failed
