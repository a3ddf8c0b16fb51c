include = "signoff/rpu.limits.toml"

# The patched copy's description names its files inside build/rpu_eco1/src, from
# the project's root, and gives each bench run the copy's case folder.
design = "build/rpu_eco1/design.json"

[files]
synth = "build/rpu_eco1/1_synth.v"
def = "build/rpu_eco1/6_final.def"
gds = "build/rpu_eco1/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["build/rpu_eco1/src/tb/models/fakeram_256x64.v"]

# The root clock gates can only be seen inside the design, which the design's
# own bench may not reach, so a second bench wraps it and watches them.
[[extra_bench]]
top = "rpu_gate_tb"
files = ["build/rpu_eco1/src/tb/rpu_tb_ahb_master.sv", "build/rpu_eco1/src/tb/rpu_tb_axi_mem.sv",
  "build/rpu_eco1/src/tb/rpu_tb_depth_driver.sv", "build/rpu_eco1/src/tb/rpu_tb_pixel_checker.sv",
  "build/rpu_eco1/src/tb/rpu_tb_pose_driver.sv", "build/rpu_eco1/src/tb/rpu_tb.sv", "build/rpu_eco1/src/tb/rpu_gate_tb.sv"]
# The bench runs from the project's root, so it is told where the copy's cases are.
plusargs = ["+test=workload +cases=build/rpu_eco1/src/tests/cases",
  "+test=grid_limits +cases=build/rpu_eco1/src/tests/cases"]

# ports that the interface fixes or ignores
[[allow]]
what = "constant_output"
names = ["hresp", "pix_tdata[30]", "pix_tdata[31]", "tex_araddr[0]", "tex_araddr[1]", "tex_araddr[2]", "tex_araddr[3]", "tex_araddr[4]", "tex_arlen", "tex_arsize", "tex_arburst"]
reason = "hresp is always OKAY; a pixel is RGB 10:10:10 in the low 30 bits; every burst reads one 32-byte block row as two 16-byte INCR beats, so the address's low five bits, length, size and burst type are fixed"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]", "tex_rlast", "tex_rresp[0]"]
reason = "the slave ignores hburst and hprot and treats BUSY as IDLE, so only htrans[1] counts; the cache counts its own beats and reads SLVERR and DECERR from tex_rresp[1] alone"

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched into chains after global placement"

# reset pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn"]
modes = ["func"]
reason = "each reset pin enters its domain through a two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "hresetn"]
modes = ["shift"]
reason = "scan mode passes each reset pin straight to its domain, and shift captures no functional data"

# crossings between core_clk and hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.u_snap.request_q", "u_cfg.u_snap.ack_q", "u_cfg.u_status.request_q", "u_cfg.u_status.ack_q", "u_cfg.u_status.busy_q", "u_cfg.enable_q", "u_core_rst.stage_q", "u_fabric_rst.stage_q"]
reason = "snapshot request and acknowledge, status event request and acknowledge (four-phase), the busy level, the live enable, and each domain's reset into the other, each through an rpu_sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.cfg_q"]
reason = "the configuration registers are held while the snapshot acknowledge is up, and the core loads them only through a clock gate that the synchronized acknowledge opens"

# the routed 1.0 layout
# The except list takes the names that the ECO stage prints in
# build/rpu_eco1/eco_report.txt: the cells of the old cones that it removes, which
# placement reports, and its new flops, which join the clock tree.
[frozen]
start = "build/rpu/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The six new registers are new sinks of existing clock leaves, and the ten cells
# are the gates of the pipes' predicate that the new cone replaces, which then
# drove nothing (build/rpu_eco1/eco_report.txt).
except = [
  "u_solve.mark_q$_SDFFE_PP0P_",
  "u_solve.u_seq.word[139]$_SDFF_PP0_",
  "u_solve.u_seq.word[140]$_SDFF_PP0_",
  "u_solve.u_seq.word[142]$_SDFF_PP0_",
  "u_solve.u_seq.word[143]$_SDFF_PP0_",
  "u_solve.u_seq.word[144]$_SDFF_PP0_",
  "u_solve.g_pipe[0].g_on.u_pipe._3189_",
  "u_solve.g_pipe[0].g_on.u_pipe._3190_",
  "u_solve.g_pipe[0].g_on.u_pipe._3191_",
  "u_solve.g_pipe[0].g_on.u_pipe._3192_",
  "u_solve.g_pipe[0].g_on.u_pipe._3193_",
  "u_solve.g_pipe[1].g_on.u_pipe._3262_",
  "u_solve.g_pipe[1].g_on.u_pipe._3263_",
  "u_solve.g_pipe[1].g_on.u_pipe._3264_",
  "u_solve.g_pipe[1].g_on.u_pipe._3265_",
  "u_solve.g_pipe[1].g_on.u_pipe._3266_",
]
reason = "release 1.1 adds six scan flops of the tile mark and its microcode fields on existing clock leaves and removes the ten gates of the pipes' old predicate logic; nothing else of the 1.0 layout may change"

# size of the change
# The slope limit was planned at four registers and a few tens of gates. The cones are
# copied from a new synthesis and do not match the old gates one for one, so the
# bounds allow about three times that for the cells added (with repair buffers)
# and twice for the old cells removed. Every such cell changes the wiring of two or
# three nets, and the incremental router moves some neighbours aside, which gives
# the bound on nets rerouted.
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_removed"
max = 100

# Only cells of the start that keep their names are counted, and each of them is
# locked during the ECO.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300
