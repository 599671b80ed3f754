include = "signoff/srs.limits.toml"
design = "design.json"
# the calendar run on the routed netlist takes about 13 times as long as on the synthesized one (1.8 hours alone,
# r60), and the time-outs at 3 stopped it after 20 minutes
patience = 30

[files]
synth = "build/srs/synth/srs.v"
def = "build/srs/final/srs.def"
gds = "build/srs/final/srs.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[power]
mode = "func"
workload = "test=workload,seed=1"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan and are stitched into chains after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_line_n"]
modes = ["func"]
reason = "the line reset is asserted asynchronously and released through the root, queue and scheduler reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_fabric_n"]
modes = ["func"]
reason = "the fabric reset is asserted asynchronously and released through the fabric reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.bridge_request", "u_clock_reset.line_reset", "u_register_bridge.acknowledge"]
reason = "the bridge's request and acknowledge levels and the core reset status cross between clk_fabric and clk_line through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.bridge_write", "u_ahb_slave.bridge_wdata", "u_ahb_slave.bridge_address"]
reason = "loaded in the fabric domain at the edge that raises the request and held until the acknowledge is seen, and taken in the line domain only on the synchronized request, two or more line edges after they settle"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.held_error", "u_register_bridge.held_rdata"]
reason = "loaded in the line domain at the edge that raises the acknowledge and held, through a line reset as well, until the next access, which starts only after the fabric half has seen the acknowledge and lowered the request; taken in the fabric domain only on the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]",
         "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "AHB-Lite signals that a single-transfer slave of 16-bit-wide registers does not need: bursts are taken as single transfers, protection is not checked, and no register holds more than 16 writable bits"
