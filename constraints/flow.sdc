# naartjie_ifu, the flow's constraints: mode func's with scan_en left free

source [file join [file dirname [info script]] naartjie_ifu.sdc]

# Scan enable
# scan_en is free here so that the flow times and repairs the shift paths.
# It changes only while the clock runs at the 100 MHz shift rate, so its
# setup gets the eight core cycles of one shift cycle while its hold stays
# at the same edge. Without this, repair after the tree chased 4,950 scan
# enable and clock gate test enable endpoints (run 05). Mode func holds
# scan_en at 0 and mode shift times these paths at their own period, so the
# sign-off modes don't read this file.
set_multicycle_path -setup 8 -from [get_ports scan_en]
set_multicycle_path -hold 7 -from [get_ports scan_en]
