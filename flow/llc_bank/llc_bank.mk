# Bank partition
$(eval $(call partition,llc_bank))
