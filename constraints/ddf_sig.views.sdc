set ::timing_views 1
source constraints/ddf_sig.func.sdc
