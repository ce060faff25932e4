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
