# ----------------------------------------------------------------------------
# pre_global_place.tcl : anchors and placement probes before global placement
# ----------------------------------------------------------------------------

source $::env(CGW_ROOT)/flow/sram_anchors.tcl

# Probes of run 11, each off unless its variable is set (runs/11_abc_buffers.rst
# gives their results). The partial blockage is part of the kept flow since
# run 14, with its band set in config.mk.
if {[info exists ::env(CGW_TABLE_REGION)] && $::env(CGW_TABLE_REGION) ne ""} {
    source $::env(CGW_ROOT)/flow/table_region.tcl
}
if {[info exists ::env(CGW_TABLE_ARRAY)] && $::env(CGW_TABLE_ARRAY) ne ""} {
    source $::env(CGW_ROOT)/flow/table_array.tcl
}
if {[info exists ::env(CGW_PARTIAL_BLOCKAGE)] && $::env(CGW_PARTIAL_BLOCKAGE) ne ""} {
    source $::env(CGW_ROOT)/flow/partial_blockage.tcl
}
