# ----------------------------------------------------------------
# synth.tcl: flow synthesis with the datapath carries mapped apart
# ----------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] carry_map.tcl]

# The flow's script maps every cell in one abc call, which this
# replaces.
proc abc {args} {
    map_cells {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
