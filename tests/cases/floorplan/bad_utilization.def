# expect: utilization
# message: starting utilization 65.44% is above the band
# netlist: bad_utilization.v
# The good floorplan over a netlist that grew past the core fixed at RTL freeze
# written by tests/cases/floorplan/make_good.py
