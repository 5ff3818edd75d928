# every register clock pin at the same ideal arrival
set_clock_latency 100 [all_registers -clock_pins]
