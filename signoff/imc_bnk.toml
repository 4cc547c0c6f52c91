include = "signoff/imc_bnk.limits.toml"
design = "designs/imc_bnk.json"

[files]
synth = "build/imc_bnk/results/asap7/imc_bnk/base/1_2_yosys.v"
odb = "build/imc_bnk/results/asap7/imc_bnk/base/6_final.odb"
gds = "build/imc_bnk/results/asap7/imc_bnk/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/imc_bnk.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/imc_bnk.sdc"]

# the kit's memory models are replaced by the project's own, whose ports match the LEFs
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# port budgets: the partition's own, as revised from the first flat timing
[[timing.port]]
name = "*"
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[timing.port]]
name = ["wr0_*", "wr1_*", "rst_n"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "fp_req*"
input_ns = [0.0, 0.29]

[[timing.port]]
name = ["fp_valid*", "fp_addr*", "fp_level*", "crd_return*"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["rd_data*", "free_drop"]
output_ns = [0.0, 0.59]

[[timing.port]]
name = "hdr_in_*"
input_ns = [0.0, 0.34]

[[timing.port]]
name = "hdr_out_*"
output_ns = [0.0, 0.54]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched into four chains after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the BNK has no reset synchronizer to bypass; the port keeps its edge of the plan so that every partition takes the same test pins"
