# the layout's antenna ratios from its DEF, read as the sign-off reads it, with this machine's checker
foreach lef $::env(ANTENNA_LEFS) { read_lef $lef }
read_def $::env(ANTENNA_DEF)
check_antennas -report_file $::env(ANTENNA_REPORT)
