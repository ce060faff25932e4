# ----------------------------------------------------------------
# scan_swap.tcl: replace every flip-flop by its scan twin
# ----------------------------------------------------------------

# The swap is done on the database before the power grid exists,
# because the tool's own scan_replace crashes on IHP once the grid
# is built. Each scan input is looped to its own output until
# scan_stitch.tcl orders the chains after placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_twin {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Scan enable net
set scan_en_port [$block findBTerm scan_en]
set scan_en_net  [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    $scan_en_port connect $scan_en_net
}

# Swap
# The scan twins have two more pins, so swapMaster refuses them: each
# flip-flop is rebuilt under its own name with the same connections.
set swapped 0
foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![dict exists $scan_twin $old_master]} continue
    set name      [$inst getName]
    set location  [$inst getLocation]
    set orient    [$inst getOrient]
    set status    [$inst getPlacementStatus]
    set nets      [dict create]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $old_master]] $name]
    dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
    $scan_flop setOrient $orient
    $scan_flop setLocation {*}$location
    if {$status ne "NONE"} { $scan_flop setPlacementStatus $status }

    set q_term [$scan_flop findITerm Q]
    set q_net  [$q_term getNet]
    if {$q_net eq "NULL"} {
        set q_net [odb::dbNet_create $block "${name}_scan_q"]
        $q_term connect $q_net
    }
    [$scan_flop findITerm SCD] connect $q_net
    [$scan_flop findITerm SCE] connect $scan_en_net
    incr swapped
}

set left 0
foreach inst [$block getInsts] {
    if {[dict exists $scan_twin [[$inst getMaster] getName]]} { incr left }
}
if {$left > 0} {
    utl::error FLW 911 "$left flip-flops were not replaced by scan flip-flops"
}
puts "scan: $swapped flip-flops replaced by scan flip-flops"

# Constraints
# Rebuilt flip-flops drop out of the path exceptions that named them,
# so the constraints are cleared and read again from the source file.
sta::clear_sta
read_sdc $::env(FUNC_SDC)
source $::env(LAYER_PARASITICS_FILE)

# The flow leaves scan_en and test_mode free, so that their nets get
# buffer trees and the shift paths are repaired too; each sign-off mode
# holds them by case analysis. The resets stay released, as in shift
# mode, so that the test-mode reset bypass is not timed as a path.
unset_case_analysis [get_ports {scan_en test_mode}]
set_case_analysis 1 [get_ports {core_rst_n lane0_rst_n lane1_rst_n lane2_rst_n lane3_rst_n ring_rst_n}]
