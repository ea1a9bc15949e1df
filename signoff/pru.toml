include = "signoff/pru.limits.toml"
design = "design.json"
patience = 4

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb = "$flow/results/asap7/pru/base/6_final.odb"
gds = "$flow/results/asap7/pru/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pru_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pru_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[power]
workload = "test=workload"

# Scan chains are stitched after placement; the RTL ties scan_out low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and chained by location after placement"

[[allow]]
what = "unread_input"
names = ["hdr3_data[80]", "hdr3_data[81]", "hdr3_data[82]", "hdr3_data[83]", "hdr3_data[84]", "hdr3_data[85]",
  "hdr3_data[86]", "hdr3_data[87]", "hdr3_data[88]", "hdr3_data[89]", "hdr3_data[90]", "hdr3_data[91]",
  "hdr3_data[92]", "hdr3_data[93]", "hdr3_data[94]", "hdr3_data[95]", "hdr3_data[96]", "hdr3_data[97]",
  "hdr3_data[98]", "hdr3_data[99]", "hdr3_data[100]", "hdr3_data[101]", "hdr3_data[102]", "hdr3_data[103]",
  "hdr3_data[104]", "hdr3_data[105]", "hdr3_data[106]", "hdr3_data[107]", "hdr3_data[108]", "hdr3_data[109]",
  "hdr3_data[110]", "hdr3_data[111]", "hdr3_data[112]", "hdr3_data[113]", "hdr3_data[114]", "hdr3_data[115]",
  "hdr3_data[116]", "hdr3_data[117]", "hdr3_data[118]", "hdr3_data[119]", "hdr3_data[120]", "hdr3_data[121]",
  "hdr3_data[122]", "hdr3_data[123]", "hdr3_data[124]", "hdr3_data[125]", "hdr3_data[126]", "hdr3_data[127]"]
reason = "cluster 3 carries the header word's reserved bits 127 to 80 (interface, header word format)"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words; the interface ignores reg_addr[1:0]"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stages", "u_core_reset_reg.stages"]
modes = ["func"]
reason = "asserted asynchronously, released through the core reset synchronizer and, for the register port, through its own synchronizer on reg_clk"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n*"]
to = ["u_rx_reset*.stages"]
modes = ["func"]
reason = "asserted asynchronously, released through each cluster's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.stages"]
modes = ["func"]
reason = "asserted asynchronously, released through the register port's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.g_cluster[*].u_cluster_rx.u_write.write_pointer", "u_link.g_cluster[*].u_cluster_rx.u_read.read_pointer",
  "u_link.g_cluster[*].u_cluster_rx.u_write.clear_ack", "u_link.g_cluster[*].u_cluster_rx.u_write.fault",
  "u_link.u_control.clear_request", "u_regs.ack_level", "u_regs.request_level"]
reason = "Johnson-coded FIFO pointers, the FIFO clear handshake, the capture fault flag and the register port's four-phase request and acknowledge, each through a two-stage pru_sync"

[[crossing]]
scheme = "qualified"
from = ["u_link.g_cluster[*].u_cluster_rx.u_write.g_entry[*].u_entry.q"]
reason = "FIFO words, read only after the synchronized write pointer has passed their entry"

[[crossing]]
scheme = "qualified"
from = ["u_regs.request_data", "u_regs.request_word", "u_regs.request_write"]
reason = "register request held stable from before reg_req rises until the acknowledge returns; the core side takes it on the synchronized request level"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_read_data"]
reason = "read data held stable while ack_level is high; the register side takes it on the synchronized acknowledge"
