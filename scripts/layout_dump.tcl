# ----------------------------------------------------------------
# layout_dump.tcl: instance boxes of a database for a picture
# ----------------------------------------------------------------

read_db $::env(DUMP_ODB)
set block [ord::get_db_block]
set out   [open $::env(DUMP_TXT) w]
set die   [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]"

# Most cells carry a flat name from synthesis (_1234_) and no unit. Each
# cell is written with its small signal nets, so that the picture can
# give such a cell the unit of its neighbours.
set fanout_limit 16
foreach inst [$block getInsts] {
    set box    [$inst getBBox]
    set master [$inst getMaster]
    set name   [$inst getName]
    set unit   [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "-"}]
    if {[$master isBlock]} {
        puts $out "macro $unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $fanout_limit} continue
        lappend nets [$net getId]
    }
    puts $out "cell $unit [$box xMin] [$box yMin] [$box xMax] [$box yMax] $nets"
}
close $out
