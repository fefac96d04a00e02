# Whole sign-off of every level from a clean checkout, then the project's own scripts

.PHONY: signoff signoff-llc_bank signoff-llc_ctrl signoff-llc_slice signoff-own

signoff: signoff-llc_bank signoff-llc_ctrl signoff-llc_slice signoff-own

# One whole run at a time: each takes most of the machine's memory
signoff-llc_bank: handoff-llc_bank
	signoff run signoff/llc_bank.toml -j 4

signoff-llc_ctrl: handoff-llc_ctrl signoff-llc_bank
	signoff run signoff/llc_ctrl.toml -j 4

signoff-llc_slice: gds-llc_slice signoff-llc_ctrl
	signoff run signoff/llc_slice.toml -j 4

signoff-own: signoff-llc_slice
	$(MAKE) -k flat-timing check-floorplan check-floorplan-llc_slice check-scan-shift check-scan-shift-routed \
	  check-port-skew check-session-ir check-xcheck check-targets check-faults
