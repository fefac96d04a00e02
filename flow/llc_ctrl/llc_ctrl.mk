# Control partition
$(eval $(call partition,llc_ctrl))
