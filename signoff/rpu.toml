include = "signoff/rpu.limits.toml"
design = "design.json"

[files]
synth = "build/rpu/1_synth.v"
def = "build/rpu/6_final.def"
gds = "build/rpu/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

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

# Crossings between core_clk and hclk, to be named from u_cfg as it lands: the
# snapshot request and acknowledge (four-phase), the status event toggles
# (pose_err, axi_err, frame_done), the busy level, the live enable, and each
# domain's reset into the other. Each is an rpu_sync_bit, scheme "synchroniser";
# the snapshot word and the status it qualifies are scheme "qualified".
