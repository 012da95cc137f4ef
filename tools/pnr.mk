# Place-and-route command for the layout flow
PNR ?= laypnr

# Hook of the routing stage that pins the clock trunks to their layers
export FLOW_ROUTE_HOOK := tools/route_hook.tcl
