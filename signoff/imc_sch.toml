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

# port budgets: the partition's own, as revised from the first flat timing
[[timing.port]]
name = "*"
input_ns = [0.0, 0.19]
output_ns = [0.0, 0.12]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[timing.port]]
name = ["b0_wr0_*", "b0_wr1_*", "b0_fp_req*"]
output_ns = [0.0, 0.61]

[[timing.port]]
name = ["b1_wr0_*", "b1_wr1_*", "b1_fp_req*", "b2_wr0_*", "b2_wr1_*", "b2_fp_req*", "b3_wr0_*", "b3_wr1_*", "b3_fp_req*"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["b0_fp_valid*", "b0_fp_addr*", "b0_fp_level*", "b0_crd_return*"]
input_ns = [0.0, 0.29]

[[timing.port]]
name = ["b2_fp_valid*", "b2_fp_addr*", "b2_fp_level*", "b2_crd_return*"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = ["b3_fp_valid*", "b3_fp_addr*", "b3_fp_level*", "b3_crd_return*"]
input_ns = [0.0, 0.32]

[[timing.port]]
name = "ing_*"
input_ns = [0.0, 0.32]

[[timing.port]]
name = "dsc_*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "rb_*"
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.26]

[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.55]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched into four chains after global placement"

# fields that the specification holds constant
[[allow]]
what = "constant_output"
names = ["b*_wr*_link[22]", "b*_wr*_link[23]", "b*_wr*_link[24]", "b*_wr*_link[25]", "b*_wr*_link[26]", "b*_wr*_link[27]", "b*_wr*_link[28]", "b*_wr*_link[29]", "b*_wr*_link[30]"]
reason = "link word bits 30:22 are zero (specification, Cells, pointers and chains, Link word)"

[[allow]]
what = "constant_output"
names = ["dsc_data[41]", "dsc_data[42]", "dsc_data[43]", "dsc_data[45]", "dsc_data[46]", "dsc_data[47]", "dsc_data[89]", "dsc_data[90]", "dsc_data[91]", "dsc_data[93]", "dsc_data[94]", "dsc_data[95]", "dsc_data[137]", "dsc_data[138]", "dsc_data[139]", "dsc_data[141]", "dsc_data[142]", "dsc_data[143]", "dsc_data[185]", "dsc_data[186]", "dsc_data[187]", "dsc_data[189]", "dsc_data[190]", "dsc_data[191]"]
reason = "lanes 0 to 3 carry their own port number and copy = 0 in descriptor bits 43:41, and bits 47:45 are zero (specification, Descriptor lanes, Descriptor)"

[[allow]]
what = "constant_output"
names = ["rb_rdata[14]", "rb_rdata[15]", "rb_rdata[22]", "rb_rdata[23]", "rb_rdata[24]", "rb_rdata[25]", "rb_rdata[26]", "rb_rdata[27]", "rb_rdata[28]", "rb_rdata[29]", "rb_rdata[30]"]
reason = "a session entry holds bit 31 enable, bits 21:16 copy queue and bits 13:0 truncation length, and its other bits read 0 (interface, Register port)"

[[allow]]
what = "unread_input"
names = ["rb_wdata[14]", "rb_wdata[15]", "rb_wdata[22]", "rb_wdata[23]", "rb_wdata[24]", "rb_wdata[25]", "rb_wdata[26]", "rb_wdata[27]", "rb_wdata[28]", "rb_wdata[29]", "rb_wdata[30]"]
reason = "the bits of a session entry outside its enable, copy queue and truncation length fields are not stored (interface, Register port)"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "SCH has no reset synchronizer to bypass; the port keeps its edge of the plan so that every partition takes the same test pins"

# SCH alone, with the BNK side and the descriptor lanes driven by the bench
[[extra_bench]]
top = "imc_sch_tb"
files = ["tb/imc_sch_tb.sv"]
plusargs = ["+test=drain", "+test=moves", "+test=shared", "+test=ranks", "+test=open", "+test=displaced", "+test=relabel", "+test=landing", "+test=plain", "+test=quiet", "+test=order"]
