# Synthesized netlist timing with ideal clocks and no wires, for the synthesis stage margin
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/1_synth.odb
read_sdc $::env(AISRX_SDC)

source [file join $::env(AISRX_FLOW) stage_report.tcl]
stage_report synth
