# Vector partition in functional mode
set mode func
source [file join [file dirname [info script]] vector_partition.sdc]
