# LAYOUT STAGES
# Each layout stage runs with a run record beside its log. The router then ends with an error when its own
# checks at the end of the stage (placement, power grid and those that follow from the stage) find a fault, and
# the record keeps the checksums of every file that the stage read.
PNR_STAGE = $(PNR) --run-record $(1).run.json -log $(1).log
