# ==============================================================================
# global_place.tcl : scan chains and supplies after global placement
# ==============================================================================

source [file join [file dirname [info script]] scan_stitch.tcl]

# Port and repair buffers of the placer join the supply nets
global_connect
