# The system bench over many seeds: every run of design.json's bench list (same test, other seed),
# built by Verilator from the RTL, the reference model and the bench files that design.json names,
# with behavioural models of the two library cells that the RTL instantiates. Sign-off runs the
# bench only with the listed seeds; this shows that the bench's own timing and bookkeeping hold for
# others too. Fails when any run fails or gives no BENCH line.
SEEDS_BUILD := build/seeds_tb
SEEDS_FIRST ?= 1
SEEDS_LAST ?= 100
SEEDS_JOBS ?= $(THREADS)

.PHONY: test-seeds
test-seeds:
	@mkdir -p $(SEEDS_BUILD)/runs
	@rm -f $(SEEDS_BUILD)/runs/*.log
	@python3 -c 'import json; d = json.load(open("design.json")); b = d["bench"]; \
	  print(" ".join(["tests/cases/rtl_cells.sv", d["files"][0]] + sorted(__import__("glob").glob("rtl/*.sv")) + b["files"]))' \
	  | tr ' ' '\n' | awk '!seen[$$0]++' > $(SEEDS_BUILD)/files.txt
	@python3 -c 'import json; d = json.load(open("design.json")); \
	  print("\n".join(p.split()[0].split("=")[1] for p in d["bench"]["plusargs"])); \
	  print(d["clocks"][0]["period_ns"], file=open("$(SEEDS_BUILD)/period.txt", "w"))' > $(SEEDS_BUILD)/tests.txt
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(SEEDS_JOBS) \
	  --top-module tumen_dc_tb --Mdir $(SEEDS_BUILD)/obj $$(cat $(SEEDS_BUILD)/files.txt) \
	  > $(SEEDS_BUILD)/build.log 2>&1 || { tail -20 $(SEEDS_BUILD)/build.log; exit 1; }
	@period=$$(cat $(SEEDS_BUILD)/period.txt); \
	for test in $$(cat $(SEEDS_BUILD)/tests.txt); do \
	  for seed in $$(seq $(SEEDS_FIRST) $(SEEDS_LAST)); do echo "$$test $$seed"; done; \
	done | xargs -P $(SEEDS_JOBS) -n 2 sh -c 'timeout 300 $(SEEDS_BUILD)/obj/Vtumen_dc_tb +test=$$0 +seed=$$1 \
	  +period_ns='"$$period"' > $(SEEDS_BUILD)/runs/$$0_$$1.log 2>&1; true'
	@status=0; for test in $$(cat $(SEEDS_BUILD)/tests.txt); do \
	  runs=0; passed=0; \
	  for seed in $$(seq $(SEEDS_FIRST) $(SEEDS_LAST)); do \
	    log=$(SEEDS_BUILD)/runs/$${test}_$$seed.log; runs=$$((runs + 1)); \
	    if grep "^BENCH" $$log | tail -1 | grep -q "^BENCH PASS$$" && ! grep -q "BENCH FAIL" $$log; then \
	      passed=$$((passed + 1)); \
	    else \
	      status=1; echo "  $$test seed $$seed: $$(grep -m 1 'BENCH FAIL' $$log || echo 'no BENCH line')"; \
	    fi; \
	  done; \
	  echo "seeds $(SEEDS_FIRST) to $(SEEDS_LAST), $$test: $$passed of $$runs passed"; \
	done; \
	if [ $$status -eq 0 ]; then echo "SEEDS PASS"; else echo "SEEDS FAIL"; fi; exit $$status
