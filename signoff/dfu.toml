include = "signoff/dfu.limits.toml"
design = "design.json"
patience = 4

# aclk is divided by two from clk outside the block and rises with every other clk edge, so every
# path between the two is a timed single-cycle path of clk and no synchronizer is used.
related_clocks = [["aclk", "clk"]]

# The closed database before Vt recovery is judged with -D database=6_eco.odb
[vars]
database = "final.odb"

[files]
synth = "build/dfu/1_synth.v"
odb = "build/dfu/$database"
gds = "build/dfu/final.gds"

# Leakage recovery and the speed stage swap flavours only, and fill adds filler cells
[frozen]
start = "build/dfu/6_eco.odb"
keep = ["logic", "placement", "pins", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "Vt recovery after the ECO moves no cell and no wire"

[[mode]]
name = "func"
sdc = ["constraints/dfu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfu_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

# Constant response bits
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (0) or SLVERR (2), so bit 0 of BRESP and RRESP is always 0"

# Unused AXI address and write-data bits
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are 32 bits wide and decoded on address bits 7:2, so the byte offset is not used"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[7]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]",
         "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]",
         "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]",
         "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
         "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
         "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "the writable fields are TRAP_EN bits 4:0 and 12:8 and DBG_TAG bits 6:0, all in byte lanes 0 and 1, so the other data bits and upper strobes are not stored"

# Registers that synthesis replaced by ties
[[retimed]]
registers = ["u_muldiv.u_divider.threshold[10]", "u_muldiv.u_divider.threshold[30]",
             "u_muldiv.u_divider.threshold[31]", "u_muldiv.u_divider.threshold[50]",
             "u_muldiv.u_divider.threshold[70]", "u_muldiv.u_divider.threshold[71]",
             "u_muldiv.u_divider.threshold[72]", "u_addpipe.nm_increment[0]"]
reason = "synthesis ties off these bits because their next state is constant: threshold j is j times the two leading divisor digits, minus 1, which is odd for even j and ends in binary 11 for j = 4 and 111 for j = 8, and the lowest rounding digit is always incremented"
