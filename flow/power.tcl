# Supply nets and the level's power grid
source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(IN)
read_constraints

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

source [file join [file dirname [info script]] $grid_script]
pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
save_stage $::env(OUT)
