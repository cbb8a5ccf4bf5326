set lf_mode func
source [file join [file dirname [info script]] lanternfish.sdc]
