include = "signoff/ddf_top.limits.toml"
design = "designs/ddf_top.json"

# An early run blanks these with -D while a partition has no views yet, so it is read by its RTL ports.
[vars]
bank_ss = "build/ddf_bank/views/ddf_bank_SS.lib"
bank_tt = "build/ddf_bank/views/ddf_bank_TT.lib"
bank_ff = "build/ddf_bank/views/ddf_bank_FF.lib"
sig_ss = "build/ddf_sig/views/ddf_sig_SS.lib"
sig_tt = "build/ddf_sig/views/ddf_sig_TT.lib"
sig_ff = "build/ddf_sig/views/ddf_sig_FF.lib"

[files]
synth = "build/ddf_top/1_synth.v"
odb = "build/ddf_top/6_final.odb"
gds = "build/ddf_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ddf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ddf_top.shift.sdc"]

# MEMORIES INSIDE THE PARTITIONS
[[macro]]
name = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/sim/fakeram7_64x256.sv"]

# HARDENED PARTITIONS
[[macro]]
name = "ddf_bank"
lef = "build/ddf_bank/views/ddf_bank.lef"
gds = "build/ddf_bank/6_final.gds"
lib = { slow = "$bank_ss", typical = "$bank_tt", fast = "$bank_ff" }

[[macro]]
name = "ddf_sig"
lef = "build/ddf_sig/views/ddf_sig.lef"
gds = "build/ddf_sig/6_final.gds"
lib = { slow = "$sig_ss", typical = "$sig_tt", fast = "$sig_ff" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched after placement, and the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["tick_toggle*"]
reason = "the timebase toggles one register per tick, and the core samples it with a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "tb_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and each enters only its own two-flop synchronizer"
