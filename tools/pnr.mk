# Place-and-route command for the layout flow
PNR ?= laypnr
