# Landing checks that .ci/run calls one by one

CI_OUT = build/ci

# Lock, design, bench, coverage and mutants
ci-function-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_OUT)/function-$*

# Early sign-off: constraints in every mode, and taps where the level is placed
ci-early-llc_bank:
	signoff run signoff/llc_bank.toml --early $(call level_results,llc_bank)/3_place.def -j 4 --out $(CI_OUT)/early-llc_bank

ci-early-llc_ctrl:
	signoff run signoff/llc_ctrl.toml --early $(call level_results,llc_ctrl)/1_2_yosys.v -j 4 --out $(CI_OUT)/early-llc_ctrl

ci-early-llc_slice:
	signoff run signoff/llc_slice.toml -D partitions=rtl --early $(call level_results,llc_slice)/1_2_yosys.v -j 4 --out $(CI_OUT)/early-llc_slice
