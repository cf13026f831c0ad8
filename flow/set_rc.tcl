# ==============================================================================
# set_rc.tcl : layer and wire parasitics for estimates
# ==============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets are routed on the middle layers, M5 estimates them far better
# than the platform's average of 51 ohm/um.
set_wire_rc -clock -layer M5

# The platform leaves M8 and M9 without resistance, which stops the grid
# analysis. Values from the extraction rules.
set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.47E-01
set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1.47E-01
