# Detailed-route lock

# Each detailed route peaks at about 22 GB, and the router's full-chip check
# at 32.5 GB, so only one runs at a time on the machine. make names the lock
# file in ROUTE_LOCK. flock holds it for as long as its cat reads our pipe,
# so the lock also ends when this session dies.
proc take_route_lock {} {
    if {![info exists ::env(ROUTE_LOCK)] || $::env(ROUTE_LOCK) eq ""} {
        return ""
    }
    set start [clock seconds]
    set holder [open [list | flock $::env(ROUTE_LOCK) -c {echo taken; exec cat}] r+]
    if {[gets $holder line] < 0 || $line ne "taken"} {
        error "could not take the route lock $::env(ROUTE_LOCK)"
    }
    puts "route lock taken after [expr {[clock seconds] - $start}] s of waiting"
    return $holder
}

proc release_route_lock {holder} {
    if {$holder ne ""} {
        close $holder
        puts "route lock released"
    }
}
