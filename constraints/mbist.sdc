set lf_mode mbist
source [file join [file dirname [info script]] lanternfish.sdc]
