set lf_mode scan_enable
source [file join [file dirname [info script]] lanternfish.sdc]
