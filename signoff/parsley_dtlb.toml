# ----------------------------------------------------------------------------
# parsley_dtlb.toml   Sign-off configuration of the base revision
# ----------------------------------------------------------------------------

include = "signoff/parsley_dtlb.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/parsley_dtlb.v"
def   = "build/layout/results/asap7/parsley_dtlb/base/6_final.def"
gds   = "build/layout/results/asap7/parsley_dtlb/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/parsley_dtlb_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/parsley_dtlb_shift.sdc"]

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

# The parent grid lands on every second M9 strap of each net and every
# 43.2 um along it, two pitches of the block's own mesh.
[power.sources]
VDD = [
    ["M9", 5.68, 10.8], ["M9", 48.88, 10.8], ["M9", 92.08, 10.8], ["M9", 135.28, 10.8], ["M9", 178.48, 10.8],
    ["M9", 5.68, 54.0], ["M9", 48.88, 54.0], ["M9", 92.08, 54.0], ["M9", 135.28, 54.0], ["M9", 178.48, 54.0],
    ["M9", 5.68, 97.2], ["M9", 48.88, 97.2], ["M9", 92.08, 97.2], ["M9", 135.28, 97.2], ["M9", 178.48, 97.2],
    ["M9", 5.68, 140.4], ["M9", 48.88, 140.4], ["M9", 92.08, 140.4], ["M9", 135.28, 140.4], ["M9", 178.48, 140.4],
]
VSS = [
    ["M9", 24.68, 10.8], ["M9", 67.88, 10.8], ["M9", 111.08, 10.8], ["M9", 154.28, 10.8],
    ["M9", 24.68, 54.0], ["M9", 67.88, 54.0], ["M9", 111.08, 54.0], ["M9", 154.28, 54.0],
    ["M9", 24.68, 97.2], ["M9", 67.88, 97.2], ["M9", 111.08, 97.2], ["M9", 154.28, 97.2],
    ["M9", 24.68, 140.4], ["M9", 67.88, 140.4], ["M9", 111.08, 140.4], ["M9", 154.28, 140.4],
]

[power.macro_mw]
fakeram_256x64    = 1.5
fakeram_256x128   = 2.5
fakeram7_256x32   = 1.0
fakeregfile_64x64 = 1.0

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
