set lf_mode capture
source [file join [file dirname [info script]] lanternfish.sdc]
