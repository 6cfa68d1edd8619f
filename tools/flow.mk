# Tool commands for synthesis and layout

SYNTH := gatesyn
LAYOUT := laypnr -exit
PICTURE := QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(THREADS)

# Synthesis
$(SYNTH_DIR)/ief.v: $(SYNTH_DIR)/inputs.sha256
	$(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(SDC_FUNC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E 'FLOW-040|SEQ-011' $(SYNTH_DIR)/synth.log

# Layout stages
# $(1) is the stage script, which reads STAGE_INPUT and writes STAGE_OUTPUT.odb and .def.
layout_stage = STAGE_INPUT=$(STAGE_INPUT) STAGE_OUTPUT=$(basename $@) $(LAYOUT) $(1) > $(basename $@).log 2>&1 \
	|| (tail -30 $(basename $@).log; exit 1)

picture = STAGE_INPUT=$(basename $<).def STAGE_OUTPUT=$(basename $@) $(PICTURE) $(1) > $(basename $@).log 2>&1 \
	|| (tail -30 $(basename $@).log; exit 1)

# Hooks and options of the router's own, by stage
TRUNK_LAYERS_TCL := tools/trunk_layers.tcl
ROUTED_REPAIR_TCL := tools/routed_repair.tcl
ROUTE_HOOKS := $(TRUNK_LAYERS_TCL) $(ROUTED_REPAIR_TCL)
# Detailed routing stops after a fixed number of iterations, so that a run
# repeats whatever the load on the machine; the time limit (for all calls of
# one stage together) only guards against a route that runs away, and a run
# that reaches it is not repeatable. With 1200 s as the only bound, route3 and
# route4 stopped at different iterations and reached different layouts.
DETAILED_ROUTE_ARGS := -droute_end_iter 32 -droute_time_limit 3600
export TRUNK_LAYERS_TCL ROUTED_REPAIR_TCL DETAILED_ROUTE_ARGS

# The ECO's extraction for its repair
ECO_EXTRACT_TCL := tools/eco_extract.tcl
ECO_HOOKS := $(ECO_EXTRACT_TCL)
export ECO_EXTRACT_TCL


# Hand-off views
# One session writes the abstract and the parasitics, and one each corner's
# timing model, so that no corner's libraries are loaded beside another's.
view_session = STAGE_INPUT=$(VIEW_SOURCE) VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=$(1) VIEW_SPEF=$(2) \
	VIEW_SDC=$(VIEW_DIR)/run/timing.sdc $(LAYOUT) $(FLOW_DIR)/views.tcl > $(VIEW_DIR)/run/$(1).log 2>&1 \
	|| (tail -30 $(VIEW_DIR)/run/$(1).log; exit 1)

# Clock report
# $(1) to $(3) are the limits on insertion delay, skew and the hold buffers' share of cell area.
# The report is written either way; the stamp only on a pass.
clock_report = rm -f $@ $(basename $@).txt; \
	STAGE_INPUT=$< REPORT=$(basename $@).txt LATENCY_LIMIT=$(1) SKEW_LIMIT=$(2) HOLD_SHARE_LIMIT=$(3) \
	$(LAYOUT) $(FLOW_DIR)/clock_report.tcl > $(basename $@).log 2>&1; status=$$?; \
	cat $(basename $@).txt 2>/dev/null || tail -20 $(basename $@).log; \
	test $$status -eq 0 && touch $@

# Equivalence of the final netlist with the RTL
# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with every input one level down. Both sides
# lose scan_out, which the RTL ties low and the chains drive.
EQCHECK_DIR := $(BUILD)/eqcheck

.PHONY: equivalence
equivalence: $(EQCHECK_DIR)/pass
EQCHECK_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(MACROS:%=$(SRAM_DIR)/lib/%_slow_1p08V_125C.lib)
EQCHECK_NETLIST ?= $(FLOW_BUILD)/final.v

$(EQCHECK_DIR)/ref/ief.v: $(RTL_FILES)
	mkdir -p $(dir $@)
	gatesyn ref --top ief $(addprefix --lib ,$(EQCHECK_LIBS)) --remove-port scan_out \
		--findings $(EQCHECK_DIR)/ref/findings.txt -o $@ $(RTL_FILES) > $(EQCHECK_DIR)/ref/ref.log 2>&1 \
		|| (tail -20 $(EQCHECK_DIR)/ref/ref.log; exit 1)

$(EQCHECK_DIR)/syn/ief.v: $(SYNTH_DIR)/ief.v scripts/drop_port.py
	mkdir -p $(dir $@)
	python3 scripts/drop_port.py $< $@ --port scan_out

$(EQCHECK_DIR)/net/ief.v: $(EQCHECK_NETLIST) scripts/drop_port.py
	mkdir -p $(dir $@)
	python3 scripts/drop_port.py $< $@ --port scan_out

# The router's setup repair rebuilds cones of logic (RSZ-9903) that the
# synthesis stages do not lead to, and a single job from the RTL to the final
# netlist then finds no relation between the registers. So eqcheck.yaml holds
# two jobs: the RTL against the synthesized netlist with the stages as hints,
# and that netlist against the final one register by register.
# Only exit 0 passes: 2 means no answer, which can hide a real difference.
eqcheck_job = cd $$(realpath $(EQCHECK_DIR)) && { eqcheck --config job/$(1).yaml > $(1).run.log 2>&1; \
	status=$$?; tail -5 $(1).run.log; test $$status -eq 0; }

$(EQCHECK_DIR)/pass: $(EQCHECK_DIR)/ref/ief.v $(EQCHECK_DIR)/syn/ief.v $(EQCHECK_DIR)/net/ief.v tools/eqcheck.yaml \
		$(SYNTH_DIR)/stages
	rm -rf $@ $(EQCHECK_DIR)/stages $(EQCHECK_DIR)/lib $(EQCHECK_DIR)/job
	mkdir -p $(EQCHECK_DIR)/lib $(EQCHECK_DIR)/job
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/stages
	cp $(EQCHECK_LIBS) $(EQCHECK_DIR)/lib/
	awk '/^---$$/ { job = "layout"; next } { print > ("$(EQCHECK_DIR)/job/" job ".yaml") }' job=rtl tools/eqcheck.yaml
	$(call eqcheck_job,rtl)
	$(call eqcheck_job,layout)
	touch $@
