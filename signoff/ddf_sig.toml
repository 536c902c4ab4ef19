include = "signoff/ddf_sig.limits.toml"
design = "designs/ddf_sig.json"

[files]
synth = "build/ddf_sig/1_synth.v"
odb = "build/ddf_sig/6_final.odb"
gds = "build/ddf_sig/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ddf_sig.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ddf_sig.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/sim/fakeram7_64x256.sv"]

# The bench runs the whole design around this partition, table memories included.
[[macro]]
name = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.sv"]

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
