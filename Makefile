# Bungoma-LLC implementation
# The levels' own targets (synth-NAME through route-NAME, gds-NAME,
# handoff-NAME, eco-NAME) come from their fragments in flow/, and every
# tool call from tools/flow.mk.

.PHONY: all
all: handoff-llc_bank handoff-llc_ctrl

include tools/flow.mk
include $(wildcard flow/llc_*/llc_*.mk)

# Views of every level for chip integration
include tools/handoff.mk

# Equivalence, the project's own checks, the protocol models and the landing checks
include tools/equivalence.mk
include scripts/checks.mk
include model/model.mk
include .ci/ci.mk

# Whole sign-off
include signoff/signoff.mk
