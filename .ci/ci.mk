# Landing checks that .ci/run calls one by one

CI_OUT = build/ci
CI_CORES ?= 4

# Lock, design, bench and coverage
ci-function-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage -j $(CI_CORES) --out $(CI_OUT)/function-$*

# Mutants in a run of their own, so that their bench builds beside the
# others rather than after them
ci-mutants-%:
	signoff run signoff/$*.toml --only mutants -j $(CI_CORES) --out $(CI_OUT)/mutants-$*

# Early sign-off: constraints in every mode, and taps where the level is placed
ci-early-llc_bank:
	signoff run signoff/llc_bank.toml --early $(call level_results,llc_bank)/3_place.def -j $(CI_CORES) --out $(CI_OUT)/early-llc_bank

ci-early-llc_ctrl:
	signoff run signoff/llc_ctrl.toml --early $(call level_results,llc_ctrl)/1_2_yosys.v -j $(CI_CORES) --out $(CI_OUT)/early-llc_ctrl

# The top's netlist has the partitions as black boxes, since CI routes
# neither partition and so has none of their views. Its early check passes
# on a netlist that has lost a partition, so every partition instance of
# the RTL must be found in the netlist first.
include tools/blackbox.mk

partition_instances = grep -oE '^ *(llc_bank|llc_ctrl) +u_[a-z0-9_]+' $(1) | tr -s ' ' | sed 's/^ //' | sort
check_partitions = test -s $(1) && test "$$($(call partition_instances,rtl/llc_slice.sv))" = "$$($(call partition_instances,$(1)))" \
	|| { echo "$(1) lacks a partition instance of rtl/llc_slice.sv"; exit 1; }

ci-early-llc_slice:
	$(call check_partitions,$(BLACKBOX_NETLIST))
	signoff run signoff/llc_slice.toml -D partitions=rtl --early $(BLACKBOX_NETLIST) -j $(CI_CORES) --out $(CI_OUT)/early-llc_slice

# The instance check on a copy of the netlist without u_bank2, where it must fail
PARTITIONS_FAULT = $(CI_OUT)/partitions-fault/synth.v

ci-partitions-fault:
	mkdir -p $(dir $(PARTITIONS_FAULT))
	perl -0pe 's/^ *llc_bank u_bank2 \(.*?\);\n//ms' $(BLACKBOX_NETLIST) > $(PARTITIONS_FAULT)
	! grep -q ' u_bank2 (' $(PARTITIONS_FAULT)
	$(call check_partitions,$(BLACKBOX_NETLIST))
	if ( $(call check_partitions,$(PARTITIONS_FAULT)) ); then echo "the instance check passed without u_bank2"; exit 1; fi
