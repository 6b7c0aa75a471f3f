# ----------------------------------------------------------------------------
# parsley_dtlb_1ghz.toml   Sign-off configuration of the 1.0 GHz grade
# ----------------------------------------------------------------------------

include = "signoff/parsley_dtlb_1ghz.limits.toml"
name    = "parsley_dtlb_1ghz"
design  = "grade/design.json"

[files]
synth = "build/grade/synth/parsley_dtlb.v"
def   = "build/grade/layout/results/asap7/parsley_dtlb/base/6_final.def"
gds   = "build/grade/layout/results/asap7/parsley_dtlb/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/parsley_dtlb_1ghz_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/parsley_dtlb_1ghz_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
mode = "func"

# The sign-off adds these figures to each view's own power. Each is the
# specification's figure at 1.0 GHz (its 850 MHz figure times 1000/850)
# less the view's own mean at the workload, which grows by the same ratio.
# Only the 256x128 draws less on its own (2.852 mW against 2.94 mW).
[power.macro_mw]
fakeram_256x128 = 0.088

# ----------------------------------------------------------------------------
# Pins against the released base
# ----------------------------------------------------------------------------

[frozen]
start  = "build/layout/results/asap7/parsley_dtlb/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the grade drops into the core floorplan in place of the base, so its outline, ports and pins are the base's; its cells, clock tree and wires are built anew"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_penable"]
reason = "a transfer starts on apb_psel, so that one whose setup phase falls in the last cycles of the slave's synchronized reset is still served; apb_pready is only raised in the access phase"

[[allow]]
what   = "unread_input"
names  = ["ls0_req_ea[0]", "ls0_req_ea[1]", "ls0_req_ea[2]", "ls0_req_ea[3]", "ls0_req_ea[4]", "ls0_req_ea[5]", "ls0_req_ea[6]", "ls0_req_ea[7]", "ls0_req_ea[8]", "ls0_req_ea[9]", "ls0_req_ea[10]", "ls0_req_ea[11]", "ls1_req_ea[0]", "ls1_req_ea[1]", "ls1_req_ea[2]", "ls1_req_ea[3]", "ls1_req_ea[4]", "ls1_req_ea[5]", "ls1_req_ea[6]", "ls1_req_ea[7]", "ls1_req_ea[8]", "ls1_req_ea[9]", "ls1_req_ea[10]", "ls1_req_ea[11]"]
reason = "the page offset of the effective address is not needed for translation; the load/store unit sends the whole address"

[[allow]]
what   = "unread_input"
names  = ["ls0_base[0]", "ls0_base[1]", "ls0_base[2]", "ls0_base[3]", "ls0_base[4]", "ls0_base[5]", "ls0_base[45]", "ls0_base[46]", "ls0_base[47]", "ls1_base[0]", "ls1_base[1]", "ls1_base[2]", "ls1_base[3]", "ls1_base[4]", "ls1_base[5]", "ls1_base[45]", "ls1_base[46]", "ls1_base[47]"]
reason = "the PTT index uses base[17:6] and its partial tag base[44:18]; a false tag match is harmless because the page compare verifies every prediction"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte offset of the address is ignored"

