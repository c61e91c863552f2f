# revision B: the record and report streams at 685 ps each way
# The base file reads both budgets from these variables and stays as frozen,
# so that make still rebuilds the base revision from it. Every other
# constraint, and the mode handling, comes from the base file unchanged.
set ::rsm_rec_budget 685
set ::rsm_rpt_budget 685
source [file join [file dirname [info script]] rsm_top.sdc]
