# Hand-off views

VIEWS_DIR ?= $(BUILD)/views
VIEWS_SOURCE := $(FLOW_DIR)/final
VIEWS_THREADS ?= 2
VIEWS_RUN := openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES := func shift bist
VIEW_SPEF := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/hornpipe_$(corner).spef)
VIEW_LIB := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/hornpipe_$(corner).lib)
VIEW_SDC := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/hornpipe_$(mode).sdc)
IR_NODES := $(BUILD)/checks/ir
IR_DEF := $(BUILD)/checks/final/hornpipe.def
VIEW_IR := $(foreach load,workload bist,$(foreach net,VDD VSS,$(VIEWS_DIR)/hornpipe_ir_$(load)_$(net).csv))

# Run one OpenROAD view session: view, log name, extra environment
# A failed session removes its target, so that a partly written view is never taken as up to date.
define run_view
	@mkdir -p $(VIEWS_DIR)
	@echo "views: $(2)"
	@VIEWS_IN=$(VIEWS_SOURCE)/hornpipe.odb VIEWS_OUT=$(VIEWS_DIR) VIEW=$(1) THREADS=$(VIEWS_THREADS) $(3) \
		$(VIEWS_RUN) flow/views.tcl > $(VIEWS_DIR)/$(2).log 2>&1 \
		|| { rm -f $@; tail -20 $(VIEWS_DIR)/$(2).log; echo "views: $(2) failed, see $(VIEWS_DIR)/$(2).log"; exit 1; }
	@grep "^Views:" $(VIEWS_DIR)/$(2).log
endef

# Stop when the back end has not written the final database
$(VIEWS_SOURCE)/hornpipe.odb:
	@echo "views: $@ is missing, run make gds first"
	@exit 1

# Layout as streamed, with bond pads, seal ring and metal fill
$(VIEWS_DIR)/hornpipe.gds: $(VIEWS_SOURCE)/hornpipe.odb
	@test -f $(VIEWS_SOURCE)/hornpipe.gds || { echo "views: $(VIEWS_SOURCE)/hornpipe.gds is missing"; exit 1; }
	@mkdir -p $(@D)
	@echo "views: gds"
	@cp $(VIEWS_SOURCE)/hornpipe.gds $@

# Abstract and netlist
$(VIEWS_DIR)/hornpipe.lef: $(VIEWS_SOURCE)/hornpipe.odb flow/views.tcl
	$(call run_view,lef,lef)
$(VIEWS_DIR)/hornpipe.v: $(VIEWS_SOURCE)/hornpipe.odb flow/views.tcl
	$(call run_view,netlist,netlist)

# Pad order, ports, pad pins and bond pads
$(VIEWS_DIR)/hornpipe_pinout.csv: $(VIEWS_SOURCE)/hornpipe.odb $(VIEWS_DIR)/hornpipe.gds flow/views.tcl scripts/pinout.py
	$(call run_view,pinout,pinout)
	@$(or $(PYTHON_EXE),python3) scripts/pinout.py $(VIEWS_DIR)/pinout_pads.csv $(VIEWS_DIR)/hornpipe.gds $@ \
		> $(VIEWS_DIR)/bond_pads.log 2>&1 || { rm -f $@; cat $(VIEWS_DIR)/bond_pads.log; exit 1; }
	@cat $(VIEWS_DIR)/bond_pads.log

# IR drop maps of each workload and rail, binned from the node voltages of the own IR check
# The check needs the final netlist's simulated activity, so the maps take its output rather than run it again.
$(VIEW_IR): $(VIEWS_DIR)/hornpipe_ir_%.csv: $(VIEWS_SOURCE)/hornpipe.odb scripts/ir_map.py
	@for input in $(IR_NODES)/$*.csv $(IR_DEF); do \
		test -f $$input || { echo "views: $$input is missing, run make own-checks first"; exit 1; }; \
		test $$input -nt $< || { echo "views: $$input is older than $<, run make own-checks again"; exit 1; }; \
	done
	@mkdir -p $(@D)
	@echo "views: ir_$*"
	@$(or $(PYTHON_EXE),python3) scripts/ir_map.py $(IR_NODES)/$*.csv $(IR_DEF) $(basename $@) > $(VIEWS_DIR)/ir_$*.log 2>&1 \
		|| { rm -f $@; tail -5 $(VIEWS_DIR)/ir_$*.log; echo "views: ir_$* failed"; exit 1; }
	@grep "worst" $(VIEWS_DIR)/ir_$*.log

# Constraints for each mode
$(VIEW_SDC): $(VIEWS_DIR)/hornpipe_%.sdc: $(VIEWS_SOURCE)/hornpipe.odb flow/views.tcl constraints/hornpipe_%.sdc \
		constraints/hornpipe_common.sdc
	$(call run_view,sdc,sdc_$*,MODE=$*)

# Extracted parasitics for each corner
$(VIEW_SPEF): $(VIEWS_DIR)/hornpipe_%.spef: $(VIEWS_SOURCE)/hornpipe.odb flow/views.tcl
	$(call run_view,spef,spef_$*,CORNER=$*)

# Timing model for each corner, in func mode on its own parasitics
$(VIEW_LIB): $(VIEWS_DIR)/hornpipe_%.lib: $(VIEWS_DIR)/hornpipe_%.spef $(VIEWS_SOURCE)/hornpipe.odb flow/views.tcl \
		constraints/hornpipe_func.sdc constraints/hornpipe_common.sdc
	$(call run_view,lib,lib_$*,CORNER=$*)

views: $(VIEWS_DIR)/hornpipe.gds $(VIEWS_DIR)/hornpipe.lef $(VIEWS_DIR)/hornpipe.v $(VIEWS_DIR)/hornpipe_pinout.csv \
	$(VIEW_SDC) $(VIEW_SPEF) $(VIEW_LIB) $(VIEW_IR)

.PHONY: views
