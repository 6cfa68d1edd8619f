# Simulator commands of the reset X-check and the scan flush

BUILD ?= build
SYNTH_DIR ?= $(BUILD)/synth
FLOW_BUILD ?= $(BUILD)/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS ?= RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

CHECKS_DIR := $(BUILD)/checks
CHECK_THREADS ?= 4
CHECK_SEED ?= 1
CHECK_TIMEOUT ?= 1800

# The RTL and the placed layout that the checks read; both can be given on
# the command line, e.g. a scratch copy of the RTL.
XCHECK_RTL_FILES ?= $(RTL_FILES)
SCAN_DEF ?= $(FLOW_BUILD)/6_detail_place.def

CELL_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CELL_MODELS := $(CELL_MODEL_DIR)/sg13g2_stdcell.v $(CELL_MODEL_DIR)/sg13g2_udp.v
SRAM_MODELS := $(MACROS:%=$(SRAM_DIR)/verilog/%.v) $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

SIM := timeout $(CHECK_TIMEOUT) poppy sim
SIM_OPTIONS := -DFUNCTIONAL -nospecify --timescale 1ns/1ps --threads $(CHECK_THREADS) --seed $(CHECK_SEED)

.PHONY: xcheck-rtl xcheck-netlist scan-flush stft-start-check

xcheck-rtl: $(CHECKS_DIR)/xcheck_rtl.pass
xcheck-netlist: $(CHECKS_DIR)/xcheck_netlist.pass
scan-flush: $(CHECKS_DIR)/scan_flush.pass

# X-check
# $(1) is the design, the rest of the file list is models and the bench.
# A pass needs a clean exit and the bench's closing line, which only a run
# that got to the end prints.
define xcheck
	@mkdir -p $(CHECKS_DIR)
	@rm -f $@
	printf '%s\n' $(1) $(CELL_MODELS) $(SRAM_MODELS) tb/ief_xcheck_tb.sv > $(basename $@).f
	$(SIM) -f $(basename $@).f $(SIM_OPTIONS) --top ief_xcheck_tb > $(basename $@).log 2>&1 \
		|| { grep -v '^ *Time:' $(basename $@).log | tail -20; exit 1; }
	grep '^xcheck: .* edges checked' $(basename $@).log
	touch $@
endef

$(CHECKS_DIR)/xcheck_rtl.pass: $(XCHECK_RTL_FILES) $(CELL_MODELS) $(SRAM_MODELS) tb/ief_xcheck_tb.sv
	$(call xcheck,$(XCHECK_RTL_FILES))

$(CHECKS_DIR)/xcheck_netlist.pass: $(SYNTH_DIR)/ief.v $(CELL_MODELS) $(SRAM_MODELS) tb/ief_xcheck_tb.sv
	$(call xcheck,$(SYNTH_DIR)/ief.v)

# Scan flush
SCAN_DIR := $(CHECKS_DIR)/scan

$(SCAN_DIR)/ief.v: $(SCAN_DEF) scripts/def_to_verilog.tcl
	@mkdir -p $(SCAN_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) MACROS="$(MACROS)" DEF_FILE=$< NETLIST=$@.new \
		openroad -exit -no_init -threads $(CHECK_THREADS) scripts/def_to_verilog.tcl > $(SCAN_DIR)/netlist.log 2>&1 \
		|| { tail -20 $(SCAN_DIR)/netlist.log; exit 1; }
	grep '^netlist:' $(SCAN_DIR)/netlist.log
	mv $@.new $@

# The chain trace and the flush both run before the verdict, so that a
# structural fault is shown together with what it does in simulation.
$(CHECKS_DIR)/scan_flush.pass: $(SCAN_DIR)/ief.v scripts/scan_chains.py $(CELL_MODELS) $(SRAM_MODELS) tb/ief_scan_tb.sv
	@rm -f $@
	printf '%s\n' $(SCAN_DIR)/ief.v $(CELL_MODELS) $(SRAM_MODELS) tb/ief_scan_tb.sv > $(SCAN_DIR)/flush.f
	python3 scripts/scan_chains.py $(SCAN_DIR)/ief.v --lengths $(SCAN_DIR)/chains.hex \
		--report $(SCAN_DIR)/chains.txt; chains=$$?; \
	$(SIM) -f $(SCAN_DIR)/flush.f $(SIM_OPTIONS) --top ief_scan_tb +chains=$(SCAN_DIR)/chains.hex \
		> $(SCAN_DIR)/flush.log 2>&1; flush=$$?; \
	grep -E '^(chain|scan flush|ERROR|FATAL)' $(SCAN_DIR)/flush.log | grep -v 'step'; \
	test $$chains -eq 0 && test $$flush -eq 0 && grep -q '^scan flush: 16 passed, 0 failed' $(SCAN_DIR)/flush.log
	touch $@

# Engine start state
# The config run with the engine's step-clocked flags written during reset;
# it passes only if the reset clears them and the bench ends with its pass
# line.
STFT_START_RTL_FILES ?= $(RTL_FILES)

stft-start-check: $(CHECKS_DIR)/stft_start.pass

$(CHECKS_DIR)/stft_start.pass: $(STFT_START_RTL_FILES) $(CELL_MODELS) $(SRAM_MODELS) tb/ief_tb.sv checks/stft_start_state.sv
	@mkdir -p $(CHECKS_DIR)
	@rm -f $@
	printf '%s\n' $(STFT_START_RTL_FILES) $(SRAM_MODELS) tb/ief_tb.sv checks/stft_start_state.sv > $(basename $@).f
	$(SIM) -f $(basename $@).f -v $(CELL_MODEL_DIR)/sg13g2_stdcell.v $(CELL_MODEL_DIR)/sg13g2_udp.v $(SIM_OPTIONS) \
		--top ief_tb --top stft_start_state +test=config > $(basename $@).log 2>&1 \
		|| { grep -E 'stft start|SUMMARY|BENCH|rror' $(basename $@).log | head -20; exit 1; }
	grep -E '^stft start state: cleared' $(basename $@).log
	grep -E '^BENCH PASS' $(basename $@).log
	touch $@
