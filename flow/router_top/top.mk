# Router top stages

TOP_BUILD := $(BUILD)/router_top
TOP_FLOW := flow/router_top
TOP_SETUP := $(SETTINGS) $(TOP_FLOW)/setup.tcl
VIEW_STAGE ?= place
TOP_VIEWS := $(TOP_BUILD)/views
PARTITION_VIEWS := $(foreach part,$(PARTITIONS),$(TOP_VIEWS)/$(part).lef)

.PHONY: views-router_top synth-router_top floorplan-router_top global-place-router_top place-router_top early-router_top early-placed-router_top

# Top sources and partition stubs
$(TOP_BUILD)/synth.json: designs/router_top.json $(TOP_FLOW)/stubs.tcl $(call rtl_files,router_top)
	@mkdir -p $(@D)
	@$(call run_logged,$(YOSYS) -c $(TOP_FLOW)/stubs.tcl,$(TOP_BUILD)/stubs.log)

# Partition views, one corner a session
$(TOP_VIEWS)/%.lef: $(BUILD)/%/$(VIEW_STAGE).odb $(LIB)/top_views.tcl flow/sdc/hop_port.sdc $(SETTINGS)
	@mkdir -p $(@D)
	@$(call run_logged,PARTITION=$* CORNER=slow STAGE=$(VIEW_STAGE) $(OPENROAD) $(LIB)/top_views.tcl,$(TOP_VIEWS)/$*_slow.log)
	@$(call run_logged,PARTITION=$* CORNER=fast STAGE=$(VIEW_STAGE) $(OPENROAD) $(LIB)/top_views.tcl,$(TOP_VIEWS)/$*_fast.log)
	@$(call run_logged,PARTITION=$* CORNER=typical STAGE=$(VIEW_STAGE) $(OPENROAD) $(LIB)/top_views.tcl,$(TOP_VIEWS)/$*_typical.log)

views-router_top: $(PARTITION_VIEWS)

# Synthesis with the partitions as black boxes
$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.json $(LIB)/top_synth.tcl $(TOP_SETUP)
	@echo "synth router_top: log $(TOP_BUILD)/synth.log"
	@$(call run_logged,DESIGN=router_top DESIGN_JSON=$(TOP_BUILD)/synth.json $(YOSYS) -c $(LIB)/top_synth.tcl,$(TOP_BUILD)/synth.log)
	@grep -E "cells$$|Chip area" $(TOP_BUILD)/synth_stat.txt

synth-router_top: $(TOP_BUILD)/synth.v

# Floorplan and power grid
$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/synth.v $(PARTITION_VIEWS) $(LIB)/floorplan.tcl $(TOP_FLOW)/floorplan.tcl $(TOP_SETUP)
	@echo "floorplan router_top: log $(TOP_BUILD)/floorplan.log"
	@$(call run_logged,DESIGN=router_top $(OPENROAD) $(LIB)/floorplan.tcl,$(TOP_BUILD)/floorplan.log)

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/floorplan.odb $(TOP_FLOW)/pdn.tcl $(TOP_SETUP)
	@echo "power grid router_top: log $(TOP_BUILD)/pdn.log"
	@$(call run_logged,DESIGN=router_top $(OPENROAD) $(TOP_FLOW)/pdn.tcl,$(TOP_BUILD)/pdn.log)

floorplan-router_top: $(TOP_BUILD)/pdn.odb

# Placement and repair
$(TOP_BUILD)/global_place.odb: $(TOP_BUILD)/pdn.odb $(TOP_FLOW)/global_place.tcl flow/sdc/router_top.sdc $(TOP_SETUP)
	@echo "global placement router_top: log $(TOP_BUILD)/global_place.log"
	@$(call run_logged,DESIGN=router_top $(OPENROAD) $(TOP_FLOW)/global_place.tcl,$(TOP_BUILD)/global_place.log)

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/global_place.odb $(TOP_FLOW)/place.tcl $(LIB)/report.tcl flow/sdc/router_top.sdc $(TOP_SETUP)
	@echo "placement router_top: log $(TOP_BUILD)/place.log"
	@$(call run_logged,DESIGN=router_top $(OPENROAD) $(TOP_FLOW)/place.tcl,$(TOP_BUILD)/place.log)

global-place-router_top: $(TOP_BUILD)/global_place.odb
place-router_top: $(TOP_BUILD)/place.odb

# Early sign-off
# CI judges the synthesized netlist, which needs no partition database. The placed check runs after place-router_top.
early-router_top: $(TOP_BUILD)/synth.v
	signoff run -j $(THREADS) signoff/router_top.toml --early $< --out $(BUILD)/signoff_early/router_top

early-placed-router_top: $(TOP_BUILD)/place.odb
	signoff run -j $(THREADS) signoff/router_top.toml --early $< --out $(BUILD)/signoff_early/router_top_placed
