# Back-end stages of the partitions

.PHONY: route signoff

# Stage stamps
define backend_stamps
$(call write_stamp,$(BUILD)/$(1)/scan.stamp,$(SETTINGS) $(LIB)/scan.tcl $(LIB)/report.tcl flow/$(1)/setup.tcl flow/sdc/hop_port.sdc,$(BUILD)/$(1)/place.stamp)
$(call write_stamp,$(BUILD)/$(1)/cts.stamp,$(SETTINGS) $(LIB)/cts.tcl $(LIB)/report.tcl flow/$(1)/setup.tcl flow/sdc/hop_port.sdc,$(BUILD)/$(1)/scan.stamp)
$(call write_stamp,$(BUILD)/$(1)/route.stamp,$(SETTINGS) $(LIB)/route.tcl $(LIB)/report.tcl flow/$(1)/setup.tcl flow/sdc/hop_port.sdc,$(BUILD)/$(1)/cts.stamp)
$(call write_stamp,$(BUILD)/$(1)/final.stamp,$(SETTINGS) $(LIB)/final.tcl flow/$(1)/setup.tcl,$(BUILD)/$(1)/route.stamp)
endef
$(foreach partition,$(PARTITIONS),$(eval $(call backend_stamps,$(partition))))

# Stages
$(BUILD)/%/scan.odb: $(BUILD)/%/scan.stamp $(BUILD)/%/place.odb
	@echo "scan $*: log $(BUILD)/$*/scan.log"
	@$(call run_logged,DESIGN=$* $(OPENROAD) $(LIB)/scan.tcl,$(BUILD)/$*/scan.log)

$(BUILD)/%/cts.odb: $(BUILD)/%/cts.stamp $(BUILD)/%/scan.odb
	@echo "clock tree $*: log $(BUILD)/$*/cts.log"
	@$(call run_logged,DESIGN=$* $(OPENROAD) $(LIB)/cts.tcl,$(BUILD)/$*/cts.log)

$(BUILD)/%/route.odb: $(BUILD)/%/route.stamp $(BUILD)/%/cts.odb
	@echo "routing $*: log $(BUILD)/$*/route.log"
	@$(call run_logged,DESIGN=$* $(OPENROAD) $(LIB)/route.tcl,$(BUILD)/$*/route.log)

$(BUILD)/%/final.gds: $(BUILD)/%/final.stamp $(BUILD)/%/route.odb
	@echo "final $*: log $(BUILD)/$*/final.log"
	@$(call run_logged,DESIGN=$* $(OPENROAD) $(LIB)/final.tcl,$(BUILD)/$*/final.log)

# Targets by partition
scan-%: $(BUILD)/%/scan.odb ;
cts-%: $(BUILD)/%/cts.odb ;
route-%: $(BUILD)/%/route.odb ;
final-%: $(BUILD)/%/final.gds ;
route: $(addprefix final-,$(PARTITIONS))

# Sign-off of a routed partition
signoff-%: $(BUILD)/%/final.gds
	signoff run -j $(THREADS) signoff/$*.toml --out $(BUILD)/signoff/$*
signoff: $(addprefix signoff-,$(PARTITIONS))

# Layout pictures of the routed partitions
runs/%_route.png: $(BUILD)/%/route.odb
	@ODB=$< BOXES=$(BUILD)/$*/route_boxes.txt $(OPENROAD) $(LIB)/write_boxes.tcl | grep "^flow:"
	$(PYTHON_EXE) scripts/layout_image.py $(BUILD)/$*/route_boxes.txt $@
