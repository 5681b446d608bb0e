set sym_period 40.0
set apb_period 40.0
set test_mode 1
source [file join [file dirname [info script]] sfs_top.sdc]
