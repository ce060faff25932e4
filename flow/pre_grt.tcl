# ----------------------------------------------------------------
# pre_grt.tcl: global routing capacity at the global-route stage
# ----------------------------------------------------------------

# Metal4 keeps 5% of its capacity in reserve from here on, against 15%
# for placement (fastroute.tcl). Run 26's first global route overflowed
# one Metal4 track near the west edge under lane 0 (x = 22 um, y = 1,591
# um, 16 nets on 15 tracks, lane 0's storage and gated clocks among
# them) and stopped there (GRT-0116), while Metal4 was 31% used over
# the block.
set_global_routing_layer_adjustment Metal4 0.05

# Cells under a trial route over capacity
# Run 29's first global route overflowed 79 tracks on Metal4 and Metal5
# in the northwest corner, x = 65 to 122 um and y = 1,670 to 1,792 um,
# where placement had put 155 cells of lane 1's receiver among lane 0's
# (run 26: 26 cells, 1 overflow), and the stage stopped (GRT-0116). A
# trial route finds such gcells; the cells under them and a margin round
# them are legalized out from under them, up to three rounds, and the
# stage's own route then starts from the new placement.
source [file join [file dirname [info script]] repair.tcl]
global_route -congestion_iterations 30 -allow_congestion
for {set round 1} {$round <= 3 && [route_overflow "trial route, round $round"] > 0} {incr round} {
    global_route -start_incremental -allow_congestion
    timed_step "cells out of the trial route's overflow, round $round" {
        move_changed_cells_out [dict create] 7.2
    }
    global_route -end_incremental -allow_congestion
}
