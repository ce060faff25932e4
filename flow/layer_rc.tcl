# ----------------------------------------------------------------
# layer_rc.tcl: wire parasitics for estimation, fitted to extraction
# ----------------------------------------------------------------

# Metal2 to Metal5 and the vias were fitted by least squares to the
# extracted parasitics of run 4 (26,723 nets with 50 um or more of
# routing). The platform's values give Metal5 half its extracted
# capacitance and the vias a tenth of their resistance, which hid the
# load of nets that detour round the SRAMs on Metal5. Sign-off reads
# the slow corner with the capacitance scaled by 1.12 and the fast one
# by 0.88, and each corner here is scaled the same way.
set layer_values {
    Metal2 0.437 0.149
    Metal3 0.441 0.178
    Metal4 0.434 0.155
    Metal5 0.440 0.172
}
set via_resistance 20.1
set corner_scales  {slow 1.12 fast 0.88}

foreach name $::env(CORNERS) {
    set scale [expr {[dict exists $corner_scales $name] ? [dict get $corner_scales $name] : 1.0}]

    # Metal1 carries pin access only; its values stay the platform's.
    set_layer_rc -corner $name -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
    foreach {layer ohm_per_um ff_per_um} $layer_values {
        set_layer_rc -corner $name -layer $layer -resistance [expr {$ohm_per_um * 1e-3}] \
            -capacitance [expr {$ff_per_um * 1e-3 * $scale}]
    }
    foreach via {Via1 Via2 Via3 Via4} {
        set_layer_rc -corner $name -via $via -resistance [expr {$via_resistance * 1e-3}]
    }
    set_layer_rc -corner $name -via TopVia1 -resistance 0.4E-3
    set_layer_rc -corner $name -via TopVia2 -resistance 0.22E-3

    # Placement estimates: the mean of all routed signal nets, vias
    # included (2.01 ohm/um, 0.162 fF/um); clock nets above the leaves
    # run on Metal4 and Metal5.
    set_wire_rc -corner $name -signal -resistance 2.01E-03 -capacitance [expr {0.162e-3 * $scale}]
    set_wire_rc -corner $name -clock  -layers {Metal4 Metal5}
}
