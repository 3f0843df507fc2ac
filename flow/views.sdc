# algedi_sdc constraints of one mode for the Liberty models (ps, fF)

# The mode's constraints (VIEWS_MODE, func unless given), read as they stand, except that the clock
# ports get no driving cell. write_timing_model counts a clock port's driving cell into every arc of
# the model (about 25 ps at SS), and the top then adds its own clock driver on top of it, so its hold
# checks would read that much better than the block really is. Data inputs keep their BUFx2 driver as
# the block was timed.
set views_mode func
if {[info exists ::env(VIEWS_MODE)]} {
    set views_mode $::env(VIEWS_MODE)
}
set views_clock_ports {core_clk reg_clk}

rename ::set_driving_cell ::views_set_driving_cell
proc ::set_driving_cell {args} {
    set ports [lindex $args end]
    set kept [lmap port $ports {
        if {[get_full_name $port] in $::views_clock_ports} continue
        set port
    }]
    ::views_set_driving_cell {*}[lrange $args 0 end-1] $kept
}

set views_failed [catch {source [file join [file dirname [info script]] .. constraints algedi_sdc_$views_mode.sdc]} views_message]
rename ::set_driving_cell {}
rename ::views_set_driving_cell ::set_driving_cell
if {$views_failed} {
    error $views_message
}
