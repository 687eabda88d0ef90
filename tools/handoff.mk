# The hand-off's parasitics come from OpenROAD's extraction, which is the one
# that sign-off runs: on the same DEF it writes the sign-off's SPEF byte for
# byte but for the date. laypnr's own extraction guesses the layers'
# resistance and reads 9% more wire capacitance on the arbiter
# (logs/handoff-extraction.txt).
HANDOFF_EXTRACTION = openroad -no_splash -no_init -threads 1 -exit flow/spef.tcl

# the top's abstract and timing views in the router, as the partitions' views
HANDOFF_TOP_VIEWS = $(PNR_TOOL) -threads $(THREADS) -no_init -exit flow/sch_top/views.tcl
