# ============================================================================
# layout.mk : place-and-route tool for the layout stages
# ============================================================================
# laypnr takes OpenROAD's commands; each stage script runs in a fresh session
# pinned to its own cores. --no-guess stops a stage at a message that drops or
# guesses something, such as a constraint that matches no object.
PNR_CPUS  ?= 8-11
PNR_FLAGS ?= --no-guess
PNR_RUN    = taskset -c $(PNR_CPUS) laypnr $(PNR_FLAGS) -exit

# The final density overflow of each global placement in a stage log, one
# "overflow VALUE" line each, for the floorplan check
place_overflow = sed -n 's/^\[INFO GPL-1019\] Final overflow: *\([0-9.]*\).*/overflow \1/p' $(1) > $(2)
