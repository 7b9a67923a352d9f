# SCAN SHIFT CHECK
# Traces every scan chain of a level and shifts a pattern through all of them in Verilator (see
# Scan shift check, Running). Each path is a netlist (.v) or an OpenROAD database (.odb); the
# defaults are the sign-off's layout netlists. The build and the logs go to build/scan_flush/slice
# and build/scan_flush/top (top_break13 and so on with SCAN_FLUSH_ARGS=--inject-break=13).
SCAN_FLUSH_SLICE ?= build/signoff/tce_slice/layout/final.v
SCAN_FLUSH_TOP ?= build/signoff/linen_tce/layout/final.v
SCAN_FLUSH_JOBS ?= 2
SCAN_FLUSH_ARGS ?=

.PHONY: scan-flush-unit scan-flush-slice scan-flush-top

scan-flush-unit:
	python3 tests/scan_flush/test_trace.py

scan-flush-slice: scan-flush-unit
	nice python3 tests/scan_flush/run.py slice --slice $(SCAN_FLUSH_SLICE) --jobs $(SCAN_FLUSH_JOBS) $(SCAN_FLUSH_ARGS)

scan-flush-top: scan-flush-unit
	nice python3 tests/scan_flush/run.py top --top $(SCAN_FLUSH_TOP) --slice $(SCAN_FLUSH_SLICE) \
		--jobs $(SCAN_FLUSH_JOBS) $(SCAN_FLUSH_ARGS)
