# eqcheck between the base and flight netlists

FLIGHT_EQCHECK_DIR := $(BUILD)/eqcheck-flight

.PHONY: flight-equivalence
flight-equivalence: $(FLIGHT_EQCHECK_DIR)/pass

$(FLIGHT_EQCHECK_DIR)/inputs.sha256: $(FLIGHT_BASE_BUILD) $(FLIGHT_DIR)/final.v FORCE
	$(call content_stamp,$(FLOW_BUILD)/final.v $(FLIGHT_DIR)/final.v tools/eqcheck_flight.yaml $(EQCHECK_LIBS),)

# Both netlists carry the same scan chains, so no port is dropped and the
# test pins stay free: the proof covers every mode.
$(FLIGHT_EQCHECK_DIR)/pass: $(FLIGHT_EQCHECK_DIR)/inputs.sha256
	rm -rf $@ $(FLIGHT_EQCHECK_DIR)/base $(FLIGHT_EQCHECK_DIR)/flight $(FLIGHT_EQCHECK_DIR)/lib $(FLIGHT_EQCHECK_DIR)/job
	mkdir -p $(FLIGHT_EQCHECK_DIR)/base $(FLIGHT_EQCHECK_DIR)/flight $(FLIGHT_EQCHECK_DIR)/lib $(FLIGHT_EQCHECK_DIR)/job
	cp $(FLOW_BUILD)/final.v $(FLIGHT_EQCHECK_DIR)/base/ief.v
	cp $(FLIGHT_DIR)/final.v $(FLIGHT_EQCHECK_DIR)/flight/ief.v
	cp $(EQCHECK_LIBS) $(FLIGHT_EQCHECK_DIR)/lib/
	cp tools/eqcheck_flight.yaml $(FLIGHT_EQCHECK_DIR)/job/flight.yaml
	cd $$(realpath $(FLIGHT_EQCHECK_DIR)) && { eqcheck --config job/flight.yaml > flight.run.log 2>&1; \
		status=$$?; tail -5 flight.run.log; test $$status -eq 0; }
	touch $@
