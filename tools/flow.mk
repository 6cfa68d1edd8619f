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
