# Congestion map of a routed layout's global route
# Read beside the main makefile: make -f Makefile -f congestion.mk congestion-map
# The global routing stage runs again, with its own settings, on the layout's
# 8_post_cts.odb into CONGESTION_DIR, so the layout's build folder is only read.

CONGESTION_LAYOUT ?= $(FLOW_BUILD)
CONGESTION_ECO ?= $(FLIGHT_DIR)
CONGESTION_RUN ?= cong9
CONGESTION_DIR ?= $(BUILD)/congestion/$(CONGESTION_RUN)
CONGESTION_MAP ?= runs/congestion9.png
CONGESTION_STAGE := $(CONGESTION_DIR)/9_global_route

.PHONY: congestion-route congestion-map

# The rerun must give the layout's own report byte for byte, or the map
# would show some other route.
congestion-route:
	mkdir -p $(CONGESTION_DIR)
	STAGE_INPUT=$(CONGESTION_LAYOUT)/8_post_cts.odb STAGE_OUTPUT=$(CONGESTION_STAGE) \
		$(LAYOUT) $(FLOW_DIR)/congestion.tcl > $(CONGESTION_STAGE).log 2>&1 \
		|| (tail -30 $(CONGESTION_STAGE).log; exit 1)
	cmp $(CONGESTION_STAGE).congestion.rpt $(CONGESTION_LAYOUT)/9_global_route.congestion.rpt
	@echo "congestion report identical to $(CONGESTION_LAYOUT)"

congestion-map:
	test -f $(CONGESTION_STAGE).gcells.txt || $(MAKE) -f Makefile -f congestion.mk congestion-route
	python3 scripts/congestion_map.py --report $(CONGESTION_STAGE).congestion.rpt \
		--gcells $(CONGESTION_STAGE).gcells.txt --adjustments $(FLOW_DIR)/global_route.tcl \
		--base-def $(CONGESTION_LAYOUT)/final.def --eco-def $(CONGESTION_ECO)/final.def \
		--lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(MACROS),--lef $(SRAM_DIR)/lef/$(macro).lef) \
		--run $(CONGESTION_RUN) --png $(CONGESTION_MAP) --summary $(CONGESTION_DIR)/summary.txt
	@echo "wrote $(CONGESTION_MAP) and $(CONGESTION_DIR)/summary.txt"
