# Project's own sign-off checks

CHECKS_DIR := $(BUILD)/checks
CHECK_SYNTH ?= $(BUILD)/flow/synth.v
CHECK_FLOORPLAN ?= $(BUILD)/flow/1_floorplan.odb
CHECK_STITCH_LOG ?= $(BUILD)/flow/6_scan_stitch.log
CHECK_ODB ?= $(BUILD)/flow/final/hornpipe.odb
CHECK_GDS ?= $(BUILD)/flow/final/hornpipe.gds
CHECK_TIMEOUT ?= 1800
CHECK_THREADS ?= 3
PAD_ANTENNA_TIMEOUT ?= 3600
export CHECK_THREADS
OPENROAD_CHECK := timeout $(CHECK_TIMEOUT) openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit
KLAYOUT_PYTHON := timeout $(CHECK_TIMEOUT) $(or $(PYTHON_EXE),python3)

# Run one check with its output shown and logged, and note it if it fails
define own_check
	@echo "own-checks: $(1)"
	@mkdir -p $(CHECKS_DIR)/logs
	@if set -o pipefail; { $(2); } 2>&1 | tee $(CHECKS_DIR)/logs/$(1).log; then \
		echo "own-checks: $(1) PASS"; \
	else \
		echo "own-checks: $(1) FAIL, see $(CHECKS_DIR)/logs/$(1).log"; echo $(1) >> $(CHECKS_DIR)/failed; \
	fi
endef

# Run one check on a bad input, which must fail with the expected message
define expect_fail
	@echo "own-checks-selftest: $(1) on $(2)"
	@mkdir -p $(CHECKS_DIR)/selftest
	@if { $(3); } > $(CHECKS_DIR)/selftest/$(1).log 2>&1; then \
		echo "own-checks-selftest: $(1) passed a bad input"; echo $(1) >> $(CHECKS_DIR)/selftest/failed; \
	elif ! tail -n 1 $(CHECKS_DIR)/selftest/$(1).log | grep -q 'FAIL'; then \
		echo "own-checks-selftest: $(1) ended without a FAIL line"; echo $(1) >> $(CHECKS_DIR)/selftest/failed; \
	elif ! grep -q '$(4)' $(CHECKS_DIR)/selftest/$(1).log; then \
		echo "own-checks-selftest: $(1) failed, but not with '$(4)'"; echo $(1) >> $(CHECKS_DIR)/selftest/failed; \
	else \
		echo "own-checks-selftest: $(1) failed as expected: $$(grep -m 1 '$(4)' $(CHECKS_DIR)/selftest/$(1).log)"; \
	fi
endef

# Write the final netlist and, until a GDS exists, the final DEF
WRITE_FINAL = { test -f $(CHECK_ODB) || { echo "own-checks: no final database $(CHECK_ODB)"; false; }; } && \
	mkdir -p $(CHECKS_DIR)/final && \
	printf 'read_db %s\nwrite_verilog %s\nwrite_def %s\n' $(CHECK_ODB) $(CHECKS_DIR)/final/hornpipe.v \
		$(CHECKS_DIR)/final/hornpipe.def > $(CHECKS_DIR)/final/write.tcl && \
	$(OPENROAD_CHECK) $(CHECKS_DIR)/final/write.tcl && echo "final netlist and DEF written: PASS"

own-checks:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/failed
	$(call own_check,final_netlist,$(WRITE_FINAL))
	$(call own_check,xcheck_synth,scripts/xcheck_reset.sh $(CHECK_SYNTH))
	$(call own_check,xcheck_final,scripts/xcheck_reset.sh $(CHECKS_DIR)/final/hornpipe.v)
	$(call own_check,scan_shift,scripts/scan_shift.sh $(CHECKS_DIR)/final/hornpipe.v $(CHECK_STITCH_LOG))
	$(call own_check,netlist_bist,scripts/netlist_bist.sh $(CHECKS_DIR)/final/hornpipe.v)
	$(call own_check,die,CHECK_DB=$(CHECK_FLOORPLAN) $(OPENROAD_CHECK) scripts/check_die.tcl)
	$(call own_check,decap,CHECK_DB=$(CHECK_ODB) $(OPENROAD_CHECK) scripts/check_decap.tcl)
	$(call own_check,spares,CHECK_DB=$(CHECK_ODB) $(OPENROAD_CHECK) scripts/check_spares.tcl)
	$(call own_check,signal_layers,CHECK_DB=$(CHECK_ODB) $(OPENROAD_CHECK) scripts/check_signal_layers.tcl)
	$(call own_check,tm2_spacing,$(KLAYOUT_PYTHON) scripts/check_tm2_spacing.py \
		$(if $(wildcard $(CHECK_GDS)),$(CHECK_GDS),$(CHECKS_DIR)/final/hornpipe.def))
	$(call own_check,pad_antenna,PAD_ANTENNA_OUT=$(CHECKS_DIR)/pad_antenna PAD_ANTENNA_TIMEOUT=$(PAD_ANTENNA_TIMEOUT) \
		timeout $$(($(PAD_ANTENNA_TIMEOUT) + 300)) $(or $(PYTHON_EXE),python3) scripts/check_pad_antenna.py $(CHECK_GDS) \
		$(CHECKS_DIR)/final/hornpipe.def)
	$(call own_check,power_activity,scripts/power_activity.sh $(CHECKS_DIR)/final/hornpipe.v)
	$(call own_check,ir,CHECK_DB=$(CHECK_ODB) CHECK_VCD_WORKLOAD=$(CHECKS_DIR)/power/workload.vcd \
		CHECK_VCD_BIST=$(CHECKS_DIR)/power/bist.vcd $(OPENROAD_CHECK) scripts/check_ir.tcl)
	@if [ -f $(CHECKS_DIR)/failed ]; then echo "own-checks: FAIL: $$(tr '\n' ' ' < $(CHECKS_DIR)/failed)"; exit 1; fi
	@echo "own-checks: PASS"

