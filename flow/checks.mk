# CHECKS
.PHONY: reset-x

reset-x:
	python3 tests/reset_x/run.py

# SLVT SHARE
# The check must fail on a netlist in which half of the cells are SLVT.
.PHONY: check-vt-bad
check-vt-bad:
	! python3 flow/check_vt.py tests/cases/vt_slvt_heavy.v
