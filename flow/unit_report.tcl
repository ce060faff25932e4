# ----------------------------------------------------------------
# unit_report.tcl: mapped cells per unit, ties and buffers apart
# ----------------------------------------------------------------

# The flow synthesizes the block flat; this run keeps each unit whole
# with the same mapping, only to count its cells.
yosys -import
source [file join [file dirname [file normalize [info script]]] carry_map.tcl]

set top     $::env(DESIGN_NAME)
set report  $::env(UNIT_REPORT)
set lib_args {}
foreach lib $::env(LIB_FILES) { lappend lib_args -liberty $lib }
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) { lappend dont_use -dont_use $cell }

# Sources
read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(LIB_FILES)
set blackboxes {}
foreach cell [tee -q -s result.string select -list-mod =A:liberty_cell] {
    lappend blackboxes --blackboxed-module $cell
}
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $top \
    {*}$blackboxes {*}$::env(VERILOG_FILES)
setattr -unset init
hierarchy -check -top $top

# Units
# Every module instantiated by the top is kept; what lies below it is
# flattened into it, as in the flow.
set units [tee -q -s result.string select -list-mod $top/c:* %M =A:liberty_cell %d]
foreach unit $units { setattr -mod -set keep_hierarchy 1 $unit }

# Mapping
synth -top $top -flatten {*}$::env(SYNTH_ARGS) {*}$::env(SYNTH_OPERATIONS_ARGS)
yosys rename -wire
opt -purge
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$dont_use
opt
setundef -zero
set constr [file join [file dirname $report] unit_report.constr]
set out [open $constr w]
puts $out "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $out "set_load $::env(ABC_LOAD_IN_FF)"
close $out
map_cells -script $::env(SCRIPTS_DIR)/abc_area.script {*}$lib_args {*}$dont_use -constr $constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)

# Count
set json [file join [file dirname $report] unit_report.json]
tee -q -o $json stat -json
package require json
set file [open $json]
set stat [json::json2dict [read $file]]
close $file

set out [open $report w]
puts $out [format "%-32s %6s %8s %8s %8s %6s %7s %11s" unit copies logic flops buffers ties macros logic_um2]
set total_logic 0
set total_area  0.0
dict for {name module} [dict get $stat modules] {
    set name [string trimleft $name "\\"]
    set copies [llength [tee -q -s result.string select -list $top/t:$name]]
    if {$name eq $top} { set copies 1 }
    set label [regsub "^(\[^\$\]+)\\\$$top\\.(.*)\$" $name {\2 (\1)}]
    set logic 0
    set flops 0
    set buffers 0
    set ties 0
    set macros 0
    set area 0.0
    dict for {type number} [dict get $module num_cells_by_type] {
        if {[lsearch -exact $units $type] >= 0} continue
        if {[string match sg13g2_buf_* $type]} { incr buffers $number; continue }
        if {[string match sg13g2_tie* $type]} { incr ties $number; continue }
        if {[string match RM_IHPSG13_* $type]} { incr macros $number; continue }
        if {[string match sg13g2_*dfrbp* $type]} { incr flops $number }
        incr logic $number
        set area [expr {$area + $number * [rtlil::get_attr -mod -string $type area]}]
    }
    puts $out [format "%-32s %6d %8d %8d %8d %6d %7d %11.0f" $label $copies $logic $flops $buffers $ties $macros $area]
    incr total_logic [expr {$copies * $logic}]
    set total_area [expr {$total_area + $copies * $area}]
}
puts $out [format "%-32s %6s %8d %8s %8s %6s %7s %11.0f" total "" $total_logic "" "" "" "" $total_area]
puts $out "\nlogic counts every cell but buffers, ties and macros; flops are part of it."

# Flat netlist
# The flow's netlist is optimized across unit boundaries, so its totals
# are given beside the per-unit estimate, with its flops by unit.
design -reset
read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(LIB_FILES)
read_verilog -defer $::env(RESULTS_DIR)/1_2_yosys.v
hierarchy -top $top
set all     [llength [tee -q -s result.string select -list $top/c:*]]
set buffers [llength [tee -q -s result.string select -list $top/t:sg13g2_buf_*]]
set ties    [llength [tee -q -s result.string select -list $top/t:sg13g2_tie*]]
set macros  [llength [tee -q -s result.string select -list $top/t:RM_IHPSG13_*]]
puts $out [format "\nflat netlist: %d cells, %d without buffers, ties and macros (%d buffers, %d ties, %d macros)" \
    $all [expr {$all - $buffers - $ties - $macros}] $buffers $ties $macros]
set flops [dict create]
foreach cell [tee -q -s result.string select -list $top/t:sg13g2_*dfrbp*] {
    set unit [lindex [split [string range $cell [string length $top/] end] .] 0]
    dict incr flops [string trimleft $unit "\\"]
}
puts $out "flat netlist flops by top-level instance:"
foreach unit [lsort [dict keys $flops]] {
    puts $out [format "  %-20s %6d" $unit [dict get $flops $unit]]
}
close $out
puts "unit report: $report"
