# Hand-off views
VIEW_SOURCE ?= $(FLOW_BUILD)/final.odb
VIEW_DIR ?= $(FLOW_BUILD)/views
VIEW_CORNERS := slow typ fast
VIEW_SDC_FUNC ?= $(SDC_FUNC)
VIEW_SDC_SHIFT ?= $(SDC_SHIFT)

.PHONY: views-flight views-compare

# The timing models are written without the driving cell on the inputs,
# because some model writers count its delay into every arc, the clocks'
# included. Files that the constraints source are written in first, since
# the flight constraints take the line from the base ones.
$(VIEW_DIR)/run/timing.sdc: $(VIEW_SDC_FUNC) $(SDC_FUNC) scripts/handoff_sdc.py | $(VIEW_DIR)/run
	python3 scripts/handoff_sdc.py $< --inline-only -o $@.inlined
	grep -v '^set_driving_cell' $@.inlined > $@

# Abstract, parasitics and timing models
$(VIEW_DIR)/ief.lef $(VIEW_DIR)/run/ief.spef &: $(VIEW_SOURCE) $(FLOW_DIR)/views.tcl $(FLOW_DIR)/via_resistance.tcl | $(VIEW_DIR)/run
	$(call view_session,abstract,$(VIEW_DIR)/run/ief.spef)

$(VIEW_DIR)/ief_%.lib: $(VIEW_DIR)/ief.spef $(VIEW_DIR)/run/timing.sdc $(FLOW_DIR)/views.tcl
	$(call view_session,$*,$<)

$(VIEW_DIR)/ief.spef: $(VIEW_DIR)/run/ief.spef
	ln -f $< $@

$(VIEW_DIR)/ief.v: $(basename $(VIEW_SOURCE)).v | $(VIEW_DIR)/run
	cp $< $@

$(VIEW_DIR)/ief.gds: $(basename $(VIEW_SOURCE)).gds | $(VIEW_DIR)/run
	cp $< $@

# Stand-alone constraints
# The constraints count the port budgets from a register's clock arrival,
# which a procedure of the sign-off installation finds. The arrivals are
# measured here on the routed layout and written into the hand-off files as
# numbers, so that these read without that installation. They differ by
# corner: ief_MODE.sdc holds the slow corner's and ief_MODE_fast.sdc the
# fast corner's, for the hold checks there.
measure_arrivals = STAGE_INPUT=$(VIEW_SOURCE) VIEW_SPEF=$(VIEW_DIR)/ief.spef ARRIVAL_SDC=$(1) ARRIVAL_CORNER=$(2) \
	ARRIVALS=$@ $(LAYOUT) $(FLOW_DIR)/clock_arrivals.tcl > $@.log 2>&1 || (tail -30 $@.log; exit 1)
handoff_sdc = python3 scripts/handoff_sdc.py $(1) --arrivals $< --layout $(VIEW_SOURCE) --corner $(2) -o $@

$(VIEW_DIR)/run/func_%.arrivals: $(VIEW_SDC_FUNC) $(SDC_FUNC) $(VIEW_DIR)/ief.spef $(FLOW_DIR)/clock_arrivals.tcl
	$(call measure_arrivals,$<,$*)

$(VIEW_DIR)/run/shift_%.arrivals: $(VIEW_SDC_SHIFT) $(SDC_SHIFT) $(VIEW_DIR)/ief.spef $(FLOW_DIR)/clock_arrivals.tcl
	$(call measure_arrivals,$<,$*)

$(VIEW_DIR)/ief_func.sdc: $(VIEW_DIR)/run/func_slow.arrivals scripts/handoff_sdc.py
	$(call handoff_sdc,$(VIEW_SDC_FUNC),slow)

$(VIEW_DIR)/ief_shift.sdc: $(VIEW_DIR)/run/shift_slow.arrivals scripts/handoff_sdc.py
	$(call handoff_sdc,$(VIEW_SDC_SHIFT),slow)

$(VIEW_DIR)/ief_func_fast.sdc: $(VIEW_DIR)/run/func_fast.arrivals scripts/handoff_sdc.py
	$(call handoff_sdc,$(VIEW_SDC_FUNC),fast)

$(VIEW_DIR)/ief_shift_fast.sdc: $(VIEW_DIR)/run/shift_fast.arrivals scripts/handoff_sdc.py
	$(call handoff_sdc,$(VIEW_SDC_SHIFT),fast)

$(VIEW_DIR)/run:
	mkdir -p $@

VIEW_FILES := ief.lef ief.v ief.gds ief.spef ief_func.sdc ief_shift.sdc ief_func_fast.sdc ief_shift_fast.sdc \
	$(foreach corner,$(VIEW_CORNERS),ief_$(corner).lib)

# The abstract must hold the layout's pins, supplies included, and no others.
define LEF_PIN_CHECK
import sys
lef_pins = [line.split()[1] for line in open(sys.argv[1]) if line.lstrip().startswith("PIN ")]
def_pins = []
inside = False
for line in open(sys.argv[2]):
    if line.startswith("END PINS"):
        break
    if line.startswith("PINS "):
        inside = True
    elif inside and line.lstrip().startswith("- "):
        def_pins.append(line.split()[1])
missing = sorted(set(def_pins) - set(lef_pins))
extra = sorted(set(lef_pins) - set(def_pins))
print(f"pins: {len(lef_pins)} in the abstract, {len(def_pins)} in the layout")
if missing or extra or len(lef_pins) != len(def_pins):
    sys.exit(f"abstract pins differ from the layout: missing {missing}, extra {extra}")
endef
export LEF_PIN_CHECK

views: $(addprefix $(VIEW_DIR)/,$(VIEW_FILES))
	python3 -c "$$LEF_PIN_CHECK" $(VIEW_DIR)/ief.lef $(basename $(VIEW_SOURCE)).def

# Flight revision
# The same rules run again in a make of their own, on the flight layout and
# with the flight constraints. flight.mk, which sets FLIGHT_DIR, is read after
# this file, so the folder is only named in recipes.
FLIGHT_VIEW_DIR = $(FLIGHT_DIR)/views
FLIGHT_SDC_FUNC := constraints/func_flight.sdc
FLIGHT_SDC_SHIFT := constraints/shift_flight.sdc

views-flight: views
	$(MAKE) --no-print-directory views VIEW_SOURCE=$(FLIGHT_DIR)/final.odb VIEW_DIR=$(FLIGHT_VIEW_DIR) \
		VIEW_SDC_FUNC=$(FLIGHT_SDC_FUNC) VIEW_SDC_SHIFT=$(FLIGHT_SDC_SHIFT)
	$(MAKE) --no-print-directory views-compare

# The top level takes either revision in the same place
views-compare:
	python3 scripts/compare_lef.py $(VIEW_DIR)/ief.lef $(FLIGHT_VIEW_DIR)/ief.lef
