run,level,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
first_synthesis,vcp_lane,synthesis,,,,,,3761,first_synthesis.rst
first_synthesis,vcp_packetizer,synthesis,,,,,,8944,first_synthesis.rst
first_synthesis,vcp_top,synthesis,,,,,,2829,first_synthesis.rst
mirrored_lane_pins,vcp_top,floorplan (failed MPL-0005),,,,,,,mirrored_lane_pins.rst
top_power_grid,vcp_top,power grid (failed PDN-0179 then PSM-0069),,,,,,,top_power_grid.rst
early_signoff,vcp_lane,placement,,,,,,,early_signoff.rst
early_signoff,vcp_packetizer,placement,,,,,,,early_signoff.rst
placement_unrepaired,vcp_lane,detailed placement,-270.7,-70875.0,-2.9,,,4231,placement.rst
placement_unrepaired,vcp_packetizer,detailed placement,12.5,0.0,-14.9,,,9723,placement.rst
placement_unrepaired,vcp_top,detailed placement,-108.0,-617.2,-11.8,,,43517,placement.rst
placement,vcp_lane,detailed placement,-5.7,-100.6,-2.7,,,4231,placement.rst
placement,vcp_packetizer,detailed placement,11.2,0.0,-15.1,,,9723,placement.rst
placement,vcp_top,detailed placement,-0.5,-0.5,-12.1,,,43517,placement.rst
packetizer_pin_spacing,vcp_packetizer,detailed placement (floorplan check failed),,,,,,,packetizer_pin_spacing.rst
reset_budget,vcp_packetizer,detailed placement,-145.4,-281.7,-14.8,,,9722,placement.rst
