# a plain timing session: cell Liberty, the netlist, one SDC
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_verilog $::env(CHECK_NETLIST)
link_design $::env(TOP)

puts "begin sdc $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)
puts "end sdc $::env(CHECK_SDC)"
puts "session complete"
