# ----------------------------------------------------------------------------
# netlist.tcl   Netlist of the routed base for the ECO comparison
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE)

write_verilog -remove_cells [find_physical_only_masters] $::env(ECO_BASE_NETLIST)
