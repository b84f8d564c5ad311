# Local bench runs, as sign-off runs them (see tb/README.rst)

.PHONY: bench

bench:
	tb/run.sh $(BENCH_TESTS)
