# What both speed grades share: the SRAM's model, the second bench, the ports that
# the interface fixes, scan insertion and the crossings. Each grade's file gives its
# layout, its core period and its goals.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# The root clock gates can only be seen inside the design, which the design's
# own bench may not reach, so a second bench wraps it and watches them.
[[extra_bench]]
top = "rpu_gate_tb"
files = ["tb/rpu_tb_ahb_master.sv", "tb/rpu_tb_axi_mem.sv", "tb/rpu_tb_depth_driver.sv", "tb/rpu_tb_pixel_checker.sv", "tb/rpu_tb_pose_driver.sv", "tb/rpu_tb.sv", "tb/rpu_gate_tb.sv"]
plusargs = ["+test=workload", "+test=grid_limits"]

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
