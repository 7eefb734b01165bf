# Vector partition in scan shift mode
set mode shift
source [file join [file dirname [info script]] vector_partition.sdc]
