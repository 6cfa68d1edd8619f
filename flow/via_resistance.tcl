# Via resistance
# The platform's wire values give each via cut a tenth of the resistance in
# the technology LEF, and extraction reads them from the same place. Sign-off
# counts the LEF's values, so they are set back here.
set_layer_rc -via Via1 -resistance 20.0E-3
set_layer_rc -via Via2 -resistance 20.0E-3
set_layer_rc -via Via3 -resistance 20.0E-3
set_layer_rc -via Via4 -resistance 20.0E-3
set_layer_rc -via TopVia1 -resistance 4.0E-3
set_layer_rc -via TopVia2 -resistance 2.2E-3
