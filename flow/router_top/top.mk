# Router top stages

TOP_BUILD := $(BUILD)/router_top
TOP_FLOW := flow/router_top
TOP_SETUP := $(SETTINGS) $(TOP_FLOW)/setup.tcl
TOP_VIEWS := $(TOP_BUILD)/views
PARTITION_VIEWS := $(foreach part,$(PARTITIONS),$(TOP_VIEWS)/$(part).lef)

.PHONY: views-router_top synth-router_top floorplan-router_top global-place-router_top place-router_top early-router_top early-placed-router_top

# Top sources and partition stubs
$(TOP_BUILD)/synth.json: designs/router_top.json $(TOP_FLOW)/stubs.tcl $(call rtl_files,router_top)
	@mkdir -p $(@D)
	@$(call run_logged,$(YOSYS) -c $(TOP_FLOW)/stubs.tcl,$(TOP_BUILD)/stubs.log)

# Partition views, one corner a session
# They come from the routed partitions, so that each view carries its partition's own clock tree.
$(TOP_VIEWS)/%.lef: $(BUILD)/%/final.gds $(LIB)/views.tcl flow/sdc/hop_port.sdc $(SETTINGS)
	@mkdir -p $(@D)
	@for corner in slow fast typical; do \
	  $(call run_logged,DESIGN=$* CORNER=$$corner STAGE=final OUT=$(TOP_VIEWS) $(OPENROAD) $(LIB)/views.tcl,$(TOP_VIEWS)/$*_$$corner.log); \
	done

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

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/global_place.odb $(TOP_FLOW)/place.tcl $(TOP_FLOW)/fence.tcl $(LIB)/report.tcl flow/sdc/router_top.sdc $(TOP_SETUP)
	@echo "placement router_top: log $(TOP_BUILD)/place.log"
	@$(call run_logged,DESIGN=router_top $(OPENROAD) $(TOP_FLOW)/place.tcl,$(TOP_BUILD)/place.log)

global-place-router_top: $(TOP_BUILD)/global_place.odb
place-router_top: $(TOP_BUILD)/place.odb

# Early sign-off
# CI judges the synthesized netlist, which needs no partition database. The placed check runs after place-router_top.
early-router_top: $(TOP_BUILD)/synth.v regfile-views
	signoff run -j $(THREADS) signoff/router_top.toml --early $< --out $(BUILD)/signoff_early/router_top

early-placed-router_top: $(TOP_BUILD)/place.odb regfile-views
	signoff run -j $(THREADS) signoff/router_top.toml --early $< --out $(BUILD)/signoff_early/router_top_placed

# Back-end stage stamps
# As for the partitions, each stamp holds the hashes of its stage's scripts and the stamp before it. The GDS stamp also holds the partitions' own stamps, because their GDS is merged into the top's.
TOP_STAGE_FILES := $(TOP_SETUP) $(LIB)/report.tcl flow/sdc/router_top.sdc
$(call write_stamp,$(TOP_BUILD)/scan.stamp,$(TOP_STAGE_FILES) $(TOP_FLOW)/scan.tcl $(TOP_FLOW)/fence.tcl)
$(call write_stamp,$(TOP_BUILD)/cts.stamp,$(TOP_STAGE_FILES) $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/fence.tcl $(TOP_FLOW)/leaf_delay.tcl $(TOP_FLOW)/partition_clock.tcl,$(TOP_BUILD)/scan.stamp)
$(call write_stamp,$(TOP_BUILD)/repair.stamp,$(TOP_STAGE_FILES) $(TOP_FLOW)/repair.tcl $(TOP_FLOW)/fence.tcl,$(TOP_BUILD)/cts.stamp)
$(call write_stamp,$(TOP_BUILD)/route.stamp,$(TOP_STAGE_FILES) $(TOP_FLOW)/route.tcl $(LIB)/route_steps.tcl,$(TOP_BUILD)/repair.stamp)
$(call write_stamp,$(TOP_BUILD)/eco.stamp,$(TOP_STAGE_FILES) $(TOP_FLOW)/eco.tcl $(LIB)/eco_steps.tcl $(LIB)/route_steps.tcl $(TOP_FLOW)/fence.tcl $(TOP_FLOW)/leaf_delay.tcl $(TOP_FLOW)/partition_clock.tcl,$(TOP_BUILD)/route.stamp)
$(call write_stamp,$(TOP_BUILD)/eco2.stamp,$(TOP_STAGE_FILES) $(TOP_FLOW)/eco.tcl $(LIB)/eco_steps.tcl $(LIB)/route_steps.tcl $(TOP_FLOW)/fence.tcl $(TOP_FLOW)/leaf_delay.tcl $(TOP_FLOW)/partition_clock.tcl,$(TOP_BUILD)/eco.stamp)
$(call write_stamp,$(TOP_BUILD)/eco3.stamp,$(TOP_STAGE_FILES) $(TOP_FLOW)/eco.tcl $(LIB)/eco_steps.tcl $(LIB)/route_steps.tcl $(TOP_FLOW)/fence.tcl $(TOP_FLOW)/leaf_delay.tcl $(TOP_FLOW)/partition_clock.tcl,$(TOP_BUILD)/eco2.stamp)
$(call write_stamp,$(TOP_BUILD)/final.stamp,$(TOP_SETUP) $(TOP_FLOW)/final.tcl $(TOP_FLOW)/fence.tcl $(LIB)/eco_steps.tcl $(LIB)/route_steps.tcl,$(TOP_BUILD)/eco3.stamp $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/final.stamp))

