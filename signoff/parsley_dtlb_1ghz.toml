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
names  = ["walk_rsp_line[8]", "walk_rsp_line[9]", "walk_rsp_line[72]", "walk_rsp_line[73]",
          "walk_rsp_line[136]", "walk_rsp_line[137]", "walk_rsp_line[200]", "walk_rsp_line[201]",
          "walk_rsp_line[264]", "walk_rsp_line[265]", "walk_rsp_line[328]", "walk_rsp_line[329]",
          "walk_rsp_line[392]", "walk_rsp_line[393]", "walk_rsp_line[456]", "walk_rsp_line[457]"]
reason = "PTE bits 9:8 of the eight PTEs of a walk line are reserved for software"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_rst_sync.u_sync.stage1"]
reason = "the core reset is asynchronous to clk and is synchronized by two flops, which clear the port readies, and a third flop gives the logic its synchronous reset one edge later"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb.u_prst_sync.u_sync.stage1"]
reason = "the APB reset is asynchronous to pclk and is synchronized by two flops into a synchronous reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.req", "u_apb.u_regs.ack", "u_apb.u_regs.busy_reset", "u_apb.reset_seen"]
reason = "the four-phase request and acknowledge, and the four-phase exchange of the clk reset state and its sight on pclk, each a level that rests at 0, through two flops"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.req_addr", "u_apb.req_wdata", "u_apb.req_write"]
reason = "held by the pclk side from the edge that raises the request until the acknowledge, and read on clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.u_regs.ack_rdata"]
to     = ["u_apb.apb_prdata"]
reason = "written on clk before the acknowledge rises and held until the request falls, and taken on pclk only after the synchronized acknowledge"
