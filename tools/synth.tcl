# ----------------------------------------------------------------------------
# synth.tcl   Synthesis of parsley_dtlb with gatesyn
# ----------------------------------------------------------------------------

# Words: FILE_LIST SDC OUT_DIR L1_ENTRIES THREADS
lassign $argv file_list sdc_file out_dir l1_entries threads

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first library sets ps and fF, so the macro views come last.
read_liberty [list \
    $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $lib_dir/fakeram_256x64.lib \
    $lib_dir/fakeram_256x128.lib \
    $lib_dir/fakeram7_256x32.lib \
    $lib_dir/fakeregfile_64x64.lib]

read_lef [list \
    $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]

# DFFHQx4 has no scan twin, and the scan flops are put in after the
# floorplan. Latches, falling-edge and asynchronous flops have no place in
# this design, and clock gates come only from the RTL's wrapper.
set_dont_use [list \
    *x1p*_ASAP7* *xp*_ASAP7* \
    DFFHQx4_ASAP7_75t_L DFFLQ*_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_L \
    DHLx*_ASAP7_75t_L DLLx*_ASAP7_75t_L \
    SDF*_ASAP7_75t_L ICG*_ASAP7_75t_L]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set sources {}
set list_channel [open $file_list]
foreach line [split [read $list_channel] \n] {
    set line [string trim $line]
    if {$line ne "" && [string index $line 0] ne "#"} { lappend sources $line }
}
close $list_channel

read_rtl -top parsley_dtlb -parameter L1_ENTRIES=$l1_entries {*}$sources

# Registers keep their names and polarity, so the RTL check pairs them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc_file

# The clock gate wrapper's cells stay as instantiated, enabled or not.
set_dont_touch [get_cells -hierarchical *u_icg]

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

report_results                  > $out_dir/results.txt
report_cell_usage -flat         > $out_dir/cells.txt
report_checks -path_count 20    > $out_dir/paths.txt
write_netlist $out_dir/parsley_dtlb.v