.PHONY: scan-router_top cts-router_top repair-router_top route-router_top eco-router_top eco2-router_top eco3-router_top final-router_top

# Scan chains
$(TOP_BUILD)/scan.odb: $(TOP_BUILD)/scan.stamp $(TOP_BUILD)/place.odb
	@echo "scan router_top: log $(TOP_BUILD)/scan.log"
	@$(call run_logged,DESIGN=router_top $(OPENROAD) $(TOP_FLOW)/scan.tcl,$(TOP_BUILD)/scan.log)

# Clock trees and repair
$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.stamp $(TOP_BUILD)/scan.odb
	@echo "clock tree router_top: log $(TOP_BUILD)/cts.log"
	@$(call run_logged,DESIGN=router_top $(OPENROAD) $(TOP_FLOW)/cts.tcl,$(TOP_BUILD)/cts.log)

# Setup and hold repair
$(TOP_BUILD)/repair.odb: $(TOP_BUILD)/repair.stamp $(TOP_BUILD)/cts.odb
	@echo "timing repair router_top: log $(TOP_BUILD)/repair.log"
	@$(call run_logged,DESIGN=router_top $(OPENROAD) $(TOP_FLOW)/repair.tcl,$(TOP_BUILD)/repair.log)

# Routing
$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.stamp $(TOP_BUILD)/repair.odb
	@echo "routing router_top: log $(TOP_BUILD)/route.log"
	@$(call run_logged,DESIGN=router_top $(OPENROAD) $(TOP_FLOW)/route.tcl,$(TOP_BUILD)/route.log)

# Slew and hold repair on the routed top
$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco.stamp $(TOP_BUILD)/route.odb
	@echo "timing eco router_top: log $(TOP_BUILD)/eco.log"
	@$(call run_logged,DESIGN=router_top $(OPENROAD) $(TOP_FLOW)/eco.tcl,$(TOP_BUILD)/eco.log)

# A second round repairs what the first round's reroute left
$(TOP_BUILD)/eco2.odb: $(TOP_BUILD)/eco2.stamp $(TOP_BUILD)/eco.odb
	@echo "timing eco, second round router_top: log $(TOP_BUILD)/eco2.log"
	@$(call run_logged,DESIGN=router_top ECO_IN=eco ECO_OUT=eco2 $(OPENROAD) $(TOP_FLOW)/eco.tcl,$(TOP_BUILD)/eco2.log)

# A clock-only round undoes the second round's branch moves that its own extraction measured off their estimates, or copies the second round when none is off
$(TOP_BUILD)/eco3.odb: $(TOP_BUILD)/eco3.stamp $(TOP_BUILD)/eco2.odb
	@echo "clock check router_top: log $(TOP_BUILD)/eco3.log"
	@$(call run_logged,DESIGN=router_top ECO_IN=eco2 ECO_OUT=eco3 ECO_CLOCK_ONLY=1 $(OPENROAD) $(TOP_FLOW)/eco.tcl,$(TOP_BUILD)/eco3.log)

# Fill and GDS with the partitions merged
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.stamp $(TOP_BUILD)/eco3.odb $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/final.gds)
	@echo "final router_top: log $(TOP_BUILD)/final.log"
	@$(call run_logged,DESIGN=router_top $(OPENROAD) $(TOP_FLOW)/final.tcl,$(TOP_BUILD)/final.log)

scan-router_top: $(TOP_BUILD)/scan.odb
cts-router_top: $(TOP_BUILD)/cts.odb
repair-router_top: $(TOP_BUILD)/repair.odb
route-router_top: $(TOP_BUILD)/route.odb
eco-router_top: $(TOP_BUILD)/eco.odb
eco2-router_top: $(TOP_BUILD)/eco2.odb
eco3-router_top: $(TOP_BUILD)/eco3.odb
final-router_top: $(TOP_BUILD)/final.gds

# The worst setup endpoints at SS, path by path
# For the second ECO round before the final stage's Vt swaps, and for the final database, in sign-off's func and func_off modes, each on the stage's own extraction (scripts/top_setup_paths.tcl). SETUP_PATHS_SPEF_final may name sign-off's slow-corner extraction in place of the flow's.
.PHONY: top-setup-paths
SETUP_PATHS_SPEF_eco2 ?= $(TOP_BUILD)/eco2.spef
SETUP_PATHS_SPEF_final ?= $(TOP_BUILD)/final.spef
top-setup-paths: $(TOP_BUILD)/final.gds
	@mkdir -p $(TOP_BUILD)/reports
	@for stage in eco2 final; do \
	  spef=$(SETUP_PATHS_SPEF_eco2); [ $$stage = final ] && spef=$(SETUP_PATHS_SPEF_final); \
	  for mode in func func_off; do \
	    $(call run_logged,DESIGN=router_top ODB=$(TOP_BUILD)/$$stage.odb SPEF=$$spef MODE=$$mode COUNT=20 OUT=$(TOP_BUILD)/reports/setup_paths_$${stage}_$$mode.tsv $(OPENROAD) scripts/top_setup_paths.tcl,$(TOP_BUILD)/reports/setup_paths_$${stage}_$$mode.log) || exit 1; \
	  done; \
	done
