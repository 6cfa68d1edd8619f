# Build from RTL to the routed layout; every output lands under build/

BUILD := build
SYNTH_DIR := $(BUILD)/synth
FLOW_BUILD := $(BUILD)/flow
FLOW_DIR := flow

RTL_FILES := $(sort $(wildcard rtl/*.v))
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
# The layout reads the functional mode with the test pins free
SDC_LAYOUT := constraints/flow.sdc
SDC_LAYOUT_FILES := $(SDC_LAYOUT) $(SDC_FUNC)

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
# The layout repeats only at the same thread count; route9 was built at six
THREADS ?= 6

# Synthesis: the most flip-flops that one inferred clock gate may clock
# (the clock power section of the specification)
GATE_MAX_BITS := 8
SYNTH_SETTINGS := $(MACROS) $(GATE_MAX_BITS)

# Floorplan
# The outline of release 1.0, which the frozen RTL gave at 62% starting
# utilization and an aspect ratio of 1.3; later netlists fit into it.
CORE_UTILIZATION := 0.62
DIE_WIDTH := 3060.48
DIE_HEIGHT := 2358.72
CORE_MARGIN := 10.0
WEST_STRIP := 30.0
MACRO_GAP := 20.0
COLUMN_GAP := 100.0
EAST_GAP := 20.0
# Gap between the back-to-back ring rows (two cell rows), and the least gap
# between any two macros that the floorplan check accepts
BACK_GAP := 7.56
MACRO_SPACING := 5.0
HALO := 10.0
EGRESS_SHARE := 0.2
SIGNAL_LAYERS := Metal2-Metal5
FLOORPLAN_SETTINGS := $(CORE_UTILIZATION) $(DIE_WIDTH) $(DIE_HEIGHT) $(CORE_MARGIN) $(WEST_STRIP) $(MACRO_GAP) $(COLUMN_GAP) $(EAST_GAP) $(BACK_GAP) $(HALO) $(EGRESS_SHARE) $(SIGNAL_LAYERS)

# Scan
CORE_CHAINS := 15

# Placement
PLACE_DENSITY := 0.65
# Tie cells: pins for one tie cell (the Liberty fanout limit of 8 binds tie
# outputs too), and the tile that bounds its net (um)
TIE_FANOUT := 8
TIE_TILE := 50

# Clock trees
CTS_MAX_SKEW := 0.3
CTS_SINK_SLEW := 0.22
CTS_SETTINGS := $(CTS_MAX_SKEW) $(CTS_SINK_SLEW)

# Repair behind the trees
SLEW_MARGIN := 20
CAP_MARGIN := 10
SETUP_MARGIN := 0.1
HOLD_MARGIN := 0.1
ROUTED_HOLD_MARGIN := 0.05
REPAIR_SETTINGS := $(SLEW_MARGIN) $(CAP_MARGIN) $(SETUP_MARGIN) $(HOLD_MARGIN) $(ROUTED_HOLD_MARGIN)

# Routing
FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
# Supply via stacks closer than this to a macro's signal pin are taken out
PIN_VIA_CLEARANCE := 2.0
ROUTE_SETTINGS := $(SIGNAL_LAYERS) $(PIN_VIA_CLEARANCE)

# ECO on the routed database
# Nets to route again in the ECO. Sign-off on route3 (run full3) read a net
# that the router had closed as open in its extraction, and route9 routed it
# again; the names belong to one netlist, and the current one needs none.
ECO_TRUNK_BUFFER := sg13g2_buf_16
ECO_REROUTE_NETS :=
ECO_SETUP_MARGIN := 0.0
ECO_CAP_SHARE := 0.04
ECO_SETTINGS := $(ECO_TRUNK_BUFFER) $(ECO_REROUTE_NETS) $(ECO_SETUP_MARGIN) $(ECO_CAP_SHARE)

# Clock limits for the report
LATENCY_LIMIT := 3.0
SKEW_LIMIT := 0.6
HOLD_SHARE_LIMIT := 2.0

export PLATFORM_DIR SRAM_DIR MACROS GATE_MAX_BITS THREADS FLOW_DIR CORE_UTILIZATION DIE_WIDTH DIE_HEIGHT CORE_MARGIN \
	WEST_STRIP MACRO_GAP COLUMN_GAP EAST_GAP BACK_GAP HALO EGRESS_SHARE SIGNAL_LAYERS CORE_CHAINS PLACE_DENSITY \
	TIE_FANOUT TIE_TILE CTS_MAX_SKEW CTS_SINK_SLEW SLEW_MARGIN CAP_MARGIN SETUP_MARGIN HOLD_MARGIN ROUTED_HOLD_MARGIN FILL_CELLS \
	ECO_TRUNK_BUFFER ECO_REROUTE_NETS PIN_VIA_CLEARANCE ECO_SETUP_MARGIN ECO_CAP_SHARE
export SDC_FILE := $(SDC_LAYOUT)

# route-gate and signoff are checks, not files
.PHONY: route-gate clock-gate signoff signoff-base
.PHONY: synth floorplan place cts global-route route eco final clock-report picture \
	check-floorplan views clean-flow FORCE

synth: $(SYNTH_DIR)/cell_count.txt
floorplan: $(FLOW_BUILD)/1_floorplan.odb
place: $(FLOW_BUILD)/6_detail_place.odb
cts: $(FLOW_BUILD)/8_post_cts.odb
global-route: $(FLOW_BUILD)/9_global_route.odb
route: $(FLOW_BUILD)/10_detail_route.odb
eco: $(FLOW_BUILD)/11_eco.odb
final: $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final.v
clock-report: $(FLOW_BUILD)/clock_report.pass
picture: $(FLOW_BUILD)/placed.png $(FLOW_BUILD)/routed.png
check-floorplan: $(FLOW_BUILD)/6_detail_place.odb
	python3 scripts/check_floorplan.py --def $(FLOW_BUILD)/6_detail_place.def \
		--start-def $(FLOW_BUILD)/2_scan_swap.def \
		--lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(MACROS),--lef $(SRAM_DIR)/lef/$(macro).lef) \
		--utilization $(CORE_UTILIZATION) --die $(DIE_WIDTH) $(DIE_HEIGHT) --halo $(HALO) --macro-spacing $(MACRO_SPACING) \
		--signal-layers $(SIGNAL_LAYERS) --core-chains $(CORE_CHAINS)

# Stages rerun when the content of their inputs or settings changed, not
# when only a date moved: each has a file of checksums that is rewritten
# only if it differs.
content_stamp = mkdir -p $(dir $@) && { sha256sum $(1); echo '$(2)'; } > $@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl,$(SYNTH_SETTINGS))

include tools/flow.mk
include tools/checks.mk

$(SYNTH_DIR)/cell_count.txt: $(SYNTH_DIR)/ief.v
	awk '$$3 ~ /^sg13g2_/ { all += $$1; if ($$3 !~ /^sg13g2_(buf|inv)_/) logic += $$1 } \
		$$3 ~ /^sg13g2_(buf|inv)_/ { buffers += $$1 } $$3 ~ /^sg13g2_s?dfr/ { flops += $$1 } \
		$$3 ~ /^sg13g2_slgcp/ { gates += $$1 } \
		END { printf "cells %d\nwithout buffers and inverters %d\nbuffers and inverters %d\nflip-flops %d\nclock gates %d\n", \
		all, logic, buffers, flops, gates }' $(SYNTH_DIR)/cell_usage.txt > $@
	cat $@

$(FLOW_BUILD)/1_floorplan.sha256: $(SYNTH_DIR)/ief.v FORCE
	$(call content_stamp,$< $(SDC_LAYOUT_FILES) $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/load.tcl,$(FLOORPLAN_SETTINGS))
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
	$(call content_stamp,$< $(FLOW_DIR)/global_place.tcl $(FLOW_DIR)/load.tcl $(SDC_LAYOUT_FILES),$(PLACE_DENSITY))
$(FLOW_BUILD)/4_global_place.odb: STAGE_INPUT = $(FLOW_BUILD)/3_power_grid.odb
$(FLOW_BUILD)/4_global_place.odb: $(FLOW_BUILD)/4_global_place.sha256
	$(call layout_stage,$(FLOW_DIR)/global_place.tcl)

$(FLOW_BUILD)/5_scan_stitch.sha256: $(FLOW_BUILD)/4_global_place.odb FORCE
	$(call content_stamp,$< $(FLOW_DIR)/scan_stitch.tcl,$(CORE_CHAINS))
$(FLOW_BUILD)/5_scan_stitch.odb: STAGE_INPUT = $(FLOW_BUILD)/4_global_place.odb
$(FLOW_BUILD)/5_scan_stitch.odb: $(FLOW_BUILD)/5_scan_stitch.sha256
	$(call layout_stage,$(FLOW_DIR)/scan_stitch.tcl)

$(FLOW_BUILD)/6_detail_place.sha256: $(FLOW_BUILD)/5_scan_stitch.odb FORCE
	$(call content_stamp,$< $(FLOW_DIR)/detail_place.tcl $(FLOW_DIR)/tie_share.tcl $(FLOW_DIR)/capture_place.tcl $(FLOW_DIR)/load.tcl $(SDC_LAYOUT_FILES),$(TIE_FANOUT) $(TIE_TILE))
$(FLOW_BUILD)/6_detail_place.odb: STAGE_INPUT = $(FLOW_BUILD)/5_scan_stitch.odb
$(FLOW_BUILD)/6_detail_place.odb: $(FLOW_BUILD)/6_detail_place.sha256
	$(call layout_stage,$(FLOW_DIR)/detail_place.tcl)

$(FLOW_BUILD)/7_cts.sha256: $(FLOW_BUILD)/6_detail_place.odb FORCE
	$(call content_stamp,$< $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/load_corners.tcl $(FLOW_DIR)/via_resistance.tcl $(SDC_LAYOUT_FILES),$(CTS_SETTINGS))
$(FLOW_BUILD)/7_cts.odb: STAGE_INPUT = $(FLOW_BUILD)/6_detail_place.odb
$(FLOW_BUILD)/7_cts.odb: $(FLOW_BUILD)/7_cts.sha256
	$(call layout_stage,$(FLOW_DIR)/cts.tcl)

$(FLOW_BUILD)/8_post_cts.sha256: $(FLOW_BUILD)/7_cts.odb FORCE
	$(call content_stamp,$< $(FLOW_DIR)/post_cts.tcl $(FLOW_DIR)/load_corners.tcl $(FLOW_DIR)/via_resistance.tcl $(SDC_LAYOUT_FILES),$(REPAIR_SETTINGS))
$(FLOW_BUILD)/8_post_cts.odb: STAGE_INPUT = $(FLOW_BUILD)/7_cts.odb
$(FLOW_BUILD)/8_post_cts.odb: $(FLOW_BUILD)/8_post_cts.sha256
	$(call layout_stage,$(FLOW_DIR)/post_cts.tcl)

$(FLOW_BUILD)/9_global_route.sha256: $(FLOW_BUILD)/8_post_cts.odb FORCE
	$(call content_stamp,$< $(FLOW_DIR)/global_route.tcl $(FLOW_DIR)/pin_vias.tcl $(FLOW_DIR)/load_corners.tcl $(FLOW_DIR)/via_resistance.tcl $(SDC_LAYOUT_FILES) $(ROUTE_HOOKS),$(ROUTE_SETTINGS) $(REPAIR_SETTINGS))
$(FLOW_BUILD)/9_global_route.odb: STAGE_INPUT = $(FLOW_BUILD)/8_post_cts.odb
$(FLOW_BUILD)/9_global_route.odb: $(FLOW_BUILD)/9_global_route.sha256
	$(call layout_stage,$(FLOW_DIR)/global_route.tcl)

$(FLOW_BUILD)/10_detail_route.sha256: $(FLOW_BUILD)/9_global_route.odb FORCE
	$(call content_stamp,$< $(FLOW_DIR)/detail_route.tcl $(FLOW_DIR)/load_corners.tcl $(FLOW_DIR)/via_resistance.tcl $(SDC_LAYOUT_FILES) $(ROUTE_HOOKS),$(ROUTE_SETTINGS) $(REPAIR_SETTINGS) $(CTS_SETTINGS) $(DETAILED_ROUTE_ARGS))
$(FLOW_BUILD)/10_detail_route.odb: STAGE_INPUT = $(FLOW_BUILD)/9_global_route.odb
$(FLOW_BUILD)/10_detail_route.odb: $(FLOW_BUILD)/10_detail_route.sha256
	$(call layout_stage,$(FLOW_DIR)/detail_route.tcl)

$(FLOW_BUILD)/11_eco.sha256: $(FLOW_BUILD)/10_detail_route.odb FORCE
	$(call content_stamp,$< $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/pin_vias.tcl $(FLOW_DIR)/load_corners.tcl $(FLOW_DIR)/via_resistance.tcl $(SDC_LAYOUT_FILES) $(ROUTE_HOOKS) $(ECO_HOOKS),$(ROUTE_SETTINGS) $(SLEW_MARGIN) $(CAP_MARGIN) $(ECO_SETTINGS) $(DETAILED_ROUTE_ARGS))
$(FLOW_BUILD)/11_eco.odb: STAGE_INPUT = $(FLOW_BUILD)/10_detail_route.odb
$(FLOW_BUILD)/11_eco.odb: $(FLOW_BUILD)/11_eco.sha256
	$(call layout_stage,$(FLOW_DIR)/eco.tcl)

$(FLOW_BUILD)/final.sha256: $(FLOW_BUILD)/11_eco.odb FORCE
	$(call content_stamp,$< $(FLOW_DIR)/finish.tcl $(FLOW_DIR)/load_corners.tcl $(FLOW_DIR)/via_resistance.tcl $(SDC_LAYOUT_FILES),$(FILL_CELLS))
$(FLOW_BUILD)/final.odb: STAGE_INPUT = $(FLOW_BUILD)/11_eco.odb
$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/final.sha256
	$(call layout_stage,$(FLOW_DIR)/finish.tcl)

$(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.def: $(FLOW_BUILD)/final.odb

# GDS: KLayout streams the final DEF and puts in the kit's cell and SRAM
# layouts, each GDS file read on its own so that leaf cells that two SRAM
# files share by name keep their own contents.
GDS_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
GDS_CELLS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)
stream_gds = python3 scripts/def_to_gds.py $@ $< $(PLATFORM_DIR)/sg13g2.lyt \
	$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) > $(basename $@).gds.log 2>&1 \
	|| (tail -30 $(basename $@).gds.log; exit 1)

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.def scripts/def_to_gds.py
	$(stream_gds)

# The report is remade when a limit changes, not only the layout
$(FLOW_BUILD)/clock_report.sha256: FORCE
	$(call content_stamp,$(FLOW_DIR)/clock_report.tcl $(FLOW_DIR)/via_resistance.tcl,$(LATENCY_LIMIT) $(SKEW_LIMIT) $(HOLD_SHARE_LIMIT))

$(FLOW_BUILD)/clock_report.pass: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/clock_report.sha256
	$(call clock_report,$(LATENCY_LIMIT),$(SKEW_LIMIT),$(HOLD_SHARE_LIMIT))

$(FLOW_BUILD)/placed.png: $(FLOW_BUILD)/6_detail_place.odb $(FLOW_DIR)/picture.tcl
	$(call picture,$(FLOW_DIR)/picture.tcl)

$(FLOW_BUILD)/routed.png: $(FLOW_BUILD)/final.odb $(FLOW_DIR)/picture.tcl
	$(call picture,$(FLOW_DIR)/picture.tcl)

include views.mk

clean-flow:
	rm -rf $(SYNTH_DIR) $(FLOW_BUILD)

# Checks
SIGNOFF_JOBS ?= 6
CONFIG := signoff/ief.toml

model-check:
	python3 model/check_model.py

bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/bench

early: $(FLOW_BUILD)/6_detail_place.odb
	signoff run $(CONFIG) --early $(FLOW_BUILD)/6_detail_place.def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/early

# Continuous integration: every step must pass, and the last line counts them
# The routed layout, held to the router's markers, the final repair's slack
# and the clock report, with misses passing only where signoff/pending lists them
route-gate: final
	-$(MAKE) --no-print-directory clock-report
	python3 scripts/route_gate.py --flow $(FLOW_BUILD)

# The clock report alone, under the same rule
clock-gate: final
	-$(MAKE) --no-print-directory clock-report
	python3 scripts/route_gate.py --flow $(FLOW_BUILD) --only clock_tree

# Whole sign-off of both revisions from the same checkout, one after the
# other, since two runs side by side do not fit in memory. Each runs the
# project's own checks and then every check of the sign-off command, and
# its verdict line is printed at the end. SIGNOFF_ARGS passes --record or
# --release to both runs. It runs outside CI.
SIGNOFF_ARGS ?=
SIGNOFF_LOG = { signoff run $(1) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(2); \
	echo $$? > $(BUILD)/signoff/$(2).status; } 2>&1 | tee $(BUILD)/signoff/$(2).log; \
	exit $$(cat $(BUILD)/signoff/$(2).status)

signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	$(MAKE) --no-print-directory signoff-flight || status=1; \
	python3 scripts/verdicts.py $(BUILD)/signoff/ief.log $(BUILD)/signoff/flight.log || status=1; \
	exit $$status

signoff-base: final
	$(MAKE) --no-print-directory clock-gate
	$(MAKE) --no-print-directory xcheck-rtl xcheck-netlist stft-start-check scan-flush SCAN_DEF=$(FLOW_BUILD)/final.def
	mkdir -p $(BUILD)/signoff && rm -f $(BUILD)/signoff/ief.log
	$(call SIGNOFF_LOG,$(CONFIG) -D layout=$(FLOW_BUILD),ief)

CI_STEPS := model-check bench synth place check-floorplan early xcheck-rtl stft-start-check route-gate equivalence views

ci:
	@passed=0; for step in $(CI_STEPS); do \
		echo "== $$step"; \
		$(MAKE) --no-print-directory $$step || { echo "ci: $$passed passed, 1 failed"; exit 1; }; \
		passed=$$((passed + 1)); \
	done; echo "ci: $$passed passed, 0 failed"

# The README's picture, reduced from the flow's layout picture
doc/layout.png: $(FLOW_BUILD)/placed.png
	convert $< -resize 560x -colors 32 PNG8:$@

doc/routed.png: $(FLOW_BUILD)/routed.png
	convert $< -resize 560x -colors 32 PNG8:$@

include flight.mk
