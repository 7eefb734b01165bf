# Top level in functional mode
set mode func
source [file join [file dirname [info script]] bfw_top.sdc]
