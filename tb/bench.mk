BENCH_DIR ?= build/bench
BENCH_RUNS ?= workload nvme_random sd_mode ring errors firmware reset_each reset_min ready_drops bar0 disable edge_cases

PDK_ROOT ?= /opt/pdk
SRAM_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

BENCH_SOURCES = model/nfe_ref.sv tb/nfe_tb.sv $(wildcard rtl/*.v)
BENCH_MODELS = $(SRAM_VERILOG)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
               $(SRAM_VERILOG)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
               $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(CELL_VERILOG)/sg13g2_stdcell.v \
               $(CELL_VERILOG)/sg13g2_udp.v

.PHONY: bench

$(BENCH_DIR)/Vnfe_tb: $(BENCH_SOURCES)
	verilator --binary --timing -O1 -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  -DFUNCTIONAL --top-module nfe_tb -Mdir $(BENCH_DIR) \
	  $(BENCH_SOURCES) $(BENCH_MODELS) > $(BENCH_DIR).build.log 2>&1 || \
	  { tail -n 30 $(BENCH_DIR).build.log; exit 1; }

# every run must end on BENCH PASS; the first one that does not stops make
bench: $(BENCH_DIR)/Vnfe_tb
	@for run in $(BENCH_RUNS); do \
	  $(BENCH_DIR)/Vnfe_tb +test=$$run +period_ns=7.5 > $(BENCH_DIR)/$$run.log 2>&1; \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -n 1); \
	  echo "$$run: $$(grep -m 1 -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$run.log)"; \
	  if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(BENCH_DIR)/$$run.log; then exit 1; fi; \
	done
