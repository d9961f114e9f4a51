include = "signoff/zs_top.limits.toml"
design = "designs/zs_top.json"
patience = 4

[files]
synth = "build/top/synth/zs_top.synth.v"
def = "build/top/eco/zs_top.eco.def"
gds = "build/top/gds/zs_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/zs_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zs_top.shift.sdc"]

# The kit's model of the macro carries placeholder internal power (about 7.8 mW
# a macro on the workload) on top of which [power] adds the specification's
# 1.5 mW; the power view keeps its timing and leakage and drops that table, so
# each macro counts once (scripts/macro_power_view.py, made by 'make kit').
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]
lib = { slow = "build/kit/fakeregfile_64x64.power.lib", fast = "build/kit/fakeregfile_64x64.power.lib", typical = "build/kit/fakeregfile_64x64.power.lib" }

[[macro]]
name = "zs_slice"
lef = "build/slice/views/zs_slice.lef"
gds = "build/slice/gds/zs_slice.gds"
lib = { slow = "build/slice/views/zs_slice_ss.lib", fast = "build/slice/views/zs_slice_ff.lib", typical = "build/slice/views/zs_slice_tt.lib" }
# The slice's own whole sign-off run (make slice-signoff), which the levels check reads
report = "build/slice/signoff/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops are swapped and stitched by location after synthesis"

