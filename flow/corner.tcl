# The common setup names the slow Liberty, read here at this session's corner.
# Each session loads one corner. With several loaded, every view takes the slow clock-to-output.
set corner $env(CDFA_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
rename read_liberty read_liberty_any
proc read_liberty {file} { read_liberty_any [string map [list _SS_ _${::process}_] $file] }
source flow/setup.tcl
rename read_liberty {}
rename read_liberty_any read_liberty
