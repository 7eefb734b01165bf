# QR slice partition in scan shift mode
set mode shift
source [file join [file dirname [info script]] qr_slice.sdc]
