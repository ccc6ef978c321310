# laypnr: hold mended after the hold trim of release 1.6's top
# (flow/gated/hold_trim.tcl). At a hold margin of 0 or more, laypnr's
# repair_timing also pads every end that meets hold narrowly "for coupling
# and variation" (RSZ-9495): 718 ends and 549 buffers on the trimmed top,
# with no end missing hold (RSZ-0033). A margin just under 0 leaves that
# padding out, so that only ends that miss hold are mended.
repair_timing -hold -hold_margin -0.01 -verbose
