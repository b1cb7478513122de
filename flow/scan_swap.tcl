# ==============================================================================
# scan_swap.tcl    Scan flops in place of plain flops
# ==============================================================================

source [file dirname [info script]]/scan.tcl
scan_swap
