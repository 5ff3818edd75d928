# the token intake's register clock pins 200 ps late, as a wire delay from each pin's driver
foreach pin [get_pins -of_objects [get_cells u_token_in.*] -filter "name==CLK"] {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    set_assigned_delay -net -from $driver -to $pin 200
}
