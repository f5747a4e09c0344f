# Place and route with laypnr, which reads the flow's OpenROAD Tcl. Included by the Makefile.

PNR ?= laypnr
PNR_THREADS ?= $(or $(THREADS),4)
PNR_FLAGS ?= -exit -no_splash -threads $(PNR_THREADS)

# Log lines with each step's run time, and with the overflow left by a global route.
PNR_TIMES    = LPN-0001
PNR_OVERFLOW = GRT-9038\|GRT-9011
