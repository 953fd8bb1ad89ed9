# Every step reads committed files and writes below build/, which may be a link to a cache.
# Other makefiles and the layout flow meet this one through these variables:
#   SYNTH_NETLIST   gate netlist of the top from synthesis           build/synth/mrigal_frm.v
#   FLOW_SDC        constraints of every mode                        constraints/mrigal_frm.sdc
#   SIGNOFF_MODE    mode that the constraints apply in the flow      func
#   WORK_HOME       layout flow folder                               build/flow
#   FLOW_VARIANT    layout run name                                  base
#   PLACED_NETLIST  Verilog of the placed design, scan stitched      $(FLOW_RESULTS)/3_place.v
#   PLACED_DEF      DEF of the same placed design                    $(FLOW_RESULTS)/3_place.def
#   THREADS         threads for synthesis and equivalence            4
# and these targets, which tests/tests.mk defines:
#   tests-sim       every bench run on the RTL in the simulator
#   tests-bench     the sign-off bench group
#   tests-floorplan the check of the placed design and the flow's settings against the floorplan and scan targets
#   tests-scripts   the project's own checks after layout

TOP = mrigal_frm
DESIGN_JSON = design.json
SDC = constraints/mrigal_frm.sdc
RTL = $(wildcard rtl/*.sv rtl/*.svh)
THREADS ?= 4
BUILD = build

PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist
SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)

SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v

WORK_HOME = $(BUILD)/flow
FLOW_VARIANT = base
FLOW_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/$(TOP)/$(FLOW_VARIANT)
PLACED_NETLIST = $(FLOW_RESULTS)/3_place.v
PLACED_DEF = $(FLOW_RESULTS)/3_place.def

EQ_DIR = $(BUILD)/equiv
SIGNOFF_CONFIG = signoff/$(TOP).toml

include tools/tools.mk

ifneq ($(wildcard tests/tests.mk),)
include tests/tests.mk
else
tests-sim tests-bench tests-floorplan tests-scripts:
	@echo "$@: tests/tests.mk is missing" >&2; exit 1
endif

.PHONY: all synth equiv equiv-synth equiv-place sim bench flow-place flow-final flow-eco layout layout-timing layout-picture \
        handoff handoff-update signoff signoff-drc signoff-early release ci eco eco-source eco-synth eco-sim eco-handoff \
        eco-handoff-update eco-tests-scripts eco-handoff-reports eco-tests-bench \
        tests-sim tests-bench tests-floorplan tests-scripts
.DELETE_ON_ERROR:

all: synth

# SYNTHESIS
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(DESIGN_JSON) $(RTL) $(SDC) tools/synth.tcl
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	$(SYNTH_SUMMARY)
	cat $(SYNTH_DIR)/cells_by_unit.txt

# EQUIVALENCE
# The proofs are in tools/tools.mk: the synthesized netlist against the RTL, and the placed one with scan held off.
equiv: equiv-synth equiv-place

# SIMULATION
sim: tests-sim

bench: tests-bench

# LAYOUT
# The flow takes the netlist of synthesis as it is. Its own copies are marked old, or every call would redo all stages.
FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) \
       SYNTH_NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(SDC) SIGNOFF_MODE=func $(FLOW_TOOL)
FLOW_KEEP = -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

flow-place: $(PLACED_NETLIST) $(PLACED_DEF)

# A changed netlist, constraint or hook starts the run afresh: the copies marked old would keep stale stages.
FLOW_CLEAN = rm -rf $(foreach d,results logs reports objects,$(WORK_HOME)/$(d)/ihp-sg13g2/$(TOP)/$(FLOW_VARIANT))

# Hooks of the tree, routing and ECO stages leave the placement as it is.
LAYOUT_HOOKS = flow/clock_trunk.tcl flow/clock_balance.tcl flow/cts_repair.tcl flow/route.tcl flow/decap.tcl flow/eco.tcl
# The stages of later releases run on a routed database and are inputs of their own targets alone.
RELEASE_STAGES = flow/spare_eco.tcl flow/xtalk_eco.tcl flow/fill_keepouts.tcl flow/fill.py flow/primed_eco.tcl

$(PLACED_NETLIST) $(PLACED_DEF) &: $(SYNTH_NETLIST) $(SDC) $(filter-out $(LAYOUT_HOOKS) $(RELEASE_STAGES),$(wildcard flow/*))
	$(FLOW_CLEAN)
	$(FLOW) $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW) $(FLOW_KEEP) place

# The clock tree, routing, fill and the GDS go on from the placed design.
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb

flow-final: $(FINAL_ODB)

# A changed hook redoes every stage after placement.
FINAL_CLEAN = rm -f $(foreach d,results logs reports,$(addprefix $(WORK_HOME)/$(d)/ihp-sg13g2/$(TOP)/$(FLOW_VARIANT)/,4_* 5_* 6_*))

$(FINAL_ODB): $(PLACED_DEF) $(filter-out flow/eco.tcl,$(LAYOUT_HOOKS))
	$(FINAL_CLEAN)
	$(FLOW) $(FLOW_KEEP) finish

# ECO
# Rounds of timing repair on the routed database, one a mode, each routing only what it changed. The last round
# is the fill stage of its own run, whose final report, DEF and GDS the flow then writes. Sign-off's extraction
# is read from ECO_SPEF_DIR where it is given.
ECO_VARIANT = eco
ECO_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/$(TOP)/$(ECO_VARIANT)
ECO_MODES = func bist shift
ECO_SPEF_DIR ?=
# Extracted wires leave only sign-off's own spread to cover, so the rounds pad hold by half the margin of the
# stages before routing. The full margin filled 0.4% of the core with hold buffers.
ECO_HOLD_MARGIN = 0.05
ECO_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK_HOME) \
           FLOW_VARIANT=$(ECO_VARIANT) SYNTH_NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(SDC) ECO_SPEF_DIR=$(ECO_SPEF_DIR) \
           HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) $(FLOW_TOOL)
ECO_FINAL = $(ECO_RESULTS)/6_final.gds

flow-eco: $(ECO_FINAL)

$(ECO_FINAL): $(FINAL_ODB) flow/eco.tcl
	rm -rf $(ECO_RESULTS) $(WORK_HOME)/logs/ihp-sg13g2/$(TOP)/$(ECO_VARIANT) $(WORK_HOME)/reports/ihp-sg13g2/$(TOP)/$(ECO_VARIANT)
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/6_eco_base.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	input=6_eco_base.odb; for mode in $(ECO_MODES); do \
	    $(ECO_FLOW) SIGNOFF_MODE=$$mode ECO_INPUT=$$input ECO_OUTPUT=6_eco_$$mode.odb RUN_SCRIPT=flow/eco.tcl \
	        RUN_LOG_NAME_STEM=6_eco_$$mode run || exit 1; \
	    input=6_eco_$$mode.odb; done; \
	cp $(ECO_RESULTS)/$$input $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO_FLOW) SIGNOFF_MODE=func do-6_report do-gds

# HAND-OFF
# Sign-off reads the layout from one folder, whatever run made it. The copies keep their dates, so that views
# built from them are not built again.
HANDOFF = $(WORK_HOME)/results/final

layout: flow-eco
	mkdir -p $(HANDOFF)
	$(call copy_changed,$(foreach f,odb def gds v sdc,$(ECO_RESULTS)/6_final.$(f)),$(HANDOFF))

# LAYOUT REPORTS
# Timing of the routed design in each mode at both corners, and a picture of it. They report on the layout as it
# stands and never start a run.
LAYOUT_REPORTS = $(WORK_HOME)/reports/ihp-sg13g2/$(TOP)/$(ECO_VARIANT)

layout-timing:
	test -f $(ECO_FINAL) || { echo "layout-timing: no routed layout, run make layout" >&2; exit 1; }
	mkdir -p $(LAYOUT_REPORTS)
	for mode in func bist shift; do \
	    ROUTED_ODB=$(ECO_RESULTS)/6_final.odb TIMING_MODE=$$mode REPORT_DIR=$(LAYOUT_REPORTS) \
	        $(LAYOUT_SHELL) -threads $(THREADS) -exit scripts/routed_timing.tcl > $(LAYOUT_REPORTS)/routed_timing_$$mode.log 2>&1 \
	        || { tail -20 $(LAYOUT_REPORTS)/routed_timing_$$mode.log; exit 1; }; \
	    head -2 $(LAYOUT_REPORTS)/routed_timing_$$mode.txt; done

layout-picture:
	test -f $(ECO_FINAL) || { echo "layout-picture: no routed layout, run make layout" >&2; exit 1; }
	mkdir -p $(LAYOUT_REPORTS)
	LAYOUT_DEF=$(ECO_RESULTS)/6_final.def LAYOUT_PNG=$(LAYOUT_REPORTS)/6_final.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit scripts/layout_picture.tcl

# Copies files into a folder where they differ from the copy there, so that a run reading that folder at the same
# time never sees a file rewritten. $(1) files, $(2) folder.
define copy_changed
	@for file in $(1); do cmp -s $$file $(2)/$$(basename $$file) || cp -p $$file $(2)/ || exit 1; done
endef

# HAND-OFF VIEWS
# What chip integration reads, built under build/handoff from the layout in the hand-off folder as it stands. Only
# a missing layout starts a layout run. The small text views are committed in handoff/, which handoff-update
# renews from a build, and sign-off requires them equal to the built ones. Two steps can run at once (make -j2).
VIEWS = $(BUILD)/handoff
VIEW_WORK = $(VIEWS)/work
VIEW_MODES = func shift bist
VIEW_CORNERS = slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C
SHIFT_CORNERS = slow_1p08V_125C fast_1p32V_m40C
TEXT_VIEWS = $(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib) \
             $(foreach corner,$(SHIFT_CORNERS),$(TOP)_shift_$(corner).lib) $(foreach mode,$(VIEW_MODES),$(TOP).$(mode).sdc) \
             $(TOP).scan.toml
LAYOUT_FILES = $(addprefix $(HANDOFF)/6_final.,odb def gds v)
SCAN_CHAIN_LIST ?= $(FLOW_RESULTS)/scan_chains.tsv
OPENROAD_VIEWS = openroad -no_splash -threads $(THREADS) -exit

handoff: $(addprefix $(VIEWS)/,$(TOP).gds $(TOP).v $(TOP).max.spef $(TOP).min.spef $(TEXT_VIEWS))

# The views of the current release are committed in handoff/, and those of releases 1.1 and 1.2 in
# handoff/release_1_1/ and handoff/release_1_2/.
HANDOFF_COMMITTED = handoff/release_1_1

handoff-update: handoff
	mkdir -p $(HANDOFF_COMMITTED)
	cp $(addprefix $(VIEWS)/,$(TEXT_VIEWS)) $(HANDOFF_COMMITTED)/

$(LAYOUT_FILES) $(SCAN_CHAIN_LIST) &:
	$(MAKE) layout

# A step also fails on any warning of the timer, which means a constraint that matched nothing or a net that the
# parasitics missed. $(1) command, $(2) log.
define view_step
	mkdir -p $(VIEW_WORK)
	$(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
	! grep -m5 -E '^\[(WARNING|ERROR) STA-' $(2)
endef

$(VIEWS)/$(TOP).gds: $(HANDOFF)/6_final.gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(TOP).v: $(HANDOFF)/6_final.v
	mkdir -p $(VIEWS)
	cp $< $@

# Parasitics are extracted once at nominal RC, with sign-off's rules, and scaled in capacitance to the slow and
# fast corners by the spread that sign-off's extraction gives them.
RC_MAX = 1.12
RC_MIN = 0.88

$(VIEW_WORK)/$(TOP).odb $(VIEW_WORK)/$(TOP).nom.spef &: $(HANDOFF)/6_final.def scripts/handoff_parasitics.tcl \
                                                    scripts/fill_model.tcl $(FILL_TILES_VIEW)
	$(call view_step,LAYOUT_DEF=$< LAYOUT_DB=$(VIEW_WORK)/$(TOP).odb SPEF=$(VIEW_WORK)/$(TOP).nom.spef \
	    $(if $(FILL_TILES_VIEW),FILL_TILES=$(FILL_TILES_VIEW)) \
	    $(OPENROAD_VIEWS) scripts/handoff_parasitics.tcl,$(VIEW_WORK)/parasitics.log)

$(VIEWS)/$(TOP).max.spef: $(VIEW_WORK)/$(TOP).nom.spef
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(RC_MAX) PF/' $< > $@
	grep -q '^\*C_UNIT $(RC_MAX) PF$$' $@

$(VIEWS)/$(TOP).min.spef: $(VIEW_WORK)/$(TOP).nom.spef
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(RC_MIN) PF/' $< > $@
	grep -q '^\*C_UNIT $(RC_MIN) PF$$' $@

$(VIEWS)/$(TOP).lef: $(HANDOFF)/6_final.odb $(HANDOFF)/6_final.def scripts/handoff_abstract.tcl
	$(call view_step,LAYOUT_ODB=$< ABSTRACT_LEF=$@ $(if $(FILL_BAND),ABSTRACT_FILL_BAND=$(FILL_BAND)) $(LAYOUT_SHELL) -threads $(THREADS) -exit scripts/handoff_abstract.tcl,\
	    $(VIEW_WORK)/abstract.log)

$(VIEWS)/$(TOP).%.sdc: $(VIEW_WORK)/$(TOP).odb $(VIEWS)/$(TOP).max.spef $(VIEWS)/$(TOP).min.spef $(SDC) scripts/handoff_sdc.tcl
	$(call view_step,LAYOUT_DB=$(VIEW_WORK)/$(TOP).odb SLOW_SPEF=$(VIEWS)/$(TOP).max.spef FAST_SPEF=$(VIEWS)/$(TOP).min.spef \
	    SDC_MODE=$* HANDOFF_SDC=$@ $(OPENROAD_VIEWS) scripts/handoff_sdc.tcl,$(VIEW_WORK)/sdc_$*.log)

VIEW_SPEF_slow = $(VIEWS)/$(TOP).max.spef
VIEW_SPEF_fast = $(VIEWS)/$(TOP).min.spef
VIEW_SPEF_typ = $(VIEW_WORK)/$(TOP).nom.spef

# One session per mode and corner. $(1) mode, $(2) corner as in the file name.
define liberty_step
	$(call view_step,LAYOUT_ODB=$< SPEF=$(VIEW_SPEF_$(firstword $(subst _, ,$(2)))) MODEL_CORNER=$(firstword $(subst _, ,$(2))) \
	    MODEL_MODE=$(1) HANDOFF_SDC=$(VIEWS)/$(TOP).$(1).sdc MODEL_SDC=$(VIEW_WORK)/model_$(1)_$(2).sdc LIBERTY=$@ \
	    $(LAYOUT_SHELL) -threads $(THREADS) -exit scripts/handoff_liberty.tcl,$(VIEW_WORK)/liberty_$(1)_$(2).log)
endef

# The func views keep their names without the mode. Each rule lists its own targets, because a plain pattern for
# the func names would also match the shift ones.
FUNC_LIBERTY = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib)
SHIFT_LIBERTY = $(foreach corner,$(SHIFT_CORNERS),$(VIEWS)/$(TOP)_shift_$(corner).lib)

$(FUNC_LIBERTY): $(VIEWS)/$(TOP)_%.lib: $(HANDOFF)/6_final.odb $(VIEWS)/$(TOP).func.sdc $(VIEW_SPEF_slow) $(VIEW_SPEF_fast) \
                                        $(VIEW_SPEF_typ) scripts/handoff_liberty.tcl
	$(call liberty_step,func,$*)

$(SHIFT_LIBERTY): $(VIEWS)/$(TOP)_shift_%.lib: $(HANDOFF)/6_final.odb $(VIEWS)/$(TOP).shift.sdc $(VIEW_SPEF_slow) \
                                               $(VIEW_SPEF_fast) scripts/handoff_liberty.tcl
	$(call liberty_step,shift,$*)

$(VIEWS)/$(TOP).scan.toml: $(HANDOFF)/6_final.odb $(SCAN_CHAIN_LIST) $(VIEWS)/$(TOP).shift.sdc scripts/handoff_scan.tcl
	$(call view_step,LAYOUT_ODB=$< SCAN_CHAIN_FILE=$(SCAN_CHAIN_LIST) SHIFT_SDC=$(VIEWS)/$(TOP).shift.sdc SCAN_DESCRIPTION=$@ \
	    $(LAYOUT_SHELL) -threads $(THREADS) -exit scripts/handoff_scan.tcl,$(VIEW_WORK)/scan.log)

# RELEASE 1.2: METAL-ONLY ECO
# The change of release 1.2 is kept as patches of rtl/ and tb/, applied to a copy below build/. Its layout is the
# routed database of release 1.1 with spare gates reconnected: only the nets whose pins change are routed again,
# and no cell is added, removed, moved or resized.
ECO_NAME = group_write_same_type
ECO_PATCHES = eco/$(ECO_NAME)
ECO_SOURCE = $(BUILD)/eco/src
ECO_STAMP = $(ECO_SOURCE)/patched
ECO_DESIGN = design.eco.json
ECO_SYNTH_DIR = $(BUILD)/eco/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/$(TOP).v
SPARE_VARIANT = spare_eco
SPARE_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/$(TOP)/$(SPARE_VARIANT)
SPARE_FINAL = $(SPARE_RESULTS)/6_final.gds
ECO_HANDOFF = $(WORK_HOME)/results/final_eco
ECO_CONFIG = signoff/$(TOP)_eco.toml
ECO_VIEWS = $(BUILD)/handoff_eco
SPARE_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK_HOME) \
             FLOW_VARIANT=$(SPARE_VARIANT) SYNTH_NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(SDC) SIGNOFF_MODE=func $(FLOW_TOOL)

eco-source: $(ECO_STAMP)

$(ECO_STAMP): $(RTL) $(wildcard tb/*.sv) $(ECO_PATCHES)/rtl.patch $(ECO_PATCHES)/tb.patch
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	patch -p1 -s -d $(ECO_SOURCE) < $(ECO_PATCHES)/rtl.patch
	patch -p1 -s -d $(ECO_SOURCE) < $(ECO_PATCHES)/tb.patch
	touch $@

# The patched RTL is synthesized as release 1.1's was. Its netlist is the reference of sign-off's equivalence check.
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): DESIGN_JSON = $(ECO_DESIGN)
$(ECO_SYNTH_NETLIST): SYNTH_DIR = $(ECO_SYNTH_DIR)
$(ECO_SYNTH_NETLIST): $(ECO_STAMP) $(ECO_DESIGN) $(SDC) tools/synth.tcl
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	$(SYNTH_SUMMARY)

# The bench on the patched copy
eco-sim: $(ECO_STAMP)
	BENCH_SOURCE=$(ECO_SOURCE) BENCH_BUILD=$(abspath $(BUILD))/eco/bench bash tests/run_bench.sh \
	    $$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["bench"]["plusargs"]))')

$(SPARE_FINAL): $(HANDOFF)/6_final.odb flow/spare_eco.tcl
	rm -rf $(SPARE_RESULTS) $(WORK_HOME)/logs/ihp-sg13g2/$(TOP)/$(SPARE_VARIANT) $(WORK_HOME)/reports/ihp-sg13g2/$(TOP)/$(SPARE_VARIANT)
	mkdir -p $(SPARE_RESULTS)
	cp $(HANDOFF)/6_final.odb $(SPARE_RESULTS)/6_eco_base.odb
	cp $(HANDOFF)/6_final.sdc $(SPARE_RESULTS)/6_final.sdc
	$(SPARE_FLOW) ECO_INPUT=6_eco_base.odb ECO_OUTPUT=6_1_fill.odb RUN_SCRIPT=flow/spare_eco.tcl RUN_LOG_NAME_STEM=6_spare_eco run
	test -f $(SPARE_RESULTS)/6_1_fill.odb
	cp $(SPARE_RESULTS)/6_final.sdc $(SPARE_RESULTS)/6_1_fill.sdc
	$(SPARE_FLOW) do-6_report do-gds

eco: $(SPARE_FINAL) $(ECO_SYNTH_NETLIST)
	mkdir -p $(ECO_HANDOFF)
	$(call copy_changed,$(foreach f,odb def gds v sdc,$(SPARE_RESULTS)/6_final.$(f)),$(ECO_HANDOFF))

# Hand-off views of the ECO layout, built by the same rules into their own folder
eco-handoff: eco
	$(MAKE) --no-print-directory handoff HANDOFF=$(ECO_HANDOFF) VIEWS=$(ECO_VIEWS)

eco-handoff-update: eco-handoff
	$(MAKE) --no-print-directory handoff-update HANDOFF=$(ECO_HANDOFF) VIEWS=$(ECO_VIEWS) HANDOFF_COMMITTED=handoff/release_1_2

# The project's own checks on the ECO layout, with the patched RTL and sign-off's run of the ECO configuration
ECO_CHECKS = FINAL_DIR=$(ECO_HANDOFF) SIGNOFF_RUN=$(BUILD)/signoff/$(TOP)_eco CHECKS=$(BUILD)/checks_eco \
             VIEWS=$(ECO_VIEWS) HANDOFF_DIR=$(ECO_VIEWS) DESIGN_JSON=$(ECO_DESIGN) SIGNOFF_CONFIG=$(ECO_CONFIG)

eco-tests-scripts:
	$(MAKE) --no-print-directory tests-scripts $(ECO_CHECKS)

eco-handoff-reports:
	$(MAKE) --no-print-directory -f tests/own_checks.mk handoff-reports $(ECO_CHECKS)

# RELEASE 1.3: METAL-ONLY ECO
# Release 1.3 fixes on release 1.2's routed database what the crosstalk checks found there: the misses of the delay
# bound and the nets that fail the glitch check. Spare gates become repeaters and hold delays, victims are routed
# again with double spacing, and no cell is added, removed, moved or resized. The RTL and bench are release 1.2's.
XTALK_VARIANT = xtalk_eco
XTALK_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/$(TOP)/$(XTALK_VARIANT)
XTALK_REPORTS = $(WORK_HOME)/reports/ihp-sg13g2/$(TOP)/$(XTALK_VARIANT)
XTALK_FINAL = $(XTALK_RESULTS)/6_final.gds
XTALK_HANDOFF = $(WORK_HOME)/results/final_xtalk
XTALK_CONFIG = signoff/$(TOP)_xtalk.toml
XTALK_VIEWS = $(BUILD)/handoff_xtalk
XTALK_SPACED_NETS = eco/crosstalk/spaced_nets.txt
XTALK_REPEATED_NETS = eco/crosstalk/repeated_nets.txt
XTALK_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK_HOME) \
             FLOW_VARIANT=$(XTALK_VARIANT) SYNTH_NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(SDC) SIGNOFF_MODE=func NUM_CORES=4 \
             XTALK_SPACED_NETS=$(abspath $(XTALK_SPACED_NETS)) XTALK_REPEATED_NETS=$(abspath $(XTALK_REPEATED_NETS)) \
             $(FLOW_TOOL)

.PHONY: density-report xtalk-eco xtalk-eco-plan xtalk-nets xtalk-repeated-nets xtalk-handoff xtalk-handoff-update xtalk-tests-scripts xtalk-handoff-reports

# The nets come from the glitch check's report on release 1.2's layout. Run it again only after that check has.
XTALK_NOISE_REPORT ?= $(BUILD)/checks_eco/noise/noise_report.txt

xtalk-nets:
	test -f $(XTALK_NOISE_REPORT)
	mkdir -p $(dir $(XTALK_SPACED_NETS))
	{ echo "# Generated by make xtalk-nets from the failing nets of the glitch check on release 1.2's layout: net, class, peak V, bar V"; \
	  awk '/^FAILING NETS AND CAUSES$$/ { on = 1; getline; next } on && NF == 0 { exit } \
	       on { print $$1 "\t" $$3 "\t" $$8 "\t" $$9 }' $(XTALK_NOISE_REPORT); } > $(XTALK_SPACED_NETS)
	grep -c -v '^#' $(XTALK_SPACED_NETS)

# The data nets that still failed at circuit level on the first layout of this ECO (L13-a, spacing alone), from the
# glitch check's report on that layout. Run it again only on a report of a layout made without the repeaters.
XTALK_FIRST_REPORT ?= $(BUILD)/checks_xtalk_eco/noise/noise_report.txt
xtalk-repeated-nets:
	test -f $(XTALK_FIRST_REPORT)
	{ echo "# Generated by make xtalk-repeated-nets from the nets that failed at circuit level in the glitch check on release 1.3's first ECO layout: net, class, simulated peak V, bar V"; \
	  awk '/^FAILING NETS AND CAUSES$$/ { on = 1; getline; next } on && NF == 0 { exit } \
	       on { print $$1 "\t" $$3 "\t" $$9 "\t" $$10 }' $(XTALK_FIRST_REPORT); } > $(XTALK_REPEATED_NETS)
	grep -c -v '^#' $(XTALK_REPEATED_NETS)

$(addprefix $(ECO_HANDOFF)/6_final.,odb sdc) &:
	$(MAKE) eco

$(addprefix $(XTALK_HANDOFF)/6_final.,odb def gds v sdc) &:
	$(MAKE) xtalk-eco

xtalk-eco-plan: $(ECO_HANDOFF)/6_final.odb flow/xtalk_eco.tcl $(XTALK_SPACED_NETS) $(XTALK_REPEATED_NETS)
	mkdir -p $(XTALK_RESULTS)
	cp $(ECO_HANDOFF)/6_final.odb $(XTALK_RESULTS)/6_eco_base.odb
	$(XTALK_FLOW) ECO_INPUT=6_eco_base.odb ECO_PLAN_ONLY=1 RUN_SCRIPT=flow/xtalk_eco.tcl RUN_LOG_NAME_STEM=6_xtalk_eco_plan run
	tail -2 $(XTALK_REPORTS)/xtalk_eco_plan.txt

$(XTALK_FINAL): $(ECO_HANDOFF)/6_final.odb $(ECO_HANDOFF)/6_final.sdc flow/xtalk_eco.tcl $(XTALK_SPACED_NETS) \
                $(XTALK_REPEATED_NETS)
	rm -rf $(XTALK_RESULTS) $(WORK_HOME)/logs/ihp-sg13g2/$(TOP)/$(XTALK_VARIANT) $(XTALK_REPORTS)
	mkdir -p $(XTALK_RESULTS)
	cp $(ECO_HANDOFF)/6_final.odb $(XTALK_RESULTS)/6_eco_base.odb
	cp $(ECO_HANDOFF)/6_final.sdc $(XTALK_RESULTS)/6_final.sdc
	$(XTALK_FLOW) ECO_INPUT=6_eco_base.odb ECO_OUTPUT=6_1_fill.odb RUN_SCRIPT=flow/xtalk_eco.tcl RUN_LOG_NAME_STEM=6_xtalk_eco run
	test -f $(XTALK_RESULTS)/6_1_fill.odb
	cp $(XTALK_RESULTS)/6_final.sdc $(XTALK_RESULTS)/6_1_fill.sdc
	$(XTALK_FLOW) do-6_report do-gds

xtalk-eco: $(XTALK_FINAL) $(ECO_SYNTH_NETLIST)
	mkdir -p $(XTALK_HANDOFF)
	$(call copy_changed,$(foreach f,odb def gds v sdc,$(XTALK_RESULTS)/6_final.$(f)),$(XTALK_HANDOFF))

# Hand-off views of the layout of release 1.3, built by the same rules into their own folder
xtalk-handoff: xtalk-eco
	$(MAKE) --no-print-directory handoff HANDOFF=$(XTALK_HANDOFF) VIEWS=$(XTALK_VIEWS)

xtalk-handoff-update: xtalk-handoff
	$(MAKE) --no-print-directory handoff-update HANDOFF=$(XTALK_HANDOFF) VIEWS=$(XTALK_VIEWS) HANDOFF_COMMITTED=handoff/release_1_3

# The project's own checks on the layout of release 1.3, with sign-off's run of its configuration. The crosstalk
# checks compare its routing with release 1.2's.
XTALK_CHECKS = FINAL_DIR=$(XTALK_HANDOFF) SIGNOFF_RUN=$(BUILD)/signoff/$(TOP)_xtalk CHECKS=$(BUILD)/checks_xtalk_eco \
               VIEWS=$(XTALK_VIEWS) HANDOFF_DIR=$(XTALK_VIEWS) DESIGN_JSON=$(ECO_DESIGN) SIGNOFF_CONFIG=$(XTALK_CONFIG) \
               NOISE_PREVIOUS_DEF=$(ECO_HANDOFF)/6_final.def

xtalk-tests-scripts:
	@failed=0; $(MAKE) --no-print-directory tests-scripts $(XTALK_CHECKS) || failed=1; \
	$(MAKE) --no-print-directory -f tests/own_checks.mk check-si $(XTALK_CHECKS) || failed=1; exit $$failed

# The hand-off of release 1.3 also carries the glitch check's report, which xtalk-tests-scripts writes.
xtalk-handoff-reports:
	$(MAKE) --no-print-directory -f tests/own_checks.mk handoff-reports $(XTALK_CHECKS)
	cp $(BUILD)/checks_xtalk_eco/noise/noise_report.txt $(XTALK_VIEWS)/noise_report.txt

# RELEASE 1.4: FILL
# Release 1.3's routed layout filled on Activ, GatPoly, Metal1 to Metal5 and TopMetal1 (specification, Fill). The
# keep-outs come from its database, the fill is drawn in the GDS alone, and the database, netlist and constraints are
# release 1.3's. The project's own checks time the filled layout with the fill model, in a folder that stands in for
# sign-off's run (sign-off's extraction reads no fill).
FILL_SOURCE = $(XTALK_HANDOFF)
FILL_HANDOFF = $(WORK_HOME)/results/final_fill
FILL_CONFIG = signoff/$(TOP)_fill.toml
FILL_VIEWS = $(BUILD)/handoff_fill
FILL_WORK = $(BUILD)/fill
FILL_KEPT_NETS = eco/fill/kept_nets.txt
# A metal-only ECO's fill names the layers it must leave as they were and the kept nets that drew them
FILL_FROZEN_LAYERS =
FILL_FROZEN_KEPT_NETS =
FILL_TILES = $(FILL_HANDOFF)/6_fill_tiles.txt
FILL_SIGNOFF_RUN = $(BUILD)/signoff/$(TOP)_fill
FILL_RUN = $(BUILD)/fill_run
FILL_EDGE_BAND = 3.0
FILL_PROCESSES ?= 8
FILL_CORNERS = slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C

.PHONY: fill fill-nets fill-cases fill-extract fill-handoff fill-handoff-update fill-timing fill-power \
        fill-tests-scripts fill-handoff-reports fill-check-repeat fill-bridge selftest-fill

# The kept nets come from the glitch check on release 1.3's layout: its classes and its report.
fill-nets:
	test -f $(BUILD)/checks_xtalk_eco/noise/noise_report.txt
	mkdir -p $(FILL_WORK)
	python3 scripts/noise_check.py $(NOISE_CHECK_INPUTS) --processes 8 --signoff-run $(BUILD)/signoff/$(TOP)_xtalk \
	    --noise-spef $(BUILD)/checks_xtalk_eco/noise/noise.spef --netlist $(XTALK_HANDOFF)/6_final.v \
	    --timing $(BUILD)/checks_xtalk_eco/noise_timing/timing_MODE_CORNER.tsv --layout $(XTALK_HANDOFF)/6_final.def \
	    --work $(FILL_WORK)/classes --classes-out $(FILL_WORK)/classes.tsv
	python3 scripts/fill_nets.py --classes $(FILL_WORK)/classes.tsv \
	    --report $(BUILD)/checks_xtalk_eco/noise/noise_report.txt --out $(FILL_KEPT_NETS)

NOISE_CHECK_INPUTS = --sdc $(SDC) --rtl rtl --margins tests/cases/noise/receiver_margins.tsv \
                     --mismatch tests/cases/noise/mismatch.tsv --tie-resistance tests/cases/noise/driver_resistance.tsv

# The stage writes into its own folder, and only files that differ are copied into the hand-off folder, so that a
# run of the same inputs leaves the hand-off files as they are.
FILL_STAGE = $(FILL_WORK)/stage
FILL_STAMP = $(FILL_WORK)/stage.done

$(FILL_STAMP): $(FILL_SOURCE)/6_final.gds flow/fill_keepouts.tcl flow/fill.py $(FILL_KEPT_NETS) $(FILL_FROZEN_KEPT_NETS)
	rm -rf $(FILL_STAGE) && mkdir -p $(FILL_STAGE) $(FILL_HANDOFF)
	FILL_DEF=$(FILL_SOURCE)/6_final.def FILL_KEPT_NETS=$(FILL_KEPT_NETS) FILL_KEEPOUTS=$(FILL_WORK)/keepouts.txt \
	    FILL_FROZEN_LAYERS="$(FILL_FROZEN_LAYERS)" FILL_FROZEN_KEPT_NETS=$(FILL_FROZEN_KEPT_NETS) \
	    $(LAYOUT_SHELL) -threads 4 -exit flow/fill_keepouts.tcl > $(FILL_WORK)/keepouts.log 2>&1 \
	    || { tail -5 $(FILL_WORK)/keepouts.log; exit 1; }
	grep '^fill_keepouts:' $(FILL_WORK)/keepouts.log
	$(PYTHON_EXE) flow/fill.py --gds $(FILL_SOURCE)/6_final.gds --keepouts $(FILL_WORK)/keepouts.txt --top $(TOP) \
	    --out-gds $(FILL_STAGE)/6_final.gds --tiles $(FILL_STAGE)/6_fill_tiles.txt --processes $(FILL_PROCESSES) \
	    --def $(FILL_SOURCE)/6_final.def --out-def $(FILL_STAGE)/6_final.def | tee $(FILL_WORK)/fill.log
	grep -q 'tile list sha256' $(FILL_WORK)/fill.log
	$(call copy_changed,$(foreach f,odb v sdc,$(FILL_SOURCE)/6_final.$(f)),$(FILL_HANDOFF))
	$(call copy_changed,$(FILL_STAGE)/6_final.def $(FILL_STAGE)/6_final.gds $(FILL_STAGE)/6_fill_tiles.txt,$(FILL_HANDOFF))
	touch $@

$(FILL_TILES) $(FILL_HANDOFF)/6_final.def $(FILL_HANDOFF)/6_final.gds: $(FILL_STAMP) ;

fill: $(FILL_STAMP)

# The stage twice: the second run, at 4 processes against the stage's 8, must give the same GDS, tiles and DEF
fill-check-repeat: fill
	mkdir -p $(FILL_WORK)/repeat
	$(PYTHON_EXE) flow/fill.py --gds $(FILL_SOURCE)/6_final.gds --keepouts $(FILL_WORK)/keepouts.txt --top $(TOP) \
	    --out-gds $(FILL_WORK)/repeat/6_final.gds --tiles $(FILL_WORK)/repeat/tiles.txt --processes 4 \
	    --def $(FILL_SOURCE)/6_final.def --out-def $(FILL_WORK)/repeat/6_final.def > $(FILL_WORK)/repeat/fill.log 2>&1
	cmp $(FILL_HANDOFF)/6_final.gds $(FILL_WORK)/repeat/6_final.gds
	cmp $(FILL_TILES) $(FILL_WORK)/repeat/tiles.txt
	cmp $(FILL_HANDOFF)/6_final.def $(FILL_WORK)/repeat/6_final.def
	@echo "fill-check-repeat: the stage repeats exactly at $(FILL_PROCESSES) and 4 processes"

# The small cases: sign-off's extraction without fill, with fill in the database, and with the fill model, and
# the timer's capacitance of each net after reading the result
FILL_CASES = $(FILL_WORK)/cases
fill-cases:
	mkdir -p $(FILL_CASES)
	python3 tests/cases/fill/make_cases.py $(FILL_CASES)
	@for run in plain:cases.def: database:cases_fills.def: model:cases.def:$(FILL_CASES)/tiles.txt; do \
	    name=$${run%%:*}; rest=$${run#*:}; def=$${rest%%:*}; tiles=$${rest#*:}; \
	    CASE_DEF=$(FILL_CASES)/$$def CASE_SPEF=$(FILL_CASES)/$$name.spef CASE_TILES=$$tiles \
	        openroad -no_splash -exit scripts/fill_cases.tcl > $(FILL_CASES)/$$name.log 2>&1 \
	        || { tail -5 $(FILL_CASES)/$$name.log; exit 1; }; \
	    echo "$$name: $$(grep -h '^fill_cases: timer' $(FILL_CASES)/$$name.log | awk '{printf "%s %s fF  ", $$4, $$5}')"; \
	done

# THE FILL MODEL
# Stands in for sign-off's run of the filled layout in the own checks: its layout/final.odb carries the fill model,
# parasitics/ the fill-aware files, with the late and early files of the delay bound, and every other entry is a
# link to sign-off's run.
fill-extract: $(FILL_RUN)/fill_model.txt

$(FILL_RUN)/fill_model.txt: $(FILL_SIGNOFF_RUN)/layout/final.odb $(FILL_TILES) scripts/fill_extract.tcl \
                            scripts/fill_model.tcl scripts/fill_spef.py
	rm -rf $(FILL_RUN) && mkdir -p $(FILL_RUN)
	SIGNOFF_RUN=$(FILL_SIGNOFF_RUN) FILL_TILES=$(FILL_TILES) FILL_RUN=$(FILL_RUN).part \
	    openroad -no_splash -threads 4 -exit scripts/fill_extract.tcl > $(FILL_WORK)/extract.log 2>&1 \
	    || { grep '^FAIL' $(FILL_WORK)/extract.log || tail -5 $(FILL_WORK)/extract.log; exit 1; }
	grep -E '^fill_(model|extraction):' $(FILL_WORK)/extract.log
	python3 scripts/fill_spef.py --without $(FILL_SIGNOFF_RUN)/parasitics/typ_1p20V_25C.spef \
	    --with $(FILL_RUN).part/parasitics/nominal.spef --out $(FILL_RUN).part/parasitics/late.nominal.spef \
	    --nets $(FILL_KEPT_NETS) --per-net $(FILL_RUN).part/fill_per_net.tsv --report-net xtalk_repeat_9 \
	    --report-net u_engine0.bus_en | tee $(FILL_WORK)/fill_spef.log
	@for corner in $(FILL_CORNERS); do \
	    unit=$$(grep -m1 '^\*C_UNIT' $(FILL_SIGNOFF_RUN)/parasitics/$$corner.spef); \
	    sed "0,/^\*C_UNIT 1 PF$$/s//$$unit/" $(FILL_RUN).part/parasitics/late.nominal.spef \
	        > $(FILL_RUN).part/parasitics/$$corner.late.spef; \
	    grep -q "^$$(printf '%s' "$$unit" | sed 's/[*]/[*]/')$$" $(FILL_RUN).part/parasitics/$$corner.late.spef || exit 1; \
	    ln -s $(abspath $(FILL_SIGNOFF_RUN))/parasitics/$$corner.spef $(FILL_RUN).part/parasitics/$$corner.early.spef; \
	done
	@for entry in $(FILL_SIGNOFF_RUN)/*; do \
	    case $$(basename $$entry) in layout|parasitics) ;; *) ln -s $(abspath $$entry) $(FILL_RUN).part/ ;; esac; done
	rm -rf $(FILL_RUN) && mv $(FILL_RUN).part $(FILL_RUN)

# Setup and hold in every mode at both corners, with the fill model and with sign-off's extraction without fill
FILL_TIMING = $(FILL_WORK)/timing
fill-timing: fill-extract
	mkdir -p $(FILL_TIMING)
	@printf '%s\n' $(foreach r,fill:$(FILL_RUN) nofill:$(FILL_SIGNOFF_RUN),$(foreach m,func shift bist,$(foreach c,slow fast,$(r):$(m):$(c)))) \
	    | tr : ' ' | xargs -P 3 -L 1 sh -c 'SIGNOFF_RUN=$$1 TIMING_MODE=$$2 TIMING_CORNER=$$3 \
	        TIMING_OUT=$(FILL_TIMING)/$$0_$$2_$$3.tsv timeout 1800 openroad -no_splash -threads 4 -exit \
	        scripts/fill_timing.tcl > $(FILL_TIMING)/$$0_$$2_$$3.log 2>&1 || { tail -3 $(FILL_TIMING)/$$0_$$2_$$3.log; exit 1; }'
	@{ printf 'run\tmode\tcorner\tside\tparasitics\tworst_ns\ttns_ns\tfailing\n'; \
	   for f in $(FILL_TIMING)/fill_*.tsv $(FILL_TIMING)/nofill_*.tsv; do \
	       sed "s/^/$$(basename $$f .tsv | cut -d_ -f1)\t/" $$f; done; } > $(FILL_TIMING)/summary.tsv
	@column -t -s "$$(printf '\t')" $(FILL_TIMING)/summary.tsv
	@$(call fill_timing_judge,$(FILL_TIMING)/summary.tsv)

# Twelve sessions, each slack non-negative
define fill_timing_judge
	awk -F'\t' 'NR > 1 { rows++; if ($$6 !~ /^-?[0-9.]+$$/) bad = "unread"; else if ($$6 < 0 && bad == "") bad = $$2 " " $$3 " " $$4 " " $$5 " " $$6 } \
	     END { if (rows != 24) bad = "rows " rows " of 24"; if (bad != "") { print "FAIL fill_timing - - " bad; exit 1 } \
	           print "PASS fill_timing " rows " sessions and sides, no negative slack" }' $(1)
endef

# The glitch that floating fill can add to the nets that the glitch check judges by their peak
FILL_BRIDGE_CHECKS = $(BUILD)/checks_xtalk_eco
FILL_BRIDGE = python3 scripts/fill_bridge.py --report $(FILL_BRIDGE_CHECKS)/noise/noise_report.txt \
              --noise-spef $(FILL_BRIDGE_CHECKS)/noise/noise.spef --fill $(FILL_RUN)/fill_per_net.tsv
fill-bridge: fill-extract
	@mkdir -p $(FILL_WORK)
	@$(FILL_BRIDGE) > $(FILL_WORK)/bridge.txt; status=$$?; cat $(FILL_WORK)/bridge.txt; exit $$status

# The bridge bound with the fill's capacitance a hundred times over, and the timing judge on a table with one
# negative slack
selftest-fill: fill-extract
	@mkdir -p $(FILL_WORK)/selftest
	@$(FILL_BRIDGE) --scale 100 > $(FILL_WORK)/selftest/bridge.txt; status=$$?; \
	    [ $$status -eq 1 ] && grep -q '^FAIL fill_bridge ' $(FILL_WORK)/selftest/bridge.txt \
	    || { echo "FAIL selftest_fill_bridge - - a hundred times the fill passed (exit $$status)"; exit 1; }
	@test -f $(FILL_TIMING)/summary.tsv || { echo "FAIL selftest_fill_timing - - run make fill-timing first"; exit 2; }
	@awk -F'\t' 'NR == 3 { $$6 = "-0.0010" } { print }' OFS='\t' $(FILL_TIMING)/summary.tsv > $(FILL_WORK)/selftest/timing.tsv
	@! $(call fill_timing_judge,$(FILL_WORK)/selftest/timing.tsv) > $(FILL_WORK)/selftest/timing.txt \
	    || { echo "FAIL selftest_fill_timing - - a negative slack passed"; exit 1; }
	@grep -q '^FAIL fill_timing ' $(FILL_WORK)/selftest/timing.txt \
	    || { echo "FAIL selftest_fill_timing - - no FAIL line for a negative slack"; exit 1; }
	@echo "PASS selftest_fill: the bridge bound fails at a hundred times the fill, the timing judge on a negative slack"

# Hand-off views of the filled layout: its GDS, the fill model's parasitics and the views timed on them, and a LEF
# that obstructs the filled layers
fill-handoff: fill
	$(MAKE) --no-print-directory handoff HANDOFF=$(FILL_HANDOFF) VIEWS=$(FILL_VIEWS) FILL_TILES_VIEW=$(FILL_TILES) \
	    FILL_BAND=$(FILL_EDGE_BAND)

fill-handoff-update: fill-handoff
	$(MAKE) --no-print-directory handoff-update HANDOFF=$(FILL_HANDOFF) VIEWS=$(FILL_VIEWS) HANDOFF_COMMITTED=$(FILL_COMMITTED) \
	    FILL_TILES_VIEW=$(FILL_TILES) FILL_BAND=$(FILL_EDGE_BAND)

# The project's own checks on the filled layout, on the fill model
FILL_CHECKS_DIR = $(BUILD)/checks_fill
FILL_COMMITTED = handoff/release_1_4
FILL_DESIGN = $(ECO_DESIGN)
FILL_PREVIOUS_DEF = $(ECO_HANDOFF)/6_final.def
FILL_CHECKS = FINAL_DIR=$(FILL_HANDOFF) SIGNOFF_RUN=$(FILL_RUN) CHECKS=$(FILL_CHECKS_DIR) VIEWS=$(FILL_VIEWS) \
              HANDOFF_DIR=$(FILL_VIEWS) DESIGN_JSON=$(FILL_DESIGN) SIGNOFF_CONFIG=$(FILL_CONFIG) \
              NOISE_PREVIOUS_DEF=$(FILL_PREVIOUS_DEF)

fill-tests-scripts: fill-extract
	@failed=0; $(MAKE) --no-print-directory tests-scripts $(FILL_CHECKS) || failed=1; \
	$(MAKE) --no-print-directory -f tests/own_checks.mk check-si $(FILL_CHECKS) || failed=1; \
	$(MAKE) --no-print-directory fill-timing || failed=1; \
	$(MAKE) --no-print-directory fill-power || failed=1; \
	for target in $(FILL_AFTER); do $(MAKE) --no-print-directory $$target || failed=1; done; exit $$failed

# The checks that read the glitch check of release 1.3's layout too; a release runs them once that has run
FILL_AFTER = fill-bridge selftest-fill

# Power of the workload with the fill model against sign-off's without it
fill-power: fill-extract
	@mkdir -p $(FILL_WORK)/power
	@for run in fill:$(FILL_RUN) nofill:$(FILL_SIGNOFF_RUN); do \
	    SIGNOFF_RUN=$${run#*:} POWER_OUT=$(FILL_WORK)/power/$${run%%:*}.tsv timeout 1800 \
	        openroad -no_splash -threads 4 -exit scripts/fill_power.tcl > $(FILL_WORK)/power/$${run%%:*}.log 2>&1 \
	        || { tail -3 $(FILL_WORK)/power/$${run%%:*}.log; exit 1; }; \
	    grep '^fill_power:' $(FILL_WORK)/power/$${run%%:*}.log; done

fill-handoff-reports:
	$(MAKE) --no-print-directory -f tests/own_checks.mk handoff-reports $(FILL_CHECKS)
	cp $(FILL_CHECKS_DIR)/noise/noise_report.txt $(FILL_VIEWS)/noise_report.txt

# RELEASE 1.5: METAL-ONLY ECO AND FILL
# Release 1.5 judges a signaling write with primed as it stands before the byte (specification, Signaling). The
# change is a patch of release 1.2's patched copy. In the layout one pin in each engine moves from one existing net
# to another on release 1.3's routed database, so no cell is added, removed, moved or resized, and the result is
# filled by release 1.4's fill stage.
PRIMED_PATCHES = eco/signaling_primed
PRIMED_SOURCE = $(BUILD)/primed/src
PRIMED_STAMP = $(PRIMED_SOURCE)/patched
PRIMED_FAULTS = $(BUILD)/primed/faults
PRIMED_DESIGN = design.primed.json
PRIMED_SYNTH_DIR = $(BUILD)/primed/synth
PRIMED_SYNTH_NETLIST = $(PRIMED_SYNTH_DIR)/$(TOP).v
PRIMED_VARIANT = primed_eco
PRIMED_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/$(TOP)/$(PRIMED_VARIANT)
PRIMED_REPORTS = $(WORK_HOME)/reports/ihp-sg13g2/$(TOP)/$(PRIMED_VARIANT)
PRIMED_FINAL = $(PRIMED_RESULTS)/6_final.gds
PRIMED_ROUTED = $(WORK_HOME)/results/final_primed_routed
PRIMED_HANDOFF = $(WORK_HOME)/results/final_primed
PRIMED_CONFIG = signoff/$(TOP)_primed.toml
PRIMED_VIEWS = $(BUILD)/handoff_primed
PRIMED_SIGNOFF_RUN = $(BUILD)/signoff/$(TOP)_primed
PRIMED_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK_HOME) \
              FLOW_VARIANT=$(PRIMED_VARIANT) SYNTH_NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(SDC) SIGNOFF_MODE=func NUM_CORES=4 \
              $(FLOW_TOOL)

.PHONY: primed-source primed-synth primed-sim primed-eco primed-eco-plan primed-fill primed-handoff primed-handoff-update \
        primed-tests-scripts primed-nofill-checks primed-handoff-reports primed-fill-check-repeat primed-fill-nets

# Release 1.2's faults are rewritten for this copy, so that sign-off applies them to the RTL that it judges.
primed-source: $(PRIMED_STAMP)

$(PRIMED_STAMP): $(RTL) $(wildcard tb/*.sv) $(ECO_PATCHES)/rtl.patch $(ECO_PATCHES)/tb.patch $(PRIMED_PATCHES)/rtl.patch \
                 $(PRIMED_PATCHES)/tb.patch $(wildcard $(ECO_PATCHES)/faults/*.patch)
	rm -rf $(PRIMED_SOURCE) $(PRIMED_FAULTS)
	mkdir -p $(PRIMED_SOURCE) $(PRIMED_FAULTS)
	cp -r rtl tb $(PRIMED_SOURCE)/
	for patch in $(ECO_PATCHES)/rtl.patch $(ECO_PATCHES)/tb.patch $(PRIMED_PATCHES)/rtl.patch $(PRIMED_PATCHES)/tb.patch; do \
	    patch -p1 -s -d $(PRIMED_SOURCE) < $$patch || exit 1; done
	for fault in $(ECO_PATCHES)/faults/*.patch; do \
	    sed 's|build/eco/src/|$(PRIMED_SOURCE)/|g' $$fault > $(PRIMED_FAULTS)/$$(basename $$fault); done
	touch $@

# The patched RTL is synthesized as release 1.1's was. Its netlist is the reference of sign-off's equivalence check.
primed-synth: $(PRIMED_SYNTH_NETLIST)

$(PRIMED_SYNTH_NETLIST): DESIGN_JSON = $(PRIMED_DESIGN)
$(PRIMED_SYNTH_NETLIST): SYNTH_DIR = $(PRIMED_SYNTH_DIR)
$(PRIMED_SYNTH_NETLIST): $(PRIMED_STAMP) $(PRIMED_DESIGN) $(SDC) tools/synth.tcl
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	$(SYNTH_SUMMARY)

# The bench on the patched copy
primed-sim: $(PRIMED_STAMP)
	BENCH_SOURCE=$(PRIMED_SOURCE) BENCH_BUILD=$(abspath $(BUILD))/primed/bench bash tests/run_bench.sh \
	    $$(python3 -c 'import json; print(" ".join(json.load(open("$(PRIMED_DESIGN)"))["bench"]["plusargs"]))')

primed-eco-plan: $(XTALK_HANDOFF)/6_final.odb flow/primed_eco.tcl
	mkdir -p $(PRIMED_RESULTS)
	cp $(XTALK_HANDOFF)/6_final.odb $(PRIMED_RESULTS)/6_eco_base.odb
	$(PRIMED_FLOW) ECO_INPUT=6_eco_base.odb ECO_PLAN_ONLY=1 RUN_SCRIPT=flow/primed_eco.tcl RUN_LOG_NAME_STEM=6_primed_eco_plan run
	cat $(PRIMED_REPORTS)/primed_eco_plan.txt

$(PRIMED_FINAL): $(XTALK_HANDOFF)/6_final.odb $(XTALK_HANDOFF)/6_final.sdc flow/primed_eco.tcl
	rm -rf $(PRIMED_RESULTS) $(WORK_HOME)/logs/ihp-sg13g2/$(TOP)/$(PRIMED_VARIANT) $(PRIMED_REPORTS)
	mkdir -p $(PRIMED_RESULTS)
	cp $(XTALK_HANDOFF)/6_final.odb $(PRIMED_RESULTS)/6_eco_base.odb
	cp $(XTALK_HANDOFF)/6_final.sdc $(PRIMED_RESULTS)/6_final.sdc
	$(PRIMED_FLOW) ECO_INPUT=6_eco_base.odb ECO_OUTPUT=6_1_fill.odb RUN_SCRIPT=flow/primed_eco.tcl RUN_LOG_NAME_STEM=6_primed_eco run
	test -f $(PRIMED_RESULTS)/6_1_fill.odb
	cp $(PRIMED_RESULTS)/6_final.sdc $(PRIMED_RESULTS)/6_1_fill.sdc
	$(PRIMED_FLOW) do-6_report do-gds

primed-eco: $(PRIMED_FINAL) $(PRIMED_SYNTH_NETLIST)
	mkdir -p $(PRIMED_ROUTED)
	$(call copy_changed,$(foreach f,odb def gds v sdc,$(PRIMED_RESULTS)/6_final.$(f)),$(PRIMED_ROUTED))

$(addprefix $(PRIMED_ROUTED)/6_final.,odb def gds v sdc) &:
	$(MAKE) primed-eco

# Release 1.4's fill stage and checks, pointed at this layout. The fill-free glitch check, which the bridge bound of
# floating fill reads, runs on sign-off's parasitics of the filled layout, since sign-off's extraction reads no fill.
# The nets that the fill keeps clear of come from the glitch check of this layout before fill (specification, Fill,
# Keep-outs, item 6), as release 1.4's came from L13-b's: the ECO's new wires raise some nets' peaks. Release 1.4's
# nets stay kept, each at the wider keep-out of the two lists, so that the fill changes only round the nets that this
# layout's check adds or widens. The list is committed, written by make primed-fill-nets from the fill-free checks
# of a run of this layout, which do not depend on the fill (sign-off's extraction reads none). TopMetal1 is frozen
# since release 1.4 (signoff/mrigal_frm_primed.toml), so there the kept nets keep release 1.4's keep-outs and the
# fill stays as L14-b's; the new wires lie on Metal1 to Metal5.
PRIMED_KEPT_NETS = eco/signaling_primed/kept_nets.txt
PRIMED_FILL = FILL_SOURCE=$(PRIMED_ROUTED) FILL_HANDOFF=$(PRIMED_HANDOFF) FILL_WORK=$(BUILD)/fill_primed \
              FILL_SIGNOFF_RUN=$(PRIMED_SIGNOFF_RUN) FILL_RUN=$(BUILD)/fill_run_primed FILL_CONFIG=$(PRIMED_CONFIG) \
              FILL_VIEWS=$(PRIMED_VIEWS) FILL_CHECKS_DIR=$(BUILD)/checks_primed FILL_DESIGN=$(PRIMED_DESIGN) \
              FILL_PREVIOUS_DEF=$(XTALK_HANDOFF)/6_final.def FILL_BRIDGE_CHECKS=$(BUILD)/checks_primed_nofill \
              FILL_COMMITTED=handoff FILL_KEPT_NETS=$(PRIMED_KEPT_NETS) FILL_FROZEN_LAYERS=TopMetal1 \
              FILL_FROZEN_KEPT_NETS=$(FILL_KEPT_NETS)
PRIMED_NOFILL_CHECKS = FINAL_DIR=$(PRIMED_ROUTED) SIGNOFF_RUN=$(PRIMED_SIGNOFF_RUN) CHECKS=$(BUILD)/checks_primed_nofill \
                       VIEWS=$(PRIMED_VIEWS) HANDOFF_DIR=$(PRIMED_VIEWS) DESIGN_JSON=$(PRIMED_DESIGN) \
                       SIGNOFF_CONFIG=$(PRIMED_CONFIG) NOISE_PREVIOUS_DEF=$(XTALK_HANDOFF)/6_final.def

primed-fill: $(addprefix $(PRIMED_ROUTED)/6_final.,odb def gds v sdc)
	$(MAKE) --no-print-directory fill $(PRIMED_FILL)

primed-fill-check-repeat: primed-fill
	$(MAKE) --no-print-directory fill-check-repeat $(PRIMED_FILL)

primed-handoff: primed-fill
	$(MAKE) --no-print-directory fill-handoff $(PRIMED_FILL)

primed-handoff-update: primed-fill
	$(MAKE) --no-print-directory fill-handoff-update $(PRIMED_FILL)

primed-nofill-checks:
	$(MAKE) --no-print-directory -f tests/own_checks.mk check-si $(PRIMED_NOFILL_CHECKS)

# The kept nets of this layout, from its fill-free glitch check (make primed-nofill-checks after a sign-off run)
PRIMED_NOFILL_DIR = $(BUILD)/checks_primed_nofill
primed-fill-nets:
	test -f $(PRIMED_NOFILL_DIR)/noise/noise_report.txt
	mkdir -p $(BUILD)/fill_primed
	python3 scripts/noise_check.py $(NOISE_CHECK_INPUTS) --processes 8 --signoff-run $(PRIMED_SIGNOFF_RUN) \
	    --noise-spef $(PRIMED_NOFILL_DIR)/noise/noise.spef --netlist $(PRIMED_ROUTED)/6_final.v \
	    --timing $(PRIMED_NOFILL_DIR)/noise_timing/timing_MODE_CORNER.tsv --layout $(PRIMED_ROUTED)/6_final.def \
	    --work $(BUILD)/fill_primed/classes --classes-out $(BUILD)/fill_primed/classes.tsv
	python3 scripts/fill_nets.py --classes $(BUILD)/fill_primed/classes.tsv \
	    --report $(PRIMED_NOFILL_DIR)/noise/noise_report.txt --out $(PRIMED_KEPT_NETS) --target primed-fill-nets \
	    --layout "release 1.5's routed layout before fill" --keep $(FILL_KEPT_NETS)

primed-tests-scripts:
	@failed=0; $(MAKE) --no-print-directory primed-nofill-checks || failed=1; \
	$(MAKE) --no-print-directory fill-tests-scripts $(PRIMED_FILL) || failed=1; exit $$failed

primed-handoff-reports:
	$(MAKE) --no-print-directory fill-handoff-reports $(PRIMED_FILL)

# SIGN-OFF
# The committed hand-off views are compared with a fresh build of them. Each release's layout is signed off with its
# own configuration, and the crosstalk checks judge the layouts of releases 1.3 to 1.5.
signoff: layout eco xtalk-eco fill primed-fill
	$(MAKE) handoff
	signoff run $(SIGNOFF_CONFIG)
	$(MAKE) tests-scripts
	$(MAKE) -f tests/own_checks.mk handoff-reports
	$(MAKE) eco-handoff
	signoff run $(ECO_CONFIG)
	$(MAKE) eco-tests-scripts
	$(MAKE) eco-handoff-reports
	$(MAKE) xtalk-handoff
	signoff run $(XTALK_CONFIG)
	$(MAKE) xtalk-tests-scripts
	$(MAKE) xtalk-handoff-reports
	$(MAKE) fill-handoff
	signoff run $(FILL_CONFIG)
	$(MAKE) fill-tests-scripts
	$(MAKE) fill-handoff-reports
	$(MAKE) primed-handoff
	signoff run $(PRIMED_CONFIG)
	$(MAKE) primed-tests-scripts
	$(MAKE) primed-handoff-reports
	@echo "The kit's full DRC deck with its density rules on the handed-off GDS runs apart, for hours: make signoff-drc"

# The kit's full DRC deck, extra rules on, on the layout that the release hands off. Its front-end rules run flat on
# one core for over three hours on this die, so it has a target and a configuration of its own.
DRC_CONFIG = signoff/$(TOP)_drc.toml

signoff-drc: primed-fill
	signoff run $(DRC_CONFIG) --only drc

# THE KIT'S DENSITY RULES
# The kit's density rules (global, and in 800 um windows) on the GDS that the release hands off, as a report for the
# chip team, apart from sign-off's own density check in $(DRC_CONFIG). TopMetal2 is the chip's, so TM2.c fails over
# the block alone, and the target exits with the deck's status.
DENSITY_DIR = $(BUILD)/density
KIT_DRC = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

density-report: primed-fill
	rm -rf $(DENSITY_DIR)
	mkdir -p $(DENSITY_DIR)
	@status=0; python3 $(KIT_DRC) --path=$(abspath $(PRIMED_HANDOFF))/6_final.gds --topcell=$(TOP) \
	    --run_dir=$(abspath $(DENSITY_DIR))/run --density_only --density_thr=4 > $(DENSITY_DIR)/density.log 2>&1 \
	    || status=$$?; \
	grep -E 'Density %|Violated rules|completed in' $(DENSITY_DIR)/density.log | sed 's/^.*Memory Usage ([0-9]*K) : //'; \
	grep -q 'completed in' $(DENSITY_DIR)/density.log || { echo "density-report: the deck did not finish" >&2; exit 2; }; \
	exit $$status

# RELEASE
# The release bars allow nothing open, so signoff/pending and tb/pending must be empty or absent, but for the row of
# the kit's TopMetal2 density rule in $(DRC_CONFIG), which no release run reads. Each release run compares its
# figures with runs/signoff.csv, which a whole run of its own configuration with --record has written for the same
# layout. The release builds every layout from release 1.1's on, and signs off the one that it hands off.
RELEASE_PENDING = @for list in signoff/pending tb/pending; do \
	    if [ -s $$list ] && grep -vE '^[[:space:]]*(\#|$$)' $$list | grep -qv '^$(TOP)_drc:drc:rule/TM2\.c '; then \
	        echo "release: $$list holds a row other than the TopMetal2 density row of $(DRC_CONFIG)" >&2; exit 1; fi; done

release: layout eco xtalk-eco fill primed-fill
	$(RELEASE_PENDING)
	$(MAKE) release-primed
	@echo "The kit's full DRC deck with its density rules on the handed-off GDS runs apart, for hours: make signoff-drc"

release-primed:
	$(MAKE) primed-handoff
	signoff run $(PRIMED_CONFIG) --release
	$(MAKE) primed-tests-scripts
	$(MAKE) primed-handoff-reports

# The configurations of releases 1.1 to 1.4 at the release bars, on their layouts in this tree, RELEASE_JOBS at a
# time: each builds its views, is signed off and runs the project's checks on its layout, and they share no file
# they write. A whole sign-off run of a filled layout held up to 22 GB (record run on L14-b), and two of them beside
# the kit's full deck ran out of memory on 48 GB, so one runs at a time unless RELEASE_JOBS says otherwise. The
# fill's bridge bound reads the glitch check of release 1.3's layout, so it runs after them.
release-previous: layout eco xtalk-eco fill
	$(RELEASE_PENDING)
	$(MAKE) -j$(RELEASE_JOBS) -k release-fill release-xtalk release-base release-eco
	$(MAKE) fill-bridge
	$(MAKE) selftest-fill

.PHONY: release-primed release-previous release-base release-eco release-xtalk release-fill
RELEASE_JOBS ?= 1
release-base:
	$(MAKE) handoff
	signoff run $(SIGNOFF_CONFIG) --release
	$(MAKE) tests-scripts
	$(MAKE) -f tests/own_checks.mk handoff-reports

release-eco:
	$(MAKE) eco-handoff
	signoff run $(ECO_CONFIG) --release
	$(MAKE) eco-tests-scripts
	$(MAKE) eco-handoff-reports

release-xtalk:
	$(MAKE) xtalk-handoff
	signoff run $(XTALK_CONFIG) --release
	$(MAKE) xtalk-tests-scripts
	$(MAKE) xtalk-handoff-reports

release-fill:
	$(MAKE) fill-handoff
	signoff run $(FILL_CONFIG) --release
	$(MAKE) fill-tests-scripts FILL_AFTER=
	$(MAKE) fill-handoff-reports

signoff-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# CI
# The test command: unit benches, the bench and its mutants by sign-off, the benches of releases 1.2 and 1.5,
# synthesis, the flow through placement with the equivalence proof of its netlist, the early sign-off run and the
# floorplan check.
CI_STEPS = tests-unit tests-bench eco-tests-bench primed-tests-bench synth equiv-synth flow-place equiv-place signoff-early tests-floorplan

ci:
	bash tests/ci.sh $(CI_STEPS)
