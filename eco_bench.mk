# ECO BENCH
# The patched bench on the release 1.2 RTL, on the patched RTL and on mutants of the ECO's lines
ECO_BENCH_OUT ?= build/eco-bench
ECO_BENCH_EXPECTED = tests/cases/eco_bench_expected.txt
ECO_MUTANTS = tests/cases/eco_mutants

.PHONY: eco-bench test-eco-bench

eco-bench: eco-sources
	python3 scripts/eco_bench.py --eco $(ECO_SRC) --expected $(ECO_BENCH_EXPECTED) $(if $(ECO_MUTANTS),--mutants $(ECO_MUTANTS)) \
	  --out $(ECO_BENCH_OUT)

test-eco-bench: eco-sources
	bash tests/test_eco_bench.sh $(ECO_SRC) $(ECO_BENCH_OUT) build/tests/eco_bench
