# kilgore_rfo release 1.1.2 sign-off configuration

include = "signoff/kilgore_rfo.limits.toml"
design = "design_acks.json"
patience = 4

[files]
synth = "build/acks/synth/kilgore_rfo.v"
odb = "build/acks/final/kilgore_rfo.odb"
gds = "build/acks/final/kilgore_rfo.gds"

# Modes, each with its own case analysis
[[mode]]
name = "func"
sdc = ["constraints/kilgore_rfo_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/kilgore_rfo_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kilgore_rfo_shift.sdc"]

# Macros with the project's own simulation models
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

# Inputs that the interface leaves unread
[[allow]]
what = "unread_input"
names = ["mesh_in_flit[4]", "mesh_in_flit[5]", "mesh_in_flit[55]", "mesh_in_flit[56]", "mesh_in_flit[57]", "mesh_in_flit[58]", "mesh_in_flit[59]", "mesh_in_flit[60]", "mesh_in_flit[61]", "mesh_in_flit[62]", "mesh_in_flit[63]", "mesh_in_flit[64]", "mesh_in_flit[65]", "mesh_in_flit[66]", "mesh_in_flit[67]", "mesh_in_flit[68]", "mesh_in_flit[69]", "mesh_in_flit[70]", "mesh_in_flit[71]", "mesh_in_flit[72]", "mesh_in_flit[73]", "mesh_in_flit[74]", "mesh_in_flit[75]", "mesh_in_flit[76]", "mesh_in_flit[77]", "mesh_in_flit[78]", "mesh_in_flit[79]", "mesh_in_flit[80]", "mesh_in_flit[81]", "mesh_in_flit[82]", "mesh_in_flit[83]", "mesh_in_flit[84]", "mesh_in_flit[85]", "mesh_in_flit[86]", "mesh_in_flit[87]", "mesh_in_flit[88]", "mesh_in_flit[89]", "mesh_in_flit[90]", "mesh_in_flit[91]", "mesh_in_flit[92]", "mesh_in_flit[93]", "mesh_in_flit[94]", "mesh_in_flit[95]", "mesh_in_flit[96]", "mesh_in_flit[97]", "mesh_in_flit[98]", "mesh_in_flit[99]", "mesh_in_flit[100]", "mesh_in_flit[101]", "mesh_in_flit[102]", "mesh_in_flit[103]", "mesh_in_flit[104]", "mesh_in_flit[105]", "mesh_in_flit[106]", "mesh_in_flit[107]", "mesh_in_flit[108]", "mesh_in_flit[109]", "mesh_in_flit[110]", "mesh_in_flit[111]", "mesh_in_flit[112]", "mesh_in_flit[113]", "mesh_in_flit[114]", "mesh_in_flit[115]", "mesh_in_flit[116]", "mesh_in_flit[117]", "mesh_in_flit[118]", "mesh_in_flit[119]", "mesh_in_flit[120]", "mesh_in_flit[121]", "mesh_in_flit[122]", "mesh_in_flit[123]", "mesh_in_flit[124]", "mesh_in_flit[125]", "mesh_in_flit[126]", "mesh_in_flit[127]"]
reason = "ingress flit bits 127:55 are ignored, and no class decodes opcode bits 3:2 (flit bits 5:4)"

[[allow]]
what = "unread_input"
names = ["llc_req_data[51]", "llc_req_data[52]", "llc_req_data[53]", "llc_req_data[54]", "llc_req_data[55]", "llc_req_data[56]", "llc_req_data[57]", "llc_req_data[58]", "llc_req_data[59]", "llc_req_data[60]", "llc_req_data[61]", "llc_req_data[62]", "llc_req_data[63]"]
reason = "LLC request bits 63:51 are ignored"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_haddr[8]", "ahb_haddr[9]", "ahb_haddr[10]", "ahb_haddr[11]", "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]", "ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]", "ahb_hprot[0]", "ahb_hprot[1]", "ahb_hprot[2]", "ahb_hprot[3]", "ahb_hsize[0]", "ahb_hsize[1]", "ahb_hsize[2]", "ahb_htrans[0]"]
reason = "the AHB-Lite slave decodes only the word offset ahb_haddr[7:2] and whether ahb_htrans[1] marks a transfer; every access acts as a single word access"

