# Whole sign-off of every level from a clean checkout, then the project's own scripts
#
# The partitions are built and signed off side by side, and the top is laid
# out while they are judged. The top's run reads their reports for the
# levels check, so it comes last. Every step's wall time goes to
# build/signoff_steps.txt, which each run starts afresh with its commit line.

.PHONY: signoff signoff-partitions signoff-levels signoff-own signoff-own-partitions
.PHONY: signoff-llc_bank signoff-llc_ctrl signoff-llc_slice

SIGNOFF_STEPS = $(PROJECT_DIR)/build/signoff_steps.txt

# A step: its name, then its command. Its time and exit status are logged.
timed_step = ( start=$$(date +%s); $(2); status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s exit $$status" | tee -a $(SIGNOFF_STEPS); exit $$status )

signoff: signoff-own

# Each level's whole run, the same alone and in signoff
SIGNOFF_RUN_llc_bank = signoff run signoff/llc_bank.toml -j 4 --record
SIGNOFF_RUN_llc_ctrl = signoff run signoff/llc_ctrl.toml -j 4 --record
SIGNOFF_RUN_llc_slice = signoff run signoff/llc_slice.toml -j 8 --record

# Both partitions to their views, one make each: the flow's own make must
# not run its goals in parallel
signoff-partitions:
	mkdir -p $(dir $(SIGNOFF_STEPS))
	echo "commit $$(git rev-parse --short HEAD) started $$(date -u +%FT%TZ)" > $(SIGNOFF_STEPS)
	$(MAKE) handoff-llc_bank > build/signoff_handoff-llc_bank.log 2>&1 & bank=$$!; \
	$(MAKE) handoff-llc_ctrl > build/signoff_handoff-llc_ctrl.log 2>&1 & ctrl=$$!; \
	start=$$(date +%s); wait $$bank; bank_status=$$?; wait $$ctrl; ctrl_status=$$?; \
	echo "layout-partitions $$(( $$(date +%s) - start )) s exit $$bank_status $$ctrl_status" | tee -a $(SIGNOFF_STEPS); \
	[ $$bank_status -eq 0 ] && [ $$ctrl_status -eq 0 ]

# The partitions' whole runs beside the top's layout
signoff-levels: signoff-partitions
	$(call timed_step,signoff-llc_bank,$(SIGNOFF_RUN_llc_bank) > build/signoff_llc_bank.log 2>&1) & bank=$$!; \
	$(call timed_step,signoff-llc_ctrl,$(SIGNOFF_RUN_llc_ctrl) > build/signoff_llc_ctrl.log 2>&1) & ctrl=$$!; \
	$(call timed_step,layout-llc_slice,$(MAKE) gds-llc_slice THREADS=6 > build/signoff_gds-llc_slice.log 2>&1) & top=$$!; \
	wait $$bank; wait $$ctrl; wait $$top; top_status=$$?; \
	tail -n 1 build/signoff_llc_bank.log build/signoff_llc_ctrl.log; \
	[ $$top_status -eq 0 ]
	( $(call timed_step,signoff-own-partitions,$(MAKE) -k signoff-own-partitions > build/signoff_own_partitions.log 2>&1); \
	  $(call timed_step,check-session-ir-llc_slice,$(MAKE) $(OWN_SKIP) check-session-ir-llc_slice > build/signoff_check-session-ir-llc_slice.log 2>&1) & \
	  $(call timed_step,check-session-ir-faults,$(MAKE) check-session-ir-faults > build/signoff_check-session-ir-faults.log 2>&1) & \
	  wait ) & own=$$!; \
	$(call timed_step,signoff-llc_slice,$(SIGNOFF_RUN_llc_slice) > build/signoff_llc_slice.log 2>&1); \
	wait $$own; tail -n 1 build/signoff_llc_bank.log build/signoff_llc_ctrl.log build/signoff_llc_slice.log

# One level alone
signoff-llc_bank: handoff-llc_bank
	$(SIGNOFF_RUN_llc_bank)

signoff-llc_ctrl: handoff-llc_ctrl
	$(SIGNOFF_RUN_llc_ctrl)

signoff-llc_slice: gds-llc_slice
	$(SIGNOFF_RUN_llc_slice)

# The own scripts. Those of a partition alone run beside the top's sign-off,
# and so does the top's drop in each BIST session, with its fault case, once
# the partitions' own session figures exist. The rest read the top's
# sign-off parasitics or come after it.
OWN_PARTITION_CHECKS = $(foreach level,llc_bank llc_ctrl,check-scan-shift-routed-$(level) check-port-skew-$(level) \
	check-session-ir-$(level) check-floorplan-$(level))
OWN_TOP_CHECKS = flat-timing flat-ports check-budgets check-floorplan-llc_slice check-scan-shift-routed-llc_slice \
	check-port-skew-llc_slice check-targets check-xcheck check-faults check-bist-netlist \
	check-test-tables handoff check-ring-pins report-cells report-hold report-reset check-budgets-faults \
	check-ring-pins-faults check-bist-netlist-faults check-test-tables-faults

# The top's drop check would run the partitions' own again
OWN_SKIP = -o check-session-ir-llc_bank -o check-session-ir-llc_ctrl

signoff-own-partitions:
	failed=""; \
	for check in $(OWN_PARTITION_CHECKS); do \
	  $(call timed_step,$$check,$(MAKE) $$check > build/signoff_$$check.log 2>&1) || failed="$$failed $$check"; \
	done; \
	[ -z "$$failed" ] || { echo "failed:$$failed"; exit 1; }

signoff-own: signoff-levels
	failed=""; \
	for check in $(OWN_TOP_CHECKS); do \
	  $(call timed_step,$$check,$(MAKE) $(OWN_SKIP) TARGET_LEVELS="$(CHECK_LEVELS)" $$check > build/signoff_$$check.log 2>&1) || failed="$$failed $$check"; \
	done; \
	current=$$(awk '/^commit /{run=""; seen=1} seen{run=run $$0 "\n"} END{printf "%s", run}' $(SIGNOFF_STEPS)); \
	for step in signoff-own-partitions check-session-ir-llc_slice check-session-ir-faults; do \
	  printf "%s" "$$current" | grep -q "^$$step .* exit 0$$" || failed="$$failed $$step"; \
	done; \
	for level in llc_bank llc_ctrl llc_slice; do \
	  tail -n 1 build/signoff_$$level.log | grep -q "^SIGNOFF PASS" || failed="$$failed signoff-$$level"; \
	done; \
	cat $(SIGNOFF_STEPS); \
	[ -z "$$failed" ] || { echo "failed:$$failed"; exit 1; }
