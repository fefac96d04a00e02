# Control partition
$(eval $(call partition,llc_ctrl))

# Control hands off its timing ECO, which shares the tie cells of the
# regfiles' write masks and merges repeater pairs on the finished layout.
llc_ctrl_HANDOFF_STAGE = 7_eco
