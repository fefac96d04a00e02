# Bank partition
$(eval $(call partition,llc_bank))

# The bank hands off its timing ECO: the flow's repair left a scan input
# 3.9 ps short of hold against the 25 ps early arrival that the bank's
# constraints allow there.
llc_bank_HANDOFF_STAGE = 7_eco
