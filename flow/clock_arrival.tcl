# Clock arrival at one pin and over the register leaves, in ps, from the
# propagated tree. The late rising edge is taken at the named scene.
proc pin_arrival {pin scene} {
    sta::worst_slack_cmd max
    set vertex [lindex [$pin vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp "^\\S+ $scene " [$path tag]]} continue
        set time [$path arrival]
        if {$latest eq "" || $time > $latest} {
            set latest $time
        }
    }
    $paths finish
    if {$latest eq ""} {
        fail "no clock arrival at [get_full_name $pin] in scene $scene"
    }
    return [sta::time_sta_ui $latest]
}

# register clock pins only; SRAMs and clock gates are left out
proc leaf_arrivals {scene} {
    set times {}
    foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
        set cell [get_cells -of_objects $pin]
        if {[string match fakeram* [get_property [get_lib_cells -of_objects $cell] name]]} continue
        lappend times [pin_arrival $pin $scene]
    }
    return $times
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
