# ----------------------------------------------------------------
# sram_diodes.tcl: antenna diodes beside the SRAM inputs
# ----------------------------------------------------------------

# check_antennas sees neither the metal nor the gates inside an SRAM,
# and the macro's own wire takes up to 41% of the antenna limit, so
# repair_antennas leaves some of its input nets over the limit in the
# GDS. Every SRAM input whose net has no driver or diode within
# SRAM_DIODE_REACH (um) of the pin gets a diode of its own, on the first
# rows beyond the macro's halo. A driver's diffusion protects the net as
# a diode does, and so does a tie cell's. A net that already drives
# SRAM_DIODE_FANOUT pins gets no diode, because one more would break the
# fanout limit; the pins of such nets are listed.

proc sram_diode_master {} {
    set master [[ord::get_db] findMaster $::env(SRAM_DIODE_CELL)]
    if {$master eq "NULL"} {
        utl::error FLW 940 "no diode cell $::env(SRAM_DIODE_CELL)"
    }
    return $master
}

# Connected input pins of the SRAMs
proc sram_diode_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
            if {[$iterm getNet] ne "NULL"} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

# Distance in um from a pin to the nearest diode or driver on its net,
# or -1
proc sram_diode_distance {iterm master} {
    lassign [$iterm getAvgXY] found x y
    set nearest -1
    foreach other [[$iterm getNet] getITerms] {
        set inst [$other getInst]
        if {[$inst getMaster] ne $master && ![$other isOutputSignal]} continue
        lassign [$inst getLocation] diode_x diode_y
        set distance [expr {abs($diode_x - $x) + abs($diode_y - $y)}]
        if {$nearest < 0 || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest < 0} {
        return -1
    }
    return [expr {double($nearest) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc sram_diode_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { incr loads }
    }
    return $loads
}

# Adds a diode beside every SRAM input whose net has no diode or driver
# within reach of the pin; the caller legalizes them.
proc sram_diodes {label} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set master [sram_diode_master]
    set halo   [expr {round($::env(SRAM_DIODE_HALO) * $dbu)}]
    set row    [[[lindex [$block getRows] 0] getSite] getHeight]
    set added  0
    set index  0
    foreach iterm [sram_diode_pins] {
        set distance [sram_diode_distance $iterm $master]
        if {$distance >= 0 && $distance <= $::env(SRAM_DIODE_REACH)} continue
        if {[sram_diode_loads [$iterm getNet]] >= $::env(SRAM_DIODE_FANOUT)} continue

        # The pin's side of the macro decides the rows beyond its halo.
        lassign [$iterm getAvgXY] found x y
        set box [[$iterm getInst] getBBox]
        if {$y - [$box yMin] < [$box yMax] - $y} {
            set target_y [expr {[$box yMin] - $halo - $row}]
        } else {
            set target_y [expr {[$box yMax] + $halo}]
        }
        while {[$block findInst sram_diode_$index] ne "NULL"} {
            incr index
        }
        set diode [odb::dbInst_create $block $master sram_diode_$index]
        set net [$iterm getNet]
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$diode findITerm A] connect $net
        $net setDoNotTouch $kept
        $diode setLocation [expr {$x - [$master getWidth] / 2}] $target_y
        $diode setPlacementStatus PLACED
        incr added
    }
    utl::info FLW 941 "$label: $added diodes added beside SRAM inputs"
    return $added
}

# Fails when an SRAM input has no diode or driver within
# SRAM_DIODE_LEGAL_REACH (um) after legalization. The rows beyond the
# halo are full of read registers and tie cells, so legalization moves
# some diodes past SRAM_DIODE_REACH; those pins are counted.
proc check_sram_diodes {label} {
    set master  [sram_diode_master]
    set pins    0
    set missing {}
    set full    {}
    set moved   0
    set worst   0.0
    foreach iterm [sram_diode_pins] {
        incr pins
        set distance [sram_diode_distance $iterm $master]
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([format %.1f $distance] um)"
        if {$distance >= 0 && $distance <= $::env(SRAM_DIODE_LEGAL_REACH)} {
            set worst [expr {max($worst, $distance)}]
            if {$distance > $::env(SRAM_DIODE_REACH)} {
                incr moved
            }
        } elseif {[sram_diode_loads [$iterm getNet]] >= $::env(SRAM_DIODE_FANOUT)} {
            lappend full $name
        } else {
            lappend missing $name
        }
    }
    utl::info FLW 942 [format "%s: %d SRAM inputs, %d with their diode or driver over %s um away, the farthest %.1f um" \
        $label $pins $moved $::env(SRAM_DIODE_REACH) $worst]
    if {[llength $full] > 0} {
        utl::warn FLW 945 "$label: [llength $full] SRAM inputs on nets at the fanout limit, nearest driver:\
            [join $full {, }]"
    }
    if {[llength $missing] > 0} {
        utl::error FLW 943 "$label: [llength $missing] SRAM inputs without a diode or driver within\
            $::env(SRAM_DIODE_LEGAL_REACH) um: [join [lrange $missing 0 9] {, }]"
    }
}