# The register port is 32 bits wide and no register holds more than 28 of them; the interface
# ignores the upper bits of a write.
[[allow]]
what = "unread_input"
names = ["reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "register words are at most 28 bits, and writes ignore bits 31 to 28"

# Clock and reset crossings
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_reset.u_sync.stage1", "u_reset.u_sync.stage2"]
reason = "rst_n asserts asynchronously and is released through a two-stage synchronizer in the clk domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["reg_rst_n"]
to = ["u_reg_port.u_port_reset_sync.stage1", "u_reg_port.u_port_reset_sync.stage2"]
reason = "reg_rst_n asserts asynchronously and is released through a two-stage synchronizer in the reg_clk domain"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["rst_n", "reg_rst_n"]
to = ["u_reg_port.u_core_up_sync.stage1", "u_reg_core.u_reg_up_sync.stage1"]
reason = "each reset reaches the domain that it does not reset through a plain two-stage synchronizer, whose output is the only level there that reads it"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_n"]
to = ["u_reset.root_rst_n", "g_port[*].u_port.*", "u_issue.*", "u_load.*", "u_flush.*"]
reason = "rst_n gates qinK_ready, load_ready, passK_valid and flush_valid directly, and through them the acceptance and take logic behind the ports, so no beat passes at an edge that the fall reaches in time; the root register samples the clk synchronizer's output as the first stage of the distributed reset, which clears every other register listed here two or three edges later and still holds them when the pin rises; the SDC bounds each assertion path to one clk period with the port budgets counted"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["u_reg_port.request", "u_reg_core.acknowledge", "u_reg_core.clk_up"]
reason = "four-phase request and acknowledge levels and the core-running level, each through a two-stage synchronizer that the far side's reset clears"

[[crossing]]
scheme = "qualified"
modes = ["func"]
from = ["u_reg_port.held_write", "u_reg_port.held_addr", "u_reg_port.held_word", "u_reg_port.held_staged", "u_reg_port.held_use_staged"]
reason = "the captured access is held from before the request rises until the acknowledge returns, and the core side uses it only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
modes = ["func"]
from = ["u_reg_core.read_data"]
to = ["u_reg_port.reg_rdata"]
reason = "read data is registered on the core side before the acknowledge rises and is taken on the register side only once the synchronized acknowledge is seen"

# Bump feed points on the M9 straps, for pads on a 40 um checkerboard of VDD and VSS. The floorplan
# writes them (flow/top/floorplan.tcl, zs_top.bumps.toml in its output) and they are copied here.
[power]
sources.VDD = [["M9", 18.580, 20.000], ["M9", 18.580, 100.000], ["M9", 18.580, 180.000], ["M9", 18.580, 260.000], ["M9", 18.580, 340.000], ["M9", 18.580, 420.000], ["M9", 18.580, 500.000], ["M9", 58.580, 60.000], ["M9", 58.580, 140.000], ["M9", 58.580, 220.000], ["M9", 58.580, 300.000], ["M9", 58.580, 380.000], ["M9", 58.580, 460.000], ["M9", 58.580, 540.000], ["M9", 98.580, 20.000], ["M9", 98.580, 100.000], ["M9", 98.580, 180.000], ["M9", 98.580, 260.000], ["M9", 98.580, 340.000], ["M9", 98.580, 420.000], ["M9", 98.580, 500.000], ["M9", 138.580, 60.000], ["M9", 138.580, 140.000], ["M9", 138.580, 220.000], ["M9", 138.580, 300.000], ["M9", 138.580, 380.000], ["M9", 138.580, 460.000], ["M9", 138.580, 540.000], ["M9", 178.580, 20.000], ["M9", 178.580, 100.000], ["M9", 178.580, 180.000], ["M9", 178.580, 260.000], ["M9", 178.580, 340.000], ["M9", 178.580, 420.000], ["M9", 178.580, 500.000], ["M9", 218.580, 60.000], ["M9", 218.580, 140.000], ["M9", 218.580, 220.000], ["M9", 218.580, 300.000], ["M9", 218.580, 380.000], ["M9", 218.580, 460.000], ["M9", 218.580, 540.000], ["M9", 258.580, 20.000], ["M9", 258.580, 100.000], ["M9", 258.580, 180.000], ["M9", 258.580, 260.000], ["M9", 258.580, 340.000], ["M9", 258.580, 420.000], ["M9", 258.580, 500.000], ["M9", 298.580, 60.000], ["M9", 298.580, 140.000], ["M9", 298.580, 220.000], ["M9", 298.580, 300.000], ["M9", 298.580, 380.000], ["M9", 298.580, 460.000], ["M9", 298.580, 540.000], ["M9", 338.580, 20.000], ["M9", 338.580, 100.000], ["M9", 338.580, 180.000], ["M9", 338.580, 260.000], ["M9", 338.580, 340.000], ["M9", 338.580, 420.000], ["M9", 338.580, 500.000], ["M9", 378.580, 60.000], ["M9", 378.580, 140.000], ["M9", 378.580, 220.000], ["M9", 378.580, 300.000], ["M9", 378.580, 380.000], ["M9", 378.580, 460.000], ["M9", 378.580, 540.000], ["M9", 418.580, 20.000], ["M9", 418.580, 100.000], ["M9", 418.580, 180.000], ["M9", 418.580, 260.000], ["M9", 418.580, 340.000], ["M9", 418.580, 420.000], ["M9", 418.580, 500.000]]
sources.VSS = [["M9", 23.580, 60.000], ["M9", 13.580, 60.000], ["M9", 23.580, 140.000], ["M9", 13.580, 140.000], ["M9", 23.580, 220.000], ["M9", 13.580, 220.000], ["M9", 23.580, 300.000], ["M9", 13.580, 300.000], ["M9", 23.580, 380.000], ["M9", 13.580, 380.000], ["M9", 23.580, 460.000], ["M9", 13.580, 460.000], ["M9", 23.580, 540.000], ["M9", 13.580, 540.000], ["M9", 63.580, 20.000], ["M9", 53.580, 20.000], ["M9", 63.580, 100.000], ["M9", 53.580, 100.000], ["M9", 63.580, 180.000], ["M9", 53.580, 180.000], ["M9", 63.580, 260.000], ["M9", 53.580, 260.000], ["M9", 63.580, 340.000], ["M9", 53.580, 340.000], ["M9", 63.580, 420.000], ["M9", 53.580, 420.000], ["M9", 63.580, 500.000], ["M9", 53.580, 500.000], ["M9", 103.580, 60.000], ["M9", 93.580, 60.000], ["M9", 103.580, 140.000], ["M9", 93.580, 140.000], ["M9", 103.580, 220.000], ["M9", 93.580, 220.000], ["M9", 103.580, 300.000], ["M9", 93.580, 300.000], ["M9", 103.580, 380.000], ["M9", 93.580, 380.000], ["M9", 103.580, 460.000], ["M9", 93.580, 460.000], ["M9", 103.580, 540.000], ["M9", 93.580, 540.000], ["M9", 143.580, 20.000], ["M9", 133.580, 20.000], ["M9", 143.580, 100.000], ["M9", 133.580, 100.000], ["M9", 143.580, 180.000], ["M9", 133.580, 180.000], ["M9", 143.580, 260.000], ["M9", 133.580, 260.000], ["M9", 143.580, 340.000], ["M9", 133.580, 340.000], ["M9", 143.580, 420.000], ["M9", 133.580, 420.000], ["M9", 143.580, 500.000], ["M9", 133.580, 500.000], ["M9", 183.580, 60.000], ["M9", 173.580, 60.000], ["M9", 183.580, 140.000], ["M9", 173.580, 140.000], ["M9", 183.580, 220.000], ["M9", 173.580, 220.000], ["M9", 183.580, 300.000], ["M9", 173.580, 300.000], ["M9", 183.580, 380.000], ["M9", 173.580, 380.000], ["M9", 183.580, 460.000], ["M9", 173.580, 460.000], ["M9", 183.580, 540.000], ["M9", 173.580, 540.000], ["M9", 223.580, 20.000], ["M9", 213.580, 20.000], ["M9", 223.580, 100.000], ["M9", 213.580, 100.000], ["M9", 223.580, 180.000], ["M9", 213.580, 180.000], ["M9", 223.580, 260.000], ["M9", 213.580, 260.000], ["M9", 223.580, 340.000], ["M9", 213.580, 340.000], ["M9", 223.580, 420.000], ["M9", 213.580, 420.000], ["M9", 223.580, 500.000], ["M9", 213.580, 500.000], ["M9", 263.580, 60.000], ["M9", 253.580, 60.000], ["M9", 263.580, 140.000], ["M9", 253.580, 140.000], ["M9", 263.580, 220.000], ["M9", 253.580, 220.000], ["M9", 263.580, 300.000], ["M9", 253.580, 300.000], ["M9", 263.580, 380.000], ["M9", 253.580, 380.000], ["M9", 263.580, 460.000], ["M9", 253.580, 460.000], ["M9", 263.580, 540.000], ["M9", 253.580, 540.000], ["M9", 303.580, 20.000], ["M9", 293.580, 20.000], ["M9", 303.580, 100.000], ["M9", 293.580, 100.000], ["M9", 303.580, 180.000], ["M9", 293.580, 180.000], ["M9", 303.580, 260.000], ["M9", 293.580, 260.000], ["M9", 303.580, 340.000], ["M9", 293.580, 340.000], ["M9", 303.580, 420.000], ["M9", 293.580, 420.000], ["M9", 303.580, 500.000], ["M9", 293.580, 500.000], ["M9", 343.580, 60.000], ["M9", 333.580, 60.000], ["M9", 343.580, 140.000], ["M9", 333.580, 140.000], ["M9", 343.580, 220.000], ["M9", 333.580, 220.000], ["M9", 343.580, 300.000], ["M9", 333.580, 300.000], ["M9", 343.580, 380.000], ["M9", 333.580, 380.000], ["M9", 343.580, 460.000], ["M9", 333.580, 460.000], ["M9", 343.580, 540.000], ["M9", 333.580, 540.000], ["M9", 383.580, 20.000], ["M9", 373.580, 20.000], ["M9", 383.580, 100.000], ["M9", 373.580, 100.000], ["M9", 383.580, 180.000], ["M9", 373.580, 180.000], ["M9", 383.580, 260.000], ["M9", 373.580, 260.000], ["M9", 383.580, 340.000], ["M9", 373.580, 340.000], ["M9", 383.580, 420.000], ["M9", 373.580, 420.000], ["M9", 383.580, 500.000], ["M9", 373.580, 500.000], ["M9", 423.580, 60.000], ["M9", 413.580, 60.000], ["M9", 423.580, 140.000], ["M9", 413.580, 140.000], ["M9", 423.580, 220.000], ["M9", 413.580, 220.000], ["M9", 423.580, 300.000], ["M9", 413.580, 300.000], ["M9", 423.580, 380.000], ["M9", 413.580, 380.000], ["M9", 423.580, 460.000], ["M9", 413.580, 460.000], ["M9", 423.580, 540.000], ["M9", 413.580, 540.000]]
