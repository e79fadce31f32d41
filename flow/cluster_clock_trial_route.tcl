# The trial's global route runs at three threads, as the trial's clock stage
# did, where flow/cluster_setup.tcl would set four.
rename set_thread_count set_thread_count_as_asked
proc set_thread_count {count} {
    set_thread_count_as_asked 3
}
source flow/cluster_global_route.tcl
