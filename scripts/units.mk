# BENCHES OF SINGLE UNITS
# The join chain alone, with its drop input driven through 0 to 20 drops between two result loads. The intake
# drops at most 13 headers between two results, so the count's hold at 15 is reached only here (design review,
# R67). It runs ahead of the top's bench runs in make bench, and in CI. A run fails on the simulator's exit
# status as well as on the bench's last line.
JOIN_CHAIN_DIR   = $(BENCH_DIR)/join_chain
JOIN_CHAIN_BENCH = tb/join_chain_tb.sv
JOIN_CHAIN_RUNS  = +test=join_drops,+seed=1

.PHONY: join-chain-bench
join-chain-bench:
	@mkdir -p $(JOIN_CHAIN_DIR)
	@test -f $(JOIN_CHAIN_BENCH)
	@printf '%s\n' $(bench_files) $(JOIN_CHAIN_BENCH) > $(JOIN_CHAIN_DIR)/files.f
	@failed=""; for run in $(JOIN_CHAIN_RUNS); do \
	  $(call sim_run,$(JOIN_CHAIN_DIR)/files.f,join_chain_tb,$$(echo $$run | tr ',' ' ')) > $(JOIN_CHAIN_DIR)/$$run.log 2>&1 \
	    && grep -q '^test join_drops,' $(JOIN_CHAIN_DIR)/$$run.log \
	    && tail -1 $(JOIN_CHAIN_DIR)/$$run.log | grep -q '^BENCH PASS' || failed="$$failed $$run"; \
	done; \
	if [ -z "$$failed" ]; then echo "JOIN CHAIN BENCH PASS"; else echo "JOIN CHAIN BENCH FAIL:$$failed"; false; fi

# The top's bench runs after the unit's.
bench: join-chain-bench
