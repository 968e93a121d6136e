# ============================================================================
# write_scan_netlist.tcl : scan-inserted netlist from a placed database
# ============================================================================

set database $::env(ODB)
set netlist  $::env(SCAN_NETLIST)

if {![file exists $database]} {
    utl::error DFT 1 "no database $database"
}
read_db $database

# The mode tree buffers share their names with the nets they drive, which
# Verilator rejects. They are renamed here, in memory only.
set block   [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] ne "NULL"} {
        $inst rename ${name}_cell
        incr renamed
    }
}
puts "renamed $renamed instances"

write_verilog $netlist
