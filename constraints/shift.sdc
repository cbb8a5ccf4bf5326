set lf_mode shift
source [file join [file dirname [info script]] lanternfish.sdc]
