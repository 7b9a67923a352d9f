# CHECKS
.PHONY: reset-x

reset-x:
	python3 tests/reset_x/run.py

# SLVT SHARE
# The check must fail on a netlist in which half of the cells are SLVT.
.PHONY: check-vt-bad
check-vt-bad:
	! python3 flow/check_vt.py tests/cases/vt_slvt_heavy.v

# FILL CHECK
# The top's fill step (fill.tcl) run as its post-route round runs it, after a legalization in the
# same session, on the slice's placed database with stand-in via-column keep-outs
# (flow/common/fill_check.tcl): the placer's checks must pass and every row site be covered. Each
# bad fill of tests/cases/fill must fail with its own message. The database is the CI slice's
# placement by default.
FILL_CHECK_DB ?= $(CURDIR)/build/orfs/results/asap7/tce_slice/ci/3_place.odb
FILL_CHECK_LOGS = $(CURDIR)/build/orfs/logs/asap7/tce_slice/fill_check
FILL_CHECK_RUN = $(SLICE_FLOW) FLOW_VARIANT=fill_check run RUN_SCRIPT=$(CURDIR)/flow/common/fill_check.tcl \
                 FILL_CHECK_DB=$(FILL_CHECK_DB)

.PHONY: fill-check
fill-check:
	test -f $(FILL_CHECK_DB)
	$(FILL_CHECK_RUN) RUN_LOG_NAME_STEM=fill FILL_CHECK_SCRIPT=$(CURDIR)/flow/linen_tce/fill.tcl > /dev/null
	grep -q 'FLW-1028' $(FILL_CHECK_LOGS)/fill.log
	! $(FILL_CHECK_RUN) RUN_LOG_NAME_STEM=second_fill_stale FILL_CHECK_SCRIPT=$(CURDIR)/tests/cases/fill/second_fill_stale.tcl > /dev/null
	grep -q 'ERROR DPL-0033' $(FILL_CHECK_LOGS)/second_fill_stale.log
	! $(FILL_CHECK_RUN) RUN_LOG_NAME_STEM=keepouts_kept FILL_CHECK_SCRIPT=$(CURDIR)/tests/cases/fill/keepouts_kept.tcl > /dev/null
	grep -q 'ERROR FLW-1025' $(FILL_CHECK_LOGS)/keepouts_kept.log
	! $(FILL_CHECK_RUN) RUN_LOG_NAME_STEM=columns_empty FILL_CHECK_SCRIPT=$(CURDIR)/tests/cases/fill/columns_empty.tcl > /dev/null
	grep -q 'ERROR FLW-1027' $(FILL_CHECK_LOGS)/columns_empty.log
	grep 'FLW-1028' $(FILL_CHECK_LOGS)/fill.log

# The same on a finished top variant's database (the ECO's by default), with its own via-column
# keep-outs and with its fillers removed first, as the post-route round starts: the top's fill must
# pass, and the fill with nothing between its two steps must fail with DPL-0033.
FILL_CHECK_TOP_SOURCE ?= $(TOP_VARIANT)_eco
FILL_CHECK_TOP_LOGS = $(TOP_WORK)/logs/asap7/linen_tce/fill_check
FILL_CHECK_TOP_RUN = $(TOP_ORFS) FLOW_VARIANT=fill_check run RUN_SCRIPT=$(CURDIR)/flow/common/fill_check.tcl \
                     FILL_CHECK_DB=$(TOP_WORK)/results/asap7/linen_tce/$(FILL_CHECK_TOP_SOURCE)/6_final.odb \
                     FILL_CHECK_KEEPOUTS=0 FILL_CHECK_REMOVE_FILLERS=1

.PHONY: fill-check-top
fill-check-top:
	test -f $(TOP_WORK)/results/asap7/linen_tce/$(FILL_CHECK_TOP_SOURCE)/6_final.odb
	$(FILL_CHECK_TOP_RUN) RUN_LOG_NAME_STEM=fill FILL_CHECK_SCRIPT=$(CURDIR)/flow/linen_tce/fill.tcl > /dev/null
	grep -q 'FLW-1028' $(FILL_CHECK_TOP_LOGS)/fill.log
	! $(FILL_CHECK_TOP_RUN) RUN_LOG_NAME_STEM=second_fill_stale FILL_CHECK_SCRIPT=$(CURDIR)/tests/cases/fill/second_fill_stale.tcl > /dev/null
	grep -q 'ERROR DPL-0033' $(FILL_CHECK_TOP_LOGS)/second_fill_stale.log
	grep -h 'FLW-1024\|FLW-1028\|FLW-1029' $(FILL_CHECK_TOP_LOGS)/fill.log
