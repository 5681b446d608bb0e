set sym_period 6.666
set apb_period 20.0
set test_mode 0
source [file join [file dirname [info script]] sfs_top.sdc]
