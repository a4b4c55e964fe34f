.DEFAULT_GOAL := place

# PHYSICAL FLOW
include flow/flow.mk

# CHECKS
SIGNOFF_CONFIG = signoff/gienah_fpr.toml
CHECK_OUT = build/check

.PHONY: model-test unit-test bench bench-lanes8 function early ci signoff

model-test:
	python3 -m unittest discover -s tests -p 'test_*.py'

unit-test:
	bash tests/unit/run_colbuf.sh 6 7 8

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(CHECK_OUT)/bench

# Every bench run at eight lanes, which sign-off does not build.
bench-lanes8:
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	  | xargs -d '\n' bash tests/bench/run_lanes.sh 8

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(CHECK_OUT)/function

early: ci-place
	signoff run $(SIGNOFF_CONFIG) --early $(FPR_RESULTS)/3_3_place_gp.odb --out $(CHECK_OUT)/early

ci:
	bash scripts/ci.sh model-test unit-test bench-lanes8 function early

# The own checks run even where sign-off fails, and the target then fails. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: final
	status=0; signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/gienah_fpr || status=$$?; \
	  $(MAKE) own-checks || status=1; exit $$status

# OWN CHECKS
include scripts/checks/checks.mk
