# Extraction for the ECO's repair
# Sign-off reads the slow corner with 12% more wire capacitance than the
# rules' nominal model. The rough extraction with a small share read route3's
# worst setup path 0.24 ns and its worst slew 0.03 ns beyond sign-off, with
# the same endpoints first, so the repair aims at it. That reading is
# pessimistic on the early side too, so hold is not repaired on it; the final
# stage reads hold on the nominal extraction.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing -roughly $::env(ECO_CAP_SHARE)
