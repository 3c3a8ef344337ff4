# Physical flow, clock tree to GDS

BACKEND_DIR ?= $(BUILD)/be
BACKEND_THREADS ?= 6
BACKEND_CPUS ?= 0-$(shell echo $$(($(BACKEND_THREADS) - 1)))
BACKEND_RUN := taskset -c $(BACKEND_CPUS) openroad -no_init -no_splash -threads $(BACKEND_THREADS) -exit
KLAYOUT_RUN := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
	taskset -c $(BACKEND_CPUS) klayout -n sg13g2 -zz
FILLER_SCRIPT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/filler.py
FINAL_DIR := $(FLOW_DIR)/final

# Run one back-end OpenROAD stage: script, input checkpoint, log name
define run_backend
	@mkdir -p $(BACKEND_DIR)/reports
	@echo "flow: $(3)"
	@FLOW_OUT=$(BACKEND_DIR) FLOW_IN=$(2) THREADS=$(BACKEND_THREADS) $(BACKEND_RUN) $(1) > $(BACKEND_DIR)/$(3).log 2>&1 \
		|| { tail -20 $(BACKEND_DIR)/$(3).log; echo "flow: $(3) failed, see $(BACKEND_DIR)/$(3).log"; exit 1; }
endef

# Clock tree, then setup and hold repair at both corners
$(BACKEND_DIR)/cts.inputs: $(FLOW_DIR)/place/hornpipe.odb flow/cts.tcl flow/corners.tcl $(FLOW_COMMON) \
		$(wildcard constraints/*.sdc)
	$(record_inputs)
$(BACKEND_DIR)/cts.odb: $(BACKEND_DIR)/cts.inputs
	$(call run_backend,flow/cts.tcl,$(FLOW_DIR)/place/hornpipe.odb,cts)
	@grep "^Slack:" $(BACKEND_DIR)/cts.log

# Hold repair in shift mode
$(BACKEND_DIR)/hold.inputs: $(BACKEND_DIR)/cts.odb flow/hold.tcl flow/corners.tcl $(FLOW_COMMON) \
		$(wildcard constraints/*.sdc)
	$(record_inputs)
$(BACKEND_DIR)/hold.odb: $(BACKEND_DIR)/hold.inputs
	$(call run_backend,flow/hold.tcl,$(BACKEND_DIR)/cts.odb,hold)
	@grep "^Slack:" $(BACKEND_DIR)/hold.log

# Decap, global route, repair on its wires, antenna repair and detailed route
$(BACKEND_DIR)/route.inputs: $(BACKEND_DIR)/hold.odb flow/route.tcl flow/spare_groups.tcl flow/rebuffer_chains.tcl \
		flow/corners.tcl $(FLOW_COMMON) \
		$(wildcard constraints/*.sdc)
	$(record_inputs)
$(BACKEND_DIR)/route.odb: $(BACKEND_DIR)/route.inputs
	$(call run_backend,flow/route.tcl,$(BACKEND_DIR)/hold.odb,route)
	@grep -E "^(Decap|Slack|Route):|GRT-0096|Total .*[0-9]+ / +[0-9]+ / +[0-9]+|DRT-0199" $(BACKEND_DIR)/route.log

# Repair on extracted parasitics in func mode, then hold in shift mode, and route the repaired design again
$(BACKEND_DIR)/eco.inputs: $(BACKEND_DIR)/route.odb flow/eco.tcl flow/eco_shift.tcl flow/eco_route.tcl \
		flow/eco_checks.tcl flow/spare_groups.tcl flow/rebuffer_chains.tcl flow/corners.tcl $(FLOW_COMMON) \
		$(wildcard constraints/*.sdc)
	$(record_inputs)
$(BACKEND_DIR)/eco.odb: $(BACKEND_DIR)/eco.inputs
	$(call run_backend,flow/eco.tcl,$(BACKEND_DIR)/route.odb,eco)
	@grep -E "^(Slack|ECO):" $(BACKEND_DIR)/eco.log
	$(call run_backend,flow/eco_shift.tcl,$(BACKEND_DIR)/eco_func.odb,eco_shift)
	@grep -E "^(Slack|Shift hold):" $(BACKEND_DIR)/eco_shift.log
	$(call run_backend,flow/eco_route.tcl,$(BACKEND_DIR)/eco_shift.odb,eco_route)
	@grep -E "^(Slack|ECO):|DRT-0199" $(BACKEND_DIR)/eco_route.log

# Antenna ECO on the routed design: diodes beside the gates that the kit's stricter antenna reading marks, with
# only the touched nets routed again
$(BACKEND_DIR)/eco_antenna.inputs: $(BACKEND_DIR)/eco.odb flow/eco_antenna.tcl $(FLOW_COMMON)
	$(record_inputs)
$(BACKEND_DIR)/eco_antenna.odb: $(BACKEND_DIR)/eco_antenna.inputs
	$(call run_backend,flow/eco_antenna.tcl,$(BACKEND_DIR)/eco.odb,eco_antenna)
	@grep -E "^ECO:|DRT-0199" $(BACKEND_DIR)/eco_antenna.log

# Fill cells and the final database, DEF and netlist, with the decap share measured on them
$(BACKEND_DIR)/finish.inputs: $(BACKEND_DIR)/eco_antenna.odb flow/finish.tcl $(FLOW_COMMON) scripts/check_decap.tcl
	$(record_inputs)
$(BACKEND_DIR)/final.odb: $(BACKEND_DIR)/finish.inputs
	$(call run_backend,flow/finish.tcl,$(BACKEND_DIR)/eco_antenna.odb,finish)
	@grep "^Finish:" $(BACKEND_DIR)/finish.log
	@CHECK_DB=$@ $(BACKEND_RUN) scripts/check_decap.tcl > $(BACKEND_DIR)/check_decap.log 2>&1 \
		|| { tail -20 $(BACKEND_DIR)/check_decap.log; exit 1; }
	@grep -E "^(check_decap|FIGURE)" $(BACKEND_DIR)/check_decap.log

# Stream with bond pads and seal ring, then the kit's metal fill and the fill between routes
$(BACKEND_DIR)/gds.inputs: $(BACKEND_DIR)/final.odb flow/gds.py flow/metal_fill.py
	$(record_inputs)
$(BACKEND_DIR)/hornpipe.gds: $(BACKEND_DIR)/gds.inputs
	@echo "flow: gds"
	@$(KLAYOUT_RUN) -r flow/gds.py -rd def_file=$(BACKEND_DIR)/final.def -rd top=hornpipe \
		-rd output=$(BACKEND_DIR)/stream.gds > $(BACKEND_DIR)/gds.log 2>&1 \
		|| { tail -20 $(BACKEND_DIR)/gds.log; echo "flow: gds failed"; exit 1; }
	@grep "^gds:" $(BACKEND_DIR)/gds.log
	@echo "flow: metal fill"
	@$(KLAYOUT_RUN) -r $(FILLER_SCRIPT) -rd no_activ -rd output_file=$(BACKEND_DIR)/kit_fill.gds \
		$(BACKEND_DIR)/stream.gds > $(BACKEND_DIR)/fill.log 2>&1 \
		|| { tail -20 $(BACKEND_DIR)/fill.log; echo "flow: metal fill failed"; exit 1; }
	@echo "flow: metal fill between routes"
	@$(KLAYOUT_RUN) -r flow/metal_fill.py -rd input=$(BACKEND_DIR)/kit_fill.gds -rd output=$@ \
		-rd threads=$(BACKEND_THREADS) > $(BACKEND_DIR)/metal_fill.log 2>&1 \
		|| { tail -20 $(BACKEND_DIR)/metal_fill.log; echo "flow: metal fill between routes failed"; exit 1; }
	@grep "^metal fill:" $(BACKEND_DIR)/metal_fill.log

# Hand the final views to sign-off
$(FINAL_DIR)/hornpipe.gds: $(BACKEND_DIR)/hornpipe.gds
	@mkdir -p $(@D)
	@cp $(BACKEND_DIR)/final.odb $(FINAL_DIR)/hornpipe.odb
	@cp $(BACKEND_DIR)/final.v $(FINAL_DIR)/hornpipe.v
	@cp $< $@

cts: $(BACKEND_DIR)/cts.odb
hold: $(BACKEND_DIR)/hold.odb
route: $(BACKEND_DIR)/route.odb
eco: $(BACKEND_DIR)/eco.odb
eco-antenna: $(BACKEND_DIR)/eco_antenna.odb
gds: $(FINAL_DIR)/hornpipe.gds

.PHONY: cts hold route eco eco-antenna gds
