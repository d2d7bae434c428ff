# Corners of the top's back end. The slices are timed by their budget models,
# late delays from the max model and early ones from the min model, so that
# the repair holds the slice's port budgets and not only its real delays.

source flow/common/corners.tcl
foreach corner {SS FF} {
    read_liberty -corner $corner -max $::env(SLICE_BUDGET_${corner}_MAX)
    read_liberty -corner $corner -min $::env(SLICE_BUDGET_${corner}_MIN)
}