[[allow]]
what   = "unread_input"
names  = ["walk_rsp_line[8]", "walk_rsp_line[9]", "walk_rsp_line[46]", "walk_rsp_line[47]",
          "walk_rsp_line[48]", "walk_rsp_line[49]", "walk_rsp_line[50]", "walk_rsp_line[51]",
          "walk_rsp_line[52]", "walk_rsp_line[53]", "walk_rsp_line[54]", "walk_rsp_line[55]",
          "walk_rsp_line[56]", "walk_rsp_line[57]", "walk_rsp_line[58]", "walk_rsp_line[59]",
          "walk_rsp_line[60]", "walk_rsp_line[61]", "walk_rsp_line[62]", "walk_rsp_line[63]",
          "walk_rsp_line[72]", "walk_rsp_line[73]", "walk_rsp_line[110]", "walk_rsp_line[111]",
          "walk_rsp_line[112]", "walk_rsp_line[113]", "walk_rsp_line[114]", "walk_rsp_line[115]",
          "walk_rsp_line[116]", "walk_rsp_line[117]", "walk_rsp_line[118]", "walk_rsp_line[119]",
          "walk_rsp_line[120]", "walk_rsp_line[121]", "walk_rsp_line[122]", "walk_rsp_line[123]",
          "walk_rsp_line[124]", "walk_rsp_line[125]", "walk_rsp_line[126]", "walk_rsp_line[127]",
          "walk_rsp_line[136]", "walk_rsp_line[137]", "walk_rsp_line[174]", "walk_rsp_line[175]",
          "walk_rsp_line[176]", "walk_rsp_line[177]", "walk_rsp_line[178]", "walk_rsp_line[179]",
          "walk_rsp_line[180]", "walk_rsp_line[181]", "walk_rsp_line[182]", "walk_rsp_line[183]",
          "walk_rsp_line[184]", "walk_rsp_line[185]", "walk_rsp_line[186]", "walk_rsp_line[187]",
          "walk_rsp_line[188]", "walk_rsp_line[189]", "walk_rsp_line[190]", "walk_rsp_line[191]",
          "walk_rsp_line[200]", "walk_rsp_line[201]", "walk_rsp_line[238]", "walk_rsp_line[239]",
          "walk_rsp_line[240]", "walk_rsp_line[241]", "walk_rsp_line[242]", "walk_rsp_line[243]",
          "walk_rsp_line[244]", "walk_rsp_line[245]", "walk_rsp_line[246]", "walk_rsp_line[247]",
          "walk_rsp_line[248]", "walk_rsp_line[249]", "walk_rsp_line[250]", "walk_rsp_line[251]",
          "walk_rsp_line[252]", "walk_rsp_line[253]", "walk_rsp_line[254]", "walk_rsp_line[255]",
          "walk_rsp_line[264]", "walk_rsp_line[265]", "walk_rsp_line[302]", "walk_rsp_line[303]",
          "walk_rsp_line[304]", "walk_rsp_line[305]", "walk_rsp_line[306]", "walk_rsp_line[307]",
          "walk_rsp_line[308]", "walk_rsp_line[309]", "walk_rsp_line[310]", "walk_rsp_line[311]",
          "walk_rsp_line[312]", "walk_rsp_line[313]", "walk_rsp_line[314]", "walk_rsp_line[315]",
          "walk_rsp_line[316]", "walk_rsp_line[317]", "walk_rsp_line[318]", "walk_rsp_line[319]",
          "walk_rsp_line[328]", "walk_rsp_line[329]", "walk_rsp_line[366]", "walk_rsp_line[367]",
          "walk_rsp_line[368]", "walk_rsp_line[369]", "walk_rsp_line[370]", "walk_rsp_line[371]",
          "walk_rsp_line[372]", "walk_rsp_line[373]", "walk_rsp_line[374]", "walk_rsp_line[375]",
          "walk_rsp_line[376]", "walk_rsp_line[377]", "walk_rsp_line[378]", "walk_rsp_line[379]",
          "walk_rsp_line[380]", "walk_rsp_line[381]", "walk_rsp_line[382]", "walk_rsp_line[383]",
          "walk_rsp_line[392]", "walk_rsp_line[393]", "walk_rsp_line[430]", "walk_rsp_line[431]",
          "walk_rsp_line[432]", "walk_rsp_line[433]", "walk_rsp_line[434]", "walk_rsp_line[435]",
          "walk_rsp_line[436]", "walk_rsp_line[437]", "walk_rsp_line[438]", "walk_rsp_line[439]",
          "walk_rsp_line[440]", "walk_rsp_line[441]", "walk_rsp_line[442]", "walk_rsp_line[443]",
          "walk_rsp_line[444]", "walk_rsp_line[445]", "walk_rsp_line[446]", "walk_rsp_line[447]",
          "walk_rsp_line[456]", "walk_rsp_line[457]", "walk_rsp_line[494]", "walk_rsp_line[495]",
          "walk_rsp_line[496]", "walk_rsp_line[497]", "walk_rsp_line[498]", "walk_rsp_line[499]",
          "walk_rsp_line[500]", "walk_rsp_line[501]", "walk_rsp_line[502]", "walk_rsp_line[503]",
          "walk_rsp_line[504]", "walk_rsp_line[505]", "walk_rsp_line[506]", "walk_rsp_line[507]",
          "walk_rsp_line[508]", "walk_rsp_line[509]", "walk_rsp_line[510]", "walk_rsp_line[511]"]
reason = "PTE bits 9:8 (reserved for software) and 63:46 (reserved, PBMT, N and the PPN bits above the block's 36) of the eight PTEs of a walk line carry nothing that a translation of the block uses"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_rst_sync.u_sync.stage1"]
reason = "the core reset is asynchronous to clk and is synchronized by two flops into a synchronous reset"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb.u_prst_sync.u_sync.stage1"]
reason = "the APB reset is asynchronous to pclk and is synchronized by two flops into a synchronous reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.req", "u_apb.u_regs.ack", "u_apb.u_regs.busy_reset"]
reason = "the four-phase request and acknowledge and the exported clk reset state, each a level that rests at 0, through two flops"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.req_addr", "u_apb.req_wdata", "u_apb.req_write"]
reason = "held by the pclk side from the edge that raises the request until the acknowledge, and read on clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.u_regs.ack_rdata"]
to     = ["u_apb.apb_prdata"]
reason = "written on clk before the acknowledge rises and held until the request falls, and taken on pclk only after the synchronized acknowledge"
