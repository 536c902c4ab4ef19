set ::timing_views 1
source constraints/ddf_bank.func.sdc
