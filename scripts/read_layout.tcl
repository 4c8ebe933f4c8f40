# Reads the technology, the cells' and the macros' LEFs and the DEF that FLOW_DEF names, for the scripts that judge
# or draw a finished layout; leaves the block in `block`.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(FLOW_DEF)
set block [ord::get_db_block]
