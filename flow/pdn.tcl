# supplies: the cells' rails and the SRAMs' vccd1 and vssd1
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# rails on met1, straps north and south on met4, east and west on met5
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.6 -pitch 27.6 -offset 13.8
add_pdn_stripe -grid core_grid -layer met5 -width 3.2 -pitch 40.8 -offset 20.4
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# each SRAM's met4 bars meet the met5 straps that cross it
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -orient {R0 MX MY R180} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary -default
add_pdn_connect -grid sram_grid -layers {met4 met5}
