# every register clock pin at the same ideal arrival, but the token intake 200 ps late
set_clock_latency 100 [all_registers -clock_pins]
set_clock_latency 300 [get_pins -of_objects [get_cells u_token_in.*] -filter "name==CLK"]
