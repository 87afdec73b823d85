[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/funen_mci_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/funen_mci_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in at the floorplan and the chains are stitched after global placement"

# Shift mode keeps the functional port budgets, so that the same SDC structure holds in both modes.
[[timing.port]]
name = ["fill_*"]
modes = ["shift"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.460]

[[timing.port]]
name = ["cand_*"]
modes = ["shift"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

[[timing.port]]
name = ["out_*"]
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["ahb_*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Scan ports, with the budgets of the constraints: at least 0.42 ns in func (chains 0 to 14 on
# pix_clk have 0.42 ns, chain 15 on fab_clk the fabric's 1 ns) and 5 ns in shift.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# STRUCTURE
# Port bits that the interface note reserves or ignores.
[[allow]]
what = "unread_input"
names = ["cand_data[0]", "cand_data[1]", "cand_data[2]", "cand_data[3]", "cand_data[4]",
    "cand_data[5]", "cand_data[6]", "cand_data[7]", "cand_data[8]", "cand_data[9]",
    "cand_data[10]", "cand_data[11]", "cand_data[12]", "cand_data[13]", "cand_data[14]",
    "cand_data[15]"]
reason = "candidate 0 is always the zero vector, so bits 14:0 are ignored, and bit 15 is reserved"

[[allow]]
what = "unread_input"
names = ["cand_data[27]", "cand_data[28]", "cand_data[29]", "cand_data[30]"]
reason = "reserved bits of the first word of a candidate beat"

[[allow]]
what = "unread_input"
names = ["cand_data[47]", "cand_data[48]", "cand_data[49]", "cand_data[50]", "cand_data[51]",
    "cand_data[52]", "cand_data[53]", "cand_data[54]", "cand_data[55]", "cand_data[56]",
    "cand_data[57]", "cand_data[58]", "cand_data[59]", "cand_data[60]", "cand_data[61]",
    "cand_data[62]", "cand_data[63]", "cand_data[79]", "cand_data[80]", "cand_data[81]",
    "cand_data[82]", "cand_data[83]", "cand_data[84]", "cand_data[85]", "cand_data[86]",
    "cand_data[87]", "cand_data[88]", "cand_data[89]", "cand_data[90]", "cand_data[91]",
    "cand_data[92]", "cand_data[93]", "cand_data[94]", "cand_data[95]", "cand_data[111]",
    "cand_data[112]", "cand_data[113]", "cand_data[114]", "cand_data[115]", "cand_data[116]",
    "cand_data[117]", "cand_data[118]", "cand_data[119]", "cand_data[120]", "cand_data[121]",
    "cand_data[122]", "cand_data[123]", "cand_data[124]", "cand_data[125]", "cand_data[126]",
    "cand_data[127]"]
reason = "bits 32c+31 to 32c+15 of candidates 1 to 3 are reserved"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[28]", "ahb_hwdata[29]",
    "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has a field in these bits, so writes ignore them"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "only htrans[1] separates NONSEQ and SEQ from IDLE and BUSY"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["config_sync.acknowledge_pix", "config_sync.cfg_have", "config_sync.request_fab",
    "config_sync.status_acknowledge_pix", "config_sync.status_request_fab"]
reason = "toggles of the configuration and status handshakes and the pixel side's copy flag, each into a two-flop mci_sync"

[[crossing]]
scheme = "reset"
from = ["config_sync.running_fab", "config_sync.running_pix", "config_sync.u_fabric_running_sync_pix.q"]
reason = "each domain's registered reset state, passed to the other domain through a two-flop mci_sync"

[[crossing]]
scheme = "reset"
from = ["pix_rst_n"]
to = ["pix_reset.stage1"]
modes = ["func"]
reason = "asynchronous pixel reset, released through the three-stage mci_reset_sync"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["fab_reset.stage1"]
modes = ["func"]
reason = "asynchronous fabric reset, released through the three-stage mci_reset_sync"

[[crossing]]
scheme = "qualified"
from = ["config_sync.held_fab"]
to = ["config_sync.cfg"]
reason = "held configuration, frozen while a request is pending and copied only once the request synchroniser shows it"

[[crossing]]
scheme = "qualified"
from = ["config_sync.snapshot_pix"]
to = ["config_sync.status_errors_fab", "config_sync.status_pictures_fab"]
reason = "status snapshot, taken in the cycle in which the acknowledge toggles and copied only once the acknowledge synchroniser shows the toggle"

# RETIMED
[[retimed]]
registers = ["address.start[0]", "address.control[3]"]
reason = "bit 0 of candidate 0's region start and of its column shift is always 1, because 4g + 17 is odd, so synthesis folds both registers to constants"
