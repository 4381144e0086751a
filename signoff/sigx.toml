include = "signoff/sigx.limits.toml"
design = "design.json"

# time-outs are five times the default, since the routed block holds about 230,000 instances before fill
patience = 5

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sigx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sigx_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after synthesis"

# scan ports: 30% of the core period in func, 3.0 ns in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_sync.stage1"]
modes = ["func", "shift"]
reason = "the core reset is asynchronous and enters only the two-flop reset synchronizer; in shift its first stage still samples core_rst_n on its functional input, which scan_en no longer hides, while scan_mode holds the synchronized reset inactive"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_fabric.req"]
reason = "configuration request, a level held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_core.ack"]
reason = "acknowledge of the configuration request, a level held until the request falls"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_fabric.held_config"]
reason = "held from the request until the acknowledge; the core loads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.snapshot"]
reason = "held from the acknowledge until the next request; the fabric copies it only on the synchronized acknowledge"

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock domain"

[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp", "rec_tdata[0]"]
reason = "a zero-wait-state AHB slave that always answers OKAY; record bit 0 is reserved and 0"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_haddr[8]", "ahb_haddr[9]", "ahb_haddr[10]", "ahb_haddr[11]", "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]"]
reason = "only HADDR[7:2] is decoded"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hsize", "ahb_hburst", "ahb_hprot", "ahb_hmastlock"]
reason = "a transfer is taken on HTRANS[1] alone; every access is a 32-bit word, and burst, protection and lock are ignored"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable register has bits above 7"

[power]
workload = "test=workload"
