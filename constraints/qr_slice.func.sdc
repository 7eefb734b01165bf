# QR slice partition in functional mode
set mode func
source [file join [file dirname [info script]] qr_slice.sdc]
