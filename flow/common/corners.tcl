# Corners of the back end: setup at SS, hold at SS and FF

define_corners SS FF
foreach lib $::env(FLOW_LIBS_SS) {
    read_liberty -corner SS $lib
}
foreach lib $::env(FLOW_LIBS_FF) {
    read_liberty -corner FF $lib
}
