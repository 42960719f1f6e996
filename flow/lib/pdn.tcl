# Power grid stage

source flow/lib/common.tcl
source flow/$level/setup.tcl
open_stage floorplan

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source flow/$level/pdn.tcl
pdngen
if {[info procs after_power_grid] ne ""} {
  after_power_grid
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
