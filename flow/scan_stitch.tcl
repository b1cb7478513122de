# ==============================================================================
# scan_stitch.tcl    Scan chains stitched by placement
# ==============================================================================

source [file dirname [info script]]/scan.tcl
scan_stitch $::env(JHD_SCAN_CHAINS)
