include = "signoff/ddf_bank.limits.toml"
design = "designs/ddf_bank.json"

[files]
synth = "build/ddf_bank/1_synth.v"
odb = "build/ddf_bank/6_final.odb"
gds = "build/ddf_bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ddf_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ddf_bank.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.sv"]

# The bench runs the whole design around this partition, profile memories included.
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/sim/fakeram7_64x256.sv"]

# Partition ports are registered on both sides, so the wire between gets half a period.
[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched after placement, and the RTL ties scan_out low"

# The recent-write table and the probe compares hide most forwarding and reset faults from the top's ports,
# so the bank also has a bench of its own.
[[extra_bench]]
top = "ddf_bank_tb"
files = ["tb/ddf_bank_tb.sv"]
plusargs = ["+test=random +seed=1", "+test=random +seed=2", "+test=forward", "+test=reset"]
timescale = "1ns/1ps"