own-checks-selftest:
	@mkdir -p $(CHECKS_DIR)/selftest
	@rm -f $(CHECKS_DIR)/selftest/failed
	$(call expect_fail,xcheck,tests/cases/xcheck_unreset_frame.v,\
		XCHECK_OUT=$(CHECKS_DIR)/selftest/xcheck scripts/xcheck_reset.sh tests/cases/xcheck_unreset_frame.v,\
		unknown us_tx_frame)
	$(call expect_fail,scan_shift,tests/cases/scan_misordered.v,\
		SCAN_SHIFT_OUT=$(CHECKS_DIR)/selftest/scan_shift scripts/scan_shift.sh tests/cases/scan_misordered.v \
		tests/cases/scan_misordered_stitch.txt,after a rising-edge flop)
	$(call expect_fail,netlist_bist,tests/cases/bist_never_passes.v,\
		NETLIST_BIST_OUT=$(CHECKS_DIR)/selftest/netlist_bist NETLIST_BIST_TIMEOUT=300 \
		scripts/netlist_bist.sh tests/cases/bist_never_passes.v,BIST done in cycle .* pass 0)
	$(call expect_fail,signal_layers,tests/cases/signal_on_topmetal1.def,\
		CHECK_DB=tests/cases/signal_on_topmetal1.def $(OPENROAD_CHECK) scripts/check_signal_layers.tcl,above Metal5: high_net)
	$(call expect_fail,die,tests/cases/die_small_core.def,\
		CHECK_DB=tests/cases/die_small_core.def $(OPENROAD_CHECK) scripts/check_die.tcl,FAIL  die side)
	$(call expect_fail,decap,tests/cases/decap_short_bin.def,\
		CHECK_DB=tests/cases/decap_short_bin.def $(OPENROAD_CHECK) scripts/check_decap.tcl,bins below 5)
	$(call expect_fail,spares,tests/cases/spares_untied.def,\
		CHECK_DB=tests/cases/spares_untied.def $(OPENROAD_CHECK) scripts/check_spares.tcl,is not tied)
	$(call expect_fail,tm2_spacing,tests/cases/tm2_close_straps.def,\
		$(KLAYOUT_PYTHON) scripts/check_tm2_spacing.py tests/cases/tm2_close_straps.def,TopMetal2 spacing violations)
	$(call expect_fail,ir,tests/cases/ir_unfed_grid.def,\
		CHECK_DB=tests/cases/ir_unfed_grid.def $(OPENROAD_CHECK) scripts/check_ir.tcl,straps into the pad row)
	$(call expect_fail,pad_antenna,tests/cases/pad_antenna_marker.lyrdb,\
		PAD_ANTENNA_OUT=$(CHECKS_DIR)/selftest/pad_antenna PAD_ANTENNA_REPORT=tests/cases/pad_antenna_marker.lyrdb \
		$(KLAYOUT_PYTHON) scripts/check_pad_antenna.py - tests/cases/pad_antenna_marker.def,inside output pads)
	@if [ -f $(CHECKS_DIR)/selftest/failed ]; then \
		echo "own-checks-selftest: FAIL: $$(tr '\n' ' ' < $(CHECKS_DIR)/selftest/failed)"; exit 1; fi
	@echo "own-checks-selftest: PASS"

.PHONY: own-checks own-checks-selftest
