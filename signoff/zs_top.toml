include = "signoff/zs_top.limits.toml"
design = "designs/zs_top.json"
patience = 4

[files]
synth = "build/top/synth/zs_top.synth.v"
def = "build/top/place/zs_top.place.def"

[[mode]]
name = "func"
sdc = ["constraints/zs_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zs_top.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "zs_slice"
lef = "build/slice/views/zs_slice.lef"
gds = "build/slice/gds/zs_slice.gds"
lib = { slow = "build/slice/views/zs_slice_ss.lib", fast = "build/slice/views/zs_slice_ff.lib", typical = "build/slice/views/zs_slice_tt.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops are swapped and stitched by location after synthesis"
