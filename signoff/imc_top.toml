# the supplies are fed at the bump sites, 40 um apart on each rail's M9
# straps; make top-bumps writes the points from the top's grid
include = ["signoff/imc_top.limits.toml", "signoff/imc_top_bumps.toml"]
design = "designs/imc_top.json"
# the top reads five partitions' layouts flat, so every tool gets three times its time
patience = 3

[files]
synth = "build/imc_top/results/asap7/imc_top/base/1_2_yosys.v"
odb = "build/imc_top/results/asap7/imc_top/base/6_final.odb"
gds = "build/imc_top/results/asap7/imc_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/imc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/imc_top.sdc"]

# hardened partitions, with the views that the top was built with
[[macro]]
name = "imc_bnk"
lef = "build/imc_top/views/imc_bnk.lef"
gds = "build/imc_bnk/results/asap7/imc_bnk/base/6_final.gds"
lib = { slow = "build/imc_top/views/imc_bnk_slow.lib", typical = "build/imc_top/views/imc_bnk_typ.lib", fast = "build/imc_top/views/imc_bnk_fast.lib" }

[[macro]]
name = "imc_sch"
lef = "build/imc_top/views/imc_sch.lef"
gds = "build/imc_sch/results/asap7/imc_sch/base/6_final.gds"
lib = { slow = "build/imc_top/views/imc_sch_slow.lib", typical = "build/imc_top/views/imc_sch_typ.lib", fast = "build/imc_top/views/imc_sch_fast.lib" }

# the BNK memories, needed at both levels
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# test pins, which the specification gives no budget, share the ingress one
[[timing.port]]
name = "*"
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# clock domain crossings of the register port
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through the top's reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_front.request"]
reason = "register request into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_back.done"]
reason = "register completion into reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_front.write", "u_reg_front.address", "u_reg_front.write_data"]
reason = "held by the requester from before the request until the acknowledge, and sampled after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_back.read_data"]
reason = "loaded at the clk edge that sets done and held until the next access, and taken by reg_clk only after done has passed its two-flop synchronizer, at least two reg_clk periods later"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops become scan flops after the floorplan and are stitched into chains 20 to 23 after placement"

# fields that the specification holds constant
[[allow]]
what = "constant_output"
names = ["dsc_data[41]", "dsc_data[42]", "dsc_data[43]", "dsc_data[45]", "dsc_data[46]", "dsc_data[47]", "dsc_data[90]", "dsc_data[91]", "dsc_data[93]", "dsc_data[94]", "dsc_data[95]", "dsc_data[137]", "dsc_data[139]", "dsc_data[141]", "dsc_data[142]", "dsc_data[143]", "dsc_data[187]", "dsc_data[189]", "dsc_data[190]", "dsc_data[191]", "dsc_data[237]", "dsc_data[238]", "dsc_data[239]"]
reason = "each lane carries its own port number and copy = 0 in descriptor bits 43:41, and bits 47:45 are zero (specification, Descriptor lanes, Descriptor)"

# mode func takes no setup from the scan inputs, which only shift uses, so
# the crossing search takes them as asynchronous there
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_bnk*.scan_in", "u_sch.scan_in"]
modes = ["func"]
reason = "scan data reaches only the scan inputs of flip-flops, which scan_en = 0 deselects in mode func, so its value never enters a register there (equivalence at scan_en = 0 at every level)"

# SCH ties the unused bits of a session entry low, so its view gives those
# outputs no clock arc and the crossing search takes them as asynchronous
[[crossing]]
scheme = "other"
from = ["u_sch.rb_rdata[14]", "u_sch.rb_rdata[15]", "u_sch.rb_rdata[22]", "u_sch.rb_rdata[23]", "u_sch.rb_rdata[24]", "u_sch.rb_rdata[25]", "u_sch.rb_rdata[26]", "u_sch.rb_rdata[27]", "u_sch.rb_rdata[28]", "u_sch.rb_rdata[29]", "u_sch.rb_rdata[30]"]
to = ["u_reg_back.read_data"]
reason = "SCH ties these bits of a session entry to 0 (interface, Register port), so they carry no data"

# design review fixes, each removed in a copy of the project and caught by its bench run
[[fault]]
patch = "tests/faults/r1_stage_depth.patch"
fails = "bench:run/test=line_rate"

[[fault]]
patch = "tests/faults/r2_registered_ready.patch"
fails = "bench:run/test=dsc_ready"

[[fault]]
patch = "tests/faults/r4_request_on_write.patch"
fails = "bench:run/test=buffer_full"

[[fault]]
patch = "tests/faults/r5_empty_caches.patch"
fails = "bench:run/test=clk_reset"
