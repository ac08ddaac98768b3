# RELEASE 1.4 BENCH CROSS-CHECK
# The patched bench on release 1.3's RTL must fail in exactly the runs that
# gained FIRE_LOW phases, and release 1.3's bench must pass on the patched RTL.
FIRE_LOW_BENCH := build/fire_low_bench
FIRE_LOW_BENCH_CHANGED := test=commands test=remote test=reset_core test=reset_fab
FIRE_LOW_BENCH_FLAGS ?=

.PHONY: check-fire-low-bench

check-fire-low-bench: fire-low-source
	python3 scripts/fire_low_bench.py --signoff $(SIGNOFF) --jobs $(THREADS) --changed $(FIRE_LOW_BENCH_CHANGED) \
	  --out $(FIRE_LOW_BENCH) $(FIRE_LOW_BENCH_FLAGS)
