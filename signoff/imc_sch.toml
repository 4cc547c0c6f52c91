include = "signoff/imc_sch.limits.toml"
design = "designs/imc_sch.json"

[files]
synth = "build/imc_sch/results/asap7/imc_sch/base/1_2_yosys.v"
odb = "build/imc_sch/results/asap7/imc_sch/base/6_final.odb"
gds = "build/imc_sch/results/asap7/imc_sch/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/imc_sch.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/imc_sch.sdc"]

# the BNK memories stand in the top's bench, which tests SCH in place
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# port budgets: the partition's own, from the initial partition budgets
[[timing.port]]
name = "*"
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[timing.port]]
name = ["b0_wr0_*", "b0_wr1_*", "b1_wr0_*", "b1_wr1_*", "b2_wr0_*", "b2_wr1_*", "b3_wr0_*", "b3_wr1_*"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["b0_fp_*", "b1_fp_*", "b2_fp_*", "b3_fp_*"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["b0_crd_return*", "b1_crd_return*", "b2_crd_return*", "b3_crd_return*"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["dsc_*", "evt_*", "rb_*"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["rst_n", "scan_en", "test_mode", "scan_in*", "scan_out*"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched into four chains after global placement"

# SCH alone, with the BNK side and the descriptor lanes driven by the bench
[[extra_bench]]
top = "imc_sch_tb"
files = ["tb/imc_sch_tb.sv"]
plusargs = ["+test=drain", "+test=moves", "+test=shared", "+test=ranks"]
