# Diagnosis s11 (runs/s11_r25_top_setup.rst): script as run on copies of run r25's and r23's databases; paths are those of the diagnosis
# Slice input pins on scan_in nets and slow pins into slices, on a copy
source $::env(FLOW_DIR)/scripts/top_session.tcl
source $flow_dir/config/top_cts.tcl
source $flow_dir/config/top_route.tcl
set timing_corners [dict create slow SS]
set ::clock_tree_built 1
read_top_corner_views
read_db $build_dir/$::env(DB)
read_constraints
if {$::env(SPEF) ne ""} {
    read_spef $build_dir/$::env(SPEF)
} else {
    estimate_parasitics -placement
}
set out [open $::env(OUT) w]
# every slice input pin: slew, slack, net driver
foreach inst [get_cells -filter "ref_name == swz_slice"] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        set name [get_full_name $pin]
        set slew [get_property $pin slew_max]
        set slack [get_property $pin slack_max]
        set net [get_nets -quiet -of_objects $pin]
        set drv ""
        if {$net ne ""} {
            set d [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {$d ne ""} { set drv [get_full_name $d] } else { set drv [get_full_name [get_ports -quiet -of_objects $net]] }
        }
        puts $out [format "%s %s %s %s" $name $slew $slack $drv]
    }
}
close $out
foreach p {scan_in[12] scan_in[31]} {
    report_checks -from [get_ports $p] -path_delay max -fields {slew cap} -digits 1
}
