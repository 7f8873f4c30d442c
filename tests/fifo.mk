# asynchronous FIFO upsets, unit level
FIFO_BUILD := build/fifo_tb
FIFO_THREADS ?= 4
FIFO_SEEDS := 1 2 3
FIFO_RTL := rtl/tumen_pkg.sv rtl/sync_bit.sv rtl/tmr_vote.sv rtl/tmr_reg.sv

# build the bench in $(1) against the FIFO source $(2), then run it once for each seed
define fifo_bench
	@mkdir -p $(1)
	@rm -f $(1)/seed_*.log
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(FIFO_THREADS) --top-module async_fifo_tb \
	  --Mdir $(1)/obj $(FIFO_RTL) $(2) tests/async_fifo_tb.sv > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
	@for seed in $(FIFO_SEEDS); do \
	  $(1)/obj/Vasync_fifo_tb +verilator+seed+$$seed > $(1)/seed_$$seed.log 2>&1; \
	  echo "seed $$seed: $$(grep -E '^BENCH' $(1)/seed_$$seed.log | tail -1)"; \
	done
endef

.PHONY: test-fifo test-fifo-damaged

test-fifo:
	$(call fifo_bench,$(FIFO_BUILD),rtl/async_fifo.sv)
	@for seed in $(FIFO_SEEDS); do \
	  log=$(FIFO_BUILD)/seed_$$seed.log; \
	  grep "^BENCH" $$log | tail -1 | grep -q "^BENCH PASS$$" && ! grep -q "BENCH FAIL" $$log \
	    || { grep -m 20 -E "error|failed|FAIL" $$log; exit 1; }; \
	done

# The twin takes the write pointer from copy 0 alone in place of the vote, so an upset of that
# copy reaches the reader. The bench must fail on it, and a twin that the edit missed is an error.
test-fifo-damaged:
	@mkdir -p $(FIFO_BUILD)/damaged
	sed -e 's/\.y(wr_gray_synced)/.y()/' \
	  -e 's/^endmodule/  assign wr_gray_synced = wr_gray_copies[0];\n\nendmodule/' \
	  rtl/async_fifo.sv > $(FIFO_BUILD)/damaged/async_fifo.sv
	@grep -q '\.y()' $(FIFO_BUILD)/damaged/async_fifo.sv \
	  && grep -q 'assign wr_gray_synced = wr_gray_copies\[0\]' $(FIFO_BUILD)/damaged/async_fifo.sv \
	  || { echo "vote bypass not applied to the damaged copy"; exit 1; }
	$(call fifo_bench,$(FIFO_BUILD)/damaged,$(FIFO_BUILD)/damaged/async_fifo.sv)
	@for seed in $(FIFO_SEEDS); do \
	  log=$(FIFO_BUILD)/damaged/seed_$$seed.log; \
	  if grep -q "^BENCH FAIL" $$log; then grep -m 3 "failed" $$log; \
	  else echo "bench did not fail on the damaged FIFO with seed $$seed"; exit 1; fi; \
	done
	@echo "bench failed on the damaged FIFO, as it must"
