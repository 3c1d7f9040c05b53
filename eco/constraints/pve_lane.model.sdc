# pve_lane timing model: functional mode without port drivers
set port_drivers 0
source eco/constraints/pve_lane.func.sdc
