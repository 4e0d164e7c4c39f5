# Antennas on the ECO's routes are cured by metal bridges alone, never by a
# diode or repeater, which would be a new cell in the base layers.
lappend route_options -bridge_antennas -no_timing
