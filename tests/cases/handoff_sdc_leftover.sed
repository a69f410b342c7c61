# Put back the line that sources sign-off's SDC procedures
1i source /opt/signoff/sdc.tcl
