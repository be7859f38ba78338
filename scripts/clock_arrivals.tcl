# Shared by the insertion check and the clock report (sourced after the design, constraints and
# parasitics are read).
#
# Rising-edge arrival at a pin for each clock that reaches it, in ns from the clock's pad edge,
# as a dictionary from clock name to the latest arrival. A pin reached by the source's falling
# edge (a falling-edge register behind an inverter) has half a period taken off.
proc clock_arrivals {pin} {
    get_property $pin arrival_max_rise
    set found {}
    foreach vertex [sta::Pin_vertices $pin] {
        set paths [sta::Vertex_path_iterator $vertex rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {(\S+) ([\^v]) \(clock prop\)} [sta::Path_tag $path] match clock edge]} continue
            set arrival [expr {[sta::Path_arrival $path] * 1e9}]
            if {$edge eq "v"} {
                set arrival [expr {$arrival - [get_property [get_clocks $clock] period] / 2.0}]
            }
            if {![dict exists $found $clock] || $arrival > [dict get $found $clock]} {
                dict set found $clock $arrival
            }
        }
        $paths finish
    }
    return $found
}
