# TESTS
# Unit benches, the top-level bench, the floorplan check and the project's own checks after layout. Every bench
# prints a closing line of passed and failed checks and exits non-zero on any failure.

KIT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS = $(KIT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(foreach m,$(SRAMS),$(KIT_SRAM)/$(m).v)
CELL_MODELS = tests/models/sg13g2_slgcp_1.sv rtl/frm_clock_gate.sv
SRAM_WRAPPERS = rtl/frm_sram_2p_512x32.sv rtl/frm_sram_2p_512x16.sv rtl/frm_sram_2p_1024x32.sv
HUNT_RTL = rtl/frm_hunt_slot.sv rtl/frm_hunt_handover.sv rtl/frm_hunt.sv
ENGINE_RTL = rtl/frm_reset_sync.sv $(SRAM_WRAPPERS) $(HUNT_RTL) rtl/frm_realign.sv rtl/frm_crc_mf.sv rtl/frm_sig.sv rtl/frm_ctx_pipe.sv \
             rtl/frm_engine_ctrl.sv rtl/frm_engine.sv rtl/frm_mbist.sv
RING_RTL = rtl/frm_ring.sv rtl/frm_ring_node.sv rtl/frm_ring_engine_port.sv rtl/frm_ring_shared_port.sv \
           rtl/frm_sync.sv rtl/frm_reset_sync.sv
FAULT_MODELS = tests/models/sram_2p_fault_model.sv $(wildcard tests/models/fault/*.sv)

UNIT_realign = frm_realign_tb | tests/unit/frm_realign_tb.sv rtl/frm_realign.sv
UNIT_crc_mf = frm_crc_mf_tb | rtl/frm_realign.sv rtl/frm_crc_mf.sv tests/unit/frm_crc_mf_tb.sv
UNIT_sig = frm_sig_tb | rtl/frm_sig.sv tests/unit/frm_sig_tb.sv
UNIT_hunt = frm_hunt_tb | -GHUNT_SLOTS=8 $(CELL_MODELS) $(HUNT_RTL) tests/unit/frm_hunt_tb.sv
UNIT_engine = frm_engine_tb | +define+FUNCTIONAL $(SRAM_MODELS) $(CELL_MODELS) $(ENGINE_RTL) tests/unit/frm_engine_tb.sv
UNIT_ring = frm_ring_tb | $(CELL_MODELS) $(RING_RTL) tests/unit/frm_ring_engine_model.sv tests/unit/frm_ring_tb.sv
UNIT_ring_slow = frm_ring_tb | -GCORE_HALF_PERIOD=20.0 $(CELL_MODELS) $(RING_RTL) tests/unit/frm_ring_engine_model.sv \
                 tests/unit/frm_ring_tb.sv
UNIT_event_merge = frm_event_merge_tb | $(CELL_MODELS) rtl/frm_event_merge.sv rtl/frm_event_fifo.sv \
                   tests/unit/frm_event_merge_tb.sv
UNIT_mbist = frm_mbist_tb | +define+FUNCTIONAL $(SRAM_MODELS) $(CELL_MODELS) $(SRAM_WRAPPERS) rtl/frm_mbist.sv \
             tests/unit/frm_mbist_set.sv tests/unit/frm_mbist_tb.sv
UNIT_mbist_fault = frm_mbist_tb | +define+FAULT_MODEL $(FAULT_MODELS) $(CELL_MODELS) $(SRAM_WRAPPERS) rtl/frm_mbist.sv \
                   tests/unit/frm_mbist_set.sv tests/unit/frm_mbist_tb.sv

UNITS = realign crc_mf sig hunt engine ring ring_slow event_merge mbist mbist_fault

.PHONY: tests-unit $(addprefix unit-,$(UNITS))

tests-unit: $(addprefix unit-,$(UNITS))

# The memory BIST bench with stuck-cell macros is the project's own BIST fault test.
$(addprefix unit-,$(UNITS)): unit-%:
	mkdir -p $(BUILD)/unit
	$(UNIT_SIM) --top $(firstword $(UNIT_$*)) $(wordlist 3,999,$(UNIT_$*)) --seed 1 > $(BUILD)/unit/$*.log 2>&1 \
	    || { tail -20 $(BUILD)/unit/$*.log; exit 1; }
	grep -E '[0-9]+ passed, 0 failed' $(BUILD)/unit/$*.log

# TOP-LEVEL BENCH
tests-sim:
	bash tests/run_bench.sh

# Mutants run from the first landing whose bench passed; coverage is held to its bar as well.
tests-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8

# The bench of release 1.2 on the patched copy, with the lock of its configuration
eco-tests-bench: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench -j 8

# The bench of release 1.5 on its patched copy
primed-tests-bench: primed-source
	signoff run $(PRIMED_CONFIG) --only lock,design,bench -j 8

# FLOORPLAN AND SCAN TARGETS OF THE PLACED DESIGN
tests-floorplan: $(PLACED_DEF)
	mkdir -p $(WORK_HOME)/check
	LAYOUT_DEF=$(PLACED_DEF) SCAN_CHAIN_FILE=$(FLOW_RESULTS)/scan_chains.tsv openroad -exit scripts/check_floorplan.tcl \
	    > $(WORK_HOME)/check/placed.log 2>&1 || { grep -E '^(FAIL|ERROR)' $(WORK_HOME)/check/placed.log; exit 1; }
	tail -1 $(WORK_HOME)/check/placed.log

# OWN CHECKS AFTER LAYOUT
ifneq ($(wildcard tests/own_checks.mk),)
include tests/own_checks.mk
tests-scripts: check-own
else
tests-scripts:
	@echo "tests-scripts: tests/own_checks.mk is missing" >&2; exit 1
endif
