# Build from RTL to detailed placement; every output lands under build/

BUILD := build
SYNTH_DIR := $(BUILD)/synth
FLOW_BUILD := $(BUILD)/flow
FLOW_DIR := flow

RTL_FILES := $(sort $(wildcard rtl/*.v))
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
THREADS ?= 8

# Floorplan
CORE_UTILIZATION := 0.62
ASPECT := 1.3
CORE_MARGIN := 10.0
WEST_STRIP := 30.0
MACRO_GAP := 20.0
HALO := 10.0
EGRESS_SHARE := 0.2
SIGNAL_LAYERS := Metal2-Metal5
FLOORPLAN_SETTINGS := $(CORE_UTILIZATION) $(ASPECT) $(CORE_MARGIN) $(WEST_STRIP) $(MACRO_GAP) $(HALO) $(EGRESS_SHARE) $(SIGNAL_LAYERS)

# Scan
CORE_CHAINS := 15

# Placement
PLACE_DENSITY := 0.65

export PLATFORM_DIR SRAM_DIR MACROS THREADS FLOW_DIR CORE_UTILIZATION ASPECT CORE_MARGIN \
	WEST_STRIP MACRO_GAP HALO EGRESS_SHARE SIGNAL_LAYERS CORE_CHAINS PLACE_DENSITY
export SDC_FILE := $(SDC_FUNC)

.PHONY: synth floorplan place picture check-floorplan clean-flow FORCE

synth: $(SYNTH_DIR)/cell_count.txt
floorplan: $(FLOW_BUILD)/1_floorplan.odb
place: $(FLOW_BUILD)/6_detail_place.odb
picture: $(FLOW_BUILD)/placed.png
check-floorplan: $(FLOW_BUILD)/6_detail_place.odb
	python3 scripts/check_floorplan.py --def $(FLOW_BUILD)/6_detail_place.def \
		--start-def $(FLOW_BUILD)/2_scan_swap.def \
		--lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(MACROS),--lef $(SRAM_DIR)/lef/$(macro).lef) \
		--utilization $(CORE_UTILIZATION) --aspect $(ASPECT) --halo $(HALO) \
		--signal-layers $(SIGNAL_LAYERS) --core-chains $(CORE_CHAINS)

# Stages rerun when the content of their inputs or settings changed, not
# when only a date moved: each has a file of checksums that is rewritten
# only if it differs.
content_stamp = mkdir -p $(dir $@) && { sha256sum $(1); echo '$(2)'; } > $@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl,$(MACROS))

include tools/flow.mk

$(SYNTH_DIR)/cell_count.txt: $(SYNTH_DIR)/ief.v
	awk '$$3 ~ /^sg13g2_/ { all += $$1; if ($$3 !~ /^sg13g2_(buf|inv)_/) logic += $$1 } \
		$$3 ~ /^sg13g2_(buf|inv)_/ { buffers += $$1 } $$3 ~ /^sg13g2_s?dfr/ { flops += $$1 } \
		$$3 ~ /^sg13g2_slgcp/ { gates += $$1 } \
		END { printf "cells %d\nwithout buffers and inverters %d\nbuffers and inverters %d\nflip-flops %d\nclock gates %d\n", \
		all, logic, buffers, flops, gates }' $(SYNTH_DIR)/cell_usage.txt > $@
	cat $@

$(FLOW_BUILD)/1_floorplan.sha256: $(SYNTH_DIR)/ief.v FORCE
	$(call content_stamp,$< $(SDC_FUNC) $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/load.tcl,$(FLOORPLAN_SETTINGS))
$(FLOW_BUILD)/1_floorplan.odb: STAGE_INPUT = $(SYNTH_DIR)/ief.v
$(FLOW_BUILD)/1_floorplan.odb: $(FLOW_BUILD)/1_floorplan.sha256
	$(call layout_stage,$(FLOW_DIR)/floorplan.tcl)

$(FLOW_BUILD)/2_scan_swap.sha256: $(FLOW_BUILD)/1_floorplan.odb FORCE
	$(call content_stamp,$< $(FLOW_DIR)/scan_swap.tcl,)
$(FLOW_BUILD)/2_scan_swap.odb: STAGE_INPUT = $(FLOW_BUILD)/1_floorplan.odb
$(FLOW_BUILD)/2_scan_swap.odb: $(FLOW_BUILD)/2_scan_swap.sha256
	$(call layout_stage,$(FLOW_DIR)/scan_swap.tcl)

$(FLOW_BUILD)/3_power_grid.sha256: $(FLOW_BUILD)/2_scan_swap.odb FORCE
	$(call content_stamp,$< $(FLOW_DIR)/power_grid.tcl,)
$(FLOW_BUILD)/3_power_grid.odb: STAGE_INPUT = $(FLOW_BUILD)/2_scan_swap.odb
$(FLOW_BUILD)/3_power_grid.odb: $(FLOW_BUILD)/3_power_grid.sha256
	$(call layout_stage,$(FLOW_DIR)/power_grid.tcl)

$(FLOW_BUILD)/4_global_place.sha256: $(FLOW_BUILD)/3_power_grid.odb FORCE
	$(call content_stamp,$< $(FLOW_DIR)/global_place.tcl $(FLOW_DIR)/load.tcl $(SDC_FUNC),$(PLACE_DENSITY))
$(FLOW_BUILD)/4_global_place.odb: STAGE_INPUT = $(FLOW_BUILD)/3_power_grid.odb
$(FLOW_BUILD)/4_global_place.odb: $(FLOW_BUILD)/4_global_place.sha256
	$(call layout_stage,$(FLOW_DIR)/global_place.tcl)

$(FLOW_BUILD)/5_scan_stitch.sha256: $(FLOW_BUILD)/4_global_place.odb FORCE
	$(call content_stamp,$< $(FLOW_DIR)/scan_stitch.tcl,$(CORE_CHAINS))
$(FLOW_BUILD)/5_scan_stitch.odb: STAGE_INPUT = $(FLOW_BUILD)/4_global_place.odb
$(FLOW_BUILD)/5_scan_stitch.odb: $(FLOW_BUILD)/5_scan_stitch.sha256
	$(call layout_stage,$(FLOW_DIR)/scan_stitch.tcl)

$(FLOW_BUILD)/6_detail_place.sha256: $(FLOW_BUILD)/5_scan_stitch.odb FORCE
	$(call content_stamp,$< $(FLOW_DIR)/detail_place.tcl $(FLOW_DIR)/load.tcl $(SDC_FUNC),)
$(FLOW_BUILD)/6_detail_place.odb: STAGE_INPUT = $(FLOW_BUILD)/5_scan_stitch.odb
$(FLOW_BUILD)/6_detail_place.odb: $(FLOW_BUILD)/6_detail_place.sha256
	$(call layout_stage,$(FLOW_DIR)/detail_place.tcl)

$(FLOW_BUILD)/placed.png: $(FLOW_BUILD)/6_detail_place.odb $(FLOW_DIR)/picture.tcl
	$(call picture,$(FLOW_DIR)/picture.tcl)

clean-flow:
	rm -rf $(SYNTH_DIR) $(FLOW_BUILD)
