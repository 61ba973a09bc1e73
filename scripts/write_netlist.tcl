foreach name {DB NETLIST} {
    if {![info exists ::env($name)]} {
        puts "write_netlist: $name is not set"
        exit 2
    }
}
read_db $::env(DB)
write_verilog $::env(NETLIST)
