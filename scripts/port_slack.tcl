# worst setup and hold, then each port with its direction (clock for a clock's source) and its setup and hold slack
proc write_port_slack {path} {
    set clock_ports {}
    foreach clock [all_clocks] {
        lappend clock_ports {*}[get_full_name [get_property $clock sources]]
    }
    set table [open $path w]
    puts $table "worst [worst_slack -max] [worst_slack -min]"
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [expr {$name in $clock_ports ? "clock" : [get_property $port direction]}]
        puts $table "port $name $direction [get_property $port slack_max] [get_property $port slack_min]"
    }
    close $table
}
