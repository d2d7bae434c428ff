# Corners of the top's back end, the slices by their view at each

source flow/common/corners.tcl
read_liberty -corner SS $::env(SLICE_LIB_SS)
read_liberty -corner FF $::env(SLICE_LIB_FF)