# Outputs that the interface fixes
[[allow]]
what = "constant_output"
names = ["mesh_out_flit[2]", "mesh_out_flit[3]", "mesh_out_flit[4]", "mesh_out_flit[5]", "mesh_out_flit[63]", "mesh_out_flit[64]", "mesh_out_flit[65]", "mesh_out_flit[66]", "mesh_out_flit[67]", "mesh_out_flit[68]", "mesh_out_flit[69]", "mesh_out_flit[70]", "mesh_out_flit[71]", "mesh_out_flit[72]", "mesh_out_flit[73]", "mesh_out_flit[74]", "mesh_out_flit[75]", "mesh_out_flit[76]", "mesh_out_flit[77]", "mesh_out_flit[78]", "mesh_out_flit[79]", "mesh_out_flit[80]", "mesh_out_flit[81]", "mesh_out_flit[82]", "mesh_out_flit[83]", "mesh_out_flit[84]", "mesh_out_flit[85]", "mesh_out_flit[86]", "mesh_out_flit[87]", "mesh_out_flit[88]", "mesh_out_flit[89]", "mesh_out_flit[90]", "mesh_out_flit[91]", "mesh_out_flit[92]", "mesh_out_flit[93]", "mesh_out_flit[94]", "mesh_out_flit[95]", "mesh_out_flit[96]", "mesh_out_flit[97]", "mesh_out_flit[98]", "mesh_out_flit[99]", "mesh_out_flit[100]", "mesh_out_flit[101]", "mesh_out_flit[102]", "mesh_out_flit[103]", "mesh_out_flit[104]", "mesh_out_flit[105]", "mesh_out_flit[106]", "mesh_out_flit[107]", "mesh_out_flit[108]", "mesh_out_flit[109]", "mesh_out_flit[110]", "mesh_out_flit[111]", "mesh_out_flit[112]", "mesh_out_flit[113]", "mesh_out_flit[114]", "mesh_out_flit[115]", "mesh_out_flit[116]", "mesh_out_flit[117]", "mesh_out_flit[118]", "mesh_out_flit[119]", "mesh_out_flit[120]", "mesh_out_flit[121]", "mesh_out_flit[122]", "mesh_out_flit[123]", "mesh_out_flit[124]", "mesh_out_flit[125]", "mesh_out_flit[126]", "mesh_out_flit[127]"]
reason = "egress flit bits 5:2 and 127:63 are zero in every class"

[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the AHB-Lite slave has no wait states and never signals an error, so HREADYOUT is high and HRESP is OKAY"

# Scan chains stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched into eight chains after placement"

# Coverage exclusions
[[coverage.exclude]]
module = "rfo_ecc_pkg"
text = ["position_table();", "for (int position = 3; position < 64; position++) begin", "if ((position & (position - 1)) != 0) begin"]
reason = "position_table only computes the constant POSITIONS during elaboration, so no input or simulated cycle runs it"

# Release 1.1.2 starts from release 1.1's final database, which make
# rebuilds from the earlier releases' scripts
[frozen]
start = "build/eco/final/kilgore_rfo.odb"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "release 1.1.2 is a functional ECO on release 1.1's signed-off layout: the pins, the outline and every start cell stay where they are"

# No start cell moves, changes size or is removed, and only the nets that
# the patch changes (9) are routed, with the start nets whose M1 or M2 wires
# cross the three new cells and the held nets that a second route round
# takes up; a whole-design route reroutes some 84,000
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60

# The cells that the fix needs: two AND3 and a NAND3 between the opcode
# flops and the ack path
[[goal]]
figure = "cells_added"
max = 3

# Committed hand-off views of release 1.1.2, held to the ones that make acks_views builds
[[rebuilt]]
committed = "eco/acks/views/*.lef"
built = "build/acks/views/*.lef"

[[rebuilt]]
committed = "eco/acks/views/*.lib"
built = "build/acks/views/*.lib"
