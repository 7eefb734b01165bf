# Top level in scan shift mode
set mode shift
source [file join [file dirname [info script]] bfw_top.sdc]
