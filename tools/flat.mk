# FLAT TIMING
# The router's timer links the levels flat and reads each partition's SPEF by instance path, in seconds where
# sta takes minutes. It runs the flat timing script, and the placed top's estimate when the top is not routed.
FLAT_TIMER = $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit
