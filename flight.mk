# Flight revision: an ECO on the routed base layout, at the flight limits

FLIGHT_DIR := $(BUILD)/flight
FLIGHT_CONFIG := signoff/ief_flight.toml
SDC_FLIGHT_LAYOUT := constraints/flow_flight.sdc
# The flight layout constraints source the base ones
SDC_FLIGHT_LAYOUT_FILES := $(SDC_FLIGHT_LAYOUT) $(SDC_LAYOUT_FILES)

# Repair
# Sign-off reads the worst slew pins 10 to 14% above the flow's nominal
# extraction, so the repair aims at 80% of the 0.75 ns limit.
FLIGHT_SLEW_MARGIN := 20
FLIGHT_CAP_MARGIN := 10
FLIGHT_SETUP_MARGIN := 0.0
FLIGHT_HOLD_MARGIN := 0.03
FLIGHT_SETTINGS := $(FLIGHT_SLEW_MARGIN) $(FLIGHT_CAP_MARGIN) $(FLIGHT_SETUP_MARGIN) $(FLIGHT_HOLD_MARGIN)
export FLIGHT_SLEW_MARGIN FLIGHT_CAP_MARGIN FLIGHT_SETUP_MARGIN FLIGHT_HOLD_MARGIN

# The ECO's routing repeats only at the thread count it was signed off with
FLIGHT_THREADS := 4

# Share of the base standard cells that the ECO may add, resize or move
FLIGHT_CELL_LIMIT := 3.0

.PHONY: flight flight-count flight-frozen signoff-flight flight-clock-report flight-clock-gate

flight: $(FLIGHT_DIR)/final.gds $(FLIGHT_DIR)/final.v

# The base layout is built only where it is missing. A base that is there
# is taken as it stands and only read, so that the flight never rebuilds the
# base revision under it; its content is part of the flight's stamp.
FLIGHT_BASE_BUILD := $(if $(wildcard $(FLOW_BUILD)/final.odb),,$(FLOW_BUILD)/final.odb)

$(FLIGHT_DIR)/final.sha256: $(FLIGHT_BASE_BUILD) FORCE
	$(call content_stamp,$(FLOW_BUILD)/11_eco.odb $(FLOW_DIR)/flight_eco.tcl $(FLOW_DIR)/load_corners.tcl \
		$(FLOW_DIR)/via_resistance.tcl $(SDC_FLIGHT_LAYOUT_FILES) $(TRUNK_LAYERS_TCL) $(ECO_HOOKS),$(SIGNAL_LAYERS) \
		$(ECO_CAP_SHARE) $(FLIGHT_SETTINGS) $(FILL_CELLS) $(DETAILED_ROUTE_ARGS) $(FLIGHT_THREADS))

$(FLIGHT_DIR)/final.odb: $(FLIGHT_DIR)/final.sha256
	STAGE_INPUT=$(FLOW_BUILD)/11_eco.odb STAGE_OUTPUT=$(basename $@) SDC_FILE=$(SDC_FLIGHT_LAYOUT) THREADS=$(FLIGHT_THREADS) \
		$(LAYOUT) $(FLOW_DIR)/flight_eco.tcl > $(basename $@).log 2>&1 \
		|| (tail -30 $(basename $@).log; exit 1)
	grep '^flight ECO:' $(basename $@).log

$(FLIGHT_DIR)/final.def $(FLIGHT_DIR)/final.v: $(FLIGHT_DIR)/final.odb

$(FLIGHT_DIR)/final.gds: $(FLIGHT_DIR)/final.def scripts/def_to_gds.py
	$(stream_gds)

# Cells disturbed, from the two final DEFs
flight-count: $(FLIGHT_DIR)/final.odb $(FLIGHT_BASE_BUILD)
	python3 scripts/eco_count.py $(FLOW_BUILD)/final.def $(FLIGHT_DIR)/final.def --limit $(FLIGHT_CELL_LIMIT) \
		--fill $(FILL_CELLS) --macros $(MACROS) --report $(FLIGHT_DIR)/eco_count.txt

# Macros and power grid as in the base, which the sign-off's frozen items
# leave out; its placement item does not fit, since the ECO moves a cell it
# resizes.
flight-frozen: $(FLIGHT_DIR)/final.odb $(FLIGHT_BASE_BUILD)
	python3 scripts/check_frozen_layout.py $(FLOW_BUILD)/final.def $(FLIGHT_DIR)/final.def --macros $(MACROS)

# Clock report of the flight layout, at the base limits on the tree
$(FLIGHT_DIR)/clock_report.sha256: FORCE
	$(call content_stamp,$(FLOW_DIR)/clock_report.tcl $(FLOW_DIR)/via_resistance.tcl $(SDC_FLIGHT_LAYOUT_FILES),$(LATENCY_LIMIT) $(SKEW_LIMIT) $(HOLD_SHARE_LIMIT))

$(FLIGHT_DIR)/clock_report.pass: SDC_FILE = $(SDC_FLIGHT_LAYOUT)
$(FLIGHT_DIR)/clock_report.pass: $(FLIGHT_DIR)/final.odb $(FLIGHT_DIR)/clock_report.sha256
	$(call clock_report,$(LATENCY_LIMIT),$(SKEW_LIMIT),$(HOLD_SHARE_LIMIT))

flight-clock-report: $(FLIGHT_DIR)/clock_report.pass

# Misses pass only where signoff/pending lists flight_clock_tree
flight-clock-gate: flight
	-$(MAKE) --no-print-directory flight-clock-report
	python3 scripts/route_gate.py --flow $(FLIGHT_DIR) --only clock_tree --prefix flight_

include tools/flight.mk

# Whole sign-off of the flight revision: the project's own checks on the
# flight layout, then the sign-off command; FLIGHT_CHECKS narrows the latter.
FLIGHT_CHECKS ?=

signoff-flight: flight
	$(MAKE) --no-print-directory flight-clock-gate
	$(MAKE) --no-print-directory flight-count flight-equivalence flight-frozen
	$(MAKE) --no-print-directory scan-flush SCAN_DEF=$(FLIGHT_DIR)/final.def CHECKS_DIR=$(FLIGHT_DIR)/checks
	mkdir -p $(BUILD)/signoff && rm -f $(BUILD)/signoff/flight.log
	$(call SIGNOFF_LOG,$(FLIGHT_CONFIG) -D layout=$(FLIGHT_DIR) -D base=$(FLOW_BUILD) $(if $(FLIGHT_CHECKS),--only $(FLIGHT_CHECKS)),flight)
